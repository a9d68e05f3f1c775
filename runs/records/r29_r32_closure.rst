Runs r29 to r32: the tree without delay-buffer stacks, and a global route without overflow
==========================================================================================

r29 is ``make signoff NUM_CORES=8`` in a fresh clone with an empty build folder, made at commit c2f43ac: the rows of
r27 (pair channels of 34 um, a blocked gap of 14 um between the pairs) and the tree built with
``-no_insertion_delay``, so that the tree builder's latency balancer adds no delay-buffer stacks. Global route now
stops on any overflow that its 30 congestion iterations leave (GRT-0116), and the repair after it runs on
global-route parasitics at both corners. r30 is the same run with the latency balancer on (commit ce5ccbd). r31 and
r32 are trials on copies of r29's databases.

Stage times, r29
----------------

The first global route ran with its process niced behind r30, so its time is longer than the stage needs.

========================  ============  =====================================================================
stage                     minutes       result
========================  ============  =====================================================================
synthesis                 0.8
floorplan                 1.7
placement                 11.0
clock tree and repair     15.6          mean 519.5 ps at SS after six balance rounds; 10,672 hold buffers
global route (first)      72.6          stopped: 89 overflow (GRT-0116)
global route (again)      see below     commit b9ebbdf on the tree database: no overflow
========================  ============  =====================================================================

The tree
--------

Without the latency balancer the mean fell from r23's 632 ps to 519.5 ps at SS, and hold repair at the tree took
10,672 buffers against r23's 11,787 (``scripts/hold_buffer_classes.tcl`` on r29's tree database, placement
parasitics)::

    class                         buffers   share
    port input                       5251   49.2%
    register pair, two branches      2881   27.0%
    scan hop                         1757   16.5%
    macro input                       781    7.3%
    port output                         2    0.0%

    port                                     capture                                buffers chains skew SS skew FF
    l2_ld_data                               u_load_port.u_gate_input                  2363    512    35.3    28.3
    pt_in_data                               u_passthrough.u_gate_stage1               1768    512    19.0     0.9
    me_res_data                              u_result_port.u_gate_input                 907    512    12.4    -0.6

The port inputs still take half of the buffers, and most of them sit behind two capture branches that arrive late
(l2_ld_data's by 35.3 ps at SS). The balance rounds only delay early branches, so a late branch keeps its lag, and
its port inputs pay for it with hold buffers. The tree's real fault lies the other way, though: the project's clock
arrival check on the same database finds 1,111 port registers more than 30 ps from clk_core's mean at SS (98 at
FF), against 5 in r23::

    clock     corner registers      min     mean      max     skew
    clk_core  SS         17159    388.2    460.5    523.6    135.4
    FAIL: u_array3.issue_data[327]$_DFF_P_ arrives at 392.1 ps, -68.4 ps from the mean of clk_core
    check_clock_arrival: SS, 1111 failure(s), window +-30 ps

