r41: release run of commit 6b6ea90, and r41t: chain heads at the mean
=======================================================================

Cause of clk_core's port skew after routing
-------------------------------------------

Sign-off's port skew check (run r39) failed with 8 of 3,828 clk_core port registers over 50 ps at SS, 3 at TT and 1
at FF, u_array3.read_data[259] latest at 516.3 ps against a mean of 451.1 ps. Read from sign-off's own timing tables
of r39 (the register clock arrivals and the setup paths from the scan_in ports), the eight registers over the limit
at SS are exactly the eight latest chain heads, the first flop of a scan chain, whose SI scan_in reaches in the func
mode too:

=============================================  ==============
Chain head (SI from a scan_in port)             arrival at SS
=============================================  ==============
u_array3.read_data[259]                         516.3 ps
u_result_port.g_entry[0].stored_data[417]       510.8 ps
u_array3.read_swap                              508.7 ps
u_result_port.g_entry[0].stored_data[486]       508.1 ps
u_array3.read_data[300]                         507.1 ps
u_result_port.g_entry[0].stored_data[392]       505.1 ps
u_result_port.g_entry[0].stored_row[2]          501.9 ps
u_result_port.g_entry[0].stored_data[350]       501.4 ps
=============================================  ==============

The scan order after the tree (``flow/cts_scan_order.tcl``) ran every chain from its latest clock group to its
earliest, so that no scan hop captures later than it launches. That put one of the latest flops of the block at the
head of each chain, on a port path. The project's own window check left SI pins out of its port registers, and so
passed on r39's tree database with the heads outside its set (3,849 registers there against sign-off's 3,828: the
sets differ in what each counts, the heads being the ones that matter here).

The chain tails, which drive scan_out, are the earliest flops of their chains; the earliest clk_core register in r39
arrived 42.4 ps before the mean at SS, inside the limit.

Change (the commit after 6b6ea90)
---------------------------------

- ``flow/cts_scan_order.tcl``: each chain now begins at its flop nearest the mean clock arrival of its clock's scan
  flops; the rest keep the order by arrival. The one hop from the head to the latest group captures later than it
  launches, and the tree stage's hold repair mends it.
- ``scripts/check_clock_arrival.tcl``: a chain head's SI counts, as in sign-off's set; the scan enable's pins do not.

Run r41t: the tree stage with the change
-----------------------------------------

A clone of the commit with the change, the build of r40 restored through placement (same inputs), ``make
check-clock NUM_CORES=4`` (the tree stage, then the own check at SS and FF). The check was also run, changed, on
r39's tree database.

===================================  ==========================  =========================
                                     r39 tree database            r41t tree database
===================================  ==========================  =========================
port registers in the own check      3,883 (with the heads)      3,880
clk_core chain heads, SS             +4.3 to +29.0 ps            -3.1 to +5.7 ps
clk_core chain heads, FF             not run                     -11.6 to +13.4 ps
chain tails, SS                      -16.2 to -6.8 ps            -16.2 to -6.8 ps
hold buffers at the tree             8,548 (r39), 8,550 (r40)    8,609
setup after the tree (60 ps margin)  +48.5 ps (r40)              +48.5 ps
own check                            passes at SS                passes at SS and FF
===================================  ==========================  =========================

The heads sit at the mean on placement parasitics; whether they stay within 50 ps after routing (r39's latest head
gained 36 ps from the tree to sign-off) needs a run through sign-off, which has not been made. The change costs 59
hold buffers. The own check, changed, still passes on r39's tree database, where its latest head is 29.0 ps after the
mean: it does not foresee the drift after routing, which remains sign-off's to judge.

Run r41: the release run of commit 6b6ea90
------------------------------------------

``make signoff NUM_CORES=14`` and then ``make views NUM_CORES=14`` from a clean clone of commit 6b6ea90 with an empty
``build/``, started at 14:13. Its stages through the detailed route repeat r40's exactly (same inputs; the run is
deterministic): the tree 9 minutes 5 seconds, the detailed route 38 minutes 45 seconds at 14 threads (r40: 24.3 minutes) with the
tree probe r41t beside it, 0 violations after 13 iterations. The ECO read the same extraction as r40 (setup -10.5 ps at SS, hold -55.5 ps at SS and
-52.7 ps at FF, 257 slew violations), and its whole-block route was still running when this work landed at about
17:00: 1,004 violations after the 5th iteration, 405 after the 9th, 112 after the 14th, 61 after the 15th (at 17:20), falling more slowly than the
main route's (0 after 13). The run therefore has no final database, sign-off or views in this
record, and 1.0 is not tagged.
