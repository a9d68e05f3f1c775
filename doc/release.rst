Release
=======

Release 1.0 of kewanee_trf is the database that one clean ``make signoff`` and ``make views`` build from a clean
checkout of one commit, with an empty ``build/``, when that run ends SIGNOFF PASS and the project's own checks pass.
The commit then gets the annotated tag ``v1.0``, and this note names it.

State
-----

Release 1.0 is not made, and no commit carries the tag. No run has reached a signed-off final database. The latest
whole sign-off, run r48 (run r47d's routed ECO database, the RTL of commit d68541d laid out by the flow of commit
44ae41e from r46e's placement, through the timing ECO of commit 52ea7a9), ends SIGNOFF OPEN with setup at SS on three
endpoints, slew on three pins and one routing spot open; r48 did not start from an empty build of one commit, since
its stages through the routed ECO were r47d's, whose inputs equal commit 52ea7a9's.

Open items
----------

``signoff/pending`` names each failing item of run r48's whole sign-off with its figure and cause, and
``doc/risks.rst`` sums them up: setup at SS (-22.3 ps on 3 endpoints), slew (3 pins at SS), one routing rule spot
on M4, and the own row placed_instances. Hold, clocks, static IR drop, the own clock arrival and crossing checks and
the views' read-back pass on r48 (``runs/records/r48_timing_eco_run.rst``).

What a release run must show
----------------------------

- ``make signoff`` from a clean checkout and an empty ``build/``, ending SIGNOFF PASS, with ``runs/signoff.csv``
  written by its ``--record``;
- the own checks in that target passing: scan shift through every chain of the final netlist, the four-state reset,
  clock arrival at SS and FF on the tree database and on the final one with its extraction, and the cell checks;
- ``make views`` passing its read-back at SS, TT and FF;
- the README's table, status and commit, ``doc/integration.rst`` and ``doc/risks.rst`` taken from that run.
