r43: release run of commit ba374f5, on r42's stages
===================================================

The run
-------

``make signoff NUM_CORES=14``, then ``make views``, from a clean clone of commit ba374f5 with an empty HOME, started
at 01:00 on 2026-12-23 on the machine of r42. Commit ba374f5 changes only ``flow/eco.tcl`` against r42's commit
89eb72b among the files that the stage cache hashes (``flow/``, ``rtl/``, ``constraints/``; the views scripts and
records changed besides). r42's build, made from an empty ``build/`` (``runs/records/r42_release_run.rst``), was
copied into the clone, and the stage cache kept synthesis, floorplan, placement, tree, global route and detailed
route by their inputs' content::

    stage_cache: synth kept
    stage_cache: floorplan kept
    stage_cache: place kept
    stage_cache: cts kept
    stage_cache: grt kept
    stage_cache: route kept

So the stages up to the detailed route are r42's, and the run starts at the routed ECO. It is therefore not the
"clean make signoff from an empty build" that closure asks for, but the same chain from r42's empty build with one
changed stage.

ECO
---

Commit ba374f5 routes the whole block again from its guides at once, in place of r42's route of the changed nets
among the kept wires, which began at 80,322 violations and stopped twice on DRT-1231 (``runs/records/eco_stage.rst``,
At size (r42)). The extraction and the repair repeated r42's exactly::

    [INFO FLW-0990] ECO before SS: setup -30.0 ps (TNS -151.7 ps), hold -82.2 ps (TNS -2986.6 ps)
    [INFO FLW-0990] ECO before FF: setup 179.8 ps (TNS 0.0 ps), hold -81.2 ps (TNS -24318.2 ps)
    [INFO FLW-0991] ECO before: 313 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 740 slew violations.
    [INFO RSZ-0038] Inserted 834 buffers in 730 nets.
    [INFO RSZ-0046] Found 2180 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2706 hold buffers.
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0984] ECO: 5963 cells new, moved or resized; 11060 nets to route again (0 unwired by the resizer).
    [INFO FLW-0995] ECO: 74135 signal wires removed; the whole block is routed again from its guides.

The extraction, repair and legalization took 7 minutes together (01:04 to 01:11). The legalization moved the 5,963
cells by 0.1 um on average and 42.2 um at most, and the incremental global route wrote no congestion report, so it
closed without overflow.

The whole-block route converged far more slowly than the flow's own route of the same block before the ECO:

=========  ======================  ============  ===========================
Iteration  r43, after the ECO      Time          r42's route before the ECO
=========  ======================  ============  ===========================
0          70,705                  19.9 min      43,503
1          23,686                  21.0 min      7,928
2          22,036                  15.1 min      6,530
3          8,534                   12.2 min      393
4          6,108                   9.4 min       34
5          5,036                   9.2 min       13
6          4,408                   8.5 min       13
7          3,993                   8.5 min       0
8          3,535                   12.8 min
9          3,033                   16.9 min
10         2,329                   23.7 min
11         1,730                   29.9 min
12         1,489                   28.2 min
13         1,252                   49.7 min
=========  ======================  ============  ===========================

After iteration 5 the violations were spread over M2 to M4 (shorts, end-of-line keep-outs and spacing), with a few
dozen on M5 to M7::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    180      0     82      0      8      0      1      0
    EOL                  0    185      0    125      0    110      0     11      0      2      0      1
    Metal Spacing       10    163      0    277      0    135      0     10      0      2      0      1
    Recheck              1     38      0     35      0     10      0      1      0      0      0      0
    Short                0    880     64    305      9    488      1     19      1     27      0      0
    eolKeepOut           0    684      0    427      0    656      0     66      0     18      0      3

From iteration 8 each iteration took longer while its CPU time fell (1 h 17 min of CPU in 23.7 minutes for
iteration 10, about 3 of the 14 threads busy), so the last tiles of each iteration hold the work: the violations sit
in a few dense regions, not across the block. The router writes their places only when it ends, so the regions are
not yet known. From 04:00 two probes (below) shared the machine with it, which lengthened iterations 9 and later.

