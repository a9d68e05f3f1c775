# Kewanee-TRF

Kewanee-TRF is the renamed tile register file of a server core's matrix extension. It holds 16 physical tiles of 16 rows by 64 bytes behind the core's eight architectural tiles, renames tiles at dispatch, wakes tile operations on per-row ready bits and reads their operands at issue for the matrix engine. It also carries the vector unit's 512-bit store-data bus across the block in two pipeline stages. It is one flat block, `kewanee_trf`, in ASAP7 at 1.0 GHz, with eight fakeram7_64x256 macros in four single-port arrays.

![Layout (run r38, final database): macro rows north and south with their 34 um pair channels, the blocked gap between the pairs, the crossbar and port buffers in the central channel, cells coloured by unit; the routed picture is runs/images/r38_routed_cells.png](runs/images/layout_small.png)

The RTL is frozen at commit 3e599b4, with the outline and bump landing points in `runs/rtl_freeze.rst`. The function figures come from that commit; the layout figures come from the runs named in `runs/runs.rst`, each with its commit. The design is not signed off: `signoff/pending` lists every open item with its figure.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| function: bench | all runs pass | 16 of 16 items, on the RTL and on the final netlist | sign-off, r38 (commit bc1cbe7); r23 |
| peak throughput | 4.0 row accesses per cycle | 4.00 | bench +test=power_virus |
| pass-through latency | exactly 2 cycles | 2 | bench +test=power_virus |
| operand read | at most 4 cycles | 4, held by an RTL assertion | bench, all runs |
| coverage | 90% lines and branches | 100% lines, 99.58% branches | sign-off, commit 3e599b4; passes again in r19 and r23 |
| mutants | 85% of 30, 70% of 20 control | 93.3%, 100% | sign-off, commit 3e599b4 |
| outline | 2:1 at 48% starting utilization | 312.12 x 156.06 um die, core inset 1.08 um, 46.9% at floorplan | r09, `runs/rtl_freeze.rst` |
| size | about 48,000 placed instances (first estimate); about 75,000 as corrected in the specification from the measured synthesis and the buses' buffering | 56,250 cells synthesized; 75,694 placed instances after global route in r38, 7,559 of them hold buffers from the tree stage, and 79,859 in its final database after 4,165 buffers from its routed ECO (4,031 hold, 134 slew); r35 had 76,465 after global route and 494 ECO buffers, r23 80,197 in its final database | r38, r35 |
| final netlist | equal to the RTL | equivalence with the synthesized netlist and the RTL proved on the netlist as the flow writes it | sign-off, r38; r23 |
| routing | signals M2 to M7, no overflow | global route after the tree without overflow (pair channels of 34 um, a blocked gap of 14 um, M6 at all its tracks, M2 and M4 at 0.20); r23 had 1,086 | r38, r35 (first in r29) |
| detailed routing | no violation | 0 router violations after 10 iterations in r38, with the macro grid's straps also moved off the pin edges (r35: 14 iterations; r29 stalled at 86), and 0 again in r38's routed ECO, which routes the whole block again (r36's had held 5 violations at the macro grid's pads by the pin edge); in sign-off, r23's 367 router violations, 82 shorts and 7 failing DRC deck items stand until a later run is signed off | r38, r36; sign-off r23 |
| clk_core after the tree | port registers within 30 ps of the mean | r38: 223 port registers outside the window at SS and 212 at FF, 220 of them l2_st_data registers up to +34.8 ps late behind the store port's output clock gate (own check, tree database); r35: all 3,847 within 30 ps at SS and FF; sign-off port skew 87.6 ps against 50 ps in r23 | r38, r35; sign-off r23 |
| macro clock pins | about 50 ps ahead of the registers | 577.7 to 591.4 ps against a target of 582.2 ps at SS (tree stage, placement parasitics) | r23 |
| setup at SS | no negative slack | r38: +9.5 ps at global route after repair, -75.3 ps extracted before the routed ECO (TNS -1.08 ns), and -275.2 ps after it (TNS -314.6 ns), since a few select nets of wide fan-out that the ECO routed again took detours; r35: -48.6 ps before its ECO; sign-off: -78.1 ps (126 endpoints, -2.16 ns) and output setup -48.1 ps in r23 | r38, r35; sign-off r23 |
| hold at SS and FF | no negative slack | r38, extracted before the routed ECO: -42.9 ps at SS, -43.4 ps at FF (TNS -10.37 ns); after it, with 4,031 hold buffers, +6.8 ps at SS and -7.2 ps at FF (TNS -26 ps) (r35: -25.1 ps at FF before its ECO); sign-off: -45.3 ps at SS (17 endpoints), -63.8 ps at FF (1,003 endpoints) in r23 | r38, r35; sign-off r23 |
| power | under the power virus | 132.9 mW (r23: 134.9 mW, 79.3 mW of it in the macros with the specification's 7.0 mW for each); estimate: typical-only macro views | r38, sign-off; r23 |
| static IR drop | 2.4% per rail at sign-off power (3% at 1.25 times the power-virus power) | VDD 1.96% (13.7 mV over u_array0.u_sram0), VSS 1.94% (13.6 mV over u_array2.u_sram1): both pass, 2.45% and 2.42% scaled to 1.25 times against 3%, with six macro-grid pairs over each macro; every hot-spot class within the grid's 2.1% share (estimate: typical-only macro views); r23 had 2.07% and 1.88%, r19 VDD 4.17% before the grid fix | r38, sign-off, `runs/images/r38_VDD_ir.png`; r23 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | r38; r23 |
| utilization | 48% at the start | 46.9% at floorplan, 52.85% in the final database with taps (r23 52.95%) | r09, r38 |
| scan | chains of at most 500 flops | 40 chains of at most 440 flops, shifted through in simulation on the final netlist (r38: by hand with the recipe of commit 0a6bfb7, since `make signoff`'s scan-sim did not find the synchronizer list in the eco variant) | r38, r23 |
| sign-off | SIGNOFF PASS | not signed off. r38's whole run inside `make signoff` (26 minutes at -j 14) ended SIGNOFF FAIL only on the pending rows of routing, drc and lvs, which now pass and are removed; slack, clocks and electrical stay open in `signoff/pending` with r38's figures; 21 checks passed | r38 |

## Status

Closed:

- the specification (`doc/spec.rst`), the interface note (`doc/interface.rst`) and the design review table (`doc/design_review.rst`);
- the full-size RTL, frozen, with the self-checking bench, its reference model and the two Murphi models;
- constraints for the func and shift modes, the ORFS flow with the project's hooks, and CI with coverage, mutants and the scan shift simulation of the placed netlist;
- the floorplan's data flow: the crossbar merges each bus by macro column (r14), and the port registers of the north and south buses sit on the macro rows' inner edges (r17);
- the macro grid's via stacks keep two rows of cuts, which freed M6 over the macros: global-route overflow 1,143 (r19) against 7,475 (r17), and 315 detailed-route violations after nine iterations against 15,753 after four;
- a first clean `make signoff` (r19, commit cafacb6) to GDS, the whole sign-off in both modes and the project's own checks, with one scripted net-name ECO on the routed database (`scripts/eco_port_net_names.tcl`);
- a second clean `make signoff` (r23, commit 8ff010e) with the core grid that no longer leaves out the macro halo, the macro clock taps of DR6, setup repair at the tree to a 60 ps margin, and clk_core's ungated registers on eight regional branches with the reset synchronizers: static IR drop passes on both rails (VDD 2.07%, VSS 1.88%, estimate), the final netlist equals the RTL without an ECO, aclk's port skew passes, and setup at SS improved from -118.8 to -78.1 ps (`runs/records/r23_regional_branches.rst`);
- allowed structure findings of the AXI4-Lite slave and the reset port's crossings are listed with their reasons, and both checks pass;
- CI in two lanes side by side, the function checks beside synthesis and placement: 10 minutes 8 seconds for `.ci/run` on a fresh clone of commit d868d4f with an empty HOME, `NUM_CORES=4` and `FUNCTION_CORES=2` (15 minutes 54 seconds on commit 306ab9e, against 22 minutes 51 seconds for the serial order, `runs/records/ci_parallel.rst`);
- the specification's planned size, corrected from the measured synthesis and the buses' buffering to about 75,000 placed instances;
- a global route after the tree without overflow, for the first time at full size (r29: pair channels of 34 um, a blocked gap of 14 um, M6 at all its tracks; `runs/records/r29_r32_closure.rst`);
- a detailed route without violations at full size (r35, 14 iterations): the core grid's M5 pairs stand off the macros' pin edges, where 85 of r29's last 87 violations lay, and the floorplan check judges that clearance (`runs/records/r35_pin_edges_clock_layers.rst`);
- a clock tree whose port registers all lie within 30 ps of clk_core's mean at SS and FF (r35, own check on the tree database): each macro clock pin is buffered before the branch rounds, and the tree stage's hold buffers fell to 8,438 (r29 10,672, r23 11,787), 5,383 of them on the port inputs' minimum delay of 0;
- the routed ECO routes the whole block again from its guides after its repair, and the macro grid's straps stand 2.97 um inside the macros' pin edges, where r36's ECO route had held its last five violations against their M6 pads: r38's detailed route ended clean after 10 iterations (`runs/records/r36_r38_eco_reroute_macro_grid.rst`);
- routing, DRC and the GDS's connectivity pass in sign-off at full size for the first time, and the static drop passes with the moved macro grid (r38: VDD 1.96%, VSS 1.94%);
- `make views` and its read-back, the integration note (`doc/integration.rst`) and the open risks note (`doc/risks.rst`).

Open:

- sign-off: r38 (commit bc1cbe7, `make signoff` from a clean clone) leaves slack, clocks and electrical open (`runs/records/r36_r38_eco_reroute_macro_grid.rst`); `runs/signoff.csv` is r38's record;
- r38's tree left 220 l2_st_data registers up to 34.8 ps late at SS behind the store port's output clock gate, against the 30 ps window; with the balance's steps rounded (commit 89810bb) the same tree stage put all 3,850 port registers within 30 ps at SS and FF (r38t), which has not yet run through routing;
- timing: r38's routed ECO brought hold at FF from -43.4 ps to -7.2 ps, but setup at SS fell from -75.3 ps to -275.2 ps: 46 nets that it routed again came out more than 5 fF heavier, 12 by more than 20 fF, on detours of the incremental global route that the repair, judging its changes on placement estimates, did not see; probes (r38e) traced the detours to the changed nets' wires being removed ahead of the incremental route's end, which commit d78b71f no longer does; no ECO has run with it yet;
- electrical: the worst slew (1.245 ns at SS) is on the loads of test_mode, a port net of 73.4 fF with no input buffer, since the flow's port buffering leaves out inputs held by case analysis; the others are mostly on the ECO's detoured nets;
- hold after the routed ECO: -13.9 ps at FF in sign-off on 313 endpoints (me_res_data[227] worst), against -7.2 ps on the ECO's own extraction: its 10 ps margin does not cover sign-off's derates;
- the clock tree's leaf nets still run on M2 and M3, since the global router applies the clock layers (M4 to M7) only to nets that drive no register, while the tree stage judges every clock wire at M5's resistance; r35's worst hold at global route (-40.6 ps at FF) is on such a leaf, and r38 had 1,476 hold misses at global route;
- hand-off views: `make views` writes them, and its read-back of the LEF agrees with the database, but the timing models' arcs to the outputs hold the late arrival only, so their output hold is up to 79 ps better than the block's (r29's tree database, `signoff/pending`);
- release 1.0 is not tagged, since no release run from a clean checkout of one commit has reached sign-off.

`signoff` is the project's sign-off, and only SIGNOFF PASS counts as signed off. Where it could not judge something, the item stays in `signoff/pending`.

## Using the repository

The tools are those installed on the machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus and KLayout, and the `signoff` command, which is the project's sign-off and is needed for every check below. `make model` also needs the Murphi model checker (`apt-get install rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`), in two lanes side by side: `signoff run` on lock, design and bench, on coverage and on mutants, then the four-state reset simulation of the synthesized netlist, on `FUNCTION_CORES` (2); the flow through global placement, `signoff run --early` on the placed database, the project's floorplan, placement and cell checks and the scan shift simulation of the placed netlist, on `NUM_CORES`. Each part's log and verdict go to `build/ci`, and the target fails if any part failed or could not run. With `NUM_CORES=5` on a shared machine it took 13 minutes 43 seconds, against 22 minutes 51 seconds for the serial order (`runs/records/ci_parallel.rst`) |
| `make bench`, `make coverage`, `make mutants` | the function checks of `signoff run`, one group each, each in its own folder under `build/signoff` |
| `make model` | the two Murphi models of the tile protocol and the pipeline (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | flow stages; each keeps its database under `build/flow` and is redone only when the content of its inputs changes; `eco` repairs the routed database against extracted parasitics and writes it to the flow variant `eco`, where `finish` makes the final database and GDS |
| `make scan-sim`, `reset-x`, `check-clock`, `check-cells`, `bump-sources`, `ir-map` | the project's own checks: scan shift through every chain, no unknown control output after reset, clock arrival at the port registers, utilization and SLVT share, the bump points for `[power]`, and each rail's IR map with its hot spots from the sign-off run's voltage files |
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
| doc/ | specification, interface, design review, verification plan |
| runs/ | table of runs and a record of each run that decided something |
