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
- The hand-off timing models are written from the routed database at one corner per session, but their arcs to the
  outputs carry the late arrival only (``runs/records/views.rst``).

Open at the block
-----------------

The rows of ``signoff/pending`` after run r38, the latest whole sign-off (``runs/records/r36_r38_eco_reroute_macro_grid.rst``):

- slack: setup -275.2 ps at SS (2,782 endpoints) on select nets that the routed ECO's incremental global route sent on
  detours, whose cause commit d78b71f removes without a run yet; output setup -18.6 ps at SS (rst_core_n to
  l2_ld_ready); hold -13.9 ps at FF on 313 endpoints after the ECO.
- clocks: clk_core's port skew 78.0 ps at SS against 50 ps, from one late branch (the store port's output gate),
  which the rounded balance steps of commit 89810bb remove at the tree stage (run r38t) but not yet through routing;
  clock slew 68.9 ps at TT against 60 ps on one pin.
- electrical: 239 pins over the slew limit at SS, worst on the loads of test_mode, a port net with no input buffer.
- placed_instances: 79,859 in r38's final database against the corrected plan of about 75,000 (the specification's
  Size section), 7,559 hold buffers at the tree and 4,031 in the ECO.
- clock_arrival: the project's own check fails on r38's tree database (223 port registers outside 30 ps at SS).
- views: the timing models' output arcs hold the late arrival only.

Routing, DRC, the GDS's connectivity and the static drop (VDD 1.96%, VSS 1.94% against 2.4%) pass in r38.

What the level above must do
----------------------------

- Balance its registers at the block's ports to the block's clock pin arrival plus the insertion delay that the
  integration note gives for each corner.
- Time hold into the block's neighbours flat, from the netlist and the SPEF of each corner, and not from the timing
  models' output arcs.
- Route nothing on M8 or M9 over the block, and nothing over it on M1 to M7 except through the LEF's pins.
- Deliver clk_core and aclk with rising edges aligned at the pins, and both resets asserted and released
  synchronously on their own clocks, within the input delays of the integration note.
