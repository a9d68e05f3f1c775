# Kewanee-TRF

Kewanee-TRF is the renamed tile register file of a server core's matrix extension. It holds 16 physical tiles of 16 rows by 64 bytes behind the core's eight architectural tiles, renames tiles at dispatch, wakes tile operations on per-row ready bits and reads their operands at issue for the matrix engine. It also carries the vector unit's 512-bit store-data bus across the block in two pipeline stages. It is one flat block, `kewanee_trf`, in ASAP7 at 1.0 GHz, with eight fakeram7_64x256 macros in four single-port arrays.

![Layout (run r46en, the final database of commit c4d5a05, finished without the routed ECO): macro rows north and south, the crossbar and port cells in the central channel, cells coloured by unit, 14,795 hold buffers in grey; the routed picture of r38 is runs/images/r38_routed_cells.png](runs/images/layout_small.png)

The RTL was frozen at commit 3e599b4, with the outline and bump landing points in `runs/rtl_freeze.rst`. Commit 0b16ee3 mends three faults found after the freeze, each with a test of commit d68541d that fails on the frozen RTL: pass-through beats offered in cycles r to r+2 after rst_core_n were lost, a store streamed six rows in seven cycles, and the A reads stopped four beats ahead of held B reads. The function figures come from commit d68541d. The layout figures come from run r46en, the mended RTL laid out from an empty build and finished without the routed ECO, whose route did not converge (`runs/records/r46_rtl_repairs_run.rst`). The design is not signed off: r46en's whole sign-off fails static IR drop, hold, setup, clk_core's port skew, slew and capacitance, and `signoff/pending` names each of those items with its figure; with that list sign-off ends SIGNOFF OPEN.

## Targets and results