r30 kept the latency balancer on the same floorplan. Its tree took 14,340 hold buffers, and the legalization after
hold repair failed (DPL-0036 on the hold buffers), so r30 ended in the tree stage. On this floorplan the tree is
therefore built without the balancer (commit 9cc647f restores r29's config.mk), and the early port registers are
an open fault of the tree.

r31 tried one cause. It adds a leaf balance after the branch rounds: each leaf net that drives only registers and
arrives more than 15 ps ahead of clk_core's mean gets buffers ahead of its driver. On r29's placement it found only
22 such leaves (FLW-0962), and the check still found 1,080 port registers outside the window at SS (72 at FF). At the
balance, in the tree stage's session, the arrays' issue and read registers arrive close to the mean; in the finished
tree database they arrive up to 68 ps early. What changes them between the balance and the end of the stage (the
macro taps, repair, legalization, or the two sessions' timing set-ups) is not found yet, and r31's change is not
taken into the flow.

Global route
------------

r29's first global route ended with 89 overflow, each a single track over capacity on a horizontal layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              907102        396702           43.73%             1 /  0 / 19
    M4              963338        445500           46.25%             1 /  0 / 26
    M6             1066759        546978           51.27%             1 /  0 / 44
    M7             1070627        161852           15.12%             0 /  0 /  0
    Total          6454387       2719552           42.13%             3 /  0 / 89
    [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report places all 88 marked gcells at x = 120 to 150 um, over the west pair's inner macro (m1 of
arrays 0 and 2, whose pin edge lies at x = 120.6 um) and in the central channel between them. M6 has no pins, and
it is the one horizontal layer over a macro. Commit b9ebbdf gives M6 all its tracks (adjustment 0 in place of
0.10), and r29's global route was run again from its tree database at that commit. It ended without overflow::

    M2              907102        386641           42.62%             0 /  0 /  0
    M4              963338        412743           42.85%             0 /  0 /  0
    M6             1211706        589541           48.65%             0 /  0 /  0
    M7             1070627        133170           12.44%             0 /  0 /  0
    Total          6599334       2590584           39.26%             0 /  0 /  0

r32, a second global route from the same database with M4 at 0.15 and M2 at 0.20 as well, was stopped once r29's
route had passed.

Repair at global route
----------------------

With ``SKIP_INCREMENTAL_REPAIR = 0`` the stage repairs on global-route parasitics at both corners. Slew and
capacitance took 162 buffers in 95 nets. Setup repair started from -129.2 ps and ended at -61.5 ps (202 endpoints,
-1.47 ns), limited by the queue's wakeup and select paths (``u_queue.g_entry[*].entry_ready``) and ``scan_out[4]``::

    [INFO RSZ-0094] Found 1154 endpoints with setup violations.
        final |  0 | 1992 |  101 | 12 | 54 | +0.1% |  -61.460 |   -55504.6 |    -1473.2 |    202 | scan_out[4]
    [INFO RSZ-0051] Resized 1992 instances: 144 up, 0 up match, 0 down, 1848 VT

Hold at global-route parasitics was far worse than at the tree: 6,339 endpoints, WNS -188.6 ps and TNS -294.5 ns,
with the result port's first entry (``u_result_port.g_entry[0].stored_data[*]``, D and SI) worst. Hold repair
mended about 13 endpoints a minute, since each buffer routed its nets again, so after 12 minutes the run was stopped
and restarted from its tree database with hold left out of the repair there (commit fc37ca9). Hold is repaired in
the routed ECO on extracted parasitics. Why the result port's entry branch reads about 150 ps later on global-route
parasitics than at the tree is not found; the routed and extracted figures below show how much of it is real. The
stage took 57.8 minutes on 12 threads and ended without overflow after each incremental route.

Where the port registers turn early (r34)
-----------------------------------------

r34 ran r29's tree stage again on r29's placement (2 threads) with a probe after each step of the tree stage's
script: a fresh ``estimate_parasitics -placement``, the mean arrival over every scan flop (``arrival_max_rise``, both
corners loaded, as the balance reads it) and the arrival at two registers that the clock arrival check finds early::

    PROBE start          mean 461.0 issue327 509.1 read383 469.3
    [INFO FLW-0960] Branch balance round 6: 11 branches more than 10.0 ps ahead of 518.5 ps got buffers.
    PROBE balance        mean 494.5 issue327 424.1 read383 426.0
    PROBE macro          mean 494.5 issue327 424.1 read383 426.0
    PROBE scan           mean 494.5 issue327 424.1 read383 426.0
    PROBE design         mean 494.5 issue327 424.1 read383 426.0

(issue327 is ``u_array3.issue_data[327]``, read383 ``u_array2.read_data[383]``.) The registers turn early inside
the branch balance and stay so. issue327 got no buffer on its path, yet it reads 85 ps earlier after the balance,
and the mean that the balance chased to 518.5 ps reads 494.5 ps with parasitics estimated afresh. So the rounds
judge their branches on timing that does not match the tree they leave. The likely cause is stale timing or
parasitics inside the rounds after each batch of ``insert_buffer`` calls, and the next step is to time each round
from a full update and to check it against a fresh session. r34 was stopped after these probes.

The placed cells after global route, coloured by unit with the power grid left out, are in
``images/r29_grt_cells.png`` (``scripts/draw_cells.py`` on the DEF of ``5_1_grt.odb``).

Detailed route
--------------

The detailed router ran unbounded on 12 threads from a global route without overflow. Its violations by iteration::

    45,311, 8,539, 7,028, 882, 534, 410, 345, 321, 300, 272, 180, 161, 145, 128, 121, 113, 104, 154, 120,
    102, 87, 86, 86, 86

After the 15th iteration the 113 left were nearly all on M4, the layer of the macro pins::

    Viol/Layer          M3     M4     M5     V5     M6
    CutSpcTbl            0      0      0      1      0
    EOL                  0     37      2      0      0
    Metal Spacing        1     45      1      0      7
    Short                0     12      1      0      0
    eolKeepOut           0      0      6      0      0

The first four iterations took about 50 minutes, the later ones 3 to 4 minutes each, at 17.7 GB (peak 20.5 GB).
The last iteration that ended before the stop, the 23rd, left 86, the same count as the two before it, so the route had stalled there. The route had not converged when the session stopped, so r29 has no final database, no sign-off, no ECO
and no own checks. The router also writes its violations every fifth iteration, and those reports are read in
``r35_pin_edges_clock_layers.rst``: 85 of the 87 left after the 20th iteration lay at two macro pin edges.
