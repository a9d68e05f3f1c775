r14: crossbar merged by macro column, and the port cells over the macro rows
===========================================================================

The overflow of r11 and r13 sat over the inner macros and in the central channel below them. Tracing the cone in
front of the operand A port registers in the r13 placement showed why: the four-way AND-OR of each read bus was
mapped into gates that took all four arrays at once, and the placer put them near the middle of the block, between
the two macro columns. Each array's read data therefore ran to the middle and the bus ran back to its port.

Cells in the cone in front of ``me_opa_data`` by x (31 um bins from the west edge; the port pins lie from 2 to
104 um)::

    r13 placement      level 1:  24  35  49 118 163 110  12   1   0   0
    r14 placement      level 1:   0   5 251 256   0   0   0   0   0   0

Fix
---

- RTL (``trf_read_control``): each bus first merges the two arrays of one macro column (arrays 0 and 2 on the west,
  1 and 3 on the east) into a kept partial, and the two partials are then merged. The function is unchanged. Bench
  16 of 16 items, coverage 100% lines and 99.58% branches, mutants 93.3% and 100% of the control set.
- ``PLACE_DENSITY`` 0.45 from r13.

The placement was routed globally outside the flow with the flow's layers and adjustments and three congestion
iterations, as in r13:

========================================  ==========  ==========
                                          r13 (0.45)  r14
========================================  ==========  ==========
Summed overflow of the report's regions   23,038      18,936
Router's total overflow                   n/a         18,936 (M6 13,985, M4 2,252, M2 1,128)
Nets across the central channel, x 129    2,457       2,159
Overflow in the central channel           most        about 500
========================================  ==========  ==========

The central channel is now nearly clear. What remains is M6 over the macro rows, mostly in the south row over the
pair channel of array 2, the inner macros and the pair channel of array 3, where M6 is the one horizontal layer.

Port cells
----------

The ORFS port buffers of the north and south buses were found beside their pins rather than above them. Mean
distance of each port buffer from its pin::

    bus            buffers more than 5 um off in x   mean dx (um)   mean dy (um)
    l2_ld_data     289 of 512                         9.1            11.8
    l2_st_data     438 of 512                         39.4           12.1
    me_opa_data    128 of 512                         3.7            9.3
    me_opb_data    160 of 512                         5.0            5.6
    me_res_data    348 of 512                         10.8           4.3

Global placement leaves a port buffer at the die edge, and where the edge is a macro, legalization moves it
sideways into a channel or the pocket. Each bus wire then runs along the edge over the macro on M6. A new hook
(``flow/place_ports.tcl``, sourced after global placement and before the scan stitch) moves the buffer of every
north and south pin that lies over a macro, with the pin's register behind it, to the macro's inner edge at the
pin's x, so that the pin reaches them on its own vertical layer. On the r14 placement it moved 1,510 buffers and
1,502 registers. The result is run r15.

Clock tree trial
----------------

``clock_tree_synthesis -balance_levels`` was tried on this placement. clk_core's latency before repair ran from
233.6 to 602.0 ps (368.4 ps skew) against 196.5 to 563.8 ps in r11, and setup repair started from -310.4 ps at the
clock gates' enables against -249.1 ps. The run was stopped in setup repair and the option was dropped.
