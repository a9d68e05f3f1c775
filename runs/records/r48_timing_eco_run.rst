r48: threshold swaps on the extracted route
===========================================

Run r48 takes r47d's routed ECO database (flow variant eco, the RTL of commit d68541d with the flow of commit 44ae41e)
through a second round, the timing ECO (``flow/timing_eco.tcl``, ``make timing_eco``), and then through finish and
the whole sign-off. It answers three items that r47d's sign-off left open: setup at SS (-119.7 ps on 14 endpoints),
the own clock check on the final database at SS (51 port registers up to 1.6 ps early of the 30 ps window) and the
store entries' path behind one detoured wire.

Cause of r47d's setup miss
--------------------------

Own probes on r47d's databases, at SS, with the functional constraints and scan_en held low as sign-off holds it:

- The final database read with sign-off's SS extraction and with the extraction that the flow made after the routed
  ECO gives the same worst slack, -119.7 ps (u_store_port.g_entry[1].stored_data[43]): the flow's extraction is not
  the cause.
- The worst path runs from u_read_control.g_stage[3].bus_array_stage[0] through place24193, place24191, wire36995,
  place24189 and _52084_ to place21624, a BUFx3 whose two-pin net net21623 reaches the OR2 _54364_ 91.6 um east at the
  same height (y = 60 um). The detailed route takes that net north through the central channel to y = 87 um and back:
  220.8 um of wire, mostly on M2 and M3, extracted at 46.2 fF against 15.9 fF on the placement estimate. The OR2's
  input slew is 0.534 ns and the OR2 takes 297.5 ps. The same net held 45.4 fF in the extraction before the routed
  ECO, so the detour comes from the flow's global route, whose guides the routed ECO keeps.
