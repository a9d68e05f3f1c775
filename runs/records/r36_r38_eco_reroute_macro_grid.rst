Runs r36 and r38: the ECO routed whole from its guides, and the macro grid off the pin edges
============================================================================================

r35's routed ECO ended its session with one to three M6 violations over the north row, after three attempts that
routed only the changed nets among the kept wires (record ``r35_pin_edges_clock_layers.rst``). These runs try the
ECO's detailed route from the guides for the whole block, find where its last violations lie, and move their cause
out of the floorplan.

r36: the flow from the global route on, with the whole-block ECO route
----------------------------------------------------------------------

r36 is main at commit 3986567 with build/ restored by ``scripts/stage_cache.py`` through the tree stage (r35's
databases, whose inputs had not changed) and 9 threads from the global route on. Commit 3986567 makes the ECO
remove every signal wire after ``global_route -end_incremental`` and route the block again from its guides. Those
are the flow's global-route guides for unchanged nets and the incremental route's for the changed ones. A net of two
pins or more without a guide stops the stage (FLW-0993); none had one missing.

The stop was seen to fail on a bad input: ``tests/cases/eco_net_without_guide.tcl``, sourced through
CHECK_DAMAGE_GUIDES after the incremental global route, removes the guides of one net, and the stage, run on r38's
routed database, ended::

    eco_net_without_guide: guides of _00000_ removed
    [ERROR FLW-0993] ECO: 1 nets have no guide, such as _00000_.

The global and detailed routes repeated r35's exactly, at 9 threads against r35's 14: 0 overflow, and the router's
violations after each iteration 45,133, 8,517, 6,967, 525, 111, 87, 25, 24, 24, 2, 2, 1, 1, 0. The global route
took 19 minutes and the detailed route 45 (peak 21.6 GB), with the machine shared.

The ECO's extraction, repair and legalization gave r35's figures again (setup -48.6 ps at SS, hold -25.1 ps at FF,
255 slew pins; 397 hold buffers, 7 cells resized, 2,190 cells new, moved or resized and 4,321 nets to route
again). Then::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO FLW-0994] ECO: 76933 signal wires removed; the whole block is routed again from its guides.

The first attempt (bounded at 20 iterations) ran 45 minutes: 51,400, 8,635, 6,816, 549, 111, 95, 30, 28, 28, 8, 8,
7, 7, 6, 6, 6, 5, 5, 5, 5, 5. The report it left::

    violation type: Metal Spacing   srcs: net:VSS net:net21139   (120.8550, 139.8080) - (120.9090, 139.8140) on M6
    violation type: Metal Spacing   srcs: net:_38114_ net:VDD    (121.0470, 147.5520) - (121.1010, 147.6140) on M6
    violation type: Metal Spacing   srcs: net:VDD net:net24039   (121.0470, 137.3460) - (121.1010, 137.4080) on M6
    violation type: Metal Spacing   srcs: net:VDD net:net19594   (121.0470, 142.5460) - (121.1010, 142.5920) on M6
    violation type: Metal Spacing   srcs: net:VDD net:net22719   (121.0470, 142.3680) - (121.1010, 142.4140) on M6

The second attempt, with those five nets' wires removed, held 28, 16, 16 and 16 after its first four iterations;
the run was stopped there (55 minutes into the attempt), since it was not converging. r35c, the same stage on r35's
clone at 6 threads, had given the same 21 counts and was stopped during its second attempt when memory ran short.

Where the five violations lie
-----------------------------

All five are M6 spacing between a signal wire and a small M6 pad of the grid (0.054 by 0.132 um) at x = 120.86 to
121.10 um, over ``u_array0.u_sram1.u_macro`` just inside its pin edge (x = 120.58 um). The pads belong to the M5 to
M8 via stacks of the macro grid's first strap pair, which stood 0.24 um (VSS) and 0.43 um (VDD) inside the pin edge,
one pad under every M8 strap (a pad every 2.6 um in y). Over a macro M6 is the one horizontal signal layer, so every
wire that crosses the west inner macro eastward passes this column of pads. The five nets are long nets of the flow
from the north row's west pair channel (x = 96 to 113 um) to the central channel and beyond; none of them was
changed by the ECO.