The route was in iteration 14 when the work landed, and it was stopped with the session; it left no report and no
database.

Cell density after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's database before its route (written by r42's pin-access probe, whose repair equalled this one) was read in
5 um bins of standard-cell area (a probe, 1 thread; its script was not kept in the repository). Most bins lie between
30% and 60%; 36 of 1,341 exceed 70%. The densest hold the port edges: the west core edge (x 0 to 5 um, 75% to 81%,
64 to 92 cells with names of repair buffers in each bin), the north-west corner (x 20 to 45 um, y 105 to 140 um,
up to 90%) and the south edge at x 155 to 165 um (86% and 94%, 136 and 140 repair buffers). These are candidates for
the route's slow regions, to be compared with the route's report when it ends.

Hold misses before the ECO, by class
------------------------------------

The ECO's 2,706 hold buffers make most of its changed nets. To see where they come from, r42's routed database was
read with its extraction before the ECO (``5_4_eco_before.spef``) and the project's constraints, as the ECO reads
them, and every hold endpoint with negative slack was put in a class by its start (register output or port) and its
end pin (functional D, scan SI, macro pin), by the top-level instance of the end (a probe, 1 thread; its script was
not kept in the repository). The ECO repairs to 10 ps of margin, so it found more endpoints (2,180) than the
1,181 below 0 at FF and 90 at SS:

==========================================  ======  ===========  ======  ===========
Class (start -> end, instance)              FF      worst, FF    SS      worst, SS
==========================================  ======  ===========  ======  ===========
register -> D, u_operand_ports              388     -47.5        9       -9.6
register -> D, u_array3                     318     -66.8        7       -25.3
result port inputs -> D, u_result_port      181     -20.4        7       -3.2
register -> D, u_result_port                95      -26.4
register -> SI (scan hop), all units        182     -81.2        65      -82.2
other (macro ce_in, counters, resets)       17      -45.9        2       -3.2
==========================================  ======  ===========  ======  ===========

Scan hops set the worst slack at both corners (in u_array3 and u_operand_ports, -81 to -82 ps), and functional
register pairs into u_operand_ports and u_array3 make most of the count at FF. The tree stage met hold to its 10 ps
margin on placement parasitics, so these misses are the clock arrivals and data delays that change from the placement
estimate to the extraction between registers on different branches. The result port's inputs are the one port class.

r42n: r42's routed database finished without the ECO
-----------------------------------------------------

While the ECO routed, r42's routed database (``base/5_route.odb``, the stages of commit 89eb72b from an empty build)
was taken through the flow's finish in its own variant folder, without the ECO, in a second clone of commit ba374f5
(``make -f $FLOW_HOME/Makefile ... do-finish do-gds``, 2 threads, about 12 minutes), and sign-off's layout and timing
checks were run on it as a probe, with a copy of the configuration whose ``[files]`` name ``base/6_final.odb`` and
``base/6_final.gds`` (not committed)::

    signoff run signoff/probe_noeco.toml -j 3 \
      --only lock,placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical \
      --out build/signoff/noeco

The run is no sign-off (``--only``), and the lock was not compared, since the clone lies where the locked limits
are not. It measures what the ECO does not change much: the grid, the static drop, the routing and the clock tree on
extracted parasitics. Slack and electrical are expected to fail, since the ECO's repair is what mends them::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  placement    4 of 4 items passed, 78 s
    PASS  grid         7 of 7 items passed, 127 s
    PASS  macros       7 of 7 items passed, 635 s
    PASS  power        4 of 4 items passed, 776 s
    PASS  parasitics   3 of 3 items passed, 870 s
    FAIL  electrical   7 of 13 items passed, 871 s
    PASS  corners      11 of 11 items passed, 874 s
    FAIL  slack        39 of 48 items passed, 874 s
    PASS  ir           2 of 2 items passed, 1270 s
    PASS  routing      5 of 5 items passed, 1599 s
    FAIL  clocks       13 of 16 items passed, 6315 s
    SIGNOFF FAIL probe_noeco (not signed off): 8 passed; failed: slack, clocks, electrical; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, antenna, drc, lvs, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The clocks group took 105 minutes at one thread for each of its timing audits. It fails on clk_core's port skew
