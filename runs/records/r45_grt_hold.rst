r45: upper clock nets on M6 and M7, and hold repaired on the global route
========================================================================

Two things kept r42's line from a final database. The global route sent a few upper clock nets on detours, so the
routed tree spread clk_core's port registers well beyond the tree stage's estimate (``runs/records/r44_clock_global_route.rst``),
and the routed ECO had to repair that spread as hold: 2,706 hold buffers and 834 slew buffers, whose reroute did not
converge (r43). These runs move both earlier. The global route keeps the tree's upper nets on M6 and M7, and the
global-route stage repairs hold itself, so that the flow's own detailed route routes the hold buffers with every
other net.

All three runs start from r42's tree database (the stage cache kept synthesis to the tree stage, commit 89eb72b's
inputs) in clones of commit b20e0ab with ``flow/grt_layers.tcl`` changed, on the 15-core machine of r42:

======  ==========================================================================  =========  ==============
Run     Global-route stage                                                          Threads    Stage time
======  ==========================================================================  =========  ==============
r45a    upper clock nets on M6 and M7                                               7          45.7 min
r45b    as r45a, slew and capacitance repaired with 20% of each limit kept back     7          48.4 min
r45c    as r45b, hold repaired on the global route's parasitics                     4          55.0 min
======  ==========================================================================  =========  ==============

The three ran side by side, so the times are longer than alone.

Hold on the global route
------------------------

The stage's own hold repair times each new buffer on global-route parasitics, and each insertion routed its nets
again: in r29 it mended about 13 endpoints a minute. The routed ECO avoided that by estimating only the nets that it
changes, with the extraction read for every other net. The stage now does the same on its own parasitics. After the
setup repair it writes the global route's parasitics per corner (``estimate_parasitics -global_routing -spef_file``),
reads them back over the placement estimate, and repairs hold to the flow's 10 ps margin inside an incremental global
route, which routes the changed nets at its end. Read back this way on r42's global route, the parasitics gave a
worst hold of -77.1 ps against -77.6 ps straight from the router, and a worst setup of +37.1 against +34.9 ps (a probe,
1 thread).

In r45c the repair took under two minutes::

    worst slack min -40.8
    [INFO RSZ-0046] Found 999 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1354 hold buffers.
    worst slack min 5.3
    worst slack max -2.4

The last two lines are on the global route's parasitics after the incremental route. The one setup miss is the reset
synchronizer's recovery check from rst_core_n (u_reset_core.release_stage[1]), on the project's input budget.

==========================================  ==============  ==============  ==============  ==============
Global route, stage report                  r42             r45a            r45b            r45c
==========================================  ==============  ==============  ==============  ==============
upper clock nets                            M4 to M7        M6 to M7        M6 to M7        M6 to M7
overflow                                    0               0               0               0
slew buffers in the stage's repair          75              64              344             344
worst setup (ps)                            +34.9           +31.7           +31.7           -2.4
hold violations                             1,098           365             368             0
slew violations (at the limit)              1               6               16              24
==========================================  ==============  ==============  ==============  ==============

With the upper clock nets on M6 and M7 alone, the hold violations on the global route fell from 1,098 to 365 with the
same tree, which is the tree's spread shrinking.

Clock arrival on the global route
---------------------------------

``make check-clock-grt`` on r45a and r45c (equal, since the repairs do not touch the tree):

==========  ======  =====================  =====================  ======================================
Clock       Corner  r42 (M4 to M7)         r45c (M6 to M7)        latest port group after the mean
==========  ======  =====================  =====================  ======================================
clk_core    SS      405.8 / 442.4 / 539.1  373.5 / 413.4 / 496.8  me_opb_data +43.2, pt_out_data +39.1
clk_core    FF      253.8 / 293.0 / 374.8  243.1 / 267.4 / 326.3  pt_out_data +50.8, me_opb_data +39.4
==========  ======  =====================  =====================  ======================================

