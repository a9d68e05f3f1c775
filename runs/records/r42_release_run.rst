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
The first attempt fell to 18,873 violations after one iteration, and in the second the router stopped on a pin
without an access point, which the stage handles as it was written to (commit 89eb72b)::

    [ERROR DRT-1231] Pin u_array1.issue_data\[204\]$_DFF_P_/SE does not have access point
    [INFO FLW-0986] ECO: wire of net25230 removed for u_array1.issue_data\[204\]$_DFF_P_/SE, which has no access point.
    [INFO FLW-0996] ECO: detailed route, attempt 2 (changed nets).

The second attempt starts again from the state after the incremental global route, since the stopped route wrote no
wires.