alone, at every corner, on operand port B's registers (the balance buffer's branch below)::

    fail port_skew/func/SS/clk_core: 0.088477 ns (at most 0.05), u_operand_ports.me_opb_data[7]$_DFF_P_/CLK at 0.5314, mean 0.443; 514 of 3825 port registers over
    fail port_skew/func/TT/clk_core: 0.082563 ns (at most 0.05), u_operand_ports.me_opb_data[7]$_DFF_P_/CLK at 0.4287, mean 0.3461; 514 of 3825 port registers over
    fail port_skew/func/FF/clk_core: 0.078191 ns (at most 0.05), u_operand_ports.me_opb_data[269]$_DFF_P_/CLK at 0.3694, mean 0.2912; 514 of 3825 port registers over

Its figures line gives the power under the power virus as 132.11 mW (r39: 132.7 mW; estimate, typical-only macro
view)::

    figures: die_area_um2=48709 core_area_um2=47703 cell_area_um2=12335 wire_length_um=1.4892e+06 power_mw=132.11 period_ns=1 setup_slack_ns=-0.030011 hold_slack_ns=-0.08217

Sign-off's timing agrees with the ECO's own extraction (setup -30.0 ps at SS; hold -82.2 ps at SS)::

    fail setup/func/SS: -0.030011 ns (at least 0), u_array3.issue_index[0]$_DFF_P_/QN to u_array3.u_sram1.u_macro/wd_in[196]; 17 of 36712 endpoints miss, by 0.1517 ns in all
    fail hold/func/SS: -0.08217 ns (at least 0), u_store_port.g_entry[4].stored_data[42]$_DFF_P_/QN to u_array3.read_data[286]$_DFF_P_/SI; 87 of 36712 endpoints miss, by 2.984 ns in all
    fail hold/func/TT: -0.08127 ns (at least 0), u_store_port.g_entry[4].stored_data[242]$_DFF_P_/QN to u_array3.read_data[259]$_DFF_P_/SI; 475 of 36712 endpoints miss, by 7.958 ns in all
    fail hold/func/FF: -0.081168 ns (at least 0), u_store_port.g_entry[4].stored_data[242]$_DFF_P_/QN to u_array3.read_data[259]$_DFF_P_/SI; 1163 of 36712 endpoints miss, by 24.14 ns in all
    fail removal/func/FF: -0.002794 ns (at least 0), aresetn to u_reset_axi.release_stage[0]$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.005306 ns in all
    fail slew/func/SS: 313 pins over; worst place20718/A 0.4129 ns (at most 0.32), place19395/A 0.4084 ns (at most 0.32)
    fail slew/func/TT: 39 pins over; worst _60048_/A1 0.373 ns (at most 0.32), _60085_/A1 0.373 ns (at most 0.32)
    fail slew/func/FF: 40 pins over; worst _60048_/A1 0.38 ns (at most 0.32), _60085_/A1 0.3799 ns (at most 0.32)

The shift mode fails the same items with the same figures. The worst hold path at every corner is a scan hop from
the store port's entry 4 into u_array3's read data registers, whose clock arrives late at the south-east macro. The
removal miss at FF (-2.8 ps on the AXI reset synchronizer's first stage from aresetn) is new against r39, and the ECO
repairs it as hold.

Static IR drop by class
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/ir_map.py`` on the probe's voltage files and the final DEF (``runs/images/r42n_VDD_ir.png`` and
``runs/images/r42n_VSS_ir.png``), drop in % of 0.70 V at power-virus power, against the grid's 2.1% share and the
2.4% limit; the macro view is typical-only, so these are estimates. r19, before the grid fix, is given for VDD:

