r47: the top of clk_core's tree at its loads
=============================================

Run r47 lays out the mended RTL (commit 0b16ee3's RTL and constraints, as in r46) again from r46e's placement, with
the tree and global-route stages of commit 44ae41e. It answers the causes that r46en's whole sign-off left: the static
drop at clk_core's pin, the result port's input registers clocked late, the hold chains that this cost at the south
edge, the global route's stale reference register and the ungated branch that the balance did not bring back.

Causes found on r46en's final database
--------------------------------------

Own probes on r46en's final database with its extraction, at SS:

- The tree builder's level-2 to level-4 buffers of the east half (clkbuf_2_2_0, clkbuf_2_3_0, clkbuf_3_4_0,
  clkbuf_3_5_0, clkbuf_4_10_0, clkbuf_4_11_0, clkbuf_4_14_0, clkbuf_4_15_0) stood at x = 156.0 um, y = 152.8 to
  154.7 um, in the pocket of the blocked gap by clk_core's pin, and their nets ran 100 to 170 um to the clock gates of
  the store port, the pass-through, operand port B and the result port. The west half's upper buffers lay among
  their loads.
- The result port's input gate u_result_port.u_gate_input.u_icg (an ICGx1) hung on clkbuf_4_15_0's net 144 um away.
  That wire took 78 ps (arrival 251.7 ps at the buffer, 330.1 ps at the gate's clock pin), the gate stood 40.7 um
  from the first buffer of its own tree and took 66.4 ps with a 103.6 ps output slew, and its 512 registers were
  clocked 539.7 ps against 450.8 ps at the reference register: +89 ps with the late derate, about +61 ps without.
  me_res_data[245]'s hold path carried four BUFx2 for it.
- clknet_4_15_0_clk_core's guides held 36 M2 and 24 M3 boxes besides 29 on M6: a level-4 net that drives clock gates
  is a leaf net to the global router and keeps the signal layers, so the long wire was not on M6 and M7.
- The me_res_data pins lie at the south edge from x = 106.8 to 207.4 um, mostly under the south macros, so their
  input buffers and hold chains have only the channel mouths and the 10 by 10 um pocket at x = 156 to 166 um.
  me_res_data[268]'s chain, on r47a's global route, went back and forth between the pocket and the channel at x = 204
  um, 43 um per hop.

Variants on r46e's placement
----------------------------

Each variant ran the tree stage and the global route in a clone of its own, from a copy of r46e's stages through
placement:

- r47a: the upper buffers of the tree moved to the middle of their loads, level 4 first; balance buffers 10 um along
  the way from the driver to the root; up to 12 balance rounds; the constraints read again on the global route. The
  balance settled in 10 rounds. 9,369 hold buffers at the tree stage; the global route read -43.7 ps hold before its
  repair, took 2,510 buffers and ended at -1150.4 ps setup (me_res_data[268]'s chain above): moving the buffers
  alone leaves level-4 nets whose loads spread over 150 um (clkbuf_4_8_0 with the result port's gate 94.8 um away).
- r47b: r47a with the loads of the level-4 nets taken to the nearest level-4 buffer, and the tree builder's
  repeaters on the upper nets removed; stopped at the global route once r47c's tree was read. The result port's
  input registers were +13.9 to +37.8 ps after the mean on the tree stage's estimate.
- r47c: r47b with each branch root moved to the middle of its own loads (the result port's input gate by 40.1 um).
  The result port's input registers came within 15 ps of the mean on the estimate and one port register failed the
  own clock check at SS: u_store_port.l2_st_tag[4] at -52.5 ps, hung by the tree builder on the first level of the
  store port's output tree. 8,287 hold buffers at the tree stage. Its global route (0 overflow) read -29.8 ps hold
  before its repair and took 2,158 hold buffers for 1,687 endpoints with moves up to 26.9 um; with the constraints
  read again on its parasitics at SS alone, setup was -23.5 ps on one endpoint (l2_ld_ready) and hold +14.7 ps, and
  the own clock check on the global route left 14 port registers outside 30 ps at SS and 1 at FF
  (u_store_port.l2_st_tag[4], -45.0 ps). Its detailed route was stopped for r47d.
- r47d: r47c with registers on inner clock nets moved to a leaf net of their branch (commit 44ae41e's files). This
  is the run that goes on.

r47d's tree stage and global route
----------------------------------

The tree stage (15 min 27 s at 4 threads) removed 4 repeaters, moved 9 branch roots (u_result_port.u_gate_input.u_icg
by 40.1 um, the ungated branch buffers by 8.7 to 22.6 um), took 14 loads to nearer level-4 buffers in two rounds,
moved 14 upper buffers, moved u_store_port.l2_st_tag[4] to a leaf net, and took 2 branch roots to a nearer level-4
net. The balance settled in 9 rounds at 438.3 ps; 8 macros got their lead buffers. Setup repair inserted 142 buffers,
hold repair 8,304 for 4,788 endpoints (r46e: 9,551 for 5,457).

The own clock check (``scripts/check_clock_arrival.tcl``) on the tree database passes at SS and FF: 3,872 port
registers within 30 ps of clk_core's or aclk's mean (r46e's tree: 42 and 15 outside).

The global route (5 threads) ended without overflow (38.76% of the resources). Its constraints were read again on
its parasitics (FLW-0976); slew repair took 266 buffers, setup repair 56, and hold repair found 1,269 endpoints
(worst -15.9 ps) and inserted 1,408 buffers with moves up to 26.9 um (r46e: 2,211 endpoints, 5,244 buffers, 38.2 um).
The stage ended at +6.3 ps hold and -162.3 ps setup. An own probe at SS alone with the constraints read on the
global route's parasitics read the same -162.3 ps, with 10 endpoints below zero (TNS -1.17 ns). The six store
entries' bit 43 (-150.7 to -162.3 ps) go through one placement buffer, place21624, a BUFx2 driving 46.7 fF with a
383.3 ps slew into an OR2 of 344.3 ps, on the way from u_read_control.g_stage[3].bus_array_stage[0];
u_operand_ports.me_opa_data[442] and me_opb_data[43] follow at -120.8 and -111.8 ps, and two store entry bits at
-1.8 and -0.6 ps. That net was left to the routed ECO. Hold was +21.1 ps at SS. The own clock check on
the global route passes at SS and FF (3,872 port registers within 30 ps; r46e: 1,613 and 535 outside).

Detailed route and routed ECO
-----------------------------

The detailed route (12 threads) ended at 0 violations after 7 iterations (43,661 and 6,995 after the first two, 17
before the last) in 36 minutes. The routed ECO (14 threads) read on its own extraction before the repair::

    ECO before SS: setup -177.3 ps (TNS -1302.9 ps), hold 2.8 ps (TNS 0.0 ps)
    ECO before FF: setup 140.5 ps (TNS 0.0 ps), hold -15.3 ps (TNS -225.7 ps)
    ECO before: 51 slew and 0 capacitance violations

(r46e: -175.6 ps setup, -44.3 ps hold at FF with TNS -11.46 ns, 129 slew pins). It repaired slew and capacitance on
533 nets with 585 buffers and 26 resized cells, hold on 701 endpoints with 693 buffers to its 10 ps margin, and setup
by one threshold swap, from -25.5 ps on 7 endpoints to -21.7 ps on 4 (u_store_port.slots[2]) at its estimate.
Legalization moved cells up to 28.9 um; 1,305 cells were new, moved or resized and 2,524 nets were routed again
(r46e: 2,912 and 5,706). Its whole-block route from the guides went 48,402, 9,149, 7,336, 676, 178, 58, 37, 37, 4, 4,
4 and 0 violations in 12 iterations, 38 min 28 s (peak 24.7 GB); the ECO took 50 minutes in all. Its extraction after
the route read::

    ECO after SS: setup -119.7 ps (TNS -848.2 ps), hold 13.1 ps (TNS 0.0 ps)
    ECO after FF: setup 143.6 ps (TNS 0.0 ps), hold 2.3 ps (TNS 0.0 ps)
    ECO after: 3 slew and 0 capacitance violations

Setup at SS after the ECO (own probe on its database and extraction, sign-off's case on scan_en): 15 endpoints below
zero. The six store entries' bit 43 (-110.4 to -119.7 ps) still go through place21624, which the ECO had swapped to a
BUFx3: it drives 46.7 fF with a 254.3 ps slew, just inside the repair's margin of 0.8 times 0.32 ns, and the OR2 after
it takes 297.5 ps; their capture branch, u_store_port.g_entry[1]'s gate on clkbuf_4_10_0, arrives at 364.1 ps against
436.2 ps at the launch register on the ungated branch clk_core_r00. Then me_opb_data[43] at -68.8 ps, the store
port's slot registers at -68.0, -53.5 and -47.4 ps (u_store_port.slots[2:0], behind l2_st_ready), its output gate's
enable at -44.2 ps, and four operand A registers from -23.3 to -5.7 ps. The ECO mends setup by threshold and pin swaps
only, so these need a setup repair that sizes and buffers on the extraction.

Whole sign-off
--------------

``make signoff NUM_CORES=12`` in the run's clone took finish (8 minutes), then the whole sign-off with ``--record``
(about 38 minutes at -j 12, beside ``make views`` at 3 threads) and the own checks. With the pending list of the run
before (r46en's rows) it ended::

    SIGNOFF FAIL kewanee_trf (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical

ir, clocks and five rows of slack and electrical failed only because their pending rows had nothing left under them
(hold at every corner in both modes, output setup, capacitance, static drop, port skew). The failing items:

    slack       setup/func/SS            -119.7 ps, 14 of 36,792 endpoints, -0.85 ns in all,
                                         u_store_port.g_entry[1].stored_data[43]
    electrical  slew/func and shift      3 pins at SS, 1 at TT and FF; _54364_/A 0.534 ns at SS, input801/A 0.376 ns
    routing     rules/Lef58EolKeepOut/M4 and rules/Metal_Spacing/M4: VDD and net20790 at (230.858, 26.205) um

Figures: hold +13.2 ps at SS, +12.1 ps at TT, +2.3 ps at FF in both modes; setup +97.6 ps at TT and +143.3 ps at FF;
shift setup +6.07 ns at SS; clock slew 51.8 ps at TT; static drop VDD 1.95% (13.67 mV over u_array0.u_sram0) and VSS
1.94% (13.60 mV), by class on VDD die 1.95%, clock leaf clusters 1.82%, macro pin rows 1.13%, crossbar 1.01%
(``make ir-map``, ``runs/images/r47d_VDD_ir.png`` and ``r47d_VSS_ir.png``); power 134.0 mW (79.1 mW in the macros,
10.6 mW in the clock); 79,532 placed cells, 53.05% utilization; DRC 0, LVS, equivalence and gate-level simulation (24
of 24) pass. Power, drop and every path through a macro rest on the typical-only macro view and are estimates.
The record check wrote 16 figures to ``runs/signoff.csv``.

The own checks of ``make signoff``:

- scan shift through all 40 chains of the final netlist (17,260 scan flops, at most 441 a chain): pass;
- four-state reset simulation of the synthesized netlist (16-cycle and one-cycle resets): pass;
- clock arrival on the tree database: pass at SS and FF (3,872 port registers within 30 ps; means 407.6 and 257.3 ps
  for clk_core); on the final database with its extraction: pass at FF, fail at SS with 51 port registers at -30.7
  to -31.6 ps (u_passthrough.stage1_data, u_store_port.g_entry[0].stored_data; clk_core's port registers from 390.2
  to 445.3 ps around a mean of 421.8 ps);
- crossings between aclk and clk_core: pass at FF (hold +20.0 ps clk_core to aclk, +7.9 ps aclk to clk_core); fail at
  SS on one path, clk_core to u_axi.s_axi_rdata[9]'s scan input at -8.3 ps setup, which the script times with
  scan_en free and sign-off's functional mode does not;
- cell check: pass (0% SLVT, 53.05% with taps).

``make views`` wrote the LEF, the Liberty model and hold view of each corner, the netlist, each corner's SPEF and the
SDC of each mode from the final database, and read them back: the trial top routed 8 nets without a violation, and
at SS, TT and FF every one of 7,794 port slacks agrees with the block within 0.01 ps and every output slew within
2.34 ps. The models' insertion delay is 390.6, 306.8 and 258.4 ps for clk_core at SS, TT and FF.

Against the figures listed before the RTL repairs (r39, r42n, r45c): the static drop passes again (1.95% and 1.94%
against 1.96% and 1.94%); hold is met at every corner (r45c: -3.6 ps at FF); output setup and capacitance are met;
port skew passes its 50 ps at every corner (r42n: 88.5 ps at SS); slew has 3 pins over at SS (r45c: 8). Setup at SS
is worse, -119.7 ps on 14 endpoints against -45.5 ps on 7 (r45c), and placed cells are 79,532 against 79,130 (r39).
The routing spot is new: r39 and r46en passed sign-off's routing check.

A second whole sign-off of the same database with the pending rows of the commit after 44ae41e
(``signoff run ... -j 14 --out build/signoff/pending_check``, 2,389 s) ended::

    SIGNOFF OPEN kewanee_trf (not signed off): 26 passed; open: routing, slack, electrical

Every failing item lay under a row, no row was left without a failing item, and the record check passed against
``runs/signoff.csv`` (18 of 18 items).

Next steps: a setup repair on the routed database that may size and buffer the few cells on the failing paths
(place21624's net, the slot registers' path from l2_st_ready), with slew repaired to the limit on sign-off's
extraction; the M4 spot rerouted; then a release run from an empty build of one commit.
