IR drop by hot-spot class: r19 against r23
==========================================

The power-virus IR maps of r19 (commit cafacb6, the core grid that left out the macro halo) and r23 (commit 8ff010e,
the grid without the halo) are read again here by hot-spot class. Nothing was rebuilt. The voltage files are those of
each run's sign-off, at 1.0 times power-virus power, where the limit of 2.4% is the requirement's 3% at 1.25 times.
Power and drop rest on the typical-only fakeram7_64x256 view, so every figure below is an estimate. For r19 the DEF
is the one written before the net-name ECO, which renamed nets only, and every cell of the voltage files is found in
it.

Classes
-------

``scripts/ir_map.py`` now names the worst cell of each class the specification expects:

- macro pin rows: the cells within 6 um of a macro's pin edge and along the macro, that is the 2 um halo and the
  first 4 um of cells;
- clock leaf clusters: a clock net of the DEF (``USE CLOCK``) that reaches a register clock pin is a leaf net, its
  driver a last-level buffer, and the cluster is that buffer with its registers. Clock gates and the macros' clock
  pins are not registers. r23 has 1,337 leaf nets with 17,226 registers, r19 1,342;
- crossbar at the macro rows: the cells of the central channel within 5 um of a row's inner edge, cut at the macro
  edges into the mouth of each pair channel, the stretch under each macro and the stretch between the pairs.

Fill, tap and decap cells are drawn on the map but belong to no class. The verdict holds each class's worst cell
against the 2.1% that the grid's three shares add up to, and against the 2.4% limit. A macro's own supply pin is
listed beside its pin row.

Worst cell of each class
------------------------

Drop in % of 0.70 V, with the worst cell's place:

============================  ==============  ==============  ==============  ==============
class                         r19 VDD         r23 VDD         r19 VSS         r23 VSS
============================  ==============  ==============  ==============  ==============
die                           4.17            2.07            1.90            1.88
macro pin rows                2.38            2.07            1.84            1.82
clock leaf clusters           3.43            1.60            1.78            1.64
crossbar at the macro rows    4.17            1.12            1.67            1.27
============================  ==============  ==============  ==============  ==============

r19, VDD::

    die                          29.18 mV  4.17 %    (  69.09,  106.11)  over the limit  central channel, hold41086
    macro pin rows               16.67 mV  2.38 %    (  89.48,  154.71)  in the margin   pin row of u_array0.u_sram0.u_macro, delaybuf_2_clk_core
    clock leaf clusters          24.02 mV  3.43 %    (  80.19,  106.11)  over the limit  last-level buffer, clkbuf_leaf_10_u_load_port.g_entry\[0\].entry_clock
    crossbar at the macro rows   29.18 mV  4.17 %    (  69.09,  106.11)  over the limit  north row, under u_array0.u_sram0.u_macro, hold41086

r23, VDD::

    die                          14.46 mV  2.07 %    (  88.83,  129.87)  within 2.1 %    pair channel of array 0, place22035
    macro pin rows               14.46 mV  2.07 %    (  88.83,  129.87)  within 2.1 %    pin row of u_array0.u_sram0.u_macro, place22035
    clock leaf clusters          11.18 mV  1.60 %    (  90.91,  144.99)  within 2.1 %    register of clkbuf_2_2_0_clk_core_r11_ungated, u_array0.read_swap$_DFF_P_
    crossbar at the macro rows    7.82 mV  1.12 %    ( 268.14,   50.49)  within 2.1 %    south row, under u_array3.u_sram1.u_macro, place25071

r23, VSS::

    die                          13.19 mV  1.88 %    ( 129.16,   24.19)  within 2.1 %    over macro u_array2.u_sram1.u_macro, u_array2.u_sram1.u_macro
    macro pin rows               12.74 mV  1.82 %    (  88.80,  144.18)  within 2.1 %    pin row of u_array0.u_sram0.u_macro, hold39286
    clock leaf clusters          11.46 mV  1.64 %    (   3.35,  143.64)  within 2.1 %    last-level buffer, clkbuf_leaf_7_u_passthrough.stage1_clock
    crossbar at the macro rows    8.88 mV  1.27 %    ( 112.54,  105.84)  within 2.1 %    north row, under u_array0.u_sram1.u_macro, delaybuf_59_clk_core

In r19 all three classes met at the north row's inner edge under ``u_array0.u_sram0`` (y = 106.1 um), the cell row
whose rails were fed from their ends only. The crossbar class holds the die's worst cell, and the worst leaf
cluster is a load-port leaf buffer 11 um east of it. The south row's edge under ``u_array2.u_sram0`` was nearly as
bad (3.71%). With the halo-free grid of r23 no class is over 2.1% on either rail. The worst VDD cell now sits in the
pin row on the east edge of ``u_array0.u_sram0``, 2.3 um outside the macro, so the macro pin rows are the worst class.
The worst clock leaf register is in the same pin row. The crossbar's worst cell (1.12%) is at the east end of the
south row, and the pair channel mouths are at 0.46% to 0.97%. On VSS the die's worst point is a macro's own pin,
and the worst leaf clusters are the pass-through's first stage at the west edge.

Split by layer
--------------

Sign-off's voltage file holds one point per cell, on its M1 pin, so it cannot be split by layer. The split was taken
from the project's own analysis instead (``flow/grid_drop.tcl``: TT, activity 0.25 on placement parasitics, about
169 mW, 20 um bumps as sources), run three times on each final database: as routed, with M9, V8, M8 and V7 ideal,
and with M9 down to V2 ideal::

    GRID_ODB=.../6_final.odb GRID_OUT=build/ir_split/as_routed openroad -exit -no_init -threads 3 flow/grid_drop.tcl
    GRID_ODB=.../6_final.odb GRID_OUT=build/ir_split/top_ideal GRID_IDEAL="M9 V8 M8 V7" ...
    GRID_ODB=.../6_final.odb GRID_OUT=build/ir_split/upper_ideal GRID_IDEAL="M9 V8 M8 V7 M7 V6 M6 V5 M5 V4 M4 V3 M3 V2" ...

