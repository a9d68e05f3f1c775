Open risks
==========

Run r49's final database of kewanee_trf passes sign-off (SIGNOFF PASS), and release 1.0 is not made. This note
lists what its figures rest on and what the level above must take care of. The items that sign-off leaves open are in ``signoff/pending``, each with its figure and run, and the README's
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
  r49's final database they agree with the block within 0.01 ps at SS, TT and FF, and give each output's slew
  within 2.33 ps.

Open at the block
-----------------

Run r49 is the whole sign-off of the final database that commit 14439f0's patch ECO and swap ECO made from run r48's
timing ECO database (the RTL of commit d68541d; ``runs/records/r49_patch_eco_run.rst``). It ends SIGNOFF PASS, 28 checks passed.
1.0 is not tagged: r49 did not build its stages from an empty build of one commit.

- placed_instances (``signoff/pending``): 78,936 placed cells against the corrected plan of about 75,000, 9,805 of
  them hold buffers (r39, before the RTL repairs: 79,130).
- Thin margins at sign-off: setup +1.5 ps at SS (l2_st_ready to the store port's output clock gate) and hold +1.0 ps
  at FF (u_result_port.in_data[250] to g_entry[0].stored_data[250]). The patch ECO's whole-block route moved setup at
  SS by -4.7 ps on one path before the swap ECO; a later route of the block may move either margin by that much.
  The worst slew (input566/A, 0.316 ns at SS) is 4 ps inside the limit.
- The hold buffers that the patch ECO removed were judged on the timing ECO's extraction and, one by one, on
  placement estimates of the merged nets; their margin after the route rests on the whole sign-off alone.

Hold, setup, slew and capacitance at every corner, output setup, clock slew (53.6 ps at TT) and port skew (28.6 ps
at SS), static IR drop (VDD 1.95%, VSS 1.94%), routing, DRC, LVS, the GDS's connectivity, equivalence, gate-level
simulation, the scan shift through all 40 chains, the own clock arrival and crossing checks and the views' read-back
pass on r49.

What the level above must do
----------------------------

- Balance its registers at the block's ports to the block's clock pin arrival plus the insertion delay that the
  integration note gives for each corner.
- Read each corner's timing model with ``read_liberty -max`` and its hold view with ``read_liberty -min``.
- Route nothing on M8 or M9 over the block, and nothing over it on M1 to M7 except through the LEF's pins.
- Deliver clk_core and aclk with rising edges aligned at the pins, and both resets asserted and released
  synchronously on their own clocks, within the input delays of the integration note.