The ECO did add to the channel's load. 113 of its 494 new cells landed in x = 85 to 125 um, y > 125 um, almost all
BUFx2 hold buffers on the load port's register paths, and 259 of the nets routed again have a pin there. The cell
density of that region rose by at most 4 points in any 4 um bin (largest 71%), so the cells themselves are not
crowded. The flow's route converged through the same pads in 14 iterations; with the ECO's rerouted nets the router
could not clear the last wires past them in 20.

The pads are at the other macros' pin edges too. ``scripts/check_floorplan.tcl`` now judges the macro grid's M5
straps over each macro. On r35's floorplan it reports 16 straps within 1 um inside a pin edge, two for each macro
(0.24 to 0.49 um)::

    VIOLATION: VSS strap on M5 at x = 120.822 um is 0.240 um inside the pin edge of u_array0.u_sram1.u_macro
    VIOLATION: VDD strap on M5 at x = 121.014 um is 0.432 um inside the pin edge of u_array0.u_sram1.u_macro
    VIOLATION: VSS strap on M5 at x = 85.938 um is 0.490 um inside the pin edge of u_array0.u_sram0.u_macro
    ...
    FLOORPLAN CHECK FAILED: 16 violations

Commit bc1cbe7 sets the macro grid's offset from 0.3 to 3.03 um: six pairs in place of seven, 2.97 um inside both
edges of every macro. On r38's floorplan the check passes, and it fails on that floorplan with
``tests/cases/floorplan_macro_strap_at_pins.tcl``, which draws one VSS strap 0.24 um inside a pin edge.

r38: the flow from an empty build with the macro grid moved
-----------------------------------------------------------

r38 is ``make signoff NUM_CORES=8`` on a fresh clone of commit bc1cbe7 with an empty build folder.

The floorplan check passes on its global placement. The run went on at 14 threads from the tree stage (the build
restored by the stage cache through placement), since the thread count does not change the results: r36's routes at
9 threads repeated r35's at 14.

Drop with six macro straps in place of seven
--------------------------------------------

Six pairs over each macro in place of seven feed the macros' M4 rails from fewer stacks. Sign-off's ir check needs
the final database; ahead of it, the project's own analysis (``flow/grid_drop.tcl``: TT, activity 0.25, placement
parasitics, 20 um bumps as sources) ran on r35's and r38's placed databases::

                                   r35 (offset 0.3)          r38 (offset 3.03)
    worst drop, VDD                3.79% (store port ICGs)    2.68% (store port ICGs)
    worst drop, VSS                2.34% (store port ICGs)    2.62% (pass-through ICG, west edge)
    worst macro, VDD               2.14% (u_array1.u_sram0)   2.32% (u_array1.u_sram0)
    worst macro, VSS               2.02% (u_array0.u_sram1)   2.19% (u_array0.u_sram1)

The macros drop 0.17 to 0.18 points more. The die's worst points are clock gates in both runs and move with the
placement, which differs between the two. The analysis counts about 169 mW against sign-off's 135 mW and the
platform's layer resistances, so only the difference carries over (record ``ir_classes_r19_r23.rst``). These
figures rest on the typical-only macro view and are estimates.

The tree and the global route
-----------------------------

The tree stage inserted 7,559 hold buffers (r35 8,438). The global route ended without overflow::

    Total          6669600       2589907           38.83%             0 /  0 /  0

The port registers are not all within 30 ps of the mean on r38's tree database (``scripts/check_clock_arrival.tcl``,
placement parasitics)::

    check_clock_arrival: SS, 223 failure(s), window +-30 ps
    check_clock_arrival: FF, 212 failure(s), window +-30 ps

