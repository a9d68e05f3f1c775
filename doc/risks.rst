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

The rows of ``signoff/pending`` come from run r46en, the whole sign-off of the mended RTL's final database: run
r46e's stages (commit 66043eb's flow, from an empty build) to the detailed route, finished without the routed ECO
(``runs/records/r46_rtl_repairs_run.rst``). Each row names the items that fail. 1.0 is not tagged.

- routed ECO: on r46e's routed database the ECO repaired hold on 891 endpoints, slew on 630 nets and setup by
  threshold swaps on its extraction, but its whole-block route fell only from 101,484 to 16,430 violations in nine
  iterations of about ten minutes and was stopped; r45c's, with 807 hold buffers, routed clean in 83 minutes. The
  hold buffers sit in the full rows around the result port's inputs at the south edge.
- slack: hold -42.9 ps at FF (485 endpoints), -29.2 ps at TT and -7.5 ps at SS, mostly the result port's inputs,
  which the ECO was to repair; setup -174.0 ps at SS on 22 endpoints, led by a hold chain of me_res_data[282] that
  the legalizer spread over 40 um, and -26.2 ps at scan_out[14]. The global-route stage repairs hold against the
  tree stage's reference register and read the result port's input hold 20 ps better than the constraints read
  again on its own parasitics.
- clocks: clk_core's port skew 97.8 ps at SS against 50 ps. The far-root move made an ungated branch about 97 ps
  early, and the six balance rounds did not bring it back; the result port's input registers come up to +63 ps late
  on the extraction. Clock slew (52.2 ps at TT) and aclk's port skew pass.
- ir: VDD 3.46% and VSS 2.68% against 2.4%, at clk_core's pin, where the tree's level-2 to level-4 buffers and the
  driver-end balance's wire drivers and delay buffers stand in a patch of 6 by 3 um (r39: 1.96% and 1.94%).
- electrical: slew on 129 pins at SS (0.780 ns at worst) and capacitance on 2 register outputs, without the ECO.
- placed_instances: 83,799 placed cells against the corrected plan of about 75,000, 14,795 of them hold buffers.
- clock_arrival: fails on r46e's tree database (42 port registers outside 30 ps at SS) and on r46en's extraction
  (1,517 at SS, 535 at FF).
- views: not written from r46en; the read-back passed on r42n's routed database (above) and waits for a signed-off
  final database.

Routing, DRC, LVS, the GDS's connectivity, equivalence, gate-level simulation, the crossings between aclk and
clk_core (worst hold +3.5 ps at FF) and the scan shift through all 40 chains pass on r46en.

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
