Hand-off views and their read-back on r29's tree database
=========================================================

``make views`` writes the views from the final database and reads them back. No final database of the current
floorplan existed on the machine while this was written, so its two targets that follow the flow's last stage,
``view-files`` and ``check-views``, were run on a copy of r29's ``4_cts.odb`` (commit c2f43ac, the tree stage of the floorplan with 34 um pair channels), on
2 threads, beside r29's routing::

    make view-files check-views VIEWS_ODB=build/dev/4_cts.odb VIEWS=build/dev/cts PLACEMENT_PARASITICS=1 NUM_CORES=2

The ``views`` target itself, which copies the GDS and the netlist and then runs those two targets, was run once with
``make -o finish views RESULTS=...`` on a folder that held the tree database as ``6_final.odb`` and empty GDS and
netlist files. It wrote every view and stopped on the read-back's failures below.

The tree database is not routed, so every session estimated its parasitics from placement (clock wires on M5, as in
the flow's own clock checks) and no SPEF was written. No GDS or netlist of the current floorplan was copied. Every
timing figure below rests on placement parasitics and the typical-only SRAM view, so all of them are estimates. The scripts were first brought up on r29's ``2_floorplan.odb``.

What was built
--------------

======================  ==========  ====================================================================
File                    Size        Note
======================  ==========  ====================================================================
kewanee_trf.lef         0.6 MB      3,942 signal pins; VDD on 9 and VSS on 9 landing areas
kewanee_trf_SS.lib      3.4 MB      write_timing_model, SS cell libraries alone
kewanee_trf_TT.lib      3.4 MB      TT cell libraries alone
kewanee_trf_FF.lib      3.4 MB      FF cell libraries alone
kewanee_trf_func.sdc    1.7 MB      write_sdc at SS, 7,878 port delays with their reference registers
kewanee_trf_shift.sdc   1.8 MB      write_sdc at SS, 7,880 port delays
======================  ==========  ====================================================================

The model sessions printed the insertion delay, the mean arrival at each clock's registers::

    insertion clk_core SS 425.5 ps          insertion aclk SS 438.4 ps
    insertion clk_core TT 336.2 ps          insertion aclk TT 335.9 ps
    insertion clk_core FF 284.5 ps          insertion aclk FF 274.6 ps

LEF against the database
------------------------

The first abstract cut a window of the layer's spacing (0.024 um) out of the M1 to M8 obstructions around each
signal pin. It agreed with the database, but a trial top, with the block placed on the common 0.192 um pitch of the
M4 to M7 tracks and one net to the first pin of each edge and layer, stopped in the detailed router's pin access::

    [ERROR DRT-0073] No access point for u_block/aclk (kewanee_trf).

With OpenROAD's own abstract of the same database (write_abstract_lef -bloat_occupied_layers), whose obstructions
cover the pins, the same top routed. The abstract now obstructs M1 to M8 over the whole outline, and M9 as before.
``scripts/check_lef_access.tcl`` keeps the trial as part of the read-back, and ``tests/cases/views_pin_window.tcl``
writes a copy of the abstract with the window back around aclk, on which the trial stops again with DRT-0073.

The read-back of the present abstract, the same at every corner::

    check_lef_access: 8 nets routed to the block's pins without a violation
    outline: LEF 312.120 x 156.060 um, database 312.120 x 156.060 um
    signal pins: 3942 of 3942 ports equal in direction, layer and shape
    supply pin VDD: 69 shapes on M9, 207 of 207 sign-off feed points on them, 0 shapes without one
    supply pin VSS: 72 shapes on M9, 216 of 216 sign-off feed points on them, 0 shapes without one
    obstruction M1: 1 rectangles, 100.00% of the outline
    obstruction M8: 1 rectangles, 100.00% of the outline
    obstruction M9: 25 rectangles, 85.22% of the outline, 0 over a supply pin

Timing models against the block
-------------------------------

The first read-back on the tree database found every output about 34 ps slower in the model than in the block, at
every corner (l2_st_data setup -34.0 to -34.8 ps, model slack less block slack). The placement estimate folds each
output's 10 fF into the output net when the estimate is made. The model writer sets the port loads aside, but not
that part of the estimate, and its output tables then add the load a second time. The writer now clears the loads
before it estimates (``scripts/write_timing_views.tcl``). Extracted parasitics hold no port load, so a routed
database is not affected.

====================================  ==================  ==================
SS, model slack less block slack      loads folded in     loads cleared
====================================  ==================  ==================
l2_st_data, setup                     -34.0 to -34.8 ps   +3.3 to +5.6 ps
l2_st_data, hold                      +51.8 to +55.5 ps   +21.1 to +26.1 ps
s_axi_awready, hold                   +109.2 ps           +79.2 ps
rst_core_n, setup                     -19.8 ps            +2.2 ps
====================================  ==================  ==================

With the fix, 7,794 port slacks were compared at each corner::

    port timing SS: 7794 slacks compared, 4396 differ, 2202 by more than 5.0 ps (largest 79.22 ps)
    port timing TT: 7794 slacks compared, 4398 differ, 2203 by more than 5.0 ps (largest 52.85 ps)
    port timing FF: 7794 slacks compared, 4401 differ, 2176 by more than 5.0 ps (largest 33.78 ps)

Every input agrees within 0.01 ps at every corner, apart from the two resets, which also reach outputs through
combinational arcs (rst_core_n +2.2, +4.3 and +5.9 ps at SS, TT and FF, aresetn +2.7 to +4.2 ps). The outputs do
not:

=======================================  ==================  ==================  ==================
Outputs, model slack less block slack    SS                  TT                  FF
=======================================  ==================  ==================  ==================
512-bit buses, hold                      +21.1 to +30.3 ps   +11.6 to +23.0 ps   +5.9 to +19.3 ps
AXI4-Lite ready and valid, hold          +76.0 to +79.2 ps   +50.9 to +52.9 ps   +32.3 to +33.8 ps
l2_st_valid, hold                        -2.1 ps             -6.3 ps             -8.9 ps
every output, setup                      -0.7 to +10.1 ps    +0.2 to +12.0 ps    +0.2 to +13.3 ps
=======================================  ==================  ==================  ==================

Diagnosis. OpenSTA's write_timing_model builds each arc to an output, from a clock or from an input, out of the
latest arrival alone, and the timer uses that arc for hold too. Hold at the outputs is therefore judged from the late
arrival. The gap is largest at the AXI4-Lite ready and valid outputs, whose earliest path is aresetn's own gating
(at SS, 336.7 ps from aresetn to s_axi_awready in the block against 415.9 ps in the model's arc), and it shrinks with
the corner. The output setup error grows with the wire from the last buffer to the pin (l2_st_valid, the largest,
has 32.0 ps on that wire at SS), which fits a model that adds the load's effect at the buffer and not through the
wire; this was not traced further. The full lists are ``build/views/work/differences_CORNER.txt``.

The check therefore fails at every corner, and ``signoff/pending`` lists it under ``views``. The next step is a
hold view for each corner with the early arrival at the outputs, read with ``read_liberty -min``. Until then the
integration notes ask the level above to time hold at the block's outputs flat.

Bad input
---------

``tests/cases/views_damaged.tcl`` adds a second shape to the LEF pin disp_valid and sets the model's setup check of
disp_valid to 900 ps, in the loaded views. At SS the check reported both, on top of the output failures above::

    FAIL: pin disp_valid: LEF {INPUT M5 51.408 153.660 51.432 154.060} {INPUT M5 51.408 155.660 51.432 156.060}, database {INPUT M5 51.408 155.660 51.432 156.060}
    signal pins: 3941 of 3942 ports equal in direction, layer and shape
    FAIL: disp_valid setup: model 100.0 ps, block 1146.48 ps
    check_views: SS, 23 failure(s)

Not run or not checked
----------------------

- No routed database: extraction, the SPEF files and the comparison on extracted parasitics did not run on
  kewanee_trf, nor did the GDS and netlist copies of ``make views``. The commands of the extraction branch were run
  once on ORFS's own gcd example, routed on 2 threads in this build folder: 441 nets extracted, the SPEF written and
  read back, and a model written from it.
- The timing models were read by OpenROAD only.
- The mode SDC files were written with placement estimates, so the register named behind each port budget may
  differ on the routed database.
- The LEF was read by OpenROAD only, and routed to at eight pins of a trial top, not at a real level above.
- Only the functional mode has a timing model.

Hold view
---------

The timing model's arcs to the outputs hold the latest arrival only, and the timer uses them for hold too (see the
diagnosis above). ``scripts/write_timing_views.tcl`` now writes a second library for each corner beside the model,
kewanee_trf_CORNER_min.lib, which the level above reads with ``read_liberty -min``. It is the model as written,
renamed kewanee_trf_CORNER_min, with the cell_rise and cell_fall tables of every arc to an output moved down by the
block's late arrival less its early arrival at that output. Both arrivals are measured in the writer's session and at
its conditions, with no derate and no port load:

- An arc from a clock takes the registers' arrivals alone. Every other input is cut by a false path, since the input
  delays with a reference pin cannot be unset.
- An arc from an input (rst_core_n and aresetn, 12 arcs) takes that input's own filtered search, less the input's
  arrival.
- The setup and hold checks at the inputs already agreed with the block and are left as written.

The writer fails if an arc to an output has no early arrival, if an early arrival lies after the late one, or if it
cannot read a path's tag. ``scripts/check_views.tcl`` reads the model with -max and the hold view with -min, checks
that each holds the cell in its own library with the same pins, and compares every port's hold slack against the
hold view. ``scripts/view_reference.tcl`` already writes each port's hold slack of the block beside its setup slack
(block_ports_CORNER.txt), so it was not changed.

Run on the release run's tree database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views were written and read back from a copy of the tree database (``4_cts.odb``) of the release run building at
commit 89eb72b, on 2 threads beside that run::

    make view-files check-views VIEWS_ODB=/var/cache/helper22/4_cts.odb VIEWS=/var/cache/helper22/views \
      PLACEMENT_PARASITICS=1 NUM_CORES=2

This database is not routed, so every session estimated its parasitics from placement and no SPEF was written. Every
figure in this section rests on placement parasitics and the typical-only SRAM view, and is an estimate, not a figure
of the final database. The scripts were first brought up on the same run's ``3_4_place_resized.odb``.

The writer printed one hold-view line a corner::

    hold view SS: 4418 delay tables to outputs moved down by up to 297.12 ps (me_res_credit from clk_core)
    hold view TT: 4418 delay tables to outputs moved down by up to 244.75 ps (me_res_credit from clk_core)
    hold view FF: 4418 delay tables to outputs moved down by up to 211.12 ps (me_res_credit from clk_core)

The moves at s_axi_awready, at the first load of each table:

=================  ==========  ==========  ==========
Arc                SS          TT          FF
=================  ==========  ==========  ==========
aclk, rise         78.08 ps    54.05 ps    40.67 ps
aclk, fall         98.59 ps    64.24 ps    45.37 ps
aresetn, rise      32.14 ps    24.13 ps    19.35 ps
aresetn, fall      46.07 ps    30.54 ps    22.22 ps
=================  ==========  ==========  ==========

To compare, the check was also run on a copy of the same views whose hold view is the model itself, renamed, with
the LEF and the block's files of the run above (for each corner C and its library name c)::

    sed '1s/^library (kewanee_trf_c)/library (kewanee_trf_c_min)/' views/kewanee_trf_C.lib >views_before/kewanee_trf_C_min.lib
    VIEWS=/var/cache/helper22/views_before CORNER=C openroad -exit -no_init -threads 2 scripts/check_views.tcl

Output hold, hold-view slack less block slack, in ps:

=======================================  ==================  ==================  ==================
Output hold                              SS                  TT                  FF
=======================================  ==================  ==================  ==================
AXI4-Lite ready and valid, model         +45.38 to +48.29    +28.46 to +30.20    +17.86 to +18.90
AXI4-Lite ready and valid, hold view     +0.06 to +0.30      -2.11 to -1.92      -3.89 to -3.68
512-bit buses, model                     +20.58 to +28.48    +12.50 to +21.26    +7.71 to +17.47
512-bit buses, hold view                 -4.18 to -0.05      -5.74 to -0.15      -7.60 to -0.21
l2_st_valid, model                       -2.43               -6.38               -8.73
l2_st_valid, hold view                   -9.97               -11.79              -13.04
hold slacks over 5 ps, model             2193                2193                2158
hold slacks over 5 ps, hold view         2                   8                   14
=======================================  ==================  ==================  ==================

The check's result lines::

    port timing SS: 7794 slacks compared, 4395 differ, 9 by more than 5.0 ps (largest 9.97 ps)
    check_views: SS, 9 failure(s)
    port timing TT: 7794 slacks compared, 4394 differ, 21 by more than 5.0 ps (largest 11.79 ps)
    check_views: TT, 21 failure(s)
    port timing FF: 7794 slacks compared, 4396 differ, 31 by more than 5.0 ps (largest 13.04 ps)
    check_views: FF, 21 failure(s)

The check still fails at every corner, but no longer on optimistic hold. No output's hold-view slack is better than
the block's by more than 0.30 ps at any corner. The hold slacks left over 5 ps belong to outputs whose setup differs
by as much with the opposite sign (l2_st_valid at SS, hold -9.97 ps and setup +9.85 ps), and at each output the two
differences add up to within 3.2 ps. That is the model's output error from the load's delay through the wire, noted
above, which makes hold at the level above pessimistic. The LEF read-back and the trial top were as before, with
8 nets routed without a violation.

Bad input
~~~~~~~~~

``tests/cases/views_hold_late.tcl`` copies one corner's views and puts the late arcs of s_axi_awready back into the
hold view. It was run at SS on the views above, and the check was run on the copy::

    tclsh tests/cases/views_hold_late.tcl /var/cache/helper22/views SS /var/cache/helper22/views_hold_late
    VIEWS=/var/cache/helper22/views_hold_late CORNER=SS openroad -exit -no_init -threads 2 scripts/check_views.tcl

The check failed on that port, first of its list::

    FAIL: s_axi_awready hold: hold view 386.54 ps, block 340.19 ps
    s_axi_awready  output hold       1    +46.35    +46.35
    port timing SS: 7794 slacks compared, 4395 differ, 10 by more than 5.0 ps (largest 46.35 ps)
    check_views: SS, 10 failure(s)

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- No routed database. The hold view was not written from extracted parasitics, and the figures above are estimates.
- The bad input was run at SS only.
- The hold view moves each table by one value, measured with no port load, and keeps the late path's transition
  tables. Its read-back is at the 10 fF load only.
- check_views prints the 20 largest differences. A bad port with a smaller difference shows only in
  differences_CORNER.txt and in the count.
- The hold views were read by OpenROAD only.
- The integration notes and the pending list still describe the model without its hold view.

Output wire on r42n's routed database
-------------------------------------

The views were written and read back from run r42n's routed database, each corner with its own extraction, on
2 threads beside a flow job::

    make view-files check-views VIEWS_ODB=/var/cache/kt-noeco/build/flow/results/asap7/kewanee_trf/base/6_final.odb \
      VIEWS=build/views15 NUM_CORES=2

Before the change the read-back failed at every corner on the outputs alone. These lines are from the earlier views
of the same database::

    port timing SS: 7794 slacks compared, 4397 differ, 233 by more than 5.0 ps (largest 8.68 ps)
    port timing TT: 7794 slacks compared, 4397 differ, 262 by more than 5.0 ps (largest 10.67 ps)
    port timing FF: 7794 slacks compared, 4398 differ, 945 by more than 5.0 ps (largest 12.39 ps)
    FAIL: me_opa_data[13] hold: hold view 339.94 ps, block 352.33 ps
    FAIL: me_opa_data[13] setup: model 643.83 ps, block 632.04 ps

Cause
~~~~~

The largest case, me_opa_data[13] at FF, was timed in the writer's session. Its last cell is the BUFx2
output2362, 50 um from the pin, on a net of 9.95 fF. The model's pin takes that net's capacitance, so the level
above reads the table at 19.95 fF:

==================================  ==============  ==============  ==========
me_opa_data[13], FF, rise           no port load    10 fF           added
==================================  ==============  ==============  ==========
output2362, A to Y                  20.63 ps        22.21 ps        +1.58 ps
wire from Y to the pin              11.76 ps        35.31 ps        +23.55 ps
slew at the pin                     49.9 ps         123.2 ps
block's arrival at the pin          342.89 ps       367.96 ps       +25.07 ps
model's table                       342.89 ps       356.17 ps       +13.28 ps
==================================  ==============  ==============  ==========

write_timing_model's table is the block's arrival without a port load plus the last cell's own delay table at the
read load, less its value at the net's capacitance. It is exact without a port load, but it puts the load at the
buffer as a lumped capacitance. In the block the load sits at the far end of a resistive wire, so the buffer hardly
sees it and the wire's own delay grows instead. The model adds the buffer's slope alone, 32.2, 19.9 and 13.3 ps at
SS, TT and FF for 10 fF, while the block adds 40.8, 29.7 and 25.1 ps. The gap grows toward FF because there the
buffer's part is smallest. The working diagnosis therefore holds, with one refinement: the missing delay is the
wire's resistance times the load less the buffer delay that the lumped table counts too much. The error belongs to
the pin, not the path: every arc to an output needed the same move at the load, whatever its related pin.

The resets carried no fault of their own. Their input setup is that of their combinational arcs to the AXI4-Lite
and accepting outputs, and it followed those outputs' error (aresetn +7.30 ps at FF, s_axi_rvalid +7.76 ps). It
closed with the outputs.

Fix
~~~

``scripts/write_timing_views.tcl`` keeps the constraints' output loads, writes the model with the loads cleared as
before, and then measures the block's late and early arrival at every output for each arc: first without a port
load, then with the loads put back and the SPEF read again, since a load set after the parasitics is timed without
them. Each delay table to an output is then moved by the block's arrival less the table's value at the pin's
capacitance and at that capacitance plus the port load, in proportion to the load in between and beyond: the late
arrivals in the model and the early ones in the hold view, which replace the hold view's single move by the late
less early arrival. The writer now prints::

    timing model SS: 4418 delay tables to outputs moved by -0.00 ps (pt_out_data[373] from clk_core) to +0.00 ps (scan_out[15] from clk_core) without a port load, by +0.29 ps (pt_out_data[256] from clk_core) to +8.68 ps (me_opa_data[13] from clk_core) at the constraints' load
    timing model TT: 4418 delay tables to outputs moved by -0.00 ps (scan_out[16] from clk_core) to +0.00 ps (s_axi_wready from aresetn) without a port load, by +0.29 ps (pt_out_data[256] from clk_core) to +10.67 ps (me_opa_data[13] from clk_core) at the constraints' load
    timing model FF: 4418 delay tables to outputs moved by -0.00 ps (scan_out[13] from clk_core) to +0.00 ps (s_axi_awready from aresetn) without a port load, by +0.30 ps (pt_out_data[256] from clk_core) to +12.39 ps (me_opa_data[13] from clk_core) at the constraints' load
    hold view FF: 4418 delay tables to outputs moved by -241.67 ps (me_res_credit from clk_core) to -2.30 ps (pt_out_valid from rst_core_n) without a port load, by -238.97 ps (me_res_credit from clk_core) to +3.83 ps (l2_st_valid from rst_core_n) at the constraints' load

The moves without a port load are zero, as the construction above says, and the hold view's largest move there is
the 241.67 ps of the earlier hold view.

After the change
~~~~~~~~~~~~~~~~

The check now passes at every corner::

    check_lef_access: 8 nets routed to the block's pins without a violation
    port timing SS: 7794 slacks compared, 2 differ, 0 by more than 5.0 ps (largest 0.01 ps)
    check_views: SS, LEF, timing model and hold view agree with the database
    port timing TT: 7794 slacks compared, 1 differ, 0 by more than 5.0 ps (largest 0.01 ps)
    check_views: TT, LEF, timing model and hold view agree with the database
    port timing FF: 7794 slacks compared, 2 differ, 0 by more than 5.0 ps (largest 0.01 ps)
    check_views: FF, LEF, timing model and hold view agree with the database

The differences left are inputs and one output bit at 0.01 ps, the report's rounding.

=======  ====================  ====================  ====================  ====================
Corner   over 5 ps, before     largest, before       over 5 ps, after      largest, after
=======  ====================  ====================  ====================  ====================
SS       233                   8.68 ps               0                     0.01 ps
TT       262                   10.67 ps              0                     0.01 ps
FF       945                   12.39 ps              0                     0.01 ps
=======  ====================  ====================  ====================  ====================

The read-back's own loads are the constraints' 10 fF, so it checks the tables only at the measured load. The FF
views were therefore also read back with a copy of the check's port constraints at 20 fF on every output, against
the block timed at 20 fF. That copy was not kept. The second row is an earlier form of the fix, which moved each
table by its difference at 10 fF alone. The written views' largest difference at 20 fF is l2_st_data[392] setup,
1.18 ps below the block's, on the safe side.

==========================================  ==================  ==================
FF at 20 fF                                 over 5 ps           largest
==========================================  ==================  ==================
tables as write_timing_model writes them    2423                24.44 ps
one move, measured at 10 fF only            924                 12.06 ps
moves measured at 0 and 10 fF               0                   1.18 ps
==========================================  ==================  ==================

Both bad inputs still fail on the FF views. With ``tests/cases/views_damaged.tcl``::

    FAIL: disp_valid setup: model 100.0 ps, block 1080.53 ps
    check_views: FF, 2 failure(s)

With ``tests/cases/views_hold_late.tcl``, on a copy of the views::

    FAIL: s_axi_awready hold: hold view 163.73 ps, block 144.28 ps
    check_views: FF, 1 failure(s)

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The transition tables are left as write_timing_model writes them, the buffer's slew at a lumped load. At
  me_opa_data[13] at FF and 10 fF the model gives 61.9 ps against 123.2 ps at the pin. The read-back does not
  compare slews, so a first cell outside the block is timed with the faster slew.
- Loads other than 10 fF were checked at 20 fF and at FF only, and the bad inputs at FF only.
- The placement branch of the writer (PLACEMENT_PARASITICS=1), which now estimates a second time, was not run.
- Only r42n's database without the ECO was used, and the views were read by OpenROAD only.
- The pending list and the README still describe the views row as failing.

Output transition tables on r42n's routed database
--------------------------------------------------

After the delay tables were moved, the transition tables of every arc to an output were still write_timing_model's.
They give the last buffer's slew at a lumped load, and the slew at the port pin comes after the wire. The read-back
compared slacks only, so it passed. We wrote the views with the unchanged writer of commit b20e0ab and read them
back with the new slew comparison, and then wrote and read back the views of the fixed writer. Both came from run
r42n's routed database with each corner's own extraction, on 2 threads beside routing runs::

    make view-files check-views VIEWS_ODB=/var/cache/kt-noeco/build/flow/results/asap7/kewanee_trf/base/6_final.odb \
      VIEWS=build/views NUM_CORES=2

Every figure in this section rests on the typical-only SRAM model and is an estimate.

Cause
~~~~~

The fault is the one the delay tables had. The model puts the port load at the buffer, where it hardly slows the
edge, while in the block the load sits behind the wire's resistance. At me_opa_data[13], rising at FF and 10 fF,
the model gave 61.90 ps and the block 123.19 ps at the pin. The model was faster at every output, so the first cell
outside the block was timed with too fast an input slew.

Fix
~~~

``scripts/write_timing_views.tcl`` now also takes the block's largest and smallest slew at each output pin, rising
and falling, in the two states in which it measures the arrivals: without a port load, and with the constraints'
loads put back and the SPEF read again. Each rise_transition and fall_transition table to an output is moved like the
delay tables, so that it gives the block's slew at the pin's own capacitance and at that capacitance plus 10 fF, in
proportion in between and beyond. The model takes the largest slews and the hold view the smallest. Below the pin's
own capacitance, which no load at the level above reaches, a table keeps its unloaded move, since the steep slope
of a long output wire, carried on down, gave negative slews at the first index. The writer fails on a transition
value that is not positive.

The timer's smallest slew at an output lay above its largest at 484 rising outputs at SS, by up to 0.96 ps, so the
writer checks the order of arrivals only.

``scripts/view_reference.tcl`` writes the block's slews at each output pin to block_slews_CORNER.txt, and
``scripts/check_views.tcl`` compares them with the model's largest and the hold view's smallest slews at the same
10 fF, four slews an output. The list goes to slew_differences_CORNER.txt. A difference over SLEW_TOLERANCE_PS,
5 ps by default, fails the check. On ASAP7's RVT BUFx2, BUFx4 and INVx2 the delay grows by at most 0.41 ps for
each ps of input slew at any corner, so 5 ps of slew costs the first cell outside under 2 ps, inside the slack
tolerance. A missing or unreadable slew file, a line with the wrong number of fields, an output missing on either
side and an empty comparison all fail.

The writer's lines at FF::

    timing model FF: 4418 transition tables to outputs moved by -0.11 ps (pt_out_data[237] from clk_core) to +37.47 ps (l2_st_valid from rst_core_n) without a port load, by +0.86 ps (scan_out[2] from clk_core) to +66.32 ps (me_opa_data[13] from clk_core) at the constraints' load
    hold view FF: 4418 transition tables to outputs moved by -0.21 ps (scan_out[36] from clk_core) to +37.43 ps (l2_st_valid from rst_core_n) without a port load, by +0.84 ps (scan_out[2] from clk_core) to +66.31 ps (me_opa_data[13] from clk_core) at the constraints' load

Before and after
~~~~~~~~~~~~~~~~

The check on the unchanged writer's views failed at every corner::

    FAIL: l2_st_valid fall slew: model 43.93 ps, block 103.14 ps
    output slew SS: 8796 slews of 2199 outputs compared, 0 untimed on both sides, 6708 by more than 5.0 ps (largest 59.21 ps, l2_st_valid fall, model)
    check_views: SS, 21 failure(s)
    output slew TT: 8796 slews of 2199 outputs compared, 0 untimed on both sides, 6544 by more than 5.0 ps (largest 63.16 ps, l2_st_valid fall, model)
    check_views: TT, 21 failure(s)
    output slew FF: 8796 slews of 2199 outputs compared, 0 untimed on both sides, 6544 by more than 5.0 ps (largest 66.32 ps, me_opa_data[13] fall, model)
    check_views: FF, 21 failure(s)

The port slacks passed there as before, so these failures are the slews alone. On the fixed views the check passes
at every corner::

    output slew SS: 8796 slews of 2199 outputs compared, 0 untimed on both sides, 0 by more than 5.0 ps (largest 2.25 ps, s_axi_rresp[0] rise, model)
    check_views: SS, LEF, timing model and hold view agree with the database
    output slew TT: 8796 slews of 2199 outputs compared, 0 untimed on both sides, 0 by more than 5.0 ps (largest 2.25 ps, s_axi_rresp[0] rise, model)
    check_views: TT, LEF, timing model and hold view agree with the database
    output slew FF: 8796 slews of 2199 outputs compared, 0 untimed on both sides, 0 by more than 5.0 ps (largest 2.25 ps, s_axi_rresp[0] rise, model)
    check_views: FF, LEF, timing model and hold view agree with the database

=======  =================  ==============================  =================  ==========================
Corner   over 5 ps, before  largest, before                 over 5 ps, after   largest with an arc, after
=======  =================  ==============================  =================  ==========================
SS       6,708 of 8,796     59.21 ps, l2_st_valid fall      0                  0.15 ps
TT       6,544 of 8,796     63.16 ps, l2_st_valid fall      0                  0.16 ps
FF       6,544 of 8,796     66.32 ps, me_opa_data[13] fall  0                  0.17 ps
=======  =================  ==============================  =================  ==========================

The counts take the model and the hold view together, which failed alike. me_opa_data[13] rising at 10 fF, model
against block:

=======  ====================  ====================  ==========
Corner   model, before         model, after          block
=======  ====================  ====================  ==========
SS       146.12 ps             196.32 ps             196.32 ps
TT       90.53 ps              146.00 ps             146.00 ps
FF       61.90 ps              123.19 ps             123.19 ps
=======  ====================  ====================  ==========

The largest difference left is at s_axi_bresp[0] and s_axi_rresp[0], which are tied off and have no arc in the
model. The model gives them no slew against the tie cell's 2.2 ps. The port slacks were as before (largest 0.01 ps),
and the LEF read-back and the trial top passed.

As for the delay tables, the FF views were also read back at 20 fF on every output with a copy of the check's port
constraints, which was not kept. The fixed views stay within 2.45 ps of the block (me_opa_data[13] fall), and the
tied outputs read 4.46 ps. The unchanged writer's views had 7,872 slews over 5 ps there, largest 115.60 ps.

Bad input
~~~~~~~~~

Beyond the unchanged writer's views above, ``tests/cases/views_slew_fast.tcl`` copies one corner's views and halves
the model's rise_transition table of me_opa_data[13], about the last buffer's own slew. On the fixed FF views::

    tclsh tests/cases/views_slew_fast.tcl build/views FF build/views_slew_fast
    VIEWS=build/views_slew_fast CORNER=FF openroad -exit -no_init -threads 2 scripts/check_views.tcl

    FAIL: me_opa_data[13] rise slew: model 61.6 ps, block 123.19 ps
    check_views: FF, 1 failure(s)

The same copy failed with "cannot read" once its block_slews_FF.txt was removed, and with "unread line" once a short
line was added to it. ``tests/cases/views_hold_late.tcl`` now copies the block's slews too, and it and
``tests/cases/views_damaged.tcl`` still fail at FF on their own ports.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The bad inputs were run at FF only, and loads other than 10 fF at 20 fF and FF only.
- Slews between 0 and 10 fF and beyond 20 fF were not compared. Beyond 10 fF the tables follow the slope measured
  between 0 and 10 fF.
- The tied outputs s_axi_bresp[0] and s_axi_rresp[0] have no arc and no slew in the model. They pass by 2.25 ps at
  10 fF and would fail from about 23 fF.
- The placement branch of the writer (PLACEMENT_PARASITICS=1) was not run.
- Only r42n's database without the ECO was used, and the views were read by OpenROAD only.
