r46: the RTL and constraint repairs laid out
============================================

Run r46 lays out commit 0b16ee3 (the pass-through's valid stages reset from rst_core_n, store slots returned on
take, eight pending B reads, scan_en timed in shift mode, 50 ps of aclk to clk_core skew) from an empty build, with
the flow fixes of the commits below. Synthesis gave 56,527 cells (r42: 56,250); the four further pending B entries
make most of the difference. Commit d68541d sizes the pending B reads from OPERAND_CREDITS; at the default of 8 its
synthesized netlist equals 0b16ee3's apart from the source-path attributes (compared after ``make synth`` in a
scratch clone), so the stages were kept and their stamps saved again for the later commits.

Placement took 13 minutes at 14 threads. From the same placement the tree stage and the global route ran in five
variants, r46 and r46b side by side at 7 threads each, r46c to r46e at 14:

- r46: the flow's branch balance, buffers at the branch root;
- r46b: the balance buffers at the driver's end of each branch's clock net, behind a BUFx12f that drives the wire to
  the root (commit c72dc71);
- r46c: r46b with the balance target raised to the latest branch of 256 registers or more, less 15 ps;
- r46d: r46b with the tree stage's clock wires estimated at M6's resistance in place of M5's (not committed), stopped in the global route;
- r46e: r46b with far branch roots taken to the nearest level-4 net (taken into the flow after the run as commit
  66043eb), the variant that went on to the detailed route, the routed ECO, finish and the whole sign-off.

Legalizer reach
---------------

The first tree stage of both variants stopped in detailed placement after hold repair::

    [INFO RSZ-0046] Found 4764 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11568 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 79 instances:
    [INFO DPL-0035]  clkbuf_leaf_21_u_result_port.in_clock
    [ERROR DPL-0036] Detailed placement failed.

r42's tree stage had inserted 8,609. The worst hold endpoints were the result port's input registers (-95.0 ps on
u_result_port.in_data[255]), whose branch the tree clocks +17.5 to +41.5 ps after clk_core's mean at SS on the
placement estimate (r46b: +24.1 to +48.0 ps; own check on the tree databases), so that the input hold chains of
me_res_data grew and filled the rows at the south edge between x = 105 and 208 um. With an 80 um reach (commit
31bd5ed) every cell was placed. The global route then stopped in the stock legalization after its slew repair (9
cells around the same registers), and commit 86c6662 gives every legalization of that stage the same reach.

Global route
------------

Both global routes ended without overflow, but neither gives a database worth routing. The stage's hold repair
found the spread of the tree on global-route parasitics, and its buffers, legalized up to 43 um from their nets,
broke setup (``report_worst_slack`` at the stage's end; own checks with ``make check-clock-grt``)::

                                        r46          r46b         r46c
    tree stage: hold endpoints          4,764        5,059        4,100
    tree stage: hold buffers            11,568       11,157       9,642
    global route: worst hold before     -83.0 ps     -54.1 ps     -117.4 ps
    global route: hold endpoints        4,291        1,922        3,659
    global route: hold buffers          5,957        3,246        5,072
    worst hold at the stage's end       -37.4 ps     +8.2 ps      -68.1 ps
    worst setup at the stage's end      -1304.8 ps   -1576.3 ps   -2052.7 ps
    port registers outside 30 ps, SS    1,237        8            2,306
    port registers outside 30 ps, FF    1,196        1            not run

r46b's worst setup path is a hold chain of me_res_data that the legalizer spread over the south rows (BUFx2 stages
of 98 to 454 ps into 19 to 57 fF)::

    Startpoint: me_res_data[265] (input port clocked by clk_core)
    Endpoint: u_result_port.in_data[265]$_DFF_P_
         1   45.8  380.6  220.5 1212.0 ^ hold33770/Y (BUFx2_ASAP7_75t_R)
         1   56.7  476.2  359.9 1921.3 ^ hold33771/Y (BUFx2_ASAP7_75t_R)
         1   19.0  168.4  454.3 2375.6 ^ input909/Y (BUFx2_ASAP7_75t_R)
                                 -1577.5   slack (VIOLATED)

