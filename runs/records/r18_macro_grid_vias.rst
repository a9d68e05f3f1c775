r18: macro-grid via stacks and the clock balance ahead of the root cell
======================================================================

The global route of r17 overflowed M6 in columns over the macros, one at every M5 strap of the macro grid. Over a
macro M6 is the only horizontal signal layer. The grid joins each M5 strap to the M8 straps by stacked vias, and
pdngen filled the whole 0.12 by 1.6 um crossing with cuts, so each stack left an M6 pad 1.6 um tall, 20 M6 tracks,
at every crossing of an M5 and an M8 strap.

Fix: ``add_pdn_connect -grid macros -layers {M5 M8}`` takes ``-max_rows 2 -max_columns 2`` (``flow/pdn.tcl``). The
stacks keep two cuts on each via layer.

Grid test
---------

r17's tree database (``4_cts.odb``, with its hold buffers) was given the grid again with ``pdngen -ripup`` and the old
and the new ``flow/pdn.tcl``, then routed globally outside the flow with the flow's layers and adjustments (M2 to M7,
0.25, M5 to M7 at 0.10), pin access and three congestion iterations, on 4 threads each:

==========  =========  =========
layer       old grid   new grid
==========  =========  =========
M2          314        198
M4          384        226
M6          6,672      764
total       7,405      1,218
==========  =========  =========

The remaining overflow lies at the pin edges of the two inner macros of each row, where the crossbar meets about 530
pins on a 45 um edge (``images/r18_grid_congestion.png``). The column stripes are gone.

Rerun from the tree
-------------------

The same placement (r17's floorplan, so the old grid) was taken from the tree on with the flow of commit cafacb6:
balance buffers ahead of each branch's clock gate or branch buffer, repair_design after the restitch (20% margin on
slew and capacitance), and the restitch that gives each scan output a buffer of its own::

    [INFO FLW-0960] Branch balance round 6: 4 branches more than 10.0 ps ahead of 554.4 ps got buffers.
    [INFO FLW-0961] 8 macros against 555.2 ps: 0 got buffers.
    [INFO FLW-0944] Stitched 40 chains again by clock arrival, 17222 flops; removed 72 idle buffers.
    [INFO RSZ-0034] Found 266 slew violations.
    [INFO RSZ-0038] Inserted 659 buffers in 264 nets.
    [INFO RSZ-0032] Inserted 15089 hold buffers.

=====================================  ===========  ===========
                                       r17          r18
=====================================  ===========  ===========
setup WNS after repair at the tree     -60.0 ps     -15.2 ps
hold buffers                           14,439       15,089
global route overflow                  7,475        7,724
setup WNS at global route (SS)         -71.4 ps     -69.4 ps
port registers outside 30 ps (SS/FF)   16 / 6       19 / 6
=====================================  ===========  ===========

The worst setup path at global route is still a clock gate's enable (``u_queue.g_entry[2].u_gate_dynamic``), whose
CLK pin is clocked about 130 ps ahead of its own registers, since the gate drives a subtree of its own. The balance
buffer now ahead of this gate moved its CLK 28 ps later, which is small against the subtree. The
worst hold path at global route (FF) runs from a queue entry to a store entry whose branches arrive 140 ps apart at
FF, after balancing at SS only.

Not done in r18: the detailed route of this rerun was started at low priority behind r19 and stopped after its first
iteration (92,011 violations with the old grid) to keep the memory for r19, so it has no sign-off. The grid change is
judged at global route only, on the old placement.
