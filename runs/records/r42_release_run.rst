r42: release run of commit 89eb72b
==================================

The run
-------

``make signoff NUM_CORES=14`` from a clean clone of commit 89eb72b with an empty ``build/`` and an empty HOME, started
at 19:13. A first start of the same run was cut off in its ECO when its machine was replaced, and left nothing. This
machine runs the flow at about half the speed of the one that made r39 to r41 (the tree stage took 22.1 minutes
against 10.9, with the same inputs and result), so the stage times below are not comparable with earlier rows.

Commit 89eb72b differs from r41's commit 6b6ea90 in two ways that reach the layout: the scan order starts each chain
at its flop nearest the mean clock arrival (``runs/records/r41_scan_chain_heads.rst``), and the ECO routes its
changed nets among the kept wires before it falls back to routing the whole block (``runs/records/eco_stage.rst``).

Stages
------

======================  ==========  ============================================================================
Stage                   Time        Result
======================  ==========  ============================================================================
synthesis               2.1 min     as r41
floorplan               3.2 min
placement               20.9 min    global placement 11.0 min
clock tree              22.1 min    8,609 hold buffers (r41t: 8,609); setup repaired to a 60 ps margin
global route            39.1 min    no overflow (38.64% of the resources); setup repair at global route from
                                    -89.8 ps to +34.9 ps against the 50 ps margin (85 buffers, 353 cells resized)
detailed route          70.2 min    43,503 violations after the first pass, 0 after 7 more iterations
ECO                                 see below
======================  ==========  ============================================================================

ECO
---

The extraction before the ECO read setup -30.0 ps and hold -82.2 ps (worst of SS and FF, the ECO's own session). The
ECO repaired 740 slew violations with 834 buffers, then 2,180 hold endpoints with 2,706 hold buffers, and found no
setup violation after them::

    [INFO RSZ-0034] Found 740 slew violations.
    [INFO RSZ-0038] Inserted 834 buffers in 730 nets.
    [INFO RSZ-0046] Found 2180 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2706 hold buffers.
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0984] ECO: 5963 cells new, moved or resized; 11060 nets to route again (0 unwired by the resizer).
    [INFO FLW-0994] ECO: 0 wires of changed nets removed; they are routed again among the kept wires.

The changed nets had no wires left when the incremental global route closed, so FLW-0994 found none to remove. The
first pass of the route among the kept wires left 80,322 violations, nearly twice the 43,503 of the whole block's
first pass.
The first attempt fell to 18,873 violations after one iteration. In the second iteration, 60% through, the router
stopped on a pin without an access point, and the stage removed that net's wire and began again, as it was written to
do (commit 89eb72b). The second attempt began at 96,900 violations, fell to 35,336, and stopped the same way in its
second iteration on another pin::

    [ERROR DRT-1231] Pin u_array1.issue_data\[204\]$_DFF_P_/SE does not have access point
    [INFO FLW-0986] ECO: wire of net25230 removed for u_array1.issue_data\[204\]$_DFF_P_/SE, which has no access point.
    [INFO FLW-0996] ECO: detailed route, attempt 2 (changed nets).
    [ERROR DRT-1231] Pin u_result_port.g_entry\[2\].stored_data\[228\]$_DFF_P_/D does not have access point
    [INFO FLW-0986] ECO: wire of u_result_port.in_data\[228\] removed for u_result_port.g_entry\[2\].stored_data\[228\]$_DFF_P_/D, which has no access point.
    [INFO FLW-0996] ECO: detailed route, attempt 3 (changed nets).

Both nets still had their wires, so neither was among the nets that the ECO changed (a scan enable branch and a
result port input). Each stop cost about 40 minutes on this machine, since the router writes nothing back when it
stops, and the next attempt routes every changed net from the start.

The run was stopped at 23:41, in the third attempt, when it could no longer reach sign-off and the views before this
work had to land. It has no final database, sign-off, IR map, scan shift simulation of the final netlist or views,
and 1.0 is not tagged.

Own checks on r42's stages
--------------------------

The checks that do not need the final database were run by ``make reset-x check-clock NUM_CORES=1`` in a clone of
commit ad0d8e9 (which differs from 89eb72b only in the views scripts and the run records) with r42's stages copied
in, while the ECO routed. The stage cache kept every stage::

    RESET X PASS: 12 control outputs known for 64 cycles after release
    check_clock_arrival: SS, 3880 port registers within +-30 ps of their clock's mean
    check_clock_arrival: FF, 3880 port registers within +-30 ps of their clock's mean

=========  ======  =========  =======  =======  =======  =============
Clock      Corner  Registers  Min      Mean     Max      Skew
=========  ======  =========  =======  =======  =======  =============
clk_core   SS      17,159     397.9    414.5    443.5    45.6 ps
aclk       SS      67         416.2    420.6    422.1    5.9 ps
clk_core   FF      17,159     248.1    268.2    302.9    54.8 ps
aclk       FF      67         248.3    251.9    255.3    7.0 ps
=========  ======  =========  =======  =======  =======  =============

These arrivals are on the tree database with placement parasitics (clock wires on M5), and the macro clock pins rest
on the typical-only view, so they are estimates of the insertion delay.

Probe: pin access before the ECO's route
---------------------------------------

To see whether the pins that stop the router can be found before it starts, the ECO was run again in a clone of
commit ad0d8e9 on r42's routed database and its extraction, up to the detailed route, and that database written out.
The repair repeated r42's exactly (740 slew violations, 834 buffers, 2,180 hold endpoints, 2,706 hold buffers,
11,060 nets to route again). The router's own pin access (``pin_access`` with ``set_routing_layers -signal M2-M7``,
8 threads, about 15 minutes) was then run on it, and every signal pin of a standard cell was checked for a preferred
access point::

    PROBE: u_array1.issue_data\[204\]$_DFF_P_/SE net net25230 changed 0 pref 1 status PLACED master SDFHx1_ASAP7_75t_L
    PROBE: u_result_port.g_entry\[2\].stored_data\[228\]$_DFF_P_/D net u_result_port.in_data\[228\] changed 0 pref 1 status PLACED master SDFHx1_ASAP7_75t_L
    PROBE: 0 signal pins without a preferred access point, 0 on changed nets

Both pins that stopped r42's route have an access point before the route, and no standard cell pin lacks one, so the
pins cannot be found this way. The access point is lost during the route itself, most likely when the second
iteration rips up kept nets around the violations. Within 1.5 um of each register, in its row and the rows beside it,
lie 5 and 9 cells on changed nets. The probe scripts were not kept in the repository.

What the ECO needs next
-----------------------

- The route of the changed nets restarts from the beginning after each DRT-1231, and on this machine a restart costs
  about 40 minutes. Routing the changed nets in a first attempt of one or two iterations, and removing the wires of
  every net that the rip-up may reach (the nets of the cells beside a changed cell) before the long attempt, would
  bound that cost; neither has been tried.
- The ECO's 2,706 hold buffers make most of its 11,060 changed nets. Hold repair at global route was tried in r29 and
  was far too slow (about 13 endpoints a minute, ``flow/grt_layers.tcl``), so the count has to come down at the tree
  stage, whose hold repair runs on placement parasitics with a 10 ps margin while the extraction before the ECO reads
  the worst hold at -82.2 ps.
