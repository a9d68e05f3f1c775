Release
=======

Release 1.0 of kewanee_trf is the database that one clean ``make signoff`` and ``make views`` build from a clean
checkout of one commit, with an empty ``build/``, when that run ends SIGNOFF PASS and the project's own checks pass.
The commit then gets the annotated tag ``v1.0``, and this note names it.

State
-----

Release 1.0 is not made, and no commit carries the tag. No run of a commit after run r39 has reached a signed-off
final database, and r39 itself ended SIGNOFF OPEN.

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

The rows of ``signoff/pending`` stand open, each with its best figure, its run and its cause:

- ``kewanee_trf:slack``: setup at SS (r39: -66.9 ps; r42n, before any ECO: -30.0 ps) and, before the ECO, hold at
  every corner (r42n: -82.2 ps at SS);
- ``kewanee_trf:clocks``: clk_core's port skew after routing (r39: 65.2 ps at SS against 50 ps; r42n: 88.5 ps, operand
  port B's 512 registers);
- ``kewanee_trf:electrical``: slew at SS (r39: 86 pins, 0.423 ns at worst; r42n before the ECO: 313 pins);
- ``placed_instances``: 79,130 placed cells in r39's final database against the corrected plan of about 75,000;
- ``clock_arrival``: port registers outside 30 ps of the mean on the extraction (r42n: 1,163 at SS);
- ``views``: the read-back passes on r42n's routed database since the output tables carry the wire to the pin, and
  waits for a signed-off final database.

Their common cause, as far as r42n shows, is the clock tree on routed parasitics: the tree stage balances its
branches on the placement estimate, and the global route and the extraction read one branch 86 to 88 ps late. That
spread makes most of the routed ECO's hold buffers, and the ECO's size is what keeps its route from converging within
a session. The spread comes from detours that the global route gives a few upper clock nets. Runs r44 to r44C1 tried
three fixes at the global route without success, and found that the tree's upper nets on M6 to M7 halve the latest
branch's lag there (``runs/records/r44_clock_global_route.rst``). Run r45c took that setting, with hold repaired on
the global route, from r42's tree to a final database: the flow's route and the routed ECO's route both converged,
and sign-off's slack group read -45.5 ps of setup at SS and -3.6 ps of hold at FF, from the same late branches
(``runs/records/r45_grt_hold.rst``). r45c started from r42's tree in a clone, so it is no release run.

What a release run must show
----------------------------

- ``make signoff`` from a clean checkout and an empty ``build/``, ending SIGNOFF PASS, with ``runs/signoff.csv``
  written by its ``--record``;
- the own checks in that target passing: scan shift through every chain of the final netlist, the four-state reset,
  clock arrival at SS and FF on the tree database and on the final one with its extraction, and the cell checks;
- ``make views`` passing its read-back at SS, TT and FF;
- the README's table, status and commit, ``doc/integration.rst`` and ``doc/risks.rst`` taken from that run.