============================  ==============  ==============  ==============
class                         r19 VDD         r42n VDD        r42n VSS
============================  ==============  ==============  ==============
die                           4.17            1.96            1.94
macro pin rows                2.38            1.17            1.15
clock leaf clusters           3.43            1.80            1.58
crossbar at the macro rows    4.17            1.01            1.18
============================  ==============  ==============  ==============

The worst points lie over u_array0.u_sram0 (VDD, 13.73 mV) and u_array2.u_sram1 (VSS, 13.55 mV), and the worst clock
leaf cluster is the pass-through's second stage at the east edge (clkbuf_leaf_3_u_passthrough.stage2_clock, 1.80%).
Every class is within the grid's 2.1%. The ECO adds about 3,500 buffers, which r39's figures (1.96% and 1.94% after
its ECO) suggest change the drop little; that is not measured here.

Clock arrival on the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_clock_arrival.tcl`` reads an extraction in place of the placement estimate when SPEF names one (this
commit). It was run on r42n's final database with the flow's final extraction (``base/6_final.spef``) and the func
constraints, 2 threads, at SS and at FF::

    CTS_ODB=.../base/6_final.odb SDC=constraints/kewanee_trf_func.sdc SPEF=.../base/6_final.spef CORNER=SS \
      openroad -exit -no_init -threads 2 scripts/check_clock_arrival.tcl

It fails at both corners, with 1,163 and 1,150 port registers outside 30 ps of the mean::

    check_clock_arrival: SS, 1163 failure(s), window +-30 ps
    check_clock_arrival: FF, 1150 failure(s), window +-30 ps

==========  ======  =========  =======  =======  =======  =======  =================================
Clock       Corner  Registers  Min      Mean     Max      Spread   Tree database (r42, estimate)
==========  ======  =========  =======  =======  =======  =======  =================================
clk_core    SS      17,159     393.5    443.0    551.6    158.0    397.9 / 414.5 / 443.5 (45.6)
aclk        SS      67         411.2    413.7    415.3    4.2      416.2 / 420.6 / 422.1 (5.9)
clk_core    FF      17,159     245.3    291.2    382.9    137.6    248.1 / 268.2 / 302.9 (54.8)
aclk        FF      67         245.1    247.2    250.5    5.5      248.3 / 251.9 / 255.3 (7.0)
==========  ======  =========  =======  =======  =======  =======  =================================

The port registers of me_opb_data arrive +76.0 to +88.5 ps after the mean at SS (+66.1 to +78.2 ps at FF), the result
port's input registers up to +43.1 ps, and the scan chain heads up to +85.0 ps (u_array3.issue_data[142]); the other
port groups lie within 30 ps. On the tree database, with placement parasitics and clock wires estimated on M5, every
one of the 3,880 port registers lay within 30 ps (r42, own check).

The clock path of u_operand_ports.me_opb_data[7] on the extraction (``report_checks -path_delay min -format
full_clock_expanded`` at SS, a probe) shows where the 88 ps come from::

     9   67.0   24.6   46.2  237.5 ^ clkbuf_4_2_0_clk_core/Y (BUFx24_ASAP7_75t_L)
     1    2.1   28.9  182.2  419.7 ^ clock_balance_48126094/Y (BUFx4_ASAP7_75t_L)
     1    2.6   35.8   30.0  449.7 ^ u_operand_ports.u_gate_b.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     2   10.8   16.9   34.9  484.6 ^ clkbuf_0_u_operand_ports.b_clock/Y (BUFx24_ASAP7_75t_L)
     7   24.5   26.3   35.1  519.7 ^ clkbuf_1_0__f_u_operand_ports.b_clock/Y (BUFx24_ASAP7_75t_L)
    41   27.3   28.4   41.9  561.5 ^ clkbuf_leaf_2_u_operand_ports.b_clock/Y (BUFx24_ASAP7_75t_L)

