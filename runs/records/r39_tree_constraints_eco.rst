r39: far clock pins, test_mode's buffer, constraints after the balance, and the ECO on the project's constraints
================================================================================================================

Run r39 is ``make signoff NUM_CORES=14`` at commit 5f480c0 in the main build, with synthesis, floorplan and placement
restored from r38's build (their inputs had not changed) and every stage from the tree on built again. The routed ECO
ran with the flow files of commit 7d0484e, which 5f480c0 contains. Two tree stages before it were stopped in global
route (r39a, r39b). All timing figures rest on the typical-only SRAM view and are estimates where a macro is on the
path.

What changed since r38
----------------------

- effe61c, ffa39b0: a register more than 55 um from its leaf clock driver moves to the nearest leaf net of its own
  branch, or gets a buffer halfway where none is near; test_mode gets a buffer at its pin, and the tree stage's slew
  repair runs with test_mode's case analysis lifted, since the resizer leaves nets that case analysis holds constant.
- 5f480c0: the tree stage reads the constraints after the branch balance and the second scan stitch. Read before the
  balance, ``at_mean_arrival`` chose u_passthrough.out_data[256] as the register at the mean; that register then
  moved off its 64.5 um leaf wire, and every port budget moved with it.
- 7d0484e: the routed ECO reads the routed database without the flow's ``5_route.sdc`` and reads the project's
  constraints once the extracted parasitics are in, so that the reference register is chosen on the routed clock
  tree, as sign-off chooses it. On r38's final database this read hold at FF as -15.0 ps (TNS -2.01 ns) against -7.2
  ps with ``5_route.sdc``; sign-off had read -13.9 ps (TNS -1.66 ns).
- d78b71f (untested through routing before r39): the ECO keeps the changed nets' wires until the incremental global
  route has closed.

Stopped tree stages
-------------------

r39a (effe61c) buffered all three far clock pins halfway. ``check_clock_arrival`` on its tree database failed on one
register::

    FAIL: u_passthrough.out_data[256]$_DFF_P_ arrives at 450.4 ps, +35.9 ps from the mean of clk_core
    check_clock_arrival: SS, 1 failure(s), window +-30 ps

r39b (ffa39b0) moved two of them to nearer leaves of their branches::

    [INFO FLW-0962] Clock pin of u_passthrough.out_data\[256\]$_DFF_P_ 64.5 um from its driver moved to clknet_leaf_6_u_passthrough.stage2_clock, 7.0 um away.
    [INFO FLW-0962] Clock pin of u_store_port.g_entry\[1\].stored_data\[98\]$_DFF_P_ 65.2 um from its driver moved to clknet_leaf_0_u_store_port.g_entry\[1\].entry_clock, 10.5 um away.
    [INFO FLW-0963] 3 clock pins more than 55.0 um from their driver: 2 moved to a nearer leaf of their branch, 1 buffered halfway.

but the tree stage's hold repair then needed 7,627 buffers against r39a's 4,417. Both wrote
``u_passthrough.out_data[256]/CLK`` as the reference pin of all 7,652 clk_core port delays in ``4_cts.sdc``, chosen
before the balance; the move changed that register's arrival, and with it every port's budget. r38 had chosen the same
register before its balance too.

Tree stage
----------

With the constraints read after the balance (5f480c0), the tree stage inserted 8,548 hold buffers (RSZ-0032), and
``scripts/check_clock_arrival.tcl``, run by hand on the tree database, passed at both corners::

    check_clock_arrival: SS, 3849 port registers within +-30 ps of their clock's mean
    check_clock_arrival: FF, 3849 port registers within +-30 ps of their clock's mean

``scripts/hold_buffer_classes.tcl`` on the same database (placement parasitics)::

    class                         buffers   share
    port input                       5344   62.5%
    scan hop                         1992   23.3%
    register pair, two branches       821    9.6%
    macro input                       391    4.6%

The port inputs are the three 512-bit input buses (pt_in_data 2,146, l2_ld_data 1,496, me_res_data 1,460). Their
capture registers lie within 3.4 to 8.3 ps of clk_core's mean, so the buffers pay for the minimum input delay of 0 at
the mean plus the derates on the clock paths that the reference register and the capture register do not share and
the 8 ps of hold uncertainty: about 40 ps at FF on every bit, 15.1 ps per buffer. That is the specification's budget,
not a defect of the tree. The count is higher than r38's 7,559 because r38's reference register sat late, which
made every input's hold look easier than sign-off judges it.

Global route
------------

No overflow (GRT-0096 total 0 on M2 to M7, 38.59% of the resources). Setup repair at 10 ps of margin began at
-104.8 ps (u_store_port.g_entry[0].stored_data[300]) and ended at -15.2 ps on one endpoint,
``u_store_port.u_gate_output.u_icg/ENA`` (RSZ-0062). That is the store port's output clock gate: its clock pin is
205 ps before clk_core's mean, its enable comes from l2_st_ready with the specification's 500 ps input delay, and
its last gate, an OA211, sat 80 um from the clock gate beside the store port's state registers, where placement had
put it while clocks were ideal. On the tree database, moving that OA211 half, 0.8 and all the way to the gate gave
+20.5, +27.4 and +9.4 ps at the enable, with its other paths over 165 ps of slack (commit a6104c6).

