Run r35: straps off the pin edges, macro pins buffered first, upper clock nets on M4 to M7
===========================================================================================

r35 is the flow in a fresh clone with an empty build folder, 12 threads (14 for routing), stage by stage. Synthesis,
floorplan and placement ran at commit 4b7784c, the tree and the first global route at 6563290 (whose change touches
only those stages), the second global route and the detailed route at c4d5415, and the routed ECO with the eco.tcl
of commit 8d045e1. It carries three changes, each found by reading r29's databases and reports.

Where r29's last router violations lay
--------------------------------------

The detailed router writes its violations every fifth iteration (``5_route_drc.rpt-N.rpt``). After r29's 20th
iteration, 85 of its 87 violations lay within 0.5 um of two pin edges: x = 120.58 um, the pin edge of the west
pairs' inner macros (``u_array0.u_sram1`` and ``u_array2.u_sram1``), and x = 201.08 um, that of the east pairs'
inner macros::

    layer  violations  near
    M4     66          x = 120.4 to 120.6 (EOL and spacing to the macro's pins, shorts between pin nets)
    M5     9           x = 120.5 to 120.6
    M6     5           x = 120.2 to 121.0 (spacing to the grid's VDD and VSS stacks)
    M3, V5 2           x = 120.2
    M4     3           x = 201.2 (shorts between pin nets)
    M3     2           x = 114.8

The core grid's M5 pairs ran at an offset of 0.3 um on a 5.4 um pitch. At the west inner macros the VSS strap ended
0.15 um from the pin edge, and at the east inner macros one began 0.23 um past it, so their M2 to M5 via stacks
stood on the M4 tracks that lead into the pins. The outer macros' edges had 1.2 um or more and no violation. Commit
4b7784c moves the pairs to an offset of 3.03 um, which keeps every pair at least 2.7 um from a pin edge on the cell
side and 1.2 um over the macro. ``scripts/check_floorplan.tcl`` now fails on a core M5 strap within 1 um of a pin
edge on the cell side. It fails on r29's floorplan (six straps, 0.15 to 0.34 um) and on r35's with
``tests/cases/floorplan_strap_at_pins.tcl``, which draws one strap 0.15 um from a pin edge, and passes on r35's.

The port registers that turned early (r34)
------------------------------------------

r34 had found registers that read up to 85 ps earlier after the branch balance with no buffer on their path. The
balance ends with a buffer at each macro's clock pin (25 fF) that is early against the mean. Those buffers take the
pins' load off nets that registers share, so the registers there speed up after the rounds had judged them. Commit
6563290 buffers each macro's clock pin before the rounds, so the rounds see the final loads. At the tree (placement
parasitics, ``scripts/check_clock_arrival.tcl``)::

    run   clock     corner registers      min     mean      max     skew   port registers outside +-30 ps
    r29   clk_core  SS         17159    388.2    460.5    523.6    135.4   1,111
    r35   clk_core  SS         17159    391.0    414.7    450.1     59.0   0
    r35   clk_core  FF         17159    243.8    266.1    310.7     66.9   0

Hold repair at the tree took 8,438 buffers against r29's 10,672 (``scripts/hold_buffer_classes.tcl``)::

    class                         r29 buffers   r35 buffers
    port input                    5,251         5,383
    scan hop                      1,757         1,887
    register pair, two branches   2,881         1,152
    macro input                   781           16

The port inputs are now the bulk. Each of the 512-bit input buses is captured within 9 ps of the mean, and still
needs about 15 to 30 ps of delay on each bit for hold at its minimum input delay of 0 with 8 ps of uncertainty
(pt_in_data -27.0 ps at SS without its buffers, l2_ld_data -18.4 ps, me_res_data -14.8 ps). That is the
interface's budget, not the tree's skew.

Clock nets on the global route
------------------------------

r29's hold at global-route parasitics failed on 6,339 endpoints (WNS -188.6 ps). On the same database with
placement parasitics it failed on 2 endpoints at FF and none at SS. The
worst path, into ``u_result_port.g_entry[0].stored_data[381]``, shows the cause on its capture clock at FF::

    pin                                              placement   global route
    clkbuf_3_7_0_clk_core/Y                            27.5 ps       91.2 ps
    u_result_port.g_entry[0].u_gate_entry.u_icg/GCLK   84.6         119.5
    clkbuf_leaf_18_u_result_port.g_entry[0]...         41.0          99.5
    capture register CLK arrival                      349.0         559.2
    launch register CLK arrival                       279.9         287.4

The tree and its hold repair are judged with clock wires at M5's resistance (19 ohm/um). r29's guides put the leaf
nets mostly on M2 and M3 (46 and 36 ohm/um), and some upper tree nets on long detours. Commit 6563290 sets
``set_routing_layers -clock M4-M7`` before the global route. The global router applies that range only to clock nets
that drive no register, so it moves the tree's upper nets, while the leaf nets keep the signal range M2 to M7: in
r35's first global route the leaf nets' guides held 46,400 boxes on M2 and M3 (23,400 of them shorter than 1 um, at
the register pins) and 3,700 on M4 to M7.

Global route
------------

The first global route (commit 6563290) ended after its 30 congestion iterations with 4 overflows, one track each
(M2 3, M4 1), all in one gcell column of the central channel at x = 122.55 to 123.12 um and y = 75 to 100 um. That
column holds one of the moved M5 pairs with its M2 to M5 via stacks at every rail, so the stage stopped (GRT-0116)
after 54 minutes. Commit c4d5415 lets M2 and M4 keep 0.20 of their tracks in place of 0.25, and the route from the
same tree database ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              959646        392941           40.95%             0 /  0 /  0
    M3             1247148        644808           51.70%             0 /  0 /  0
    M4              973150        425797           43.75%             0 /  0 /  0
    M5             1201070        424085           35.31%             0 /  0 /  0
    M6             1214081        560803           46.19%             0 /  0 /  0
    M7             1070627        127477           11.91%             0 /  0 /  0
    Total          6665722       2575911           38.64%             0 /  0 /  0

A second route from the same database with the old adjustments and 60 congestion iterations (r35b, 3 threads) was
stopped at its 20th iteration once this one had passed.

With the tree's upper nets on M4 to M7 the repair at global route had little to do: 123 slew buffers, and 7 setup
endpoints, repaired to +10.7 ps against the 10 ps margin. The whole stage took 21 minutes, against 58 for r29's.
Timing on the stage's database with global-route parasitics (``estimate_parasitics -global_routing``, both corners
in one session, as the flow times it)::

    run   setup SS                     hold SS                hold FF
    r29   -61.5 ps, 202 endpoints      2,137 endpoints        -188.6 ps, 5,472 endpoints
    r35   met                          met                    -40.6 ps, 563 endpoints