The layout figures below come from run r46en unless a row names another: the stages of run r46e (commit 0b16ee3's RTL with the flow of commit 66043eb, from an empty build; far branch roots taken to the nearest level-4 net of the tree) to the detailed route, then finish without the routed ECO (`make signoff ECO=0`, commit c4d5a05) and the whole sign-off. The routed ECO of r46e repaired hold, slew and setup on its extraction, but its whole-block route stood at 16,430 violations after nine iterations of about ten minutes and was stopped. r46en's whole sign-off (2,430 s at -j 14) ended SIGNOFF FAIL: 24 checks passed, IR drop failed, slack, clocks and electrical were open. No commit after r39 has a signed-off final database, so release 1.0 is not tagged.

| target | required | measured | run |
|---|---|---|---|
| function: bench | all runs pass | 16 of 16 items on the RTL of d68541d; the twelve runs pass on r46en's synthesized and final netlists from three random starts and from all ones (gatesim, 24 of 24) | `make bench` on d68541d; sign-off, r46en |
| peak throughput | 4.0 row accesses per cycle | 4.00 | bench +test=power_virus |
| pass-through latency | exactly 2 cycles | 2 | bench +test=power_virus |
| operand read | at most 4 cycles | 4, held by an RTL assertion | bench, all runs |
| coverage | 90% lines and branches | 100% lines, 99.58% branches | `make coverage` on d68541d |
| mutants | 85% of 30, 70% of 20 control | 93.3%, 95% (the three survivors change no port, `doc/verification.rst`) | `make mutants` on d68541d |
| outline | 2:1 at 48% starting utilization | 312.12 x 156.06 um die, core inset 1.08 um, 46.9% at floorplan | r09, `runs/rtl_freeze.rst` |
| size | about 48,000 placed instances (first estimate); about 75,000 as corrected in the specification from the measured synthesis and the buses' buffering | 56,519 cells synthesized (52,821 logic cells and 17,264 registers in sign-off's count); 83,799 placed cells in r46en's final database, 14,795 of them hold buffers (9,551 from the tree stage, 5,244 from the global route); r39: 79,130 | sign-off, r46en |
| final netlist | equal to the RTL | equivalence with the synthesized netlist proved for all 2,159 outputs and 17,264 registers, and the RTL check passes | sign-off, r46en |
| routing | signals M2 to M7, no overflow | global route after the tree without overflow (39.25% of the resources) | r46e |
| detailed routing | no violation | 0 after 7 iterations (44 minutes 39 seconds at 12 threads); routing, DRC, LVS and the GDS's connectivity pass in sign-off; the routed ECO's whole-block route was stopped at 16,430 violations after 9 iterations | r46e, r46en |
| clk_core after the tree | port registers within 30 ps of the mean | 42 port registers outside 30 ps at SS and 15 at FF on r46e's tree database (own check), 1,517 and 535 on r46en's extraction (u_store_port.read_pointer[4] -97.8 ps, the result port's input registers up to +63.4 ps at SS); sign-off's port skew 97.8 ps at SS, 76.8 ps at TT and 65.1 ps at FF against 50 ps (580, 113 and 65 of 3,822 port registers); aclk's 9.4 ps against 100 ps passes | r46e, r46en |
| clock slew | at most 60 ps at TT | 52.2 ps | sign-off, r46en |
| setup at SS | no negative slack | -174.0 ps in sign-off (22 endpoints, -0.85 ns in all), me_res_data[282] through a hold chain spread by the legalizer, and -26.2 ps at scan_out[14]; TT +69.6 ps, FF +142.7 ps; the routed ECO's threshold swaps had taken the worst to -11.7 ps on its estimate before its route was stopped | sign-off, r46en |
| hold at SS, TT and FF | no negative slack | -7.5 ps at SS (5 endpoints, scan inputs), -29.2 ps at TT (255) and -42.9 ps at FF (485, -10.79 ns in all), the result port's inputs, which the routed ECO was to repair; r39 met hold at every corner after its ECO | sign-off, r46en |
| power | under the power virus | 136.7 mW, 79.1 mW of it in the macros with the specification's 7.0 mW for each; estimate: typical-only macro views | sign-off, r46en |
| static IR drop | 2.4% per rail at sign-off power (3% at 1.25 times the power-virus power) | VDD 3.46% (24.2 mV at clkbuf_4_14_0_clk_core) and VSS 2.68% (18.7 mV): both fail, at clk_core's pin, where the tree's level-2 to level-4 buffers and the driver-end balance's buffers stand in a patch of 6 by 3 um; by class VDD die 3.46, clock leaf clusters 2.83, macro pin rows 1.41, crossbar 1.04 (estimate: typical-only macro views); r39: VDD 1.96%, VSS 1.94% | sign-off, r46en, `runs/images/r46en_VDD_ir.png` |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | `make signoff`'s cell check, r46en |
| utilization | 48% at the start | 46.9% at floorplan, 53.63% in the final database | r09, r46en |
| scan | chains of at most 500 flops | 40 chains of at most 440 flops, 17,260 scan flops; shifted through on r46en's final netlist (`make scan-sim`) | r46en |
| sign-off | SIGNOFF PASS | not signed off: r46en's whole sign-off ended SIGNOFF FAIL (IR drop failed; slack, clocks and electrical open under the pending list of the time); a second whole sign-off of the same database with the pending list of this commit, whose rows name the failing items, ended SIGNOFF OPEN with 25 checks passed and nothing failing outside the named items (ir, slack, clocks and electrical open; the record within 2% of `runs/signoff.csv`) | r46en |

## Status

Closed:

- the specification (`doc/spec.rst`), the interface note (`doc/interface.rst`) and the design review table (`doc/design_review.rst`);
- the full-size RTL, frozen, with the self-checking bench, its reference model and the two Murphi models;
- constraints for the func and shift modes, the ORFS flow with the project's hooks, and CI with coverage, mutants and the scan shift simulation of the placed netlist (1,129 s in CI for commit 884dfdc; 12 minutes 11 seconds for `.ci/run` on a fresh clone of commit 8c89fc0 with an empty HOME, `NUM_CORES=4` and `FUNCTION_CORES=1`, on the machine of run r46 beside two flow runs);
- the floorplan: the crossbar merged by macro column (r14), port registers on the macro rows' inner edges (r17), pair channels of 34 um and a blocked gap of 14 um (r29), and the grid's M5 pairs off the macro pin edges (r35, r38);
- global route without overflow and detailed route without violations at full size, also after the routed ECO, which routes the whole block again from its guides (r35 to r40);
- routing, DRC, LVS, the GDS's connectivity, the final netlist's equivalence and gate-level simulation pass in sign-off (r38, r39, r46en), and the static drop did in r38 and r39;
- on r46en's final database the scan shift through all 40 chains, the four-state reset simulation, the cell check and the crossings between aclk and clk_core (worst hold +3.5 ps at FF, clk_core to aclk) pass (`make signoff`);
- hold at SS, TT and FF in sign-off (r39): the routed ECO reads the project's constraints on its own extraction, so that its port budgets count from the register at the routed mean, as sign-off's do;
- the clock tree: port registers within 30 ps of the mean at the tree stage (r39, own check), clock slew at TT within 60 ps (far clock pins moved to a nearer leaf of their branch or buffered), the constraints read after the branch balance, and test_mode buffered at its pin;
- `make views` and its read-back (passing on r42n's routed database), the integration note (`doc/integration.rst`) and the open risks note (`doc/risks.rst`).

Open:

- the routed ECO on the mended RTL: on r46e's routed database it repaired 891 hold endpoints, 630 slew violations and setup by threshold swaps on its extraction, with 2,912 cells new, moved or resized around the result port's inputs, and its whole-block route from the guides fell only from 101,484 to 16,430 violations in nine iterations of about ten minutes, so it was stopped and r46en was finished without it (`runs/records/r46_rtl_repairs_run.rst`). r45c's ECO, with 807 hold buffers, had routed clean in 83 minutes;
- hold: -42.9 ps at FF on 485 endpoints, -29.2 ps at TT on 255 (the result port's inputs) and -7.5 ps at SS on 5 scan inputs, in r46en's sign-off, left to the routed ECO above. The global-route stage repairs hold against the reference register of the tree stage's constraints: on r46e's global route that read the result port's input hold at FF as -14.4 ps where the constraints read again on the same parasitics give -35.5 ps (own probe);
- setup at SS: -174.0 ps on 22 endpoints in r46en's sign-off, led by me_res_data[282], whose hold chain the legalizer spread over 40 um, and -26.2 ps at scan_out[14];
- clk_core's port skew: 97.8 ps at SS, 76.8 ps at TT and 65.1 ps at FF against 50 ps in r46en's sign-off. The ungated branch that the far-root move of commit 66043eb made early (u_store_port.read_pointer[4] and u_counters.event_pending[7] about -97 ps) was not brought back by the six balance rounds, and the result port's input registers come up to +63.4 ps late on the extraction; the own clock check fails on the tree database (42 port registers outside 30 ps at SS) and on the final one (1,517);
- static IR drop: VDD 3.46% and VSS 2.68% against 2.4% in r46en's sign-off, at clk_core's pin, where the tree's level-2 to level-4 buffers (7 BUFx24) and the driver-end balance of commit c72dc71 (5 BUFx12f and 9 BUFx4 at the drivers of the branch roots' nets) stand in a patch of 6 by 3 um; r39 dropped 1.96% and 1.94%;
- slew on 129 pins at SS (0.780 ns at worst against 0.32 ns) and capacitance on 2 register outputs (52.45 fF against 46.08 fF) in r46en, without the ECO's repair;
- placed cells: 83,799 in r46en's final database against the corrected plan of about 75,000, 14,795 of them hold buffers;
- hand-off views: the read-back passes at SS, TT and FF on r42n's routed database (every port slack within 0.01 ps of the block's) since each output's delay tables are moved to the block's arrival without a port load and at the constraints' load, and each output with an arc has the block's slew at the pin within 0.2 ps since its transition tables are moved in the same way (`runs/records/views.rst`); it was not run on r46en and waits for a signed-off final database;
- release 1.0 is not tagged: no run from a clean checkout of one commit has reached a signed-off final database; r46en's stages were built from an empty build in a clone whose flow files equal those of commit 66043eb.

`signoff` is the project's sign-off, and only SIGNOFF PASS counts as signed off. Where it could not judge something, the item stays in `signoff/pending`.

## Using the repository

The tools are those installed on the machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus and KLayout, and the `signoff` command, which is the project's sign-off and is needed for every check below. `make model` also needs the Murphi model checker (`apt-get install rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`), in two lanes side by side: `signoff run` on lock, design and bench, on coverage and on mutants, then the four-state reset simulation of the synthesized netlist, on `FUNCTION_CORES` (2); the flow through global placement, `signoff run --early` on the placed database, the project's floorplan, placement and cell checks and the scan shift simulation of the placed netlist, on `NUM_CORES`. Each part's log and verdict go to `build/ci`, and the target fails if any part failed or could not run. With `NUM_CORES=5` on a shared machine it took 13 minutes 43 seconds, against 22 minutes 51 seconds for the serial order (`runs/records/ci_parallel.rst`) |
| `make bench`, `make coverage`, `make mutants` | the function checks of `signoff run`, one group each, each in its own folder under `build/signoff` |
| `make model` | the two Murphi models of the tile protocol and the pipeline (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | flow stages; each keeps its database under `build/flow` and is redone only when the content of its inputs changes; `eco` repairs the routed database against extracted parasitics and writes it to the flow variant `eco`, where `finish` makes the final database and GDS; with `ECO=0` the flow's routed database goes to that variant as it is |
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
| flow/ | ORFS configuration and the project's Tcl hooks (synthesis, floorplan, pins, grid, taps, scan, clock tree, routed ECO) |
| scripts/ | the project's own checks and helpers |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, verification plan, integration note, open risks, release note (`doc/release.rst`) |
| runs/ | table of runs and a record of each run that decided something |
