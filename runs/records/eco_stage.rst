The routed ECO as the stage eco
===============================

The timing ECO on the routed database is now a stage of the flow, between route and finish. It repairs slew,
capacitance, hold and setup at SS and FF against extracted parasitics, routes again only the nets that it touched,
and stops when the detailed route leaves a violation. This record gives the cause of r25's failed reroute, the
stage as built, the runs that prove its mechanics, and what is still unchecked. No run of the stage on the
project's routed database was made (see At size).

Cause of r25's reroute blow-up
------------------------------

r25 extracted the routes with ``extract_parasitics`` in the same OpenROAD session that later ran
``detailed_route``. That alone breaks the detailed route. It was reproduced on ORFS's asap7 gcd (441 nets, routed
clean by the stock flow) with no edit at all:

=========================================================  ==============================================================
done in the session ahead of ``detailed_route``            detailed route
=========================================================  ==============================================================
fillers removed                                            4, 4, 4, 0 violations after iterations 0 to 3
fillers removed, every tenth wire destroyed (43 nets)      12, 4, 4, 0
``extract_parasitics``, ``write_spef``, ``read_spef``      0 up to 40% of iteration 0, then 1,908 at 50% and 5,699 at
                                                           the end; stops with DRT-0206
extraction and the incremental global-route bracket        same as above
incremental global route, ``repair_timing``, legalization  41, 10, 9, 0
=========================================================  ==============================================================

The extracted run ends like this::

    Completing 40% with 0 violations.
    Completing 50% with 1908 violations.
    Completing 100% with 5699 violations.
    Error: _018_ 1 pin not visited #guides = 14
    Error: _021_ 2 pin not visited #guides = 6
    [ERROR DRT-0206] checkConnectivity error.

51 nets that nothing had touched are reported with their wires cut off from their pins. r25's runs show the same
course at size (0 violations at 10 and 20% of the first iteration, then 2.2 million at 30%). A SPEF written by
another session and read with ``read_spef`` does no harm (the gcd run below reads one).

A second fault was found on the way. The resizer removes the wire of every net that it tries a move on, including
moves that it undoes. In one gcd probe, ``repair_timing`` changed the pins of 4 nets and left 124 nets without
wires. r25's script looked only for changed pins and moved cells, so it reported ``0 wires removed`` for nets that
had in fact lost their wires, and it never listed the others.

The stage
---------

``make eco`` runs three sessions through the flow's ``run`` target:

- ``flow/eco_extract.tcl`` on ``base/5_route.odb``: extraction with the platform's OpenRCX rules, the SPEF read with
  ``read_spef -corner`` for slow and for fast, slack and slew and capacitance counts by corner. It writes no
  database.
- ``flow/eco.tcl`` on ``base/5_route.odb``: placement estimates, then the SPEF over them for both corners, so that
  unchanged nets keep their extracted values and the resizer estimates the nets it makes. Fillers are removed and
  ``global_route -start_incremental`` opens the bracket. Then the flow's ``repair_design``, ``repair_timing -hold``
  and ``repair_timing -setup`` (sizing and pin swaps) run with the flow's margins, and the new and resized cells
  are legalized with every other cell locked. Every other cell is freed only if that fails. The nets to route
  again are those whose pins changed, the nets of changed cells and the nets that the resizer left without wires.
  ``global_route -end_incremental`` gives them guides while every other net keeps its guides. Up to commit 0ff4444
  their remaining wires were destroyed ahead of it, which sent some of them on long detours (r38, record
  ``r36_r38_eco_reroute_macro_grid.rst``); they now keep them until it has closed. Then every signal wire is
  removed and the detailed route runs on the whole block from those guides (commit 3986567, and again since commit
  ba374f5; see At size (r36) and At size (r42)). The detailed route runs to the flow's end iteration, and the stage
  stops on any violation (FLW-0988), on unrouted nets (FLW-0989) or on a missing report (FLW-0987). Fill goes in
  last, and the result is written as ``eco/5_route.odb``.
- ``flow/eco_extract.tcl`` again on the result, in the flow variant ``eco``.

Finish runs in the variant ``eco`` by its steps (``do-finish do-gds``), because that variant holds no earlier stage,
and sign-off's ``[files]`` now name ``eco/6_final.odb`` and ``eco/6_final.gds``. ``make views`` takes its database,
GDS and netlist from there too. ``scripts/stage_cache.py`` knows the
stage (inputs ``flow/eco*.tcl``) and the variant folder of eco and finish. The list of nets routed again goes to
``reports/.../base/5_4_eco_nets.txt``.

A pin without an access point (DRT-1231) stops the detailed route and, with it, the stage. From commit 89eb72b to
commit ba374f5 the stage routed the changed nets among the kept wires first and, on DRT-1231, removed the named
net's wire and began again, as the kit's note advises; r42 shows what that cost at this size (At size (r42)).

Mechanics on gcd
----------------

gcd is not part of the project, and it serves here only to show the mechanics in seconds. It was built with the
stock flow (``make route``, 4 threads, 1 min 43 s) and then taken through the stage's three sessions with the
project's two corners (CORNERS = slow fast) and a hold margin of 35 ps, to give the repair work. Its 310 ps clock
cannot be met, so setup stays negative.