At SS, 220 of them are l2_st_data registers, up to +34.8 ps late (clk_core's offsets run from -24.9 to +34.8 ps). They
hang on the store port's output clock gate, ``u_store_port.u_gate_output.u_icg``. Its clock path at SS, as
``report_checks -format full_clock_expanded`` gives it on the tree database::

    fanout  cap(fF)  slew   delay   time
     8      46.4     18.1    31.7   215.4 ^ clkbuf_4_11_0_clk_core/Y (BUFx24_ASAP7_75t_L)
     1       2.1     22.8   113.9   329.3 ^ clock_balance_64026251/Y (BUFx4_ASAP7_75t_L)
     1       2.5     34.5    28.9   358.2 ^ u_store_port.u_gate_output.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     2      10.4     16.5    34.2   392.4 ^ clkbuf_0_u_store_port.output_clock/Y (BUFx24_ASAP7_75t_L)
    13      48.1     42.3    38.4   430.8 ^ clkbuf_1_1__f_u_store_port.output_clock/Y (BUFx24_ASAP7_75t_L)
    27      16.5     22.1    59.4   490.1 ^ clkbuf_leaf_4_u_store_port.output_clock/Y (BUFx24_ASAP7_75t_L)
                     22.6     1.7   491.9 ^ u_store_port.l2_st_data[430]$_DFF_P_/CLK

The balance buffer that the branch balance put ahead of the gate reads 113.9 ps, most of it the wire from the tap
to the gate's location. The balance delays only branches that are early against clk_core's mean, in whole BUFx4
steps of about 30 ps, and its six rounds had not settled: the target rose 419.8, 428.6, 438.2, 445.5, 449.4 and
451.4 ps, and round 6 still gave 29 branches buffers. Which round gave this branch its buffer, and how much of its
lateness comes from the step and how much from the wire, was not traced. r35's placement had left no register
outside the window; r38's differs, since the floorplan's grid changed. The fix belongs in ``flow/cts_balance.tcl``
and needs the tree stage again; it was not made in this run.

The same tree stage with rounded balance steps (r38t)
-----------------------------------------------------

r38t ran the tree stage alone on r38's placed database (a copy of its build through placement, 2 threads), first
with per-branch prints in the balance and then with steps rounded to the nearest 30 ps, so that a branch less than 15
ps ahead gets no buffer. The prints of the first run show the store port's output gate at 453.0, 443.7, 443.7, 443.7,
441.4 and 441.4 ps in rounds 1 to 6, against targets of 419.8 to 451.4 ps: it was 10.0 ps ahead in the last round
only, took one buffer there, and ended late. With rounded steps the rounds settled (2 branches buffered in round 6,
against 29), clk_core's branch means ended between 431.0 and 460.8 ps against a target of 446.5 ps (r38: 439.7 to
482.4 ps against 451.4 ps), and::

    clock     corner registers      min     mean      max     skew
    clk_core  SS         17159    397.9    414.5    448.0     50.1
    check_clock_arrival: SS, 3850 port registers within +-30 ps of their clock's mean
    check_clock_arrival: FF, 3850 port registers within +-30 ps of their clock's mean
    [INFO RSZ-0032] Inserted 6655 hold buffers.

The tree stage's hold buffers fell from r38's 7,559 to 6,655. Commit 89810bb puts the rounded steps into
``flow/cts_balance.tcl``; r38 itself ran without them.

The routed ECO at r38
---------------------

Extracted before the ECO: setup -75.3 ps at SS (TNS -1.08 ns), hold -42.9 ps at SS and -43.4 ps at FF (TNS -10.37
ns), 366 slew pins; at global route r38 had met setup (+9.5 ps) with 1,476 hold misses. The ECO inserted 134 slew
buffers and 4,031 hold buffers (r35: 97 and 397), resized 16 cells for setup (to +10.2 ps on its estimate) and
routed 7,889 nets again. Its incremental global route ended without overflow, and the whole-block detailed route
ended clean in its first attempt: 52,344, 8,394, 6,204, 398, 93, 78, 74, 74, 15, 15, 15, 6, 6, 3, 3, 3, ..., 0.
So the macro grid's move cleared the violations of r36.

