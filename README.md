# Kewanee-TRF

Kewanee-TRF is the renamed tile register file of a server core's matrix extension. It holds 16 physical tiles of 16 rows by 64 bytes behind the core's eight architectural tiles, renames tiles at dispatch, wakes tile operations on per-row ready bits and reads their operands at issue for the matrix engine. It also carries the vector unit's 512-bit store-data bus across the block in two pipeline stages. It is one flat block, `kewanee_trf`, in ASAP7 at 1.0 GHz, with eight fakeram7_64x256 macros in four single-port arrays.

![Layout (run r49, final database): macro rows north and south, the crossbar and port cells in the central channel, cells coloured by unit, 9,805 hold buffers in grey](runs/images/layout_small.png)

The RTL is that of commit d68541d (the RTL frozen at commit 3e599b4, with the outline and bump landing points in `runs/rtl_freeze.rst`, and the three repairs of commit 0b16ee3). The layout figures come from run r49: that RTL laid out with the flow of commit 44ae41e through the routed ECO (run r47d, `runs/records/r47_tree_top_run.rst`), the timing ECO of commit 52ea7a9 (run r48, `runs/records/r48_timing_eco_run.rst`), then the patch ECO and swap ECO of commit 14439f0, finish and the whole sign-off (`runs/records/r49_patch_eco_run.rst`). r49's whole sign-off ends SIGNOFF PASS. Release 1.0 is not made: no run has built the final database from an empty build of one commit (`doc/release.rst`).

## Targets and results

The layout figures below come from run r49 unless a row names another. r49 took run r48's timing ECO database (run r47d's routed ECO database, whose stages through placement are run r46e's with inputs equal to commit 44ae41e's, through the timing ECO of commit 52ea7a9), then the patch ECO, swap ECO and finish of commit 14439f0 at 12 threads (`make finish`), `make signoff` (-j 12) and `make views`, and the whole sign-off again with `--record` (-j 12) once `signoff/pending` held only what the first left open. That second run ended SIGNOFF PASS, and `runs/signoff.csv` is its record.