The balance buffer ahead of operand port B's clock gate takes 182.2 ps, wire included, against about 35 ps for each
other stage. It stands beside the gate at (259.0, 53.7) um, 114 um east of its driver clkbuf_4_2_0_clk_core at
(144.8, 61.3) um, so the branch's whole run east lies on the net of a balance buffer of drive 4 at its far end. The
branch balance (``flow/cts_balance.tcl``) timed that wire on the M5 estimate of the tree stage, and the extraction
reads it far slower. The same kind of gap would explain the scan chain heads and the result port. This is the cause
of most of the ECO's hold work (the classes above: register pairs into u_operand_ports and u_array3, scan hops into
late registers), and of the skew that sign-off's clocks check reads after routing. The routed net, clknet_4_2_0_clk_core, reaches ten pins (six balance buffers and four
clock gates of the result port) over 290.5 um of wire, from x = 120 to 259 um and y = 11 to 78 um: M4 94.5 um,
M5 115.2 um, M6 44.6 um, M7 33.3 um, M2 and M3 2.8 um (read from the final DEF). One BUFx24 drives it all, so the
far end's delay rests wholly on the wire's RC. Not yet done: the estimate's figure for the same stage, and the other
balance buffers with a long input wire; the fix belongs in the branch
balance (a buffer at the driver end of a long branch wire, or balance rounds on parasitics nearer the routed ones)
and needs a run from the tree stage.

The same check on r42's global-route database (``base/5_1_grt.odb``, the tree and the global route, before any
detailed route), with ``estimate_parasitics -global_routing`` in place of the placement estimate (a copy of the
script changed in that one line, not kept), reads nearly what the extraction reads:

==========  ======  ===========================  ===========================  ==============================
Clock       Corner  Global-route parasitics      Extraction (r42n)            me_opb_data after the mean
==========  ======  ===========================  ===========================  ==============================
clk_core    SS      405.8 / 442.4 / 539.1 ps     393.5 / 443.0 / 551.6 ps     +70.4 to +85.8 (+76.0 to +88.5)
clk_core    FF      253.8 / 293.0 / 374.8 ps     245.3 / 291.2 / 382.9 ps     +60.7 to +76.1 (+66.1 to +78.2)
==========  ======  ===========================  ===========================  ==============================

with 696 and 741 port registers outside 30 ps at SS and FF, the scan chain heads up to +71.6 ps and the result
port's inputs up to +48.6 ps at SS. So the gap opens between the placement estimate and the global route, not in
the detailed route or the extraction, and the global route's parasitics are good enough to balance the tree on.

Where the gap opens: the same stage of u_operand_ports.me_opb_data[7]'s clock path, and the net ahead of it, on
r42's tree database with the placement estimate (clock wires on M5, as the tree stage) and on its global-route
database with ``estimate_parasitics -global_routing`` (probes at SS, 2 threads, not kept):

==============================  ======================  =====================  ==================
clknet_4_2_0_clk_core           placement estimate      global route           extraction (r42n)
==============================  ======================  =====================  ==================
wire capacitance                35.25 fF                52.46 fF               (67.0 fF with pins)
clock_balance_48126094 stage    86.9 ps                 172.4 ps               182.2 ps
==============================  ======================  =====================  ==================

The estimate with the clock wires on M4 or M3 in place of M5 did not close the gap on the tree database (me_opb_data
at most +9.1 and +14.6 ps after the mean at SS, against +7.9 ps on M5 and +85.8 ps on the global route), so it is not
the layer's RC but the route: the global router takes the net's far branch south and round (its wires run from the
driver at y = 61 um down to y = 23 to 25 um, east along M6, and back up to the gate at y = 54 um, read from the
final DEF), half again as much wire as the Steiner
estimate, with the far pin at the end of it.

``make check-clock-final`` (this commit) runs the check on the final database with the flow's final extraction at SS
and FF, and ``make signoff`` now calls it after ``check-clock``. Its recipe was run on r42n's database
(``make -o finish check-clock-final FINAL=build/flow/results/asap7/kewanee_trf/base NUM_CORES=4``) and gave the
figures above, with exit status 2 from make.

