r07: CI on a clean clone
========================

The first complete CI run on a clean clone (commit be58e3d) passed lock (not applicable there), design, bench and mutants, synthesized and placed the design, and passed ``signoff run --early`` on the globally placed database (placement, exceptions, constrained, sdc). The project's placement check then failed::

    FAIL: output3857/VDD is on no supply net
    FAIL: place21171/VSS is on no supply net
    check_placed: 20208 failure(s)

Diagnosis
---------

The port buffers and the timing-driven placement buffers are added without supply connections, and the flow joins them only in its final report. The check was right: the placed database was incomplete.

Fix
---

The global placement hook ends with ``global_connect``. On the same database with the supply pins joined, the check reports ``check_placed: 8 macros legal, every supply pin connected``. The failure is kept here as the check's bad-input case.

The whole CI took about 55 minutes on 8 threads: bench 2 minutes, mutants 5, synthesis 4, floorplan and grid 4, global placement 26, early sign-off 5, own checks 1.

A second CI run on a clean clone (commit b56a2f3) then failed ``signoff run --early`` on one item::

    fail input_delay/shift: rst_core_n: [0, 0.1] ns as written at SS (min at most 0, max at least 0.3)

The shift-mode port entry of the configuration still asked for the old 300 ps reset budget, and now asks for 100 ps. On that run's placed database, with the entry corrected, the early sign-off passed placement, exceptions, constrained and sdc (21 of 21), the placement check passed, and the floorplan check passed (utilization 46.9% at floorplan, 40 chains, keep-outs noted until legalization).