Port registers outside 30 ps fell from 696 to 566 at SS and rose from 741 to 820 at FF. Operand port B's lag halved
(+85.8 to +43.2 ps at SS), but the pass-through's output registers now lie up to +50.8 ps after the mean at FF. The
own check still fails, and sign-off's port skew of 50 ps is met at SS on these parasitics and missed by 0.8 ps at FF.

Detailed route
--------------

r45c's detailed route (14 threads) converged as r42's did, with the hold buffers in it::

    45761. 8498. 6786. 387. 39. 4. 4. 0.

It took 58.1 minutes (21.3 GB at its peak). The extraction before the routed ECO reads::

    [INFO FLW-0990] ECO before SS: setup -63.2 ps (TNS -737.8 ps), hold -7.5 ps (TNS -8.4 ps)
    [INFO FLW-0990] ECO before FF: setup 168.0 ps (TNS 0.0 ps), hold -7.0 ps (TNS -158.1 ps)
    [INFO FLW-0991] ECO before: 68 slew and 0 capacitance violations

against r42's -82.2 ps of hold at SS, -81.2 ps at FF and 313 slew violations. The ECO's repair now has far less to do:

==========================================  ==============  ==============
Routed ECO's repair                         r42 / r43       r45c
==========================================  ==============  ==============
hold endpoints under the 10 ps margin       2,180           837
hold buffers                                2,706           807
slew buffers (20% margin)                   834             663
cells new, moved or resized                 5,963           1,498
nets routed again                           11,060          2,908
==========================================  ==============  ==============

Setup before the ECO
~~~~~~~~~~~~~~~~~~~~

Setup at SS misses on operand port A's output registers (me_opa_data, the 30 worst endpoints), -63.2 ps at worst, where the global
route had read +31.7 ps before the hold repair. The data path is not the cause; the launch clock is. The path from
u_read_control.g_stage[3].a_array_stage[1] to u_operand_ports.me_opa_data[305] at SS on the extraction before the
ECO (a probe, 1 thread, not kept)::

     8   87.9   39.5   47.3  232.7 ^ clkbuf_4_3_0_clk_core/Y (BUFx24_ASAP7_75t_L)
     1    0.7   20.2  118.0  350.7 ^ clock_balance_1825631/Y (BUFx4_ASAP7_75t_L)
     1    0.5   11.1   28.2  378.9 ^ clock_balance_35725970/Y (BUFx4_ASAP7_75t_L)
     1   10.6   42.8   39.0  417.9 ^ clk_core_r20_ungated_buffer/Y (BUFx4_ASAP7_75t_L)
     2    9.0   16.4   42.8  460.7 ^ clkbuf_0_clk_core_r20_ungated/Y (BUFx24_ASAP7_75t_L)
    14   17.4   19.7   31.2  491.9 ^ clkbuf_1_0__f_clk_core_r20_ungated/Y (BUFx24_ASAP7_75t_L)
                36.5   10.1  502.0 ^ u_read_control.g_stage[3].a_array_stage[1]$_DFF_P_/CLK

The capturing register is clocked at 397.3 ps, so the launch is 105 ps late against it. The twelve registers of
u_read_control's array stages arrive between 424.8 and 502.0 ps. As with operand port B in r42, the late stage is a
balance buffer of drive 4 at the far end of a net of a level-4 tree buffer (clkbuf_4_3_0_clk_core, 87.9 fF), whose
wire the tree stage timed on the placement estimate. The routed ECO sizes no cell for setup (threshold and pin swaps
only), so this miss passes through it. The cause is the same as that of the port skew: a balance buffer of low drive
that takes a long wire at its input. The fix belongs in the tree stage's balance, with the delay put at the driver's
end and a strong buffer driving the long wire to the branch, so that the branch's delay no longer rests on a route
that the estimate cannot foresee.

Routed ECO
----------

The ECO's whole-block route from the guides converged, in 35 iterations and 1 h 23 min (14 threads, 25.6 GB at its
peak), where r43's with 11,060 changed nets still had 1,252 violations after 13 iterations::

    51223. 10739. 8692. 817. 291. 103. 76. 69. 36. 29. 14. 11. 11. 1. ... 1. 0.