A missing extraction was seen to stop the check (``SPEF=/var/cache/no_such.spef``)::

    FAIL: cannot read /var/cache/no_such.spef

and the check exited with 1.

Views on a routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make view-files check-views VIEWS_ODB=build/flow/results/asap7/kewanee_trf/base/6_final.odb NUM_CORES=4`` wrote
and read back the views of r42n's final database, the first routed one they were written from, each corner in a
session of its own with its own extraction. The LEF read-back and the trial top passed as before::

    outline: LEF 312.120 x 156.060 um, database 312.120 x 156.060 um
    check_lef_access: 8 nets routed to the block's pins without a violation
    insertion clk_core SS 407.8 ps
    insertion clk_core TT 325.4 ps
    insertion clk_core FF 278.2 ps
    insertion aclk SS 362.1 ps
    insertion aclk TT 279.4 ps
    insertion aclk FF 230.0 ps
    hold view SS: 4418 delay tables to outputs moved down by up to 337.64 ps (me_res_credit from clk_core)

The port timing check fails at every corner, on the outputs::

    port timing SS: 7794 slacks compared, 4397 differ, 233 by more than 5.0 ps (largest 8.68 ps)
    check_views: SS, 21 failure(s)
    port timing TT: 7794 slacks compared, 4397 differ, 262 by more than 5.0 ps (largest 10.67 ps)
    check_views: TT, 21 failure(s)
    port timing FF: 7794 slacks compared, 4398 differ, 945 by more than 5.0 ps (largest 12.39 ps)
    check_views: FF, 21 failure(s)

At SS the model's output setup slack is better than the block's by +1.85 to +8.68 ps on me_opa_data, +2.21 to
+6.71 ps on l2_st_data and +1.55 to +6.00 ps on me_opb_data, and the hold view's output hold slack worse by as much
(-8.66 to -1.50 ps on me_opa_data); the pass-through's outputs, whose registers stand at their pins, differ by at most
0.97 ps. Inputs agree within 0.01 ps but for the resets (aresetn setup +5.46 ps, rst_core_n +3.46 ps). This is the
error found on the tree databases (``runs/records/views.rst``): the model leaves out the delay that the port load
adds through the wire from the last buffer to the pin, so it is optimistic for setup and pessimistic for hold at the
level above, by up to 8.68, 10.67 and 12.39 ps at SS, TT and FF on this database. The hold side is safe; the setup
side is not, and the level above must keep that margin on the block's outputs until the model carries the wire.
These figures come from a database without the ECO and rest on the typical-only macro view: estimates.

Not run
-------

- The ECO's route did not end, so r43 has no final database: no sign-off of it, no own checks on it (scan shift of
  the final netlist, cells), no views and no layout picture of it. Release 1.0 is not tagged.
- r42n's sign-off probe left out the function, logic and deck checks (bench, coverage, mutants, gate-level
  simulation, equivalence, structure, crossings, DRC, LVS, antenna) and the project checks.
- The density probe and the hold class probe read r42's databases, whose ECO repair equals r43's; they were not
  repeated on r43's.

What comes next
---------------

- The clock tree on routed parasitics. The branch balance and the far-sink rule time the tree on the placement
  estimate with M5 clock wires; on the extraction one trunk net of 290.5 um puts operand port B's branch 88 ps late.
  The global route's parasitics already show the late branch (+85.8 ps at SS against +88.5 ps extracted), so the
  balance rounds can run after a global route, on its parasitics, or long trunk nets can get a repeater so that no
  branch's delay rests on one wire; then port registers within 30 ps must hold on the extraction
  (``check_clock_arrival.tcl`` with SPEF), and the ECO's hold work falls with the spread.
- The routed ECO with fewer changes. Its 2,706 hold buffers follow from that spread; with fewer, its route should
  come nearer the flow's own (43,503 violations after the first pass, 0 after 7 more iterations in r42).
- The views: the model must carry the output wire's load-dependent delay (up to 12.39 ps at FF), or the level above
  keeps that margin.