Detailed route
--------------

0 violations after 23 iterations in 1,630 s at 14 threads: 43,442, 7,749, 6,569, 387, 23, 10, 10, then 2 for 14
iterations, 7, and 0.

Routed ECO
----------

On its own extraction, with the project's constraints read on it::

    [INFO FLW-0990] ECO before SS: setup -68.4 ps (TNS -1475.8 ps), hold -36.8 ps (TNS -499.0 ps)
    [INFO FLW-0990] ECO before FF: setup 164.5 ps (TNS 0.0 ps), hold -36.4 ps (TNS -3578.9 ps)
    [INFO FLW-0991] ECO before: 282 slew and 0 capacitance violations

Repair: 104 slew buffers in 131 nets, 2,381 hold buffers to +10.0 ps, 22 cells resized for setup (14 up, 8 threshold
swaps) with -12.6 ps left on the same clock-gate enable; 2,618 cells new, moved or resized and 5,093 nets to route
again. The whole-block route from the guides ended clean after 14 iterations (46,658 ... 1, 0). After the ECO::

    [INFO FLW-0990] ECO after SS: setup -66.9 ps (TNS -2807.9 ps), hold 16.5 ps (TNS 0.0 ps)
    [INFO FLW-0990] ECO after FF: setup 163.1 ps (TNS 0.0 ps), hold -1.3 ps (TNS -1.3 ps)
    [INFO FLW-0991] ECO after: 86 slew and 0 capacitance violations

The detours of r38 did not return (setup after the ECO -66.9 ps against r38's -275.2 ps). The worst path after the ECO
runs from u_array3.issue_index[0] through its select tree (place23523, BUFx2 into 29.2 fF; place23522, 36 loads;
_65966_, 65 loads; place20278, 44 loads) to ``u_array3.u_sram1`` wd_in[196]. Before the ECO it was -43.4 ps; the ECO
sized place23522 from BUFx5 to BUFx6f, judged on placement estimates of its nets, and the larger input slowed the BUFx2
ahead of it (108.9 to 132.4 ps at SS). Commit 4fe0620 therefore keeps the ECO to threshold and pin swaps, repairs
setup at global route to 50 ps of margin, and raises the ECO's hold margin to 20 ps. A probe of the swap-only
sequences on r39's routed database crashed (exit 139) in a session without an incremental global route, and ran
(33 threshold swaps, 9 pin swaps) inside one, as the ECO runs it.

Sign-off of r39
---------------

The whole sign-off (1,539 s at -j 14) ended::

    SIGNOFF OPEN kewanee_trf (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: setup -66.9 ps at SS, 130 of 36,712 endpoints, -2.80 ns in all, the path above. Hold, recovery, removal,
  output and input timing pass at SS, TT and FF in both modes (r38: hold -13.9 ps at FF, output setup -18.6 ps).
- clocks: clock-pin slew at TT passes (r38: 68.9 ps at u_array3.read_swap, which the far-sink rule buffered). Port
  skew of clk_core: 65.2 ps at SS, 59.0 ps at TT, 54.0 ps at FF against 50 ps, 8, 3 and 1 of 3,828 port registers
  over, u_array3.read_data[259] latest (0.5163 ns against a mean of 0.4511 ns at SS); aclk passes. The register
  sits 6.5 um from its leaf driver on u_array3's read clock branch. The project's own window check, run by hand on the
  routed database with the ECO's extraction and a 50 ps window, found every one of its 3,849 port registers inside;
  its set of port registers is not sign-off's (3,828), and the difference is not yet traced.
- electrical: 86 pins over the slew limit at SS, 40 at TT, 39 at FF, worst place21144/A at 0.423 ns at SS;
  capacitance passes; test_mode's loads no longer appear.
- ir: passes on both rails; power 132.6 mW (estimate: typical-only macro views).
- routing, drc, lvs, equiv, gatesim, bench, coverage, mutants and the rest pass.

The own checks after the sign-off did not run on r39's build. ``make scan-sim`` restores the stages before it runs,
and the flow files had been edited in the working tree meanwhile (commit a6104c6 and the changes of 4fe0620), so it
rebuilt the tree stage and the global route from them in the same build folder, and was stopped there. That partial
rebuild is the first evidence for 4fe0620: 40 enable drivers moved (FLW-0971/0972, most by under 5 um, five by 74 to
78 um, the store port's OA211 by 63.6 um) ahead of the tree stage's repair, whose setup repair then ended at +48.5 ps
against its 60 ps margin (489 cells resized, 114 buffers) and whose hold repair inserted 8,550 buffers. It was stopped
during the global route; the clean run r40 builds the same commit's flow through routing and the ECO.