- Over the 14,046 signal nets of two or three pins with at least 20 um between their pins, the extraction is a median
  1.20 to 1.33 times the placement estimate by length class, and up to 4.7 times on detoured nets (net30568, the
  hold buffer's net ahead of input801, 33.4 fF against 8.3 fF).
- The routed ECO reads the extraction over the placement estimates, but repair_design estimates every net again when
  it starts (net21623 at 16.4 fF after it), so its slew repair and the setup and hold repairs after it worked on the
  estimates: the ECO's setup repair began at -25.5 ps where the extraction read -177.3 ps. Without the estimates
  beneath the extraction, repair_design kept net21623 at 45.9 fF (own probes r48-rd0 and r48-rd1).

Variant r48a: sizing and buffering on a fresh global route (stopped)
---------------------------------------------------------------------

A first timing ECO removed every signal wire, ran a fresh global route with the flow's settings, read the routed
ECO's extraction over the estimates and repaired setup with sizing and buffering, then hold and slew, and routed the
whole block again. Its steps, in order of discovery:

- The global router leaves a net that has wires alone (0 nets routed with the wires in place).
- Without the constraints read before it, the global router found 0 clock nets and routed the tree on the signal
  layers; with them, 2,381 as in the flow.
- On the routed ECO's own guides the resizer's buffering stopped at its first move (RSZ-0074, route to 1 of 11 pins at
  place24189/Y), and with global-route estimates beneath the extraction it stopped with EST-0104 (inconsistent
  parasitics state). With placement estimates it ran: -119.7 ps to -21.7 ps, 4 buffers, 4 cells sized, 98 hold
  buffers, 3 slew buffers. Its first move sized place21624, after which net21623 was estimated at about 16 fF.
- The whole-block route ended with 0 violations. On its extraction, read as sign-off reads it: setup at SS -82.3 ps
  (u_store_port.slots[2]), hold at FF -27.0 ps with -8,430.6 ps in all (u_result_port.g_entry[1].stored_data[239]:
  the fresh route slowed the upper clock nets, clkbuf_2_3_0_clk_core's stage 63.4 ps at FF), and 65 pins over the
  slew limit at SS (0.619 ns at _69145_/A2).

It was stopped before finish. A fresh route of the whole block undoes the routed ECO's hold and slew work.

The timing ECO as built (r48)
-----------------------------

``flow/timing_eco.tcl`` reads the routed ECO's database and its extraction alone, with no estimate beneath it, and
changes threshold flavours only. A flavour swap keeps the footprint, the pins and the wires, so every net keeps its
extracted parasitics, and placement, routing and fill stay as they are.

- Clock arrival: ``scripts/check_clock_arrival.tcl`` runs first on the routed ECO's database and extraction at SS
  and reports each port register's offset from clk_core's mean. A leaf whose earliest port register lies more than 27
  ps early and whose latest more than 15 ps inside the late edge gets its driver in the RVT flavour. Ten leaves
  moved: seven of u_passthrough.stage1_clock (292 port registers from -31.6 to -25.6 ps, each moved by +9.0 to +9.5
  ps at SS) and one each of store entries 0, 1 and 5 (+10.3 to +10.8 ps).
- Setup: the cells of each path under the config's 10 ps margin at SS go from RVT to LVT, worst path first; a path's
  swaps are undone if hold at either corner falls below zero or below its value before the round. The resizer's own
  threshold swap stopped at its first move in this session (signal 11 in the global router's callback, which has no
  routes here), so the script swaps the masters itself. Round 1 swapped 19 cells (-119.7 to -38.3 ps), round 2 four
  (-21.9 ps, -30.4 ps in all), round 3 found no RVT cell left on the failing paths. No swap was undone; hold stayed
  +13.1 ps at SS and +2.3 ps at FF.
- The flow's extraction of the result (5_5_timing_eco_after): setup at SS -22.1 ps (-31.2 ps in all), hold +13.6 ps
  at SS and +2.3 ps at FF, 3 pins over the slew limit, no capacitance violation.

No cell was added, so placed cells and the layout picture's classes stay as in r47d.

Whole sign-off
--------------

``make signoff`` at -j 12 on r48's final database (finish of commit 52ea7a9's flow variant final), with the pending
list of commit 6fc8e40 and ``--record``: SIGNOFF OPEN, 25 checks passed; routing, slack and electrical open, every
failing item under a pending row; runs/signoff.csv is this run's record. Its longest check, clocks, ended at
2,319 s.

- slack: setup at SS -22.3 ps on 3 of 36,792 endpoints, -31.8 ps in all, all from the input l2_st_ready to the store
  port's slot registers (slots[2] -22.3 ps, slots[1] -7.8 ps, slots[0] -1.7 ps). Every cell on that path is LVT.
  The slot registers are clocked at 386.8 ps and the port budget's reference register (u_array3.issue_data[431]) at
  452.7 ps on the late path. r47d: -119.7 ps on 14 endpoints; the figure before the RTL repairs: -45.5 ps on 7.
  Setup at TT +97.3 ps and FF +143.9 ps; output setup +37.1 ps at SS; hold +13.5, +12.1 and +2.3 ps at SS, TT and FF
  in both modes.
- electrical: slew on 3 pins at SS (_54364_/A 0.506 ns, input801/A 0.376 ns), 1 at TT (0.471 ns) and 1 at FF
  (0.453 ns), all at the ends of the two detoured nets above; capacitance met.
- routing: the same M4 spot as r47d (VDD and net20790 at (230.858, 26.205) um, two rules), since the timing ECO
  routes nothing. The spot is a patch on net20790's M4 wire that ends 4 nm from the M4 pad of a VDD via stack on the
  M5 strap at x = 230.85 to 230.97 um.
- clocks: port skew at SS 27.2 ps for clk_core (u_passthrough.stage1_data[451] at 394.8 ps, mean 422.0 ps) and
  8.4 ps for aclk; clock slew 51.8 ps at TT.
- ir: VDD 1.95% (13.67 mV, over u_array0.u_sram0), VSS 1.94% (13.60 mV), as in r47d; power 134.0 mW, 79.1 mW of it in
  the macros and 10.6 mW in the clock (estimates: typical-only macro views). Maps in ``runs/images/r48_VDD_ir.png``
  and ``runs/images/r48_VSS_ir.png``.
- drc, lvs, equivalence, rtl, gatesim (24 of 24), bench, coverage, mutants and crossings pass.

Own checks in the same target:

- scan shift through all 40 chains of the final netlist and the four-state reset simulation pass; cell check: 0%
  SLVT, 53.05%.
- clock arrival (``make check-clock``, ``make check-clock-final``): all 3,872 port registers within 30 ps of their
  clock's mean on the tree database and on the final database with its extraction, at SS and FF. On the final
  database at SS clk_core's port registers lie from 394.8 to 445.3 ps (-27.2 to +23.3 ps of the mean of 422.0 ps); at
  FF from 246.4 to 292.6 ps (-22.8 to +23.4 ps of 269.1 ps). r47d's final database at SS: 51 outside, up to -31.6 ps.
- crossings (``make check-crossings``): in the target itself the script failed at SS with -8.3 ps from clk_core to
  aclk at u_axi.s_axi_rdata[9]'s scan input, as on r47d. The path starts at the input scan_in[39], whose budget
  counts from the register that the constraints choose when they are read; the script read them before the
  parasitics, so it chose on arrivals without wires, where sign-off reads +37.5 ps on the same path. With the
  constraints read again after the extraction (``scripts/report_crossings.tcl`` since this record's commit), the
  check passes at SS (clk_core to aclk setup +37.4 ps, hold +86.5 ps; aclk to clk_core setup +195.0 ps, hold +106.2
  ps) and at FF (clk_core to aclk setup +143.9 ps, hold +20.0 ps; aclk to clk_core setup +332.5 ps, hold +8.0 ps).

Views
-----

``make views`` (3 threads, beside the sign-off) wrote the LEF, timing models, hold views and SPEF of r48's final
database at SS, TT and FF and read them back: every one of 7,794 port slacks within 0.01 ps of the database, output
slews within 2.34 ps. Insertion delay without the driving cell: clk_core 390.8, 306.9 and 258.4 ps, aclk 351.1,
270.1 and 221.8 ps at SS, TT and FF.

Against issue 32's figures from before the RTL repairs
------------------------------------------------------

- static drop: VDD 1.95%, VSS 1.94% (before: 1.96%, 1.94%): met.
- setup at SS: -22.3 ps on 3 endpoints (before: -45.5 ps on 7): better, not met.
- hold: met at SS, TT and FF (before: -3.6 ps at FF).
- output setup and capacitance: met.
- slew: 3 pins at SS (before: 8).
- clk_core port skew: 27.2 ps at SS (before: 88.5 ps).
- placed cells: 79,532 (before: 79,130): 402 more, of which the RTL repairs account for about 277.
- routing: one M4 spot that sign-off's routing check finds (before: none).
