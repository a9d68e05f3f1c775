Open risks
==========

kewanee_trf is not signed off. This note lists what its figures rest on and what the level above must take care
of. The items that sign-off leaves open are in ``signoff/pending``, each with its figure and run, and the README's
status section gives the latest run.

Estimates
---------

- The fakeram7_64x256 view is typical-only. Setup and hold at SS and FF, the macros' clock lead, power and static
  IR drop all use that one view, with a 10% derate on the macros, so every figure that depends on a macro is an
  estimate.
- Power under the power virus counts 7 mW per macro on top of its Liberty figure, as the specification asks. The
  static drop scales linearly with it, so 2.4% at sign-off power is the 3% limit at 1.25 times that power.
- The hand-off timing models are written at one corner per session, with a hold view beside each, and their output
  arcs carry the block's late and early arrivals without a port load and at the constraints' 10 fF. Read back on
  r42n's routed database they agree with the block within 0.01 ps at 10 fF, and within 1.2 ps at 20 fF at FF. Their
  output transition tables are moved in the same way and give the slew at the pin within 0.2 ps at 10 fF.

Open at the block
-----------------

The rows of ``signoff/pending`` come from run r39, the latest whole sign-off
(``runs/records/r39_tree_constraints_eco.rst``), with later figures where a row names them. The release runs r42
(commit 89eb72b) and r43 (commit ba374f5, on r42's stages) were stopped in the routed ECO's route: r42's route of the
changed nets among the kept wires restarted twice on pins without an access point, and r43's whole-block route fell
from 70,705 violations to 1,252 after iteration 13 without ending (``runs/records/r43_release_run.rst``). No
final database of either commit exists, and 1.0 is not tagged. r42's routed database finished without the ECO (r42n)
served as a probe of sign-off's layout and timing checks and of the views.

- clock tree on routed parasitics: on r42n's extraction clk_core's registers spread from 393.5 to 551.6 ps at SS,
  against 397.9 to 443.5 ps on the tree stage's estimate, and 1,163 port registers lie outside 30 ps of the mean.
  Operand port B's registers arrive up to 88.5 ps late, behind a balance buffer at the far end of a 114 um branch
  wire that the tree timed on its M5 estimate. This spread makes most of the routed ECO's 2,706 hold buffers, and
  through them the ECO's slow route. The fix belongs in the tree stage.
- slack: setup -66.9 ps at SS (130 endpoints) behind u_array3.issue_index[0]'s select tree, which the routed ECO sized
  up on placement estimates; commit 4fe0620 repairs setup at global route to 50 ps of margin (r40: -10.5 ps before
  its ECO) and keeps the ECO to threshold and pin swaps. Hold passes at every corner.
- clocks: clk_core's port skew 65.2 ps at SS against 50 ps (u_array3.read_data[259]), all eight registers over the
  limit being scan chain heads; commit 8f631e1 starts each chain at its flop nearest the mean, not yet through
  sign-off. Clock slew at TT passes.
- electrical: 86 pins over the slew limit at SS after the ECO's route (0.423 ns at worst); commit 68cd343 keeps 20%
  of the limit back in the ECO's repair, without a run yet.
- placed_instances: 79,130 placed cells in r39's final database against the corrected plan of about 75,000, 8,548
  hold buffers at the tree (5,344 on the 512-bit input buses' minimum input delay of 0) and 2,381 in the ECO.
- clock_arrival: passes on r42's tree database at SS and FF, fails on r42n's extraction (1,163 port registers
  outside 30 ps at SS, 1,150 at FF; see the clock tree above); not yet run by ``make signoff`` on a design that
  reached sign-off.
- views: the read-back fails on the outputs by up to 8.68, 10.67 and 12.39 ps at SS, TT and FF on r42n's routed
  database (the output wire that the model leaves out): output setup in the model is optimistic by that much.
- The routed ECO is the stage that keeps the block from a final database: with r42's 2,706 hold buffers and 834 slew
  buffers its route of the changed nets stopped on pins without an access point, and its whole-block route did not
  converge within the session (r43).

Routing, DRC, the GDS's connectivity and the static drop (VDD 1.96%, VSS 1.94% against 2.4%, r39; the same on r42n) pass.

What the level above must do
----------------------------

- Balance its registers at the block's ports to the block's clock pin arrival plus the insertion delay that the
  integration note gives for each corner.
- Read each corner's timing model with ``read_liberty -max`` and its hold view with ``read_liberty -min``, and until
  the views are read back on a final database, time hold into the block's neighbours flat from the netlist and the
  SPEF of each corner, or keep the listed margin.
- Route nothing on M8 or M9 over the block, and nothing over it on M1 to M7 except through the LEF's pins.
- Deliver clk_core and aclk with rising edges aligned at the pins, and both resets asserted and released
  synchronously on their own clocks, within the input delays of the integration note.