Extracted after the ECO::

    [INFO FLW-0990] ECO after SS: setup -275.2 ps (TNS -314637.7 ps), hold 6.8 ps (TNS 0.0 ps)
    [INFO FLW-0990] ECO after FF: setup 101.4 ps (TNS 0.0 ps), hold -7.2 ps (TNS -26.3 ps)
    [INFO FLW-0991] ECO after: 239 slew and 1 capacitance violations

Hold came nearly right, but setup at SS broke. The worst path starts at
``u_read_control.g_stage[3].bus_array_stage[3]``, whose output net carried 21.3 fF before the ECO (slew 277 ps) and
49.0 fF after it (slew 638 ps), through ``place24508`` (BUFx6f, upsized to BUFx8 by the ECO) and its 45 loads. The
two SPEF files, compared net by net, show only 46 nets more than 5 fF heavier after the ECO, 12 of them by more than
20 fF (``_23592_`` 15.4 to 68.5 fF, ``_21532_`` 22.7 to 62.5 fF), every one of them among the nets that the ECO routed
again, so with guides from the incremental global route. A few select nets of wide fan-out, routed again on long
detours, account for the setup loss, which the repair could not see: it judged the nets that it changed on placement
estimates. The guides of five of them, read from r38's routed database before the ECO and from the ECO's result::

    net        pins  span of the pins (HPWL)  guides before  guides after  height of the guides, before -> after
    _23592_    5     61.2 um                  18             194           7.4 -> 78.1 um
    _21532_    5     81.9 um                  22             321           19.9 -> 96.3 um
    _23487_    5     64.5 um                  23             247           6.3 -> 64.4 um
    _23580_    5     61.4 um                  24             226           5.7 -> 77.5 um
    _21499_    5     67.9 um                  39             165           14.8 -> 119.1 um

The incremental global route sent these nets on detours up to 100 um tall, and the detailed router followed their
guides.

Three probes (r38e) ran the ECO session's repair again on r38's routed database, each with a different global route
after it, and read the five nets' guides. The first two also timed the result on global-route parasitics, which put
hold at -86.6 ps at SS in both, far from the extraction's -42.9 ps, so their slacks compare the two routes with each
other only::

    global route after the repair                                  guides, height (um)          setup at SS
    incremental, changed nets' wires removed ahead of its end      78.1 96.3 64.4 77.5 119.1    (as the stage in r38)
    incremental, wires left in place                               8.0 19.9 10.3 5.7 12.5       +129.3 ps
    whole block, 30 congestion iterations                          not read                     -178.0 ps

So the detours came from removing the changed nets' wires ahead of ``-end_incremental``, which the stage did to make
those nets route again. Since commit 3986567 every signal wire is removed after that route anyway, so commit d78b71f
leaves the wires in place until it has closed. A global route of the whole block is
no better on this measure. The effect on slack after the ECO's detailed route and extraction has not yet been run.

Sign-off of r38
---------------

``make signoff`` went on to the final database (79,859 placed instances) and the whole sign-off with ``-j 14``,
which took 26 minutes. Its last line::

    SIGNOFF FAIL kewanee_trf (not signed off): 21 passed; failed: routing, drc, lvs; open: slack, clocks, electrical