| target | required | measured | run |
|---|---|---|---|
| function: bench | all runs pass | 16 of 16 items on the RTL of d68541d; the twelve runs pass on r49's synthesized and final netlists from three random starts and from all ones (gatesim, 24 of 24) | `make bench` on d68541d; sign-off, r49 |
| peak throughput | 4.0 row accesses per cycle | 4.00 | bench +test=power_virus |
| pass-through latency | exactly 2 cycles | 2 | bench +test=power_virus |
| operand read | at most 4 cycles | 4, held by an RTL assertion | bench, all runs |
| coverage | 90% lines and branches | 100% lines, 99.58% branches | sign-off, r49 |
| mutants | 85% of 30, 70% of 20 control | 93.3%, 95% (the three survivors change no port, `doc/verification.rst`) | sign-off, r49 |
| outline | 2:1 at 48% starting utilization | 312.12 x 156.06 um die, core inset 1.08 um, 46.9% at floorplan | r09, `runs/rtl_freeze.rst` |
| size | about 48,000 placed instances (first estimate); about 75,000 as corrected in the specification from the measured synthesis and the buses' buffering | 56,519 cells synthesized (52,821 logic cells and 17,264 registers in sign-off's count); 78,936 placed cells in the final database, 9,805 of them hold buffers (7,729 from the tree stage, 1,383 from the global route, 693 from the routed ECO); the patch ECO removed 600 hold buffers that sign-off's timing no longer needs at any corner or mode and added 4 cells (r39, before the RTL repairs: 79,130) | sign-off, r49 |
| final netlist | equal to the RTL | equivalence with the synthesized netlist proved, and the RTL check passes | sign-off, r49 |
| routing | signals M2 to M7, no overflow | global route after the tree without overflow (38.76% of the resources) | r47d |
| detailed routing | no violation | the flow's route 0 after 7 iterations (36 minutes at 12 threads, r47d); the patch ECO's whole-block route from its guides 0 after 7 iterations (about 40 minutes at 12 threads); sign-off's routing check, DRC, LVS and the GDS's connectivity pass | r49 |
| clk_core after the tree | port registers within 30 ps of the mean | all 3,872 port registers within 30 ps at SS and FF on the tree database and on the final database's extraction (own check; at SS on the final database -28.6 to +22.8 ps of the mean of 420.7 ps, at FF -21.5 to +23.9 ps); sign-off's port skew 28.6 ps at SS against 50 ps; aclk passes | tree r47d, final r49 |
| clock slew | at most 60 ps at TT | 53.6 ps | sign-off, r49 |
| setup at SS | no negative slack | met: +1.5 ps (l2_st_ready to u_store_port.u_gate_output.u_icg's enable), the slot registers +5.7 ps or more behind their own clock buffer; output setup +37.8 ps; TT +102.1 ps, FF +144.3 ps | sign-off, r49 |
| hold at SS, TT and FF | no negative slack | met: +14.4 ps at SS, +12.4 ps at TT, +1.0 ps at FF (u_result_port.g_entry[0].stored_data[250]) in both modes | sign-off, r49 |
| slew and capacitance | within the Liberty and constraint limits (0.32 ns) | met at SS, TT and FF in both modes: worst slew input566/A 0.316 ns at SS; worst load 12.0 fF against 23.0 fF | sign-off, r49 |
| power | under the power virus | 133.7 mW, 79.1 mW of it in the macros with the specification's 7.0 mW for each; estimate: typical-only macro views | sign-off, r49 |
| static IR drop | 2.4% per rail at sign-off power (3% at 1.25 times the power-virus power) | VDD 1.95% (13.7 mV, over u_array0.u_sram0) and VSS 1.94% (13.6 mV, over u_array2.u_sram1): pass (estimate: typical-only macro views) | sign-off, r49, `runs/images/r49_VDD_ir.png` |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | `make signoff`'s cell check, r49 |
| utilization | 48% at the start | 46.9% at floorplan, 52.96% in the final database | r09, r49 |
| scan | chains of at most 500 flops | 40 chains of at most 441 flops, 17,260 scan flops; shifted through on the final netlist (`make scan-sim`) | r49 |
| hand-off views | read back against the database | LEF, timing model and hold view agree with the database at SS, TT and FF (every port slack within 0.01 ps, every output slew within 2.33 ps) | `make views`, r49 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, with the one row that `signoff/pending` keeps (placed cells against the corrected plan) | r49 |

## Status

Closed:

- the specification (`doc/spec.rst`), the interface note (`doc/interface.rst`) and the design review table (`doc/design_review.rst`);
- the full-size RTL with the self-checking bench, its reference model and the two Murphi models;
- constraints for the func and shift modes, the ORFS flow with the project's hooks, and CI with coverage, mutants and the scan shift simulation of the placed netlist (15 minutes 37 seconds for `.ci/run` on a fresh clone of commit 14439f0 with an empty HOME, `NUM_CORES=2` and `FUNCTION_CORES=1`, beside run r49's second sign-off);
- the floorplan: the crossbar merged by macro column, port registers on the macro rows' inner edges, pair channels of 34 um with a blocked gap of 14 um, and the grid's M5 pairs off the macro pin edges;
- the clock tree: the upper buffers of clk_core's tree at the middle of their loads, each branch root beside its own tree, registers on leaf nets only, the branches balanced to the mean, the constraints read again on the global route's parasitics, and the leaf drivers of early port registers in RVT after the route; every port register lies within 30 ps of the mean on the tree database (r47d) and on the final database (r49);
- global and detailed route without overflow or router violations, also after the routed ECO and the patch ECO;
- the timing ECO: threshold swaps judged on the routed ECO's own extraction, with no estimate beneath it, and nothing routed again (`flow/timing_eco.tcl`);
- the patch ECO (`flow/patch_eco.tcl`): 600 hold buffers that sign-off's timing no longer needs taken out, each timed again after its removal; the three wires over the slew limit split; the store port's slot registers clocked later through a buffer of their own; and the whole block routed again from its guides; then the swap ECO's threshold swaps on its extraction (`flow/swap_eco.tcl`);
- setup, hold, slew and capacitance at SS, TT and FF, output setup, clocks, static IR drop, power, routing, DRC, LVS, equivalence and gate-level simulation in r49's sign-off, which ends SIGNOFF PASS;
- on r49's final database the scan shift through all 40 chains, the four-state reset simulation, the clock arrival check, the crossing check and the cell check pass, and `make views` writes the views and reads them back at SS, TT and FF.

Open:

- placed cells: 78,936 against the corrected plan of about 75,000 (`signoff/pending`; 79,130 before the RTL repairs);
- the margins are thin: setup +1.5 ps at SS and hold +1.0 ps at FF (`doc/risks.rst`);
- release 1.0 is not made: no run has built the final database from an empty build of one commit (`doc/release.rst`).

