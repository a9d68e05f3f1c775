Release
=======

Release 1.0 of kewanee_trf is the database that one clean ``make signoff`` and ``make views`` build from a clean
checkout of one commit, with an empty ``build/``, when that run ends SIGNOFF PASS and the project's own checks pass.
The commit then gets the annotated tag ``v1.0``, and this note names it.

State
-----

Release 1.0 is not made, and no commit carries the tag. No run has reached a signed-off final database. The latest
whole sign-off, run r47d (the RTL of commit d68541d with the flow of commit 44ae41e, from r46e's placement, through the
routed ECO), leaves setup at SS, slew on three pins and one routing spot open; r47d did not start from an empty build
of one commit, since its stages through placement were r46e's, whose inputs equal that commit's.

Open items
----------

``signoff/pending`` names each failing item of run r47d's whole sign-off with its figure and cause, and
``doc/risks.rst`` sums them up: setup at SS (-119.7 ps on 14 endpoints), slew (3 pins at SS), one routing rule spot
on M4, and the own rows placed_instances, clock_arrival and crossings_own. Hold, clocks, static IR drop and the views'
read-back pass on r47d (``runs/records/r47_tree_top_run.rst``).

What a release run must show
----------------------------

- ``make signoff`` from a clean checkout and an empty ``build/``, ending SIGNOFF PASS, with ``runs/signoff.csv``
  written by its ``--record``;
- the own checks in that target passing: scan shift through every chain of the final netlist, the four-state reset,
  clock arrival at SS and FF on the tree database and on the final one with its extraction, and the cell checks;
- ``make views`` passing its read-back at SS, TT and FF;
- the README's table, status and commit, ``doc/integration.rst`` and ``doc/risks.rst`` taken from that run.
