Release
=======

Release 1.0 of kewanee_trf is the database that one clean ``make signoff`` and ``make views`` build from a clean
checkout of one commit, with an empty ``build/``, when that run ends SIGNOFF PASS and the project's own checks pass.
The commit then gets the annotated tag ``v1.0``, and this note names it.

State
-----

Release 1.0 is not made, and no commit carries the tag. No run of a commit after run r39 has reached a signed-off
final database; r39 ended SIGNOFF OPEN, and r46en, the latest whole sign-off, SIGNOFF FAIL on IR drop.

The latest release runs, both stopped in the routed ECO's detailed route:

========  ==========================================  ========================================================
Run       Commit                                      Where it stopped
========  ==========================================  ========================================================
r42       89eb72b, clean clone, empty build and HOME  the ECO's route of its changed nets among the kept
                                                      wires, after two restarts on DRT-1231
r43       ba374f5, on r42's stages (stage cache)      the ECO's whole-block route, 1,252 violations after
                                                      iteration 13
========  ==========================================  ========================================================

Records: ``runs/records/r42_release_run.rst`` and ``runs/records/r43_release_run.rst``.

Open items
----------

``signoff/pending`` names each failing item of run r46en's whole sign-off (the mended RTL's final database, finished
without the routed ECO, whose route did not converge), with its figure and cause; ``doc/risks.rst`` sums them up:
hold at every corner and setup at SS, clk_core's port skew, static IR drop at clk_core's pin, slew and capacitance, and
the own rows placed_instances, clock_arrival and views.

The common cause, as far as r46e and r46en show, is the top of the clock tree. The tree stage balances its branches
on the placement estimate, which reads the long wires from the level-4 buffers to far branch roots differently from
the routed ones; moving far roots to a nearer level-4 net (commit 66043eb) cut the hold chains on me_res_data but
left an ungated branch about 97 ps early, and the hold chains that remain fill the rows at the south edge, so that
the routed ECO's route does not converge within a session. The balance buffers stand with the tree's upper buffers
at clk_core's pin, which is where the drop fails (``runs/records/r46_rtl_repairs_run.rst``).

What a release run must show
----------------------------

- ``make signoff`` from a clean checkout and an empty ``build/``, ending SIGNOFF PASS, with ``runs/signoff.csv``
  written by its ``--record``;
- the own checks in that target passing: scan shift through every chain of the final netlist, the four-state reset,
  clock arrival at SS and FF on the tree database and on the final one with its extraction, and the cell checks;
- ``make views`` passing its read-back at SS, TT and FF;
- the README's table, status and commit, ``doc/integration.rst`` and ``doc/risks.rst`` taken from that run.
