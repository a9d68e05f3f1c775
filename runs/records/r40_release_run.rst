r40: the release run
====================

Run r40 was meant as the release run of 1.0. It started from a clean clone of commit 393a709 with an empty ``build/``,
as ``make signoff NUM_CORES=14`` followed by ``make views NUM_CORES=14``, at 08:32. Its routed ECO, with the 20 ps hold
margin of commit 4fe0620, was stopped (below). Commit 68cd343 changed ``flow/eco.tcl`` only; the clone was brought to
it, and ``scripts/stage_cache.py restore`` kept every stage from synthesis to the detailed route, whose inputs are
the same in both commits, and began the ECO again with ``make finish``. The ECO's detailed route was still running
when this work landed, so r40 has no final database, sign-off or views, and 1.0 is not tagged.

All timing, power and drop figures rest on the typical-only fakeram7_64x256 view, and are estimates where a macro
is on the path.

Stages
------

=================  ========  ==============================================================================
Stage              Minutes   Result
=================  ========  ==============================================================================
synthesis          1         56,250 cells
floorplan          1.5
placement          9.5
tree               9.6       3 far clock pins (2 moved to nearer leaves, 1 buffered); test_mode buffered;
                             40 clock-gate enable drivers moved towards their gates (FLW-0972); setup
                             repaired to +48.5 ps on placement parasitics; 8,550 hold buffers
global route       14.4      no overflow (38.61% of the resources on M2 to M7); setup -43.4 ps before repair
                             (u_load_port.u_gate_input's enable), +13.2 ps after it against 50 ps of margin
detailed route     24.3      0 violations after 13 iterations (43,735, 8,135, 6,465, 270, 25, 15, 1 six times, 0)
=================  ========  ==============================================================================

The r39 run had left -15.2 ps at global route on the store port's output gate enable, and -68.4 ps extracted before
its ECO; r40 reads +13.2 ps and -10.5 ps.

The stopped ECO (hold margin 20 ps)
-----------------------------------

::

    [INFO FLW-0990] ECO before SS: setup -10.5 ps (TNS -14.9 ps), hold -55.5 ps (TNS -1202.9 ps)
    [INFO FLW-0990] ECO before FF: setup 145.4 ps (TNS 0.0 ps), hold -52.7 ps (TNS -5928.7 ps)
    [INFO FLW-0991] ECO before: 257 slew and 0 capacitance violations
    [INFO RSZ-0046] Found 14993 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 15878 hold buffers.
    [INFO FLW-0984] ECO: 15989 cells new, moved or resized; 31642 nets to route again (0 unwired by the resizer).

The tree stage repairs hold to 10 ps, so a 20 ps margin in the ECO put almost every repaired endpoint under it again:
15,878 buffers (+4.6% of the cell area), -36.4 ps still left at u_operand_ports.me_opb_data[457]/SI, and a route of
31,642 nets ahead. It was stopped in that route. Commit 68cd343 returns the ECO to config.mk's 10 ps, with which r39
met hold in sign-off at every corner, and repairs slew and capacitance in the ECO with 20% of each limit kept back.

The ECO with 10 ps of hold margin
---------------------------------

Same extraction before the ECO as above. Repair: 823 slew buffers in 733 nets (20% of the limits kept back), 2,720
hold buffers to +10.0 ps, one pin swap for setup (+10.6 ps in the ECO's own view, on placement estimates for the
changed nets); 3,586 cells new, moved or resized, 6,750 nets to route again. Its whole-block route began at 59,166
violations and was at 61 when this work landed; no figure after the ECO exists.