Repair and reroute::

    [INFO RSZ-0032] Inserted 29 hold buffers.
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 26 instances.
    [INFO FLW-0984] ECO: 35 cells new, moved or resized; 202 nets to route again (173 unwired by the resizer, 0 wires removed here).
    [INFO DRT-0199]   Number of violations = 78.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

=======================  ===================  ===================
gcd, extracted           before the ECO       after the ECO
=======================  ===================  ===================
setup at SS              -785.6 ps            -788.7 ps
hold at SS               -11.6 ps             +35.3 ps
setup at FF              -242.1 ps            -243.5 ps
hold at FF               +28.6 ps             +47.2 ps
slew, capacitance        0, 0                 0, 0
=======================  ===================  ===================

The ECO's own session judged the unchanged design at -785.6 and -11.6 ps, equal to the extraction session, so the
SPEF read over the placement estimates holds. The three sessions took 5 s, 60 s (46 s of it the detailed route) and
6 s. Finish in the variant ``eco`` then wrote ``6_final.odb``, ``6_final.v`` and ``6_final.gds`` in 10 s.

Of the 268 nets outside the list, 262 kept their wires exactly (DEF compared net by net against ``base/5_route.odb``).
The other six, among them ``clk`` and ``clknet_0_clk``, were moved by the router's last iteration, which repairs
markers around the new wires.

The stop was seen to fail on a bad input. ``tests/cases/eco_route_unfinished.tcl``, sourced through CHECK_DAMAGE
ahead of the detailed route, ends the router after its first iterations::

    [INFO DRT-0199]   Number of violations = 23.
    [ERROR FLW-0988] ECO: the detailed route left 23 violations (.../5_4_eco_drc.rpt).

A detailed route that fails outright is stopped with FLW-0985. That was seen with a router option that the tool
rejects (DRT-0509), passed the same way.

At size
-------

The routed database was to come from r29 (``make signoff NUM_CORES=8``). r29 stopped at global route after its 30
congestion iterations::

    Total          6454387       2719552           42.13%             3 /  0 / 89
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

r29 went on from global route with M6 given all its tracks (commit b9ebbdf), but no routed database of the design
was there within this work. The ECO session ran on a copy of r29's ``5_1_grt-failed.odb`` instead,
with placement parasitics written as SPEF in place of extraction, and stopped it ahead of the detailed route (run
r29e). That database never had the global-route repair, so the amount of repair says nothing about a routed one. The
run shows the steps working at 84,651 instances on 4 threads::

    [INFO RSZ-0032] Inserted 14301 hold buffers.
    [INFO RSZ-0051] Resized 1229 instances: 309 up, 0 up match, 0 down, 920 VT
    [INFO RSZ-0043] Swapped pins on 128 instances.
    Total Placement Failures:          0
    max displacement           21.0 u
    [INFO FLW-0984] ECO: 15351 cells new, moved or resized; 28475 nets to route again (0 unwired by the resizer, 0 wires removed here).

The session took 9.4 minutes to this point. All 15,351 cells were legalized between locked cells, and the incremental
global route ended without an error.

Unchecked
---------

- The detailed reroute and the figures after it, at the design's size. Its time, its iterations and whether DRT-1231
  comes up are not known. r25 saw 28 minutes of pin access alone on 3 threads and 15 GB of memory.
- The DRT-1231 retry ran in r42 (At size (r42)) and was removed in commit ba374f5.
- The guides that ``-end_incremental`` gives the changed nets. It was not checked whether they count the routed wires'
  usage. On gcd the router converged from them in four iterations.
- The stage inside ``make signoff`` (stage cache, the variant's finish, sign-off on ``eco/6_final.odb``). Only
  ``make -n`` expanded the recipes, and the variant's finish ran by hand on gcd.
- Sign-off was not run on any ECO result.

At size (r35)
-------------

The stage ran on the design's routed database for the first time in r35 (``r35_pin_edges_clock_layers.rst``). Its
extraction, repair on extracted parasitics, legalization with locked cells and incremental global route behaved as
on gcd (397 hold buffers, 97 slew buffers, 4,321 nets routed again). Its detailed route did not end clean: one, then
two M6 violations on nets across the north row's west pair channel stood through every iteration, and the retry added there had not
cleared them when the session ended.

At size (r36)
-------------

In r36 the stage removed all 76,933 signal wires after the incremental global route and routed the whole block from
its guides, as ``signoff help closing`` gives for an ECO on asap7 at size. Its first attempt ended after 20
iterations with five M6 spacing violations, all against the small M6 pads of the macro grid's first strap pair just
inside the pin edge of the north row's west inner macro; a second attempt with those nets' wires removed held 16.
The cause and the floorplan change that follows from it (commit bc1cbe7) are in ``r36_r38_eco_reroute_macro_grid.rst``.

At size (r42)
-------------

Commit 89eb72b routed the changed nets among the kept wires first, and fell back to the whole block only when
violations remained. On r42's database the ECO changed 11,060 nets (2,706 hold buffers and 834 slew buffers). Their
route began at 80,322 violations after its first pass, against 43,503 for the flow's own route of the whole block,
and stopped twice in its second iteration on a pin without an access point (DRT-1231) on nets that the ECO had not
changed, about 40 minutes into each attempt (``r42_release_run.rst``). Commit ba374f5 therefore routes the whole
block from the guides at once, as in r36 to r39; its run on r42's database is r43 (``r43_release_run.rst``).