The driver-end balance (r46b) is the one change that helped: it settled in six rounds with one branch left (r46: 44
branches still got buffers in round 6), and on the global route it left 8 port registers outside 30 ps at SS and 1
at FF, against 1,237 and 1,196 for the balance at the root on the same placement. Raising the target to the latest
large branch (r46c) chased it again: the load port's input registers came +91.1 ps after the mean on the global
route.

The cause of the hold work is the top of the tree. Its 16 level-4 buffers sit near the clusters of clock gates, and
many branch roots hang 75 to 230 um away from their level-4 buffer (on r46b's tree database, own probe):

    u_result_port.u_gate_input.u_icg     183.9 um from clkbuf_4_9_0_clk_core (nearest level-4 buffer 143.3 um)
    u_operand_ports.u_gate_b.u_icg       204.3 um from clkbuf_4_10_0_clk_core
    u_passthrough.u_gate_stage2.u_icg    228.6 um from clkbuf_4_11_0_clk_core
    u_result_port.g_entry[0..2]          136 um from clkbuf_4_14_0_clk_core

The tree stage times those wires at M5's 19.3 ohm/um, while the global route keeps the tree's upper nets on M6 and
M7 (11.9 and 12.5 ohm/um). The tree stage therefore clocked the result port's input registers +17.5 to +48.0 ps late
and padded me_res_data's 512 inputs with hold chains for a lateness that the global route does not show (r46b: 8
registers outside 30 ps there).

r46d estimated the tree stage's clock wires at M6. Its balance did not settle (34 branches still got buffers in
round 6, against a mean of 441.6 ps), hold repair inserted 8,257 buffers for 3,595 endpoints with a largest
legalization move of 27.7 um, and the global route still moved cells 41.1 um after its slew repair, read the worst
hold at -156.5 ps, repaired 4,360 endpoints with 6,010 buffers (44.2 um moves), and its incremental route after
that repair had not ended 27 minutes later, so the run was stopped. The estimate alone does not empty the rows.

