Release
=======

Release 1.0 of kewanee_trf is the database that one clean ``make signoff`` and ``make views`` build from a clean
checkout of one commit, with an empty ``build/``, when that run ends SIGNOFF PASS and the project's own checks pass.
The commit then gets the annotated tag ``v1.0``, and this note names it.

State
-----

Release 1.0 is not made, and no commit carries the tag. The latest whole sign-off, run r49 (run r48's timing ECO
database, the RTL of commit d68541d laid out by the flow of commit 44ae41e from r46e's placement, through the timing
ECO of commit 52ea7a9, then the patch ECO and swap ECO of commit 14439f0), ends SIGNOFF PASS, 28 checks passed; r49 did not start from
an empty build of one commit, since its stages through the timing ECO were r47d's and r48's, whose inputs equal
commit 14439f0's.

Open items
----------

``signoff/pending`` keeps one row, placed_instances (78,936 placed cells against the corrected plan of about
75,000), and ``doc/risks.rst`` sums up the thin margins (setup +1.5 ps at SS, hold +1.0 ps at FF). Setup, hold,
slew, clocks, static IR drop, routing, the own clock arrival and crossing checks and the views' read-back pass on
r49 (``runs/records/r49_patch_eco_run.rst``).

What a release run must show
----------------------------

- ``make signoff`` from a clean checkout and an empty ``build/``, ending SIGNOFF PASS, with ``runs/signoff.csv``
  written by its ``--record``;
- the own checks in that target passing: scan shift through every chain of the final netlist, the four-state reset,
  clock arrival at SS and FF on the tree database and on the final one with its extraction, and the cell checks;
- ``make views`` passing its read-back at SS, TT and FF;
- the README's table, status and commit, ``doc/integration.rst`` and ``doc/risks.rst`` taken from that run.
