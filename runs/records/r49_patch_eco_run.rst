r49: the patch ECO after the timing ECO
=======================================

Run r49 takes r48's timing ECO database (flow variant teco: r47d's routed ECO database, the RTL of commit d68541d,
through the timing ECO of commit 52ea7a9) through a third round, the patch ECO (``flow/patch_eco.tcl``,
``make patch_eco``), then finish and the whole sign-off. It answers what r48's sign-off left open against the
figures from before the RTL repairs: setup at SS (-22.3 ps on 3 endpoints), slew on 3 pins, one routing spot on M4
and 79,532 placed cells against 79,130.

Causes, from own probes on r48's databases
------------------------------------------

Each probe read r48's timing ECO database with its extraction at one corner and in one mode, as sign-off reads them
(its slacks equalled sign-off's: setup -22.3 ps at SS, hold +13.5, +12.1 and +2.3 ps at SS, TT and FF).

- Placed cells: 10,405 hold buffers (8,304 from the tree stage, repaired against the tree stage's estimates and
  reference register). Taking the least over the six corners and modes of each buffer's worst hold slack less its own
  delay, the median buffer keeps 3.8 ps, 2,987 keep 10 ps and 2,081 keep 15 ps, each on its own; most of those share
  a chain's slack with other buffers.
  Paths between aclk and clk_core keep much more (hold27520's chain to u_counters.toggle_copy: +118.4 ps at SS).
- Setup: the three slot registers of u_store_port hang on the leaf clknet_leaf_26_clk_core_r01_ungated with twelve
  other registers, and their clock comes 65.9 ps before the port budget's reference register. Their data inputs hold
  +40.3 ps or more at FF, their scan inputs +23.5 ps, and the paths that they launch keep +265 ps at SS.
- Slew: the three pins over the limit at SS lie at the far ends of long two-pin nets: net21623 (place21624 to
  _54364_, 91.6 um apart, 46.2 fF), net30568 (hold30598 by the south edge to input801, 33.4 fF) and net30898
  (hold30928 to input753, 29.9 fF).

What the patch ECO does
-----------------------

The stage's steps, and what each probe and trial on r48's database found on the way:

- Hold buffer tables: ``scripts/hold_buffer_slack.tcl`` writes each hold buffer's worst hold slack, its delay and the
  hold buffers ahead of it on its worst hold path, at SS, TT and FF in both modes, one session each (six sessions of
  two threads, about four minutes). A first version asked OpenSTA for the path through each buffer with
  ``find_timing_paths -through``; it had not finished 10,405 buffers after 25 minutes and was stopped. The worst path
  into the output vertex (``sta::vertex_worst_slack_path``) gives the same buffers at once.
- Candidates: ``scripts/select_hold_buffers.py`` lists, largest margin first, the buffers whose slack less their delay
  stays at the hold margin (10 ps) at every corner and mode, counting the delays of the buffers already listed in the
  same group (buffers that share a worst hold path): 1,258 of 10,405 on r48's tables. Without groups, 600 buffers
  chosen at 15 ps left hold at -56.3 ps at SS in the session, and the stage stopped on its hold guard (FLW-0947), as
  it should. With groups, 600 chosen at 15 ps still left -38.6 ps: a buffer's delay in the tables leaves out what its
  output wire adds behind it. hold30586 at the port l2_ld_data[429] drives a detoured wire to input566, whose stage
  took 124.4 ps at SS; without hold30586 and hold30587 the path went from +159.8 to -38.6 ps, where the tables gave
  +23.3 ps.
- So each candidate is removed in the session and timed again: its merged net is estimated from its placement, and
  the buffer is put back unless every load of that net keeps the hold margin and 5 ps more at SS and FF. A trial
  keeps the emptied net and its wire, so that a buffer put back leaves the layout as it was, and the extraction is
  read again after the last trial; the first version, which re-made the nets of the buffers it put back, left those
  nets on estimates and hold at FF at -0.1 ps. The stage stops at 600 removals: 600 removed, 69 tried and put back,
  hold unchanged in the session (+13.6 ps SS, +2.3 ps FF).
- Slew: a BUFx4f half-way between driver and load on each of the three nets (patch_slew_0 to patch_slew_2); no pin
  is then over the limit in the session.
- Setup: the registers that fail setup at SS are grouped by leaf clock net, and each group gets a BUFx2 (RVT) of its
  own between the leaf net and their clock pins, kept only where every register then meets setup, keeps half the hold
  margin at its data and scan inputs at SS and FF, and keeps the setup margin on the paths that it launches. One
  group: patch_clock_0 for u_store_port.slots[0..2], setup -22.1, -7.6 and -1.5 ps before, +4.2, +18.7 and +24.8 ps
  after; worst setup at SS +1.8 ps in the session.
- The resizer's ``remove_buffers`` and ``insert_buffer`` stopped in this session with EST-0104 (inconsistent
  parasitics state: the extraction read over the placement estimates), so the stage takes buffers out and puts them
  in through the database.
- Legalization with every unchanged cell locked: 4 cells new or moved, 548 nets changed, and net20790 (r48's routing
  spot, ``flow/patch_eco_nets.txt``).
- Route, first attempt (changed nets only, among the kept wires of every other net): the router stopped 3.5 minutes
  in with DRT-1231 on the scan enable pins of u_operand_ports.me_opa_info[53] and
  u_load_port.g_entry[2].stored_data[377], nets the round had not touched. With those two nets' wires removed too,
  the second attempt began at 4,143 violations and stalled at 1,793 from its fourth iteration to its 64th, each
  iteration taking no time (819 shorts and 580 end-of-line keep-outs against kept wires, which the router did not rip
  up). The stage stopped on its route check (FLW-0963).
- Route as built: after the incremental global route every signal wire is removed and the whole block is routed again
  from its guides, as in the routed ECO; the stage keeps the DRT-1231 retry.

Bad inputs
----------

- ``scripts/select_hold_buffers.py`` with the FF table short of its last line: ``FAIL: ... does not list the same
  hold buffers as func-SS.tsv``, exit 1; with a slack replaced by text: ``FAIL: unread line in ...``, exit 1.
- The patch ECO's hold guard: with tables whose path_buffers were all '-' (no groups), 600 buffers chosen at 15 ps
  left hold at -56.3 ps at SS, and the stage stopped with FLW-0947; with groups but without the trial removals,
  at -38.5 ps, likewise.
- The patch ECO's route check: the route among the kept wires that stalled at 1,793 violations stopped the stage with
  FLW-0963.

The run
-------

``make finish`` at 12 threads from r48's timing ECO database (the patch ECO of commits f2f3899 and 14439f0):

- Hold tables: six sessions of two threads, about four minutes.
- Patch ECO: 600 hold buffers removed (575 from the tree stage, 25 from the global route), 69 tried and put back;
  patch_slew_0 to patch_slew_2; patch_clock_0 for the three slot registers; 4 cells placed; 548 nets changed, with
  net20790. The incremental global route closed, every one of 80,872 signal wires was removed, and the whole-block
  route went from 48,415 violations after its first iteration to 0 after its seventh (about 40 minutes).
- The flow's extraction of the result (5_6_patch_eco_after): setup at SS -0.5 ps on one endpoint
  (u_store_port.g_entry[2].stored_data[16], +4.2 ps before the route), hold +14.1 ps at SS and +1.0 ps at FF, and
  input806/A 0.31 ps over the slew limit at SS: the new route moves slack by a few ps.
- Swap ECO (``flow/swap_eco.tcl``, commit 14439f0): on that extraction, 7 cells of that path to LVT (setup at SS to
  +1.9 ps; the paths under the 10 ps margin then have no RVT cell left) and input806's driver to LVT (slew met); hold
  unchanged, no swap undone.
- Finish of the swap ECO's database: 78,936 placed cells.

Whole sign-off
--------------

``make signoff`` at -j 12 on r49's final database, with the pending list of r48 (commit 0ecb2c1): SIGNOFF FAIL, 25
checks passed, and the only failing items were the five pending rows under which nothing failed any more (setup at
SS, slew in both modes, the two rules of the M4 spot). ``signoff/pending`` then kept only the placed-cell row, and
the whole sign-off ran again with ``--record`` at -j 12: SIGNOFF PASS, 28 checks passed. runs/signoff.csv is that run's record.

- slack: setup at SS +1.5 ps (l2_st_ready to u_store_port.u_gate_output.u_icg's enable), the slot registers +5.7 ps
  or more (r48: -22.3 ps on 3 endpoints; before the RTL repairs: -45.5 ps on 7); TT +102.1 ps, FF +144.3 ps; output
  setup +37.8 ps at SS; hold +14.4, +12.4 and +1.0 ps at SS, TT and FF in both modes (at FF
  u_result_port.in_data[250] to g_entry[0].stored_data[250]).
- electrical: no pin over the slew or capacitance limit at any corner; worst slew input566/A 0.316 ns at SS against
  0.32 ns (r48: 3 pins over).
- routing: 0 violations, 0 shorts, 0 opens of 81,667 signal nets (r48: the M4 spot by net20790).
- clocks: port skew at SS 28.6 ps for clk_core (u_passthrough.stage1_data[451] at 392.1 ps, mean 420.7 ps) and
  8.1 ps for aclk; clock slew 53.6 ps at TT.
- ir: VDD 1.95% (13.7 mV, over u_array0.u_sram0), VSS 1.94% (13.6 mV, over u_array2.u_sram1); power 133.7 mW, 79.1 mW
  of it in the macros and 10.6 mW in the clock (estimates: typical-only macro views). Maps in
  ``runs/images/r49_VDD_ir.png`` and ``runs/images/r49_VSS_ir.png``.
- drc, lvs, equivalence, rtl, gatesim (24 of 24), bench, coverage, mutants and crossings pass.

Own checks in the same target: scan shift through all 40 chains of the final netlist and the four-state reset
simulation pass; clock arrival passes on the tree database and on the final database with its extraction at SS and
FF (final database at SS -28.6 to +22.8 ps of the mean of 420.7 ps, at FF -21.5 to +23.9 ps of 268.0 ps); the
crossing check passes at SS (clk_core to aclk setup +38.2 ps, hold +84.9 ps; aclk to clk_core setup +200.7 ps, hold
+106.9 ps) and at FF (clk_core to aclk setup +144.3 ps, hold +19.7 ps; aclk to clk_core setup +335.2 ps, hold +9.2 ps); the cell
check passes (0% SLVT). ``make signoff`` itself exits 1 on that first sign-off's verdict; every own check in it
passes.

Views
-----

``make views`` (3 threads) on r49's final database: the trial top routed its 8 nets without a violation, every one
of 7,794 port slacks agrees with the block within 0.01 ps at SS, TT and FF, and every output slew within 2.33 ps
(s_axi_bresp[0] rising, model). Insertion delay: clk_core 389.5, 305.7 and 257.3 ps, aclk 351.1, 270.2 and 221.9 ps
at SS, TT and FF, without the driving cell.

What is left
------------

- Margins are thin: setup +1.5 ps at SS and hold +1.0 ps at FF.
- 78,936 placed cells against the corrected plan of about 75,000 (r39, before the RTL repairs: 79,130).
- r49 did not start from an empty build: its stages through the timing ECO are r47d's and r48's.
