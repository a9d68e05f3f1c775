r19: a clean make signoff with the new macro grid
=================================================

r19 is ``make signoff NUM_CORES=12`` in a fresh clone of commit cafacb6 with an empty build folder: every stage from
synthesis, then the whole sign-off with ``--record`` and the project's own checks. It carries the three changes of
r18 (two cut rows in the macro grid's stacks, balance buffers ahead of each branch's root cell, slew repair after the
restitch) and the scan restitch that gives each scan output a buffer of its own.

Stages
------

========================  ============  =====================================================================
stage                     minutes       result
========================  ============  =====================================================================
synthesis                 2.1
floorplan                 3.8
placement                 23.9          2,529 port registers anchored and released, 4,130 port buffers moved
clock tree and repair     23.9          mean 620.7 ps at SS after six balance rounds; 9,638 hold buffers
global route              22.3          overflow 1,143 (M6 723); WNS -51.2 ps, TNS -3.1 ns at SS
detailed route            99.1          9 iterations: 39,351, 7,348, 6,122, then 315 after the ninth
========================  ============  =====================================================================

The tree stage's log::

    [INFO FLW-0960] Branch balance round 6: 23 branches more than 10.0 ps ahead of 617.7 ps got buffers.
    [INFO FLW-0961] 8 macros against 620.7 ps: 2 got buffers.
    [INFO FLW-0944] Stitched 40 chains again by clock arrival, 17222 flops; removed 74 idle buffers.
    [INFO RSZ-0038] Inserted 562 buffers in 224 nets.
    [INFO RSZ-0046] Found 5882 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9638 hold buffers.

Global route, three congestion iterations::

    M2              913874        393323           43.04%             2 /  0 / 198
    M4              963988        440072           45.65%             2 /  0 / 196
    M6             1072721        626797           58.43%             4 /  0 / 723
    Total          6479683       2700859           41.68%             8 /  7 / 1143

The balance target rises with every round, since delayed branches raise the mean: 568.4 ps before the first round
and 620.7 ps after the sixth, against 528.4 and 554.1 in r17. The worst setup path at global route runs from
``u_read_control.g_stage[3].bus_valid_stage`` to ``u_operand_ports.b_credit_ok``, both on the ungated branch, and the
worst hold path from ``scan_in[31]`` to the scan input of ``u_rename.stall_event``.

Detailed route at 12 threads (peak 21.1 GB), iterations 0 to 8. The third iteration, the first with the router's
wider rip-up, took the count from 6,122 to a few hundred. What is left is mostly on M6, and 231 of the 315 markers
lie between x = 110 and 120 um, at the pin edge of the second macro of each row (``5_route_drc.rpt``)::

    Viol/Layer          M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      1      0      4      0     10      0     10      0
    EOL                  0      0      0      0      2      0     10      0      0
    Metal Spacing        1      0      5      0      1      0     67      0      2
    Short                1      0      6      0      6      2    119      0      2
    eolKeepOut           0      0      3      0     15      0     47      0      1
    [INFO DRT-0199]   Number of violations = 315.

r17 ended its four iterations at 15,753, with 6,905 shorts on M6.

Net names at the scan outputs
-----------------------------

The first sign-off run on the final database stopped being useful at its structure check::

    FAIL  structure    6 of 7 items passed, 98 s
            fail drivers: 5 nets with drivers that can fight not listed under [[allow]] what = "drivers":
            scan_out[16], scan_out[17], scan_out[24], scan_out[25], scan_out[27]

The restitch after the tree gives each scan output a new buffer and net, and leaves the old net with its functional
loads. Five of the old nets still carried the name of their port, and a netlist written from the database joins a net
of that name to the port, so the port had two drivers there (``wire26199`` and ``scan_out_buffer_16`` on
``scan_out[16]``). In the database the nets were apart. The run was stopped and the final database was mended by a
scripted ECO that renames such nets and touches no shape (``scripts/eco_port_net_names.tcl``)::

    renamed net scan_out[16] to scan_out_16__internal_0
    eco_port_net_names: 5 nets renamed