r46e (r46b with far branch roots taken to a nearer level-4 net; the FAR BRANCH ROOTS step of flow/post_cts.tcl since
commit 66043eb) moved 44 roots more than 60 um from their level-4 buffer to the nearest
one where that was at least 30 um nearer (u_result_port.u_gate_input.u_icg 183.9
to 143.3 um, u_rename's history gates about 80 to 20 um). Its tree stage inserted 9,551 hold buffers for 5,457
endpoints, with a largest legalization move of 27.4 um, and on the placement estimate the result port's input
registers came -3.8 to +20.1 ps from the mean (r46b: +24.1 to +48.0 ps) with 42 port registers outside 30 ps at SS,
most of them on the ungated branch clk_core_r31, which the move made 86 ps early and the six balance rounds did not
bring back (7 branches still got buffers in round 6). On its global route (0 overflow, 39.25%) the worst hold was
-72.4 ps before the stage's repair, which took 2,211 endpoints and 5,244 buffers with moves up to 38.2 um and ended
at -14.4 ps hold and -221.5 ps setup, and the clock check left 1,613 port registers outside 30 ps at SS and 535 at FF,
led by the early ungated branch (u_counters.event_pending[7] -95.8 ps). Fewer chains, but still too many for the
rows, and the moved roots need a balance that settles.

So every variant up to r46d fills the rows around the result port's inputs. The next step is the top tree itself: a level-4
buffer near each far branch root, or a root taken from a nearer tree net, so that the input hold chains and their
legalization stay local. The 80 um reach of commits 31bd5ed and 86c6662 only turns the legalizer's stop into the
setup damage above; it mends nothing.

Crossings and early sign-off
----------------------------

``make check-crossings``'s script on r46b's global route (GLOBAL_ROUTE=1), with the 50 ps skew in the uncertainty::

    SS aclk to clk_core setup: worst slack 152.3 ps, 277 endpoints, 0 negative
    SS aclk to clk_core hold: worst slack 146.4 ps, 277 endpoints, 0 negative
    SS clk_core to aclk setup: worst slack 55.2 ps, 33 endpoints, 0 negative
    SS clk_core to aclk hold: worst slack 55.0 ps, 33 endpoints, 0 negative
    FF aclk to clk_core setup: worst slack 315.0 ps, 277 endpoints, 0 negative
    FF aclk to clk_core hold: worst slack 15.9 ps, 277 endpoints, 0 negative
    FF clk_core to aclk setup: worst slack 150.0 ps, 33 endpoints, 0 negative
    FF clk_core to aclk hold: worst slack 11.5 ps, 33 endpoints, 0 negative

These rest on a database whose setup elsewhere is broken, so they are not the block's figures. The early sign-off
on r46's global placement with the new constraints passed lock, placement, exceptions (3), constrained (19) and sdc
(21), with scan_en timed in the shift mode.

r46e to a final database
------------------------

r46e went on from its global route. An own probe on its 5_1_grt.odb, with one corner loaded and the project's
constraints read after the global-route parasitics (as sign-off reads them after its extraction), gave:

- SS setup -165.1 ps on 16 endpoints (TNS -0.57 ns); only u_result_port.in_data[282] below -60 ps, a hold chain whose
  two tree-stage buffers the legalizer had put at x = 203.2 um, 40 um east of the other stages and of the register;
- FF hold -35.2 ps on 498 endpoints, 474 of them result port inputs; the result port's input registers had their
  SS setup above 50 ps but for that one chain, so the hold repair had room.

The stage itself reported -221.5 ps setup and -14.4 ps hold because it times against the reference register of
4_cts.sdc, which the tree stage chose on its placement estimate; with both corners loaded and the constraints read
again on the global route the probe read -35.5 ps at FF, the new reference lying within 0.1 ps of each corner's mean.
The global-route stage's hold repair therefore works against a stale reference; reading the constraints again after
its parasitics is the next change to that stage.

The detailed route (commit 66043eb's files, 12 threads) took 44 min 39 s and ended at 0 violations after 7
iterations (peak 21.6 GB). The routed ECO's extraction before the repair read::

    ECO before SS: setup -175.6 ps (TNS -890.6 ps), hold -8.6 ps (TNS -28.5 ps)
    ECO before FF: setup 142.6 ps (TNS 0.0 ps), hold -44.3 ps (TNS -11457.8 ps)
    ECO before: 129 slew and 2 capacitance violations

The ECO then repaired 630 slew violations (651 buffers, 23 cells resized), hold on 891 endpoints to its 10 ps margin
(the repair's table counts about 1,900 buffers; its summary line says 97), and setup by threshold swaps of 12 cells,
from -175.6 to -11.7 ps on 6 endpoints at its estimate. Legalization moved cells up to 43.3 um; 2,912 cells were new,
moved or resized and 5,706 nets were to be routed again. Its whole-block route from the guides began at 101,484
violations and stood at 44,171, 40,486, 24,630, 21,030, 19,009, 18,138, 17,346 and 16,430 after the following
iterations, about ten minutes each, so it was stopped after 100 minutes: at that pace it would not have ended in the
session. r45c's ECO, with 807 hold and 663 slew buffers, had routed clean after 35 iterations in 83 minutes; here the
hold buffers are more than twice as many and sit in the full rows around the result port's inputs.

The flow's routed database therefore went to finish without the ECO (``make signoff ECO=0``, commit c4d5a05), as
r46en, and through the whole sign-off and the own checks of ``make signoff``.

r46en: whole sign-off
---------------------

``make signoff ECO=0 NUM_CORES=14`` on r46e's stages took finish, then the whole sign-off with ``--record`` (2,430 s
at -j 14; the timing audits of the two modes took most of it) and the own checks. Sign-off ended::

    SIGNOFF FAIL kewanee_trf (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical

with the pending list of the time, whose rows were keyed on whole checks. Its failing items:

    slack       setup/func/SS            -174.0 ps, 22 of 36,792 endpoints, me_res_data[282]
                output_setup/func/SS     -26.2 ps, 2 endpoints, scan_out[14]
                hold/func/SS, TT, FF     -7.5 ps (5), -29.2 ps (255), -42.9 ps (485), me_res_data[245] at TT and FF
                hold/shift/SS, TT, FF    the same
    clocks      port_skew/func/SS, TT, FF/clk_core   97.8, 76.8, 65.1 ps against 50 (580, 113, 65 of 3,822)
    electrical  slew/func and shift, SS, TT, FF      129, 19, 9 pins over 0.32 ns (_68101_/B 0.780 ns at SS)
                capacitance/func and shift, every corner   2 pins (u_array0.issue_data[253]/QN 52.45 fF)
    ir          drop/VDD, drop/VSS       3.46% (24.2 mV), 2.68% (18.7 mV) against 2.4%

Everything else passed: bench, coverage, mutants, gatesim (24 of 24 on the synthesized and final netlists), size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power (136.7 mW), drc, lvs, corners, parasitics,
sdc, constrained, exceptions and goals. Shift setup is met (+6.03 ns at SS), clock slew 52.2 ps at TT, aclk's port
skew 9.4 ps. Sign-off counts 83,799 placed cells (14,795 hold buffers in the layout picture's classes) and 53.63%
utilization.

The drop peaks at (156.8, 153.5), by clk_core's pin at the north edge. An own probe of the final database found in a
patch of 6 by 3 um there the tree's level-2 to level-4 buffers clkbuf_2_2_0, clkbuf_2_3_0, clkbuf_3_5_0,
clkbuf_4_10_0, clkbuf_4_11_0, clkbuf_4_14_0 and clkbuf_4_15_0 (BUFx24, stacked in one column at x = 155.95 um), and
the driver-end balance's 5 BUFx12f wire drivers and 9 BUFx4 delay buffers, which commit c72dc71 places at the
driver of each branch root's net, here these level-4 buffers. By class (``make ir-map``): die 3.46%, clock leaf
clusters 2.83% (u_array0's write-clock leaves beside them), macro pin rows 1.41%, crossbar 1.04%. The balance
buffers need to stand apart from the tree's upper buffers, or along the wire.

The own checks of ``make signoff``: the scan shift through all 40 chains of the final netlist passes, the four-state
reset simulation passes, the cell check passes (0% SLVT, 53.63% utilization), the crossings between aclk and
clk_core pass at SS and FF (worst hold +3.5 ps at FF from clk_core to aclk), and the clock arrival check fails on the
tree database (42 port registers outside 30 ps at SS, 15 at FF) and on the final one (1,517 and 535).

The old Makefile remade the ECO=0 copy and finish whenever a later target depended on finish (four times in this
make signoff); the finish is deterministic (the same database and GDS sizes), and commit d9b574d's mark keeps the
stamps since. A second whole sign-off of the same database (``signoff run ... -j 14 --out build/signoff/pending_check``, 2,465 s),
with the pending rows keyed by the items above, ended::

    SIGNOFF OPEN kewanee_trf (not signed off): 25 passed; open: ir, slack, clocks, electrical

Every failing item lay under a row, the figures were those of the first run, and the record check passed against
``runs/signoff.csv``.

Next steps: read the constraints again at the global-route stage after its parasitics; keep the balance's buffers
away from the tree's upper buffers; settle the balance after the far-root move; and give the routed ECO a layout
whose hold chains fit the rows, so that its route converges.
