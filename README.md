# Kewanee-TRF

Kewanee-TRF is the renamed tile register file of a server core's matrix extension. It holds 16 physical tiles of 16 rows by 64 bytes behind the core's eight architectural tiles, renames tiles at dispatch, wakes tile operations on per-row ready bits and reads their operands at issue for the matrix engine. It also carries the vector unit's 512-bit store-data bus across the block in two pipeline stages. It is one flat block, `kewanee_trf`, in ASAP7 at 1.0 GHz, with eight fakeram7_64x256 macros in four single-port arrays.

![Layout (run r17): macro rows north and south, the blocked gap between the pairs, crossbar in the central channel](runs/images/layout_small.png)

The RTL is frozen at commit 3e599b4, with the outline and bump landing points in `runs/rtl_freeze.rst`. The function figures come from that commit; the layout figures come from the runs named in `runs/runs.rst`, each with its commit. The design is not signed off: `signoff/pending` lists every open item with its figure.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| function: bench | all runs pass | 16 of 16 items | signoff --only bench, commit 3e599b4 |
| peak throughput | 4.0 row accesses per cycle | 4.00 | bench +test=power_virus |
| pass-through latency | exactly 2 cycles | 2 | bench +test=power_virus |
| operand read | at most 4 cycles | 4, held by an RTL assertion | bench, all runs |
| coverage | 90% lines and branches | 100% lines, 99.58% branches | signoff --only coverage, commit 3e599b4 |
| mutants | 85% of 30, 70% of 20 control | 93.3%, 100% | signoff --only mutants, commit 3e599b4 |
| outline | 2:1 at 48% starting utilization | 312.12 x 156.06 um die, core inset 1.08 um, 46.9% at floorplan | r09, `runs/rtl_freeze.rst` |
| size | about 48,000 placed instances | 56,258 cells synthesized; 81,523 placed instances in the final database, 14,439 of them hold buffers | r14, r17 |
| routing | signals M2 to M7, no overflow | global route overflow 7,475 (M6 6,766), over the macros at the grid's via columns | r17 |
| clk_core after the tree | port registers within 30 ps of the mean | registers 454.0 to 546.6 ps at SS (92.6 ps); 16 port registers outside 30 ps | r17 |
| setup at SS | no negative slack | -101.6 ps (351 endpoints, a clock gate enable); output setup -87.6 ps; extracted parasitics | r17, sign-off |
| hold at SS and FF | no negative slack | -34.9 ps at SS, -65.2 ps at FF (1,328 endpoints, scan inputs) | r17, sign-off |
| detailed routing | no violation | 15,753 router violations after 4 iterations (bounded); 331 shorts and 18 of 21 DRC deck items failing in the GDS | r17 |
| static IR drop | 2.4% per rail at sign-off power | not measured: the power-virus run fails on the r17 final netlist; the flow's estimate on the r11 tree was 1.45% per rail | r17, r11 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | r17 |
| scan | chains of at most 500 flops | 40 chains, at most 440 flops, shifted through in simulation | r17 |
| sign-off | SIGNOFF PASS | not signed off: the r17 whole run reported all but seven checks before it was stopped, and its misses are in `signoff/pending` | r17 |

## Status

Closed:

- the specification (`doc/spec.rst`), the interface note (`doc/interface.rst`) and the design review table (`doc/design_review.rst`);
- the full-size RTL, frozen, with the self-checking bench, its reference model and the two Murphi models;
- constraints for the func and shift modes, the ORFS flow with the project's hooks, and CI with coverage, mutants and the scan shift simulation of the placed netlist;
- the floorplan's data flow: the crossbar merges each bus by macro column (r14), and the port registers of the north and south buses sit on the macro rows' inner edges (r17), which took the global-route overflow from 93,928 (r11) to 7,475 (r17) with the tree and hold buffers in;
- the clock tree's branches are balanced after the tree (r16, r17): clk_core's registers spread over 92.6 ps against 189 ps in r11, aclk is balanced to clk_core, and 16 port registers lie outside the 30 ps window against 1,627 before.

Open:

- the final netlist of r17 is wrong in nine bits: the scan restitch after the tree moved a buffer that also drove functional loads. Sign-off's equivalence check and the bench on the final netlist found it. The fix (commit 254f750) keeps every functional pin on its driver when run on the r17 tree, but has not yet been run through the flow, so the power, IR and gate-level results of r17 are missing;
- routability: 7,475 global-route overflow is left on M6 over the macros, in stripes at the grid's stacked-via columns, and the detailed router, bounded at four iterations, left 15,753 violations and 331 shorts (r17);
- timing with extracted parasitics: setup -101.6 ps at SS, hold -65.2 ps at FF (r17);
- the macros' clock pins arrive at about the registers' mean, not 50 ps ahead (DR6), and 16 port registers lie outside the 30 ps window;
- the placed instance count is 70% above the plan, because the 512-bit buffers and pipeline registers that the specification asks for hold about 17,200 flops against the plan's 12,000, and hold repair adds 14,439 buffers;
- the first sign-off IR map, which needs a correct final netlist for the power-virus run.

`signoff` is the project's sign-off, and only SIGNOFF PASS counts as signed off. Where it could not judge something, the item stays in `signoff/pending`.

## Using the repository

The tools are those installed on the machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus and KLayout, and the `signoff` command, which is the project's sign-off and is needed for every check below. `make model` also needs the Murphi model checker (`apt-get install rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`): `signoff run` on lock, design, bench, coverage and mutants; the flow through global placement; `signoff run --early` on the placed database; the project's floorplan, placement and cell checks; the scan shift simulation of the placed netlist; the four-state reset simulation of the synthesized netlist |
| `make bench`, `make coverage`, `make mutants` | the function checks of `signoff run`, one group each |
| `make model` | the two Murphi models of the tile protocol and the pipeline (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | flow stages; each keeps its database under `build/flow` and is redone only when the content of its inputs changes |
| `make scan-sim`, `reset-x`, `check-clock`, `check-cells`, `bump-sources`, `ir-map` | the project's own checks: scan shift through every chain, no unknown control output after reset, clock arrival at the port registers, utilization and SLVT share, the bump points for `[power]`, and each rail's IR map with its hot spots from the sign-off run's voltage files |
| `make signoff` | every stage from a clean checkout, then the whole sign-off and the project's own checks |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| sim/ | simulation model of the fakeram7_64x256 macro (the platform ships only a stub) |
| tb/ | the self-checking top-level testbench |
| model/ | the SystemVerilog reference model used by the bench, and the Murphi models |
| constraints/ | SDC for the functional and the scan-shift mode |
| flow/ | ORFS configuration and the project's Tcl hooks (synthesis, floorplan, pins, grid, taps, scan, clock tree) |
| scripts/ | the project's own checks and helpers |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, verification plan |
| runs/ | table of runs and a record of each run that decided something |