At each cell the differences give the three parts (bumps to M8, M7 to M2, rails), and ``ir_map.py --split`` applies
their proportions to sign-off's drop at that cell. The as-routed analysis gives r19 5.19% and 2.30%, as in the r19
record, and r23 2.26% and 2.18%. The table gives the largest part over the cells of each class, in %, against the
specification's shares of 1.0, 0.6 and 0.5%; a star marks a part beyond its share.

============================  ===================  ===================  ===================  ===================
class                         r19 VDD              r23 VDD              r19 VSS              r23 VSS
============================  ===================  ===================  ===================  ===================
macro pin rows                1.24* 0.55 1.09*     1.09* 0.45 0.66*     0.92 0.63* 0.88*     0.94 0.57 0.78*
clock leaf clusters           1.31* 0.55 2.72*     1.32* 0.42 0.33      1.45* 0.56 0.53*     1.35* 0.52 0.44
crossbar at the macro rows    0.84 0.46 3.37*      0.89 0.41 0.27       0.69 0.52 0.52*      0.75 0.38 0.52*
macros, own pins              1.04* 0.90* 0.00     0.97 0.90* 0.00      1.01* 0.91* 0.00     0.97 0.92* 0.00
============================  ===================  ===================  ===================  ===================

r23, VDD, from the report::

    class                       bumps to M8 (1.0)     M7 to M2 (0.6)        rails (0.5)           largest part beyond its share
    die                          1.32*                 0.90*                 0.66*                bumps to M8 by 0.32 at u_passthrough.out_data\[487\]$_DFF_P_
    macros, own pins             0.97                  0.90*                 0.00                 M7 to M2 by 0.30 at u_array2.u_sram0.u_macro
    macro pin rows               1.09*                 0.45                  0.66*                rails by 0.16 at place22035
    clock leaf clusters          1.32*                 0.42                  0.33                 bumps to M8 by 0.32 at u_passthrough.out_data\[487\]$_DFF_P_
    crossbar at the macro rows   0.89                  0.41                  0.27                 none
    classes over a share: macro pin rows, clock leaf clusters

The split confirms the r19 diagnosis: 3.37% of the drop sat in the rails along the row edges, against 0.5%. In r23
all classes are within 2.1% in total, but parts of it are over their shares:

- macro pin rows, in the rails (0.66% on VDD, 0.78% on VSS, against 0.5%), at cells just outside the east pin edge
  of ``u_array0.u_sram0`` (x = 88.8 to 89.5 um), and on VDD also from the bumps to M8 (1.09%). The grid there was not
  probed. A count of the M2 to M5 stacks in those rows, as the r19 record did for the halo row, comes next;
- clock leaf clusters, from the bumps to M8 (1.32% on VDD, 1.35% on VSS, against 1.0%), at the pass-through
  registers on the east edge for VDD and on the west edge for VSS. Those edges lie 87 and 75 um from the nearest
  bump column of their rail;
- crossbar at the macro rows, only on VSS and only just: 0.52% in the rails at the mouth of array 2. On VDD it is
  within every share.

The macros' own pins take 0.90% to 0.92% from M7 to M2 (the M5 straps, the via stacks and the M4 rails over the
macro) against 0.6%. They are not one of the three classes, but the die's worst point on VSS is such a pin.

Maps
----

``images/r19_VDD_ir_classes.png``, ``images/r23_VDD_ir_classes.png``, ``images/r19_VSS_ir_classes.png`` and
``images/r23_VSS_ir_classes.png`` share one colour scale from 0 to 30 mV, so that the two runs compare, with the
16.8 mV limit as the black bar beside it. A black ring marks the die's worst cell, and squares mark the worst cell of
each class: magenta for the macro pin rows, white for the clock leaf clusters and brown for the crossbar. Outlines
are the macros and the 20 um bump areas (white VDD, grey VSS).

A bad input
-----------

A voltage file of r23 cut in the middle of a line, one cut at a line end, and a DEF cut short all fail with
status 1::

    $ head -c 5000000 VDD.voltage.csv > VDD.truncated.csv
    $ python3 scripts/ir_map.py --csv VDD.truncated.csv --net VDD --supply 0.70 --def 6_final.def --out x.png
    FAIL: VDD.truncated.csv does not end with a line end, so it may be truncated
    $ head -n 150000 VDD.voltage.csv > VDD.cut_at_line.csv
    FAIL: VDD.cut_at_line.csv has no point for 61539 of the DEF's 211538 cells (first PHY_EDGE_ROW_0_1_Left_1622), so it may be truncated
    $ head -c 60000000 6_final.def > cut.def
    FAIL: cut.def has no END DESIGN, so it may be truncated

Times
-----

One report and map take 12 to 20 s and 0.5 GB. Each run of ``flow/grid_drop.tcl`` takes 290 to 355 s on 3 threads
for both rails, six runs in all.

Not done
--------

- No class was cleared. Clearing the pin-row rails and the edge reach from the bumps needs a grid change, a new
  route and sign-off's ir check on it, with setup and hold closed again at both corners.
- The split rests on the project's analysis, whose power (169 mW against 135 mW) and layer resistances (the
  platform's RC tables) differ from sign-off's. Only its proportions are used, and how far they
  carry over to sign-off's network was not checked.
- The class widths of 6 um and 5 um are a choice of this record. Wider bands take in more cells and can only raise a class's
  worst figure.
- The failing inputs above were made by hand and are not kept as test cases.