One metal-spacing violation on M3 stayed from iteration 13 to iteration 34. The extraction after the ECO reads::

    [INFO FLW-0990] ECO after SS: setup -45.5 ps (TNS -181.9 ps), hold 17.9 ps (TNS 0.0 ps)
    [INFO FLW-0990] ECO after FF: setup 165.3 ps (TNS 0.0 ps), hold 0.6 ps (TNS 0.0 ps)
    [INFO FLW-0991] ECO after: 8 slew and 0 capacitance violations

Hold is met at both corners and the slew misses fell from 68 to 8. Setup at SS stays short by 45.5 ps, from the late
launch clock above. The flow's finish then wrote r45c's final database and GDS (17 minutes, 14 threads).

Sign-off checks on r45c's final database
----------------------------------------

r45c's build was moved into the repository's build folder after the clone's flow files were brought to commit
6557a2d, whose ``flow/`` differs from the run's only in the comment on the clock layers in ``flow/grt_layers.tcl``.
The stage cache's records of the global route and the later stages were saved again for that comment, and every
stage was then kept. There was no time left in the session for the whole sign-off, so three groups ran as a probe::

    signoff run signoff/kewanee_trf.toml -j 12 --only slack,electrical,clocks --out build/signoff/r45c

    OPEN  electrical   7 of 13 items passed, 277 s
    OPEN  slack        45 of 48 items passed, 279 s
    fail setup/func/SS: -0.045508 ns (at least 0), u_read_control.g_stage[3].a_array_stage[1]$_DFF_P_/QN to u_operand_ports.me_opa_data[295]$_DFF_P_/D; 7 of 36712 endpoints miss, by 0.1819 ns in all
    fail hold/func/FF: -0.003595 ns (at least 0), me_res_data[193] to u_result_port.in_data[193]$_DFF_P_/D; 1 of 36712 endpoints miss, by 0.003595 ns in all
    fail slew/func/SS: 8 pins over; worst place21058/A 0.4184 ns (at most 0.32), _61186_/A 0.3988 ns (at most 0.32)

The shift mode fails the same items. Against r42n, sign-off's timing before any ECO, and r39, the last whole sign-off:

==========================  ======================  ======================  ======================
Sign-off item               r39                     r42n (no ECO)           r45c
==========================  ======================  ======================  ======================
setup at SS                 -66.9 ps (130)          -30.0 ps (17)           -45.5 ps (7)
hold at FF                  met                     -81.2 ps (1,163)        -3.6 ps (1)
hold at SS                  met                     -82.2 ps (87)           met
slew pins over at SS        86                      313                     8
==========================  ======================  ======================  ======================

The one hold miss is a result port input, whose budget sign-off counts from the port register nearest the mean on
its own extraction. The project's clock arrival check on the final database with the flow's final extraction
(``scripts/check_clock_arrival.tcl`` with SPEF, 1 thread each) fails as on the global route::

    clk_core  SS         17159    388.8    426.8    512.8    124.0
    check_clock_arrival: SS, 1002 failure(s), window +-30 ps
    clk_core  FF         17159    240.3    275.5    335.4     95.2
    check_clock_arrival: FF, 1035 failure(s), window +-30 ps

Not run: the rest of sign-off (function, logic, layout, deck, IR and record groups), the scan shift simulation and
the cell check on this final database, the views, and the layout picture. The clocks group (port skew and clock
slew) was still running after 37 minutes when the work landed, so its figures are not known.

What comes next
---------------

- The tree stage's balance puts a buffer of drive 4 beside each branch, at the far end of a long net of a level-4
  tree buffer. Put the delay at the driver's end and let a strong buffer drive the long wire, so that a detour of
  the route changes the branch's delay little. This closes setup (the late launch clock) and the port skew together.
- Then the release run from a clean checkout, now that the flow's route and the routed ECO converge.