The final netlist was written again from the renamed database, and the GDS is unchanged. The restitch itself now
renames the old net (``flow/cts_scan_order.tcl``, commit 042f13b), so later runs need no ECO. In r22, the tree stage of
r21 again with that commit, the five old nets came out as ``scan_out_tail_net_16`` and so on, and the ECO script
found no net to rename on its tree database.

Sign-off
--------

``signoff run signoff/kewanee_trf.toml --record -j 14`` on the mended database. Equivalence with the synthesized
netlist and with the RTL, the bench on the final netlist and the power-virus run now pass, so their pending rows
(written for the r17 fault) fail as stale. What fails:

==============  ==========================================================================================
check           r19
==============  ==========================================================================================
slack           setup -118.8 ps at SS (740 endpoints, -23.0 ns), a clock gate's enable
                (``u_store_port.taken`` to ``u_store_port.u_gate_output``); output setup -63.0 ps
                (``me_res_credit``); hold -35.2 ps at SS (9 endpoints, scan inputs) and -45.7 ps at FF
                (727 endpoints, -7.2 ns)
electrical      438 pins over the slew limit at SS, worst 0.510 ns against 0.32 ns
lvs             69 shorts, at the router's last violations
drc             5 of 8 judged deck items, 38 markers, all between x = 112 and 114 um (M6 and V5, V6)
ir              VDD 4.17% (29.2 mV at (69.1, 106.1) um) against 2.4%; VSS 1.90% passes
clocks          port skew 131.9 ps at SS against 50 ps (17 of 3,815 port registers of clk_core); aclk's
                reset synchronizer 340.7 ps from aclk's mean against 100 ps; clock slew 116.2 ps at TT
                against 60 ps at two register pins
==============  ==========================================================================================

The run took 73 minutes on 14 cores. Most of it is the timing audit, which walks the 3,897 ports one by one on one
thread for each mode; the DRC deck took 28 minutes. It ended::

    SIGNOFF FAIL kewanee_trf (not signed off): 12 passed; failed: gatesim, equiv, rtl, power, sdc, constrained,
    exceptions, goals, record; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

Every check under "failed" failed only on its own pending row, written before the run for r17's faults or for checks
that had not reported then: each of them passes on r19. The pending list was rewritten from this run, so the same
database now leaves the seven open checks. ``lock`` is not applicable in the clone, which has no locked limits beside
it; the project's own copy compares them (``make bench``). The run wrote ``runs/signoff.csv``. With the rewritten list, ``--only equiv,gatesim,power,structure,crossings`` on
the same database passed all five checks; goals, run in the same subset, had no bench figures to judge and stopped
with an error, as a subset without the bench must. The rtl and timing-audit checks were not repeated.

