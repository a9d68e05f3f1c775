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
  r47d's final database they agree with the block within 0.01 ps at SS, TT and FF, and give each output's slew
  within 2.34 ps.

Open at the block
-----------------

The rows of ``signoff/pending`` come from run r47d, the whole sign-off of the final database that commit 44ae41e's
flow made from r46e's placement of the RTL of commit d68541d, through the routed ECO
(``runs/records/r47_tree_top_run.rst``). Each row names the items that fail. 1.0 is not tagged.

- slack: setup -119.7 ps at SS on 14 endpoints. The six store entries' bit 43 go through one placement buffer
  (place21624, a BUFx3 on a 46.7 fF wire) into an OR2; me_opb_data[43] misses by 68.8 ps, the store port's slot
  registers behind l2_st_ready by 47.4 to 68.0 ps and its output gate's enable by 44.2 ps. The routed ECO mends setup
  by threshold and pin swaps only.
- electrical: slew on 3 pins at SS and 1 at TT and FF, worst the OR2 above at 0.534 ns against 0.32 ns; the ECO's
  own extraction read that pin inside its 20% margin.
- routing: one spot on M4 at (230.858, 26.205) um, where net20790 meets a VDD shape (end-of-line keep-out and
  spacing), 4 um west of u_array3.u_sram1's pin edge; the detailed router counted no violation and the DRC deck
  passes.
- placed_instances: 79,532 placed cells against the corrected plan of about 75,000, 10,405 of them hold buffers.
- clock_arrival: the own check passes on the tree database at SS and FF and on the final database at FF; at SS on
  the final database 51 port registers lie 0.7 to 1.6 ps outside its 30 ps window (sign-off's 50 ps passes).
- crossings_own: the own crossing check times a scan input from clk_core to aclk at -8.3 ps at SS with scan_en
  free; sign-off's crossings check, with scan_en held low, passes.

Hold at every corner, output setup, capacitance, clock slew (51.8 ps at TT) and port skew, static IR drop (VDD 1.95%,
VSS 1.94%), routing by the detailed router, DRC, LVS, the GDS's connectivity, equivalence, gate-level simulation, the
scan shift through all 40 chains and the views' read-back pass on r47d.

What the level above must do
----------------------------

- Balance its registers at the block's ports to the block's clock pin arrival plus the insertion delay that the
  integration note gives for each corner.
- Read each corner's timing model with ``read_liberty -max`` and its hold view with ``read_liberty -min``.
- Route nothing on M8 or M9 over the block, and nothing over it on M1 to M7 except through the LEF's pins.
- Deliver clk_core and aclk with rising edges aligned at the pins, and both resets asserted and released
  synchronously on their own clocks, within the input delays of the integration note.
