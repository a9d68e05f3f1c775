Runs r26 to r28: pair channels against the gap, and the tree's delay buffers
============================================================================

Run r23 overflowed the global route 1,086 times at the pin edges of the inner macros, beside the 30 um gap that a
hard blockage kept free of cells between the pairs of each row (record ``r23_regional_branches.rst``). These runs
tried two ways of giving the pair channels more width, and looked for where the tree's insertion delay comes from.

Floorplans judged at global placement
-------------------------------------

Each floorplan was placed to global placement (``3_3_place_gp.odb``) and routed globally in a scratch session with
three congestion iterations and ``-allow_congestion``, which is the setting that r23 used. The scratch script was
not kept. The same route of r23's placed database is the reference.

=====  ========================================  =========  ============================  ==============
run    rows                                      overflow   worst layers                  wire length
=====  ========================================  =========  ============================  ==============
r23    channels 26 um, blocked gap 30 um         35                                       1,548,036 um
r26    channels 39 um, inner macros back to      304        M6 174, M4 70, M2 57          1,454,832 um
       back (commit 2c4131f)
r27    channels 34 um, blocked gap 14 um         79         M6 53
=====  ========================================  =========  ============================  ==============

In r26 the overflow lay at x = 120 to 200 um, over the joined inner macros of both rows and in the central channel
below them. With no gap, the wires between a row's two pairs have no corridor below M5, and M6 is the only
horizontal layer over a macro. The gap carries no cells, but it does carry wires on M2 to M4. r27 keeps a 14 um gap
(10 um between the halos) and gives the channels 8 um each.

The route of the placed design did not predict r23's overflow after the tree (35 then, 1,086 after 11,787 hold
buffers went in), so neither r26 nor r27 was judged on these figures alone. Both were run on towards the tree and
global route, but the machine was shut down before either got there, and their databases were lost. r26 had reached
the tree: its first attempt stopped on the macro clock check (FLW-0967, ``u_array1.u_sram1`` clocked at 449.9 ps
against a macro mean of 432.2 +- 15 ps, with the register mean at 482.2 ps), which commit f0fe15c turned into a
warning as long as the macro is clocked ahead of the registers.

The tree's delay buffers
------------------------

In r23's tree every clk_core register path averaged 17.9 cells, 6.9 of them delay buffers that the tree builder's
latency balancer had stacked (CTS-0036: 118 BUFx24 delay buffers), and 1.6 of the project's own balance buffers.
The insertion was about 630 ps at SS. The port inputs are constrained at a minimum input delay of 0, so each port
register's hold is bought with buffers worth the whole insertion (6,919 of r23's 11,787 hold buffers, at 30.5 ps a
buffer at SS and 14.7 ps at FF; ``scripts/hold_buffer_classes.tcl``). The latency balancer runs only when the tree
builder considers insertion delay, and ``-no_insertion_delay`` leaves it out. The project's own balance rounds
(``flow/cts_balance.tcl``) and macro taps (``flow/cts_macro_clock.tcl``) balance the branches after the tree.

r28 built the tree with ``-no_insertion_delay`` on r26's placement (4 threads), but it was lost with the machine
before it ended, so it gave no figure.

Outcome
-------

Commit c2f43ac takes r27's rows and the tree without the latency balancer into the chain. Both are judged in run
r29, a clean ``make signoff``, at the tree (insertion, hold buffers by class) and at global route, which must now
end without overflow.