Power under the power virus is 136.7 mW (sign-off's ``power_mw``): 80.7 mW from the instance table, 23.2 mW of it
in the eight macros' Liberty views, and 7.0 mW for each macro on top, as the specification counts them. It is an
estimate, since the macros' views are typical only.

Worst paths, func mode (sign-off's ``timing/func/CORNER/setup.rpt`` and ``hold.rpt``; times in ps, clocks at the
launching and capturing pins; for a port the launch column is the reference register's clock)::

    SS  setup   -118.8  u_store_port.taken$_SDFF_PP0_ to u_store_port.u_gate_output.u_icg  launch clock 681.1, capture clock 1423.2, arrival 1474.1, required 1355.3
    SS  hold     -35.2  scan_in[23] (input port clocked by clk_core) to u_operand_ports.b_beat_event$_SDFF_PN0_  launch clock 566.1, capture clock 747.1, arrival 726.6, required 761.8
    TT  setup    106.4  rst_core_n (input port clocked by clk_core) to pt_out_valid (output port clocked by clk_core)  launch clock 501.2, capture clock 1501.2, arrival 814.8, required 921.2
    TT  hold     -35.2  scan_in[23] (input port clocked by clk_core) to u_operand_ports.b_beat_event$_SDFF_PN0_  launch clock 438.1, capture clock 588.6, arrival 563.2, required 598.3
    FF  setup    145.6  rst_core_n (input port clocked by clk_core) to pt_out_valid (output port clocked by clk_core)  launch clock 416.4, capture clock 1416.4, arrival 690.8, required 836.4
    FF  hold     -45.7  u_axi.clear_toggle$_SDFFE_PN0P_ to u_counters.toggle_copy$_DFF_P_  launch clock 335.7, capture clock 535.1, arrival 503.9, required 549.6

The setup path at SS launches from the ungated branch at 681.1 ps into a clock gate clocked at 423.2 ps. On that
branch the ungated buffer (a BUFx4) drives 27.7 fF with a 99 ps slew, and one leaf buffer takes 124.5 ps. The data
path itself has three stages of about 140 ps each, weak cells driving 18 to 34 fF, which repair at the tree judged
with placement parasitics. The FF hold path crosses from aclk's ``u_axi.clear_toggle`` (335.7 ps) to
``u_counters.toggle_copy`` (535.1 ps).

IR drop and own checks
----------------------

Sign-off's static analysis with the bump points of ``[power]`` as ideal sources, drawn by ``make ir-map``
(``images/r19_VDD_ir.png``, ``images/r19_VSS_ir.png``)::

    net VDD (power), supply 0.7 V, 214875 points read in um
    worst drop   29.18 mV  4.17 % at (69.093, 106.110) um on M1
    rank  x (um)   y (um)   drop                bins  region
       1    68.82   106.11    29.18 mV  4.17 %     14  central channel (crossbar)
    net VSS (ground), supply 0.7 V, 214875 points read in um
    worst drop   13.31 mV  1.90 % at (129.161, 131.232) um on M1
       1   129.16   131.23    13.31 mV  1.90 %      1  over macro u_array0.u_sram1.u_macro
       3    88.97   144.72    12.87 mV  1.84 %      3  macro pin row of u_array0.u_sram0.u_macro

The VDD map shows the drop in thin strips along the inner edges of the macro rows, worst along the first macro of
each row (x = 55 to 95 um), and low elsewhere. The first hot spot sits in the row of cells just south of
``u_array0.u_sram0``, between the VDD bump columns at x = 25 and 125 um.

The worst row lies in the macro grid's halo. The core grid leaves out the macro grid's region, macro and 2 um halo,
and so made no M2 to M5 stacks in the cell row along each macro's edge. A probe of the final database counted 3 VDD
vias between x = 60 and 80 um in the row at y = 106.1 um, against 13 to 15 in the rows below, so that row's rails
were fed from their ends only.

The grid of r19's final database was built again with ``pdngen -ripup`` and three scripts, and the project's own
analysis (``flow/grid_drop.tcl``: typical corner, activity 0.25, 170 mW, 20 um bumps as sources) was run on each. It
is more pessimistic than sign-off's, and serves to compare grids:

===========================================  ==========  ==========  ========================
grid                                         VDD         VSS         VDD vias, row y = 106.1
===========================================  ==========  ==========  ========================
r19 as routed                                5.19%       2.30%       3
the same script again (control)              5.19%       2.30%
both rails' M9 straps interleaved            5.35%       2.45%
macro grid without a halo                    2.43%       2.28%       15
===========================================  ==========  ==========  ========================

A first guess, that each macro lies under one rail's 50 um M9 band and the other rail reaches it through M8 only, was
not borne out: interleaving the M9 straps made no difference. The macro grid now takes no halo (commit fb49fdc). The
change has not been routed; the stacks now stand next to the macros' pin edges.

The project's own checks on the final database and netlist (``scripts/``):

=========================  ===================================================================================
check                      r19
=========================  ===================================================================================
scan shift simulation      pass, 40 chains, 17,222 flops (4 synchronizer flops left off)
four-state reset           pass, 12 control outputs known for 64 cycles after long and one-cycle resets
clock arrival (tree)       fail: clk_core 535.9 to 667.2 ps at SS (131.3 ps), 33 port registers outside 30 ps at
                           SS and 9 at FF; aclk's reset synchronizer flop at 237.9 ps
cells                      53.8% utilization with taps, 0% SLVT
placed instances           85,505
=========================  ===================================================================================