`signoff` is the project's sign-off, and only SIGNOFF PASS counts as signed off. Where it could not judge something, the item stays in `signoff/pending`.

## Using the repository

The tools are those installed on the machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus and KLayout, and the `signoff` command, which is the project's sign-off and is needed for every check below. `make model` also needs the Murphi model checker (`apt-get install rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`), in two lanes side by side: `signoff run` on lock, design and bench, on coverage and on mutants, then the four-state reset simulation of the synthesized netlist, on `FUNCTION_CORES` (2); the flow through global placement, `signoff run --early` on the placed database, the project's floorplan, placement and cell checks and the scan shift simulation of the placed netlist, on `NUM_CORES`. Each part's log and verdict go to `build/ci`, and the target fails if any part failed or could not run. With `NUM_CORES=5` on a shared machine it took 13 minutes 43 seconds, against 22 minutes 51 seconds for the serial order (`runs/records/ci_parallel.rst`) |
| `make bench`, `make coverage`, `make mutants` | the function checks of `signoff run`, one group each, each in its own folder under `build/signoff` |
| `make model` | the two Murphi models of the tile protocol and the pipeline (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `timing_eco`, `patch_eco`, `finish` | flow stages; each keeps its database under `build/flow` and is redone only when the content of its inputs changes; `eco` repairs hold and slew on the routed database (`flow/eco.tcl`) and writes it to the flow variant `eco`; `timing_eco` swaps threshold flavours on that database's extraction, for setup and for the leaf drivers of early port registers, without routing (`flow/timing_eco.tcl`), into the flow variant `teco`; `patch_eco` removes the hold buffers that the timing ECO's extraction shows unneeded at every corner and mode (tables of `scripts/hold_buffer_slack.tcl`, one session a corner and mode, chosen by `scripts/select_hold_buffers.py` and timed again one by one), splits the wires over the slew limit, clocks registers that miss setup later through a buffer of their own where hold and their launched paths leave room, routes again the nets that `flow/patch_eco_nets.txt` lists, and routes the nets that it changed among the wires of every other net (`flow/patch_eco.tcl`), into the flow variant `final`, where `finish` makes the final database and GDS; with `ECO=0` the flow's routed database goes to `final` as it is, without any round |
| `make scan-sim`, `reset-x`, `check-clock`, `check-clock-final`, `check-crossings`, `check-cells`, `bump-sources`, `ir-map` | the project's own checks: scan shift through every chain, no unknown control output after reset, clock arrival at the port registers (on the tree database and on the final one with its extraction), setup and hold slack between aclk and clk_core at SS and FF, utilization and SLVT share, the bump points for `[power]`, and each rail's IR map with its hot spots from the sign-off run's voltage files |
| `make views` | the hand-off views of the final database in `build/views` (GDS, LEF, a Liberty model at each of SS, TT and FF, netlist, SPEF at each corner, the SDC of each mode), then read back against the database; the integration notes say how each is made |
| `make signoff` | every stage from a clean checkout, then the whole sign-off with `--record` and the project's own checks; r38 took 2 hours 32 minutes in all from an empty build (8 threads through placement, 14 from the tree stage), 26 minutes of it the sign-off at -j 14; r23 took 4 hours 49 minutes |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| sim/ | simulation model of the fakeram7_64x256 macro (the platform ships only a stub) |
| tb/ | the self-checking top-level testbench |
| model/ | the SystemVerilog reference model used by the bench, and the Murphi models |
| constraints/ | SDC for the functional and the scan-shift mode |
| flow/ | ORFS configuration and the project's Tcl hooks (synthesis, floorplan, pins, grid, taps, scan, clock tree, routed ECO, timing ECO, patch ECO) |
| scripts/ | the project's own checks and helpers |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, verification plan, integration note, open risks, release note (`doc/release.rst`) |
| runs/ | table of runs and a record of each run that decided something |

## Scripts outside the build

ECO scripts that the present layout does not need are kept in the tree; no make target or CI lane calls them:

| script | what it does | runs at |
|---|---|---|
| `scripts/eco_port_net_names.tcl` | renames internal nets that carry the name of a port they are not connected to, on a routed database | commit 042f13b, on run r19's routed database; the flow's scan restitch renames those nets itself since then |
