# Kewanee-TRF

Kewanee-TRF is the renamed tile register file of a server core's matrix extension. It holds 16 physical tiles of 16 rows by 64 bytes behind the core's eight architectural tiles, renames tiles at dispatch, wakes tile operations on per-row ready bits and reads their operands at issue for the matrix engine. It also carries the vector unit's 512-bit store-data bus across the block in two pipeline stages. It is one flat block, `kewanee_trf`, in ASAP7 at 1.0 GHz, with eight fakeram7_64x256 macros in four single-port arrays.

![Placement at QUEUE_DEPTH 8 (run r05): macro rows north and south, crossbar in the central channel](runs/images/layout_small.png)

The function figures come from commit f3e88a2 and the layout figures from the runs named in `runs/runs.rst` (commits 941ccce and b56a2f3). The design is not signed off: the flow has reached placement and one global route, and `signoff/pending` lists every open item.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| function: bench runs | all pass | 12 of 12 pass, 1.64 s of simulation | signoff --only bench, commit f3e88a2 |
| peak throughput | 4.0 row accesses per cycle | 4.00 | bench +test=power_virus |
| pass-through latency | exactly 2 cycles | 2 | bench +test=power_virus |
| operand read | at most 4 cycles | 4, held by an RTL assertion | bench, all runs |
| coverage | 90% lines and branches | 100% lines, 99.56% branches | signoff --only coverage, commit f3e88a2 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff --only mutants, commit f3e88a2 |
| clk_core | 1.0 GHz at SS | placed WNS -198.5 ps, TNS -1,516 ns (reset-gated outputs at a 300 ps reset budget, since changed) | r05 |
| size | about 48,000 placed instances | 63,489 (QUEUE_DEPTH 8), 10,207 of them buffers | r05 |
| outline | 2:1 at 48% starting utilization | 300.24 x 150.12 um, 47.2% at floorplan (20,812 um2 of cells and macros in a 44,104 um2 core) | r03, r05 |
| routing | signals M1 to M7 | global route overflow 47,972 (M6 and M4 over the inner macros) | r06 |
| static IR drop | 2.4% per rail at sign-off power | estimate 1.99% VDD, 1.82% VSS at 124 mW, placed design, flow's own analysis | r04 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | r03 |
| scan | chains of at most 500 flops | 40 chains, at most 438 flops | r05 |
| setup, hold at SS and FF, DRC, LVS, sign-off | SIGNOFF PASS | not reached | |

## Status

Closed:

- the specification (`doc/spec.rst`), the interface note (`doc/interface.rst`) and the design review table (`doc/design_review.rst`);
- the full-size RTL, the self-checking bench with its reference model, and the two Murphi models;
- constraints for the func and shift modes, the ORFS flow with the project's hooks through placement, and CI.

Open:

- placed timing at SS within 5% of the period: the reset budget was cut to 100 ps after r05, and the next placement has not finished;
- routability: the global route overflows over the inner macros of both rows (r06), and the next floorplan keeps cells out of the gap between the pairs;
- the clock tree, detailed routing, GDS, the whole sign-off in both modes, the scan shift simulation and the four-state reset simulation;
- the placed instance count is 32% above the plan, because the 512-bit buffers and pipeline registers that the specification asks for hold about 17,200 flops against the plan's 12,000.

`signoff` is the project's sign-off, and only SIGNOFF PASS counts as signed off. Where it could not judge something, the item stays in `signoff/pending`.

## Using the repository

The tools are those installed on the machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus and KLayout, and the `signoff` command, which is the project's sign-off and is needed for every check below. `make model` also needs the Murphi model checker (`apt-get install rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`): `signoff run` on lock, design, bench and mutants; the flow through global placement; `signoff run --early` on the placed database; the project's floorplan and placement checks |
| `make bench` | `signoff run signoff/kewanee_trf.toml --only lock,design,bench` |
| `make model` | the two Murphi models of the tile protocol and the pipeline (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | flow stages; each keeps its database under `build/flow` and is redone only when the content of its inputs changes |
| `make signoff` | every stage from a clean checkout, then the whole sign-off |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| sim/ | simulation model of the fakeram7_64x256 macro (the platform ships only a stub) |
| tb/ | the self-checking top-level testbench; `tb/pending` lists runs that do not pass yet |
| model/ | the SystemVerilog reference model used by the bench, and the Murphi models |
| constraints/ | SDC for the functional and the scan-shift mode |
| flow/ | ORFS configuration and the project's Tcl hooks (synthesis, floorplan, pins, grid, taps, scan, clock tree) |
| scripts/ | the project's own checks and helpers |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, verification plan |
| runs/ | table of runs and a record of each run that decided something |
