r20 and r21: macro clock taps, and setup margin at the tree
===========================================================

Both runs take r19's placement (commit cafacb6, the new macro grid) through the tree stage and global route only, on
3 to 4 threads beside r19's detailed route.

r20: macro clock taps
---------------------

``flow/cts_macro_clock.tcl`` runs after the branch balance. Each macro whose clock pin arrives more than 10 ps after
the register mean minus 50 ps is taken off its chain of delay buffers and fed by a BUFx12 beside its pin, from the
net of clk_core's ungated tree whose arrival and distance fit best. Later rounds move a pin to an earlier net or put
BUFx4 steps ahead of its tap. The stage stops if a macro ends more than 15 ps from the target::

    [INFO FLW-0961] 8 macros against 620.7 ps: 2 got buffers.
    [INFO FLW-0965] u_array0.u_sram0.u_macro: clock pin 616.6 ps before, 564.8 ps after, register mean 620.6 ps.
    [INFO FLW-0965] u_array1.u_sram1.u_macro: clock pin 618.4 ps before, 575.8 ps after, register mean 620.6 ps.
    [INFO FLW-0966] 6 macros moved to clk_core's ungated tree with 18 buffers, 10 chain buffers removed.

The other two macros were early and got buffers from the balance. The script was seen to stop on a macro whose clock
pin was disconnected and on a window narrowed to 1 ps.

=====================================  ===========  ===========
                                       r19          r20
=====================================  ===========  ===========
macro clock pins at SS                 590-618 ps   564-579 ps
hold endpoints at the tree             5,882        4,785
hold buffers                           9,638        7,397
setup WNS after repair at the tree     10.1 ps      9.8 ps
global route overflow                  1,143        1,075
setup WNS at global route (SS)         -51.2 ps     -100.1 ps
worst hold at global route             -37.2 ps     -75.7 ps
=====================================  ===========  ===========

The worst setup path at global route is the same in both runs, ``u_read_control.g_stage[3].bus_valid_stage`` to
``u_operand_ports.b_credit_ok``, both on clk_core's ungated branch. In r20 the launch flop is clocked at 646 ps and the
capture flop at 530 ps: the ungated branch's own subtree spreads over the die with 110 ps between its leaves, and
its first net (the ungated buffer, a BUFx4, driving 20.8 fF) has a 76 ps slew. The data path then starts with a
138 ps clock-to-output into 14 fF. The worst hold path runs from ``scan_in[31]`` to the scan input of
``u_rename.stall_event`` at FF, where the data reaches the pin at 483 ps and the flop's clock at 546 ps.

r21: setup margin at the tree
-----------------------------

Repair at the tree works with placement parasitics and stops at the flow's 10 ps margin, and the global route then
lost about 60 ps on the worst paths (r19, r20). r21 repeats r20 with ``SETUP_SLACK_MARGIN=60`` on make's command line.
The repair ended with 31.6 ps at its worst endpoint (``scan_out[9]``) and two endpoints under the margin, and
the hold repair that follows needed fewer buffers:

=====================================  ===========  ===========
                                       r20          r21
=====================================  ===========  ===========
setup margin at the tree               10 ps        60 ps
hold buffers                           7,397        5,794
global route overflow                  1,075        1,061
setup WNS at global route (SS)         -100.1 ps    -79.7 ps
setup TNS at global route (SS)         -4.99 ns     -0.73 ns
worst hold at global route             -75.7 ps     -47.8 ps
=====================================  ===========  ===========

The worst setup path is the same ungated-branch path as in r20, whose skew no margin at the tree removes. The margin
is not yet in ``flow/config.mk``: it changes every stage's inputs, and r21 ran only to global route.