The worst hold path at FF runs from scan_in[27] to ``u_store_port.g_entry[4].stored_row[0]``, whose capture clock
has a leaf buffer stage of 78.5 ps: the leaf nets still run on M2 and M3. Hold is left to the
routed ECO. After the global route the design holds 76,465 placed instances (r29: 79,296), against the
specification's plan of about 75,000.

The placed cells after global route, coloured by unit, are in ``images/r35_grt_cells.png``.

Detailed route
--------------

The detailed router ran unbounded on 14 threads and ended without a violation after 14 iterations, in 32 minutes at
21.0 GB (r29 had stalled at 86 after 24 iterations and about two hours)::

    45,133, 8,517, 6,967, 525, 111, 87, 25, 24, 24, 2, 2, 1, 1, 0

After its fifth iteration the 87 left lay in three places: 8 on M6 beside the macro grid's M5 to M8 stacks at
x = 120.9 um (0.3 um inside the west inner macros' pin edge), 32 in the central channel at x = 122.6 to 123.3 um,
around the grid pair whose gcell column had overflowed in the first global route, and 45 at x = 202.9 to 203.9 um,
y = 24 to 26 um, east of the south row's east inner macro (``u_array3.u_sram0``), where its write data and
me_res_data meet. The router cleared all three. Antenna check after the route: 0 net and 0 pin violations.

Routed ECO
----------

This is the first run of the stage eco on a routed database of the design. The extraction before it (its own
session, the platform's rules) gave::

    [INFO FLW-0990] ECO before SS: setup -48.6 ps (TNS -257.2 ps), hold -7.6 ps (TNS -7.6 ps)
    [INFO FLW-0990] ECO before FF: setup 160.5 ps (TNS 0.0 ps), hold -25.1 ps (TNS -4090.5 ps)
    [INFO FLW-0991] ECO before: 255 slew and 0 capacitance violations

Repair on those parasitics inserted 97 slew buffers in 127 nets, 397 hold buffers for 1,591 endpoints (10 ps of
margin) and resized 7 cells for the 14 setup endpoints (+11.6 ps against the 10 ps margin, estimates on the changed
nets). Legalization with the unchanged cells locked moved nothing else (delta HPWL 0%), and 4,321 nets were routed
again, 2,142 of them with their wires removed::

    [INFO FLW-0984] ECO: 2190 cells new, moved or resized; 4321 nets to route again (0 unwired by the resizer, 2142 wires removed here).

The ECO's detailed route went 22,373, 2,106, 1,515, 120, 13, 13, 2, 2 and then held one violation from its 8th
iteration on. The stage stops on any violation that its route leaves, so a retry was added (commit b4ac32e): the
wires of the signal nets that the report names are removed, and the route runs again. That first stage run was
stopped at its route's 44th iteration, and the stage was run again with the retry. Its bound of 20 iterations for
the first two attempts did not take effect, because the flow passes its own end iteration (64) to the router, so
the second stage run's first attempt ran 49 iterations (44 minutes) and ended with one M6 spacing violation on
net22699. Commit 1f27d90 makes the bound replace the flow's end iteration.

net22699 runs from a placement buffer at (157.2, 78.6) um over the north row's macros to (106.3, 142.7) um, where
M6 is the one horizontal layer and the macro grid's M5 to M8 stacks land on it. Its own violation was with a grid
net, which the retry leaves in place. The second attempt, with that net's wire removed, went 22, 2, and held two
violations on M6 (one spacing, one short) for its 44 iterations, on net22699 again and on net19577, which runs from
(107.8, 144.5) um in the north row's west pair channel to (131.3, 95.3) um. Both nets pass the pair channel at
x = 106 to 108 um, y = 142 to 145 um. The third attempt, unbounded, with both wires removed, went 39, 7 and then
held three violations, and was still running when the session ended. So r35 has no ECO database, no final database
and no sign-off. Removing only the named nets does not converge here.

What is open
------------

- The routed ECO's detailed route on r35: two M6 violations on nets that cross the north row's west pair channel
  and macros, that neither the router nor two retries cleared. The flow's own route of the same area ended without a
  violation, so the next step is to read the ECO's violation report with its neighbours and to keep the ECO's new
  cells and reroutes out of the M6 tracks there (or to give the retry the neighbours' nets too).
- Sign-off of r35: none of its checks ran, so ``runs/signoff.csv`` is still r23's.
- The clock leaf nets on M2 and M3 (see Global route), which the tree stage estimates at M5's resistance. How far
  the estimate and the route disagree leaf by leaf was not measured.
- The IR drop with the moved M5 pairs has not been judged.
- The output and scan classes of r23's sign-off (me_res_credit setup, scan-input hold at SS) were not judged on r35.
  On r29's global-route parasitics the credit output met setup by 60.6 ps at SS, and the worst scan-input hold at SS
  (-115.9 ps, scan_in[12]) had the same cause as the hold failures above: its capture clock ran through a 175.9 ps
  balance buffer stage on the route's parasitics.

Before and after
----------------

========================================  ===============================  ===============================
figure                                    r29                              r35
========================================  ===============================  ===============================
clk_core arrivals at SS (tree)            388.2 to 523.6 ps, mean 460.5    391.0 to 450.1 ps, mean 414.7
port registers outside 30 ps, SS / FF     1,111 / 98                       0 / 0
hold buffers at the tree                  10,672                           8,438
global route overflow                     89, then 0 with M6 at 0.0        4, then 0 with M2, M4 at 0.20
setup at global route after repair        -61.5 ps, 202 endpoints          +10.7 ps (10 ps margin)
hold at global route, FF                  -188.6 ps, 5,472 endpoints       -40.6 ps, 563 endpoints
detailed route                            stalled at 86 (24 iterations)    0 (14 iterations, 32 minutes)
placed instances after global route       79,296                           76,465
========================================  ===============================  ===============================