routing, drc and lvs failed only on their pending rows, which r38 made stale::

    fail pending/*: nothing fails under the pending row kewanee_trf:routing: remove the row
    fail pending/*: nothing fails under the pending row kewanee_trf:drc: remove the row
    fail pending/*: nothing fails under the pending row kewanee_trf:lvs: remove the row

So for the first time at full size the routing check, the DRC deck (on 103 of the die's 512 windows, as sign-off
draws them) and the connectivity trace of the GDS pass. Those rows are gone from ``signoff/pending``.

The static drop under the power virus passes with six macro straps: VDD 1.96% (13.7 mV, over
``u_array0.u_sram0.u_macro``), VSS 1.94% (13.6 mV, over ``u_array2.u_sram1.u_macro``), against 2.4% (r23: 2.07% and
1.88%). ``make ir-map`` on sign-off's voltage files puts every hot-spot class within the grid's 2.1% share::

    rail  class                       worst drop          x, y (um)           where
    VDD   macro pin rows               8.33 mV  1.19 %    (  88.80,  129.87)  pin row of u_array0.u_sram0.u_macro
    VDD   clock leaf clusters         12.63 mV  1.80 %    ( 310.26,  150.93)  registers of clkbuf_leaf_3_u_passthrough.stage2_clock
    VDD   crossbar at the macro rows   7.03 mV  1.00 %    ( 266.73,   50.49)  south row, under u_array3.u_sram1.u_macro
    VSS   macro pin rows               8.28 mV  1.18 %    ( 115.51,  129.06)  pin row of u_array0.u_sram1.u_macro
    VSS   clock leaf clusters         11.16 mV  1.59 %    (   1.86,  143.64)  registers of clkbuf_leaf_6_u_passthrough.stage1_clock
    VSS   crossbar at the macro rows   8.41 mV  1.20 %    ( 120.15,  105.84)  north row, mouth of array 0

Power under the power virus is 132.9 mW. Power and drop rest on the typical-only macro view and are estimates.

Open in sign-off:

- slack: setup -275.2 ps at SS (2,782 endpoints, -314.6 ns), the detoured select nets above; -31.5 ps at TT on one
  endpoint; output setup -18.6 ps at SS on 3 endpoints (rst_core_n to l2_ld_ready); hold -0.3 ps at SS (1 endpoint),
  -7.8 ps at TT (43) and -13.9 ps at FF (313 endpoints, -1.66 ns), worst me_res_data[227] to
  u_result_port.in_data[227]. The ECO's own extraction had read -7.2 ps at FF; its 10 ps hold margin did not cover
  sign-off's derates.
- clocks: clk_core's port skew 78.0 ps at SS, 75.4 ps at TT and 73.0 ps at FF against 50 ps, latest
  u_store_port.l2_st_data[31] (545 ps against a mean of 467 ps at SS), 523 of 3,816 port registers over: the late
  store output branch above, which r38t's rounded steps remove at the tree; clock slew 68.9 ps at TT against 60 ps on
  one pin (u_array3.read_swap).
- electrical: 239 pins over the slew limit at SS, 104 at TT and 83 at FF. The worst (1.245 ns at SS) are the loads of
  test_mode, a port net with no input buffer (73.4 fF, the same before and after the ECO: the flow's port buffering
  leaves out inputs held by case analysis); others are on the detoured nets, such as
  u_read_control.g_stage[3].bus_array_stage[3]/QN (0.638 ns), which is also the one pin over the capacitance limit
  (49.05 fF against 46.08 fF).

The project's own checks in ``make signoff``: ``check_cells`` passed, ``make reset-x`` passed (12 control outputs
known for 64 cycles after release), ``make check-clock`` failed on the tree database as above (223 at SS, 212 at
FF), and ``make scan-sim`` failed to start::

    SCAN SHIFT FAIL: no list of reset synchronizers .../eco/reset_sync_instances.txt

since the final netlist is now in the flow variant eco while the list stays with synthesis in base. Commit 0a6bfb7
passes the list from base; run by hand on r38's final netlist with that recipe it gave ``SCAN SHIFT PASS: 40 chains``
in 45 seconds.

The whole run, from the empty build to the end of the own checks, took 2 hours 32 minutes of wall time, with the
restart at the tree stage and, in its first hour, other runs on the machine.

What is open
------------

- r38's tree leaves 220 l2_st_data registers up to 34.8 ps late at SS (above); the rounded steps of r38t, now in
  the flow, have not yet run through routing.
- The ECO's setup loss on nets that its incremental global route sent on detours (above): the cause is found and
  the stage changed, but no ECO has run with the change through detailed route and extraction.
- The ECO's hold buffers still come from the clock leaf nets, which the global router keeps on M2 and M3 while the
  tree stage estimates them on M5 (record ``r35_pin_edges_clock_layers.rst``).
