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
  r48's final database they agree with the block within 0.01 ps at SS, TT and FF, and give each output's slew
  within 2.34 ps.

Open at the block
-----------------

The rows of ``signoff/pending`` come from run r48, the whole sign-off of the final database that commit 52ea7a9's
timing ECO made from run r47d's routed ECO database (the RTL of commit d68541d, laid out by commit 44ae41e's flow
from r46e's placement; ``runs/records/r48_timing_eco_run.rst``). Each row names the items that fail. 1.0 is not
tagged.

- slack: setup -22.3 ps at SS on 3 endpoints, all from the input l2_st_ready to the store port's slot registers
  (slots[2] -22.3 ps, slots[1] -7.8 ps, slots[0] -1.7 ps). Every cell on the path is LVT; the slot registers are
  clocked 65.9 ps before the port budget's reference register. The timing ECO changes threshold flavours only.
- electrical: slew on 3 pins at SS and 1 at TT and FF, worst _54364_/A at 0.506 ns against 0.32 ns, at the end of
  net21623, which the route takes over 220.8 um for 91.6 um between its pins; the routed ECO judged it on the
  placement estimate.
- routing: one spot on M4 at (230.858, 26.205) um, where a patch of net20790's wire ends 4 nm from the M4 pad of a
  VDD via stack (end-of-line keep-out and spacing), 4 um west of u_array3.u_sram1's pin edge; the detailed router
  counted no violation and the DRC deck passes.
- placed_instances: 79,532 placed cells against the corrected plan of about 75,000, 10,405 of them hold buffers.

Hold at every corner, output setup, capacitance, clock slew (51.8 ps at TT) and port skew (27.2 ps at SS), static IR
drop (VDD 1.95%, VSS 1.94%), routing by the detailed router, DRC, LVS, the GDS's connectivity, equivalence,
gate-level simulation, the scan shift through all 40 chains, the own clock arrival and crossing checks and the
views' read-back pass on r48.

What the level above must do
----------------------------

- Balance its registers at the block's ports to the block's clock pin arrival plus the insertion delay that the
  integration note gives for each corner.
- Read each corner's timing model with ``read_liberty -max`` and its hold view with ``read_liberty -min``.
- Route nothing on M8 or M9 over the block, and nothing over it on M1 to M7 except through the LEF's pins.
- Deliver clk_core and aclk with rising edges aligned at the pins, and both resets asserted and released
  synchronously on their own clocks, within the input delays of the integration note.
