r15: first full pass to GDS
===========================

The r15 run took the r14 floorplan, with the port cells moved over the macro rows, the ungated registers on a
clock branch of their own and the upper routing layers' adjustment at 0.10 (commit 6b04328), into the clock tree and
global routing. Three faults of the stock global-route stage on a route left with overflow were found and fixed
on the way (commits 3055069, 46306f0, d3d09f4). Its detailed route was stopped in its first iteration, in favour of
the r17 flow, which routes with half the overflow. This record follows the run stage by stage.

Placement
---------

The hook ``flow/place_ports.tcl`` moved 1,510 port buffers and 1,502 port registers of the north and south pins
over a macro to the macro's inner edge. Distance of the port buffers from their pins after legalization::

    bus            more than 5 um off in x   mean dx (um)   mean dy (um)
    l2_ld_data       4 of 512                 0.8            39.8
    l2_st_data     104 of 512                 9.6            37.6
    me_opa_data      3 of 512                 0.7            23.7
    me_opb_data     17 of 512                 1.0            21.6
    me_res_data     20 of 512                 2.3            37.8

Global route of the placement alone, outside the flow, three congestion iterations::

    adjustment of M5 to M7    0.25     0.10
    M2                        1,206    130
    M4                        2,008    191
    M6                        12,758   6,724
    total                     17,663   7,080

What remains is M6 over the macros of the south row. Tracing the 549 nets that cross the inner south macro of array 2
on M6 found 164 pass-through wires, as planned, and about 360 wires from a buffer in the pair channel of array 3 to an
OR gate in the pair channel of array 2: the last gate of the operand A bus, which merges the east column's partial,
sits next to the A port registers at the south edge, and the partial runs to it along the south row.

Clock tree
----------

``flow/pre_cts.tcl`` took 680 ungated registers of clk_core and 18 of aclk off the root nets onto a clock buffer of
their own. On the r14 placement that narrowed those registers' arrivals from 228 to 601 ps to 426 to 536 ps before
repair, and cut hold misses from 6,811 to 6,513 endpoints and setup misses from 600 to 476.

After the tree, setup repair and hold repair::

    [INFO FLW-0944] Stitched 40 chains again by clock arrival, 17222 flops; removed 25 idle buffers.
    [INFO RSZ-0094] Found 612 endpoints with setup violations.
    [INFO RSZ-0046] Found 6993 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15880 hold buffers.

Clock arrival at the registers at SS (``scripts/check_clock_arrival.tcl``, placement parasitics)::

    clock     corner registers      min     mean      max     skew
    clk_core  SS         17159    391.7    461.9    534.4    142.7
    aclk      SS            67    219.1    241.3    244.2     25.1

1,627 port registers lay more than 30 ps from their clock's mean, most of them 512-bit groups behind one clock gate
about 67 ps ahead of the mean (``me_opb_data`` at 394.5 ps). aclk was not balanced to clk_core.

Global route
------------

Three faults of the stock stage stopped it after the route itself had finished with overflow, each time after 15 to
30 minutes:

- ``[ERROR GRT-0116] Global routing finished with congestion`` from the incremental route that the stage runs around
  its power recovery, which it runs without ``-allow_congestion``;
- with that flag added, ``[ERROR EST-0005] Run global_route before estimating parasitics for global routing``: the
  stage's antenna repair, with no diode in the platform, left no routes to estimate from;
- the same error with the incremental route skipped, which located the fault in the antenna repair.

The hook ``flow/grt_layers.tcl`` now skips the incremental route while repair and power recovery are off, and
``SKIP_ANTENNA_REPAIR`` turns the stage's antenna repair off. With ten congestion iterations the route left 12,534
overflow (13,807 after five); with three, 15,867 (M6 12,509, M2 1,743, M4 1,502). Setup with global-route
parasitics was -119.6 ps (TNS -29.6 ns) in the flow's own view.

Not run
-------

Detailed routing, fill, GDS and sign-off of this database: the r17 flow replaced it.
