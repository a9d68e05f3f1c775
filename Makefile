SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 8
export TMPDIR := /tmp
PYTHON_EXE ?= python3

CONFIG := signoff/kewanee_trf.toml
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk
RESULTS := build/flow/results/asap7/kewanee_trf/base
# The routed ECO writes its database as 5_route.odb of the flow variant eco, the timing ECO on it as 5_route.odb of
# the flow variant teco, the patch ECO on that in the variant patch, the swap ECO on that in the variant final, and
# finish runs in final.
ECO_FIRST := build/flow/results/asap7/kewanee_trf/eco
ECO_FIRST_LOGS := build/flow/logs/asap7/kewanee_trf/eco
TECO := build/flow/results/asap7/kewanee_trf/teco
TECO_LOGS := build/flow/logs/asap7/kewanee_trf/teco
PATCH := build/flow/results/asap7/kewanee_trf/patch
PATCH_LOGS := build/flow/logs/asap7/kewanee_trf/patch
FINAL := build/flow/results/asap7/kewanee_trf/final
FINAL_LOGS := build/flow/logs/asap7/kewanee_trf/final

# A recipe that fails leaves no target behind, so a half-written ECO database is never taken as done.
.DELETE_ON_ERROR:

.PHONY: all help ci test bench mutants coverage model synth floorplan place place_gp grt cts route eco timing_eco patch_eco swap_eco finish \
        early check-floorplan check-placed check-cells check-clock check-clock-grt check-clock-final check-crossings bump-sources scan-placed scan-sim reset-x ir-map signoff \
        views view-files check-views clean-flow restore

all: place

help:
	@echo "make ci          what CI runs, in two lanes side by side: lock, design, bench, coverage, mutants and the reset"
	@echo "                 simulation on FUNCTION_CORES; flow to global placement, early sign-off, own checks and the"
	@echo "                 scan shift simulation of the placed netlist on NUM_CORES; logs and verdicts in build/ci"
	@echo "make bench       signoff --only lock,design,bench"
	@echo "make model       Murphi protocol models (rumur)"
	@echo "make synth | floorplan | place_gp | place | grt | cts | route | eco | timing_eco | patch_eco | swap_eco | finish"
	@echo "make scan-sim    scan shift simulation through every chain of the final netlist"
	@echo "make reset-x     four-state simulation of the control outputs after reset (Icarus, synthesized netlist)"
	@echo "make ir-map      IR maps and hot spots of each rail from the last sign-off run's voltage files"
	@echo "make check-crossings  setup and hold slack between aclk and clk_core at SS and FF, final database"
	@echo "make views       hand-off views of the final database in build/views, read back against the database"
	@echo "make signoff     every stage from a clean checkout, then the whole sign-off and the own checks"

# FUNCTION
bench:
	signoff run $(CONFIG) -j $(NUM_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(NUM_CORES) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(NUM_CORES) --only coverage --out build/signoff/coverage

model:
	bash model/murphi/run.sh

# FLOW STAGES
restore:
	python3 scripts/stage_cache.py restore

synth: restore
	$(ORFS) synth
	python3 scripts/stage_cache.py save synth

floorplan: synth
	$(ORFS) floorplan
	python3 scripts/stage_cache.py save floorplan

place_gp: floorplan
	$(ORFS) $(CURDIR)/$(RESULTS)/3_3_place_gp.odb
	python3 scripts/stage_cache.py save place

place: floorplan
	$(ORFS) place
	python3 scripts/stage_cache.py save place

cts: place
	$(ORFS) cts
	python3 scripts/stage_cache.py save cts

grt: cts
	$(ORFS) $(CURDIR)/$(RESULTS)/5_1_grt.odb
	python3 scripts/stage_cache.py save grt

route: grt
	$(ORFS) route
	python3 scripts/stage_cache.py save route

# A copy made with ECO=0 leaves a mark in the variant. A run with the ECO removes a variant that holds the mark, and a
# run with ECO=0 one that lacks it, so neither takes the other's results by their dates or stamps.
eco: route
	if [ $(if $(filter 0,$(ECO)),!) -e $(FINAL)/5_route.no_eco ]; then \
	  rm -rf $(ECO_FIRST) $(ECO_FIRST_LOGS) $(TECO) $(TECO_LOGS) $(PATCH) $(PATCH_LOGS) $(FINAL) $(FINAL_LOGS); fi
ifneq ($(ECO),0)
	$(MAKE) --no-print-directory $(ECO_FIRST)/5_route.odb
endif
	python3 scripts/stage_cache.py save eco

timing_eco: eco
ifneq ($(ECO),0)
	$(MAKE) --no-print-directory $(TECO)/5_route.odb
endif
	python3 scripts/stage_cache.py save timing_eco

patch_eco: timing_eco
ifneq ($(ECO),0)
	$(MAKE) --no-print-directory -j 6 $(PATCH)/5_route.odb
endif
	python3 scripts/stage_cache.py save patch_eco

swap_eco: patch_eco
	$(MAKE) --no-print-directory $(FINAL)/5_route.odb
	python3 scripts/stage_cache.py save swap_eco

finish: swap_eco
	$(MAKE) --no-print-directory $(FINAL_LOGS)/6_report.log
	python3 scripts/stage_cache.py save finish

# ROUTED ECO, TIMING ECO AND PATCH ECO
# Extraction before and after each round runs in sessions of its own (see flow/eco_extract.tcl). The timing ECO
# (flow/timing_eco.tcl) swaps threshold flavours on the extraction of the routed ECO's database, without routing. The
# patch ECO (flow/patch_eco.tcl) removes the hold buffers that the timing ECO's extraction shows unneeded at every
# corner and mode, splits the wires over the slew limit, clocks registers that miss setup later where they have room,
# and routes the whole block again from its guides. The swap ECO (flow/swap_eco.tcl) then swaps threshold flavours on
# the patch ECO's extraction, for setup and slew, without routing.
# ECO=0 takes the flow's routed database to finish as it is, without any round (run r46e: the ECO's whole-block
# route was at 16,430 violations after nine iterations of about ten minutes each and was stopped).
ECO ?= 1
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2)
ifeq ($(ECO),0)
$(FINAL)/5_route.odb: $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	mkdir -p $(FINAL)
	cp $(RESULTS)/5_route.sdc $(FINAL)/5_route.sdc
	cp $(RESULTS)/5_route.odb $(FINAL)/5_route.odb
	touch $(FINAL)/5_route.no_eco
else
$(ECO_FIRST)/5_route.odb: $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/eco.tcl flow/eco_extract.tcl \
  flow/eco_load.tcl
	mkdir -p $(ECO_FIRST)
	$(call ECO_RUN,eco_extract,5_4_eco_before) ECO_TAG=before ECO_SPEF=$(CURDIR)/$(ECO_FIRST)/5_4_eco_before.spef
	$(call ECO_RUN,eco,5_4_eco) ECO_SPEF=$(CURDIR)/$(ECO_FIRST)/5_4_eco_before.spef \
	  ECO_RESULTS_DIR=$(CURDIR)/$(ECO_FIRST)
	$(call ECO_RUN,eco_extract,5_4_eco_after) FLOW_VARIANT=eco ECO_TAG=after \
	  ECO_SPEF=$(CURDIR)/$(ECO_FIRST)/5_4_eco_after.spef

# The clock arrival check on the routed ECO's database gives the timing ECO each port register's offset; it fails
# where registers lie outside its window, and the timing ECO stops on a missing or unread report.
$(TECO)/5_route.odb: $(ECO_FIRST)/5_route.odb flow/timing_eco.tcl flow/eco_extract.tcl flow/eco_load.tcl \
  scripts/check_clock_arrival.tcl
	mkdir -p $(TECO)
	rm -f $(TECO)/5_5_clock_arrival_SS.txt
	-CTS_ODB=$(ECO_FIRST)/5_route.odb SPEF=$(ECO_FIRST)/5_4_eco_after.spef CORNER=SS \
	  REPORT=$(TECO)/5_5_clock_arrival_SS.txt openroad -exit -no_init -threads $(NUM_CORES) \
	  scripts/check_clock_arrival.tcl > $(TECO)/5_5_clock_arrival_SS.log 2>&1
	$(call ECO_RUN,timing_eco,5_5_timing_eco) FLOW_VARIANT=eco ECO_SPEF=$(CURDIR)/$(ECO_FIRST)/5_4_eco_after.spef \
	  ECO_RESULTS_DIR=$(CURDIR)/$(TECO) CLOCK_ARRIVAL_REPORT=$(CURDIR)/$(TECO)/5_5_clock_arrival_SS.txt
	$(call ECO_RUN,eco_extract,5_5_timing_eco_after) FLOW_VARIANT=teco ECO_TAG=after_timing \
	  ECO_SPEF=$(CURDIR)/$(TECO)/5_5_timing_eco_after.spef

# The hold buffers' slack and delay are read in six sessions of two threads, one for each corner and mode, as sign-off
# times them; the patch ECO chooses from these tables. patch_eco builds them six at a time.
PATCH_HOLD_TABLES := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(PATCH)/5_6_hold_$(mode)-$(corner).tsv))
$(PATCH)/5_6_hold_%.tsv: $(TECO)/5_route.odb scripts/hold_buffer_slack.tcl scripts/corner_liberty.tcl
	mkdir -p $(PATCH)
	ODB=$(TECO)/5_route.odb SPEF=$(TECO)/5_5_timing_eco_after.spef MODE=$(word 1,$(subst -, ,$*)) \
	  CORNER=$(word 2,$(subst -, ,$*)) REPORT=$@.part openroad -exit -no_init -threads 2 \
	  scripts/hold_buffer_slack.tcl > $(PATCH)/5_6_hold_$*.log 2>&1
	mv $@.part $@

$(PATCH)/5_route.odb: $(TECO)/5_route.odb flow/patch_eco.tcl flow/patch_eco_nets.txt flow/eco_extract.tcl \
  flow/eco_load.tcl scripts/select_hold_buffers.py $(PATCH_HOLD_TABLES)
	mkdir -p $(PATCH)
	$(call ECO_RUN,patch_eco,5_6_patch_eco) FLOW_VARIANT=teco ECO_SPEF=$(CURDIR)/$(TECO)/5_5_timing_eco_after.spef \
	  ECO_RESULTS_DIR=$(CURDIR)/$(PATCH) HOLD_TABLES="$(addprefix $(CURDIR)/,$(PATCH_HOLD_TABLES))" \
	  HOLD_SELECT=$(CURDIR)/scripts/select_hold_buffers.py PATCH_NETS=$(CURDIR)/flow/patch_eco_nets.txt
	$(call ECO_RUN,eco_extract,5_6_patch_eco_after) FLOW_VARIANT=patch ECO_TAG=after_patch \
	  ECO_SPEF=$(CURDIR)/$(PATCH)/5_6_patch_eco_after.spef

$(FINAL)/5_route.odb: $(PATCH)/5_route.odb flow/swap_eco.tcl flow/eco_extract.tcl flow/eco_load.tcl
	mkdir -p $(FINAL)
	$(call ECO_RUN,swap_eco,5_7_swap_eco) FLOW_VARIANT=patch ECO_SPEF=$(CURDIR)/$(PATCH)/5_6_patch_eco_after.spef \
	  ECO_RESULTS_DIR=$(CURDIR)/$(FINAL)
	$(call ECO_RUN,eco_extract,5_7_swap_eco_after) FLOW_VARIANT=final ECO_TAG=after_swap \
	  ECO_SPEF=$(CURDIR)/$(FINAL)/5_7_swap_eco_after.spef
endif

# The variant holds no earlier stage, so finish's steps are called by name rather than through its target.
$(FINAL_LOGS)/6_report.log: $(FINAL)/5_route.odb
	$(ORFS) FLOW_VARIANT=final do-finish do-gds

clean-flow:
	rm -rf build/flow

# CHECKS ON THE PLACED DESIGN
# CI builds each stage once in its flow lane and calls the checks with these prerequisites left empty.
SYNTH_STAGE ?= synth
PLACED_STAGE ?= place_gp

early: $(PLACED_STAGE)
	signoff run $(CONFIG) -j $(NUM_CORES) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

check-placed: $(PLACED_STAGE)
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/check_placed.tcl

check-floorplan: $(PLACED_STAGE)
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# CELLS, CLOCK ARRIVAL AND BUMPS
check-cells: $(PLACED_STAGE)
	ODB=$(RESULTS)/2_floorplan.odb STAGE=floorplan openroad -exit -no_init -threads $(NUM_CORES) scripts/check_cells.tcl
	ODB=$(RESULTS)/3_3_place_gp.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/check_cells.tcl

check-clock: cts
	status=0; \
	for corner in SS FF; do \
	  CTS_ODB=$(RESULTS)/4_cts.odb CORNER=$$corner REPORT=build/flow/clock_arrival_$$corner.txt \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/check_clock_arrival.tcl || status=1; \
	done; \
	exit $$status

# The same check on the global route's parasitics, where the routed tree's arrivals are first seen
check-clock-grt: grt
	status=0; \
	for corner in SS FF; do \
	  CTS_ODB=$(RESULTS)/5_1_grt.odb GLOBAL_ROUTE=1 CORNER=$$corner REPORT=build/flow/clock_arrival_grt_$$corner.txt \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/check_clock_arrival.tcl || status=1; \
	done; \
	exit $$status

# The same check on the final database with the flow's final extraction: the tree stage judges the arrivals on the
# placement estimate, which read every port register within 30 ps on r42's tree while the extraction of its routed
# database spread clk_core over 158 ps at SS (runs/records/r43_release_run.rst).
check-clock-final: finish
	status=0; \
	for corner in SS FF; do \
	  CTS_ODB=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef CORNER=$$corner \
	    REPORT=build/flow/clock_arrival_final_$$corner.txt \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/check_clock_arrival.tcl || status=1; \
	done; \
	exit $$status

# Worst setup and hold slack between aclk and clk_core, each way, with the allowed skew of the constraints.
check-crossings: finish
	status=0; \
	for corner in SS FF; do \
	  ODB=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef CORNER=$$corner \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/report_crossings.tcl 2>&1 \
	    | tee build/flow/crossings_final_$$corner.txt || status=1; \
	done; \
	exit $$status

# The output goes under [power] in signoff/kewanee_trf.toml.
bump-sources: floorplan
	GRID_ODB=$(RESULTS)/2_floorplan.odb OUT=build/flow/bump_sources.toml \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/bump_sources.tcl

# SCAN AND RESET SIMULATIONS
scan-placed: $(PLACED_STAGE)
	ODB=$(RESULTS)/3_3_place_gp.odb scripts/scan_shift_sim.sh

# The final netlist is in the flow variant final, and the list of reset synchronizers stays with synthesis in base.
scan-sim: finish
	NETLIST=$(FINAL)/6_final.v STITCH_REPORT=build/flow/reports/asap7/kewanee_trf/base/scan_chains_ordered.txt \
	  SYNC_LIST=$(RESULTS)/reset_sync_instances.txt scripts/scan_shift_sim.sh

reset-x: $(SYNTH_STAGE)
	NETLIST=$(RESULTS)/1_2_yosys.v scripts/reset_x_sim.sh

# IR MAPS
# Drawn from the voltage files of the last whole sign-off run, which must have run on the final database.
IR_DIR := build/ir
ir-map:
	mkdir -p $(IR_DIR)
	ODB=$(FINAL)/6_final.odb OUT=$(IR_DIR)/kewanee_trf.def openroad -exit -no_init -threads $(NUM_CORES) scripts/write_def.tcl
	for net in VDD VSS; do \
	  $(PYTHON_EXE) scripts/ir_map.py --csv build/signoff/kewanee_trf/ir/$$net.voltage.csv --net $$net --supply 0.70 \
	    --def $(IR_DIR)/kewanee_trf.def --out $(IR_DIR)/$${net}_ir.png --report $(IR_DIR)/$${net}_hotspots.txt; \
	done

# HAND-OFF VIEWS
# view-files and check-views write and read back the views of any database named as VIEWS_ODB, without the flow.
VIEWS := build/views
VIEWS_ODB ?= $(FINAL)/6_final.odb
VIEW_CORNERS := SS TT FF
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

views: finish
	mkdir -p $(VIEWS)
	cp $(FINAL)/6_final.gds $(VIEWS)/kewanee_trf.gds
	cp $(FINAL)/6_final.v $(VIEWS)/kewanee_trf.v
	$(MAKE) --no-print-directory view-files check-views VIEWS_ODB=$(FINAL)/6_final.odb

view-files:
	rm -rf $(VIEWS)/work $(VIEWS)/*.lef $(VIEWS)/*.lib $(VIEWS)/*.spef $(VIEWS)/*.sdc
	mkdir -p $(VIEWS)/work
	ODB=$(VIEWS_ODB) OUT=$(VIEWS)/kewanee_trf.lef $(OPENROAD) scripts/write_abstract.tcl 2>&1 \
	  | tee $(VIEWS)/work/write_abstract.log
	tclsh scripts/view_sdc.tcl constraints/kewanee_trf_func.sdc $(VIEWS)/work/kewanee_trf_func_view.sdc
	for corner in $(VIEW_CORNERS); do \
	  ODB=$(VIEWS_ODB) CORNER=$$corner SDC=$(VIEWS)/work/kewanee_trf_func_view.sdc OUT=$(VIEWS) \
	    $(OPENROAD) scripts/write_timing_views.tcl 2>&1 | tee $(VIEWS)/work/write_timing_views_$$corner.log; \
	done
	for mode in func shift; do \
	  ODB=$(VIEWS_ODB) MODE=$$mode SDC=constraints/kewanee_trf_$$mode.sdc OUT=$(VIEWS)/kewanee_trf_$$mode.sdc \
	    SPEF=$$(ls $(VIEWS)/kewanee_trf_SS.spef 2>/dev/null || true) \
	    $(OPENROAD) scripts/write_mode_sdc.tcl 2>&1 | tee $(VIEWS)/work/write_mode_sdc_$$mode.log; \
	done

check-views:
	status=0; \
	VIEWS=$(VIEWS) $(OPENROAD) scripts/check_lef_access.tcl 2>&1 | tee $(VIEWS)/work/check_lef_access.log || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  ODB=$(VIEWS_ODB) CORNER=$$corner VIEWS=$(VIEWS) $(OPENROAD) scripts/view_reference.tcl 2>&1 \
	    | tee $(VIEWS)/work/view_reference_$$corner.log || status=1; \
	  VIEWS=$(VIEWS) CORNER=$$corner $(OPENROAD) scripts/check_views.tcl 2>&1 \
	    | tee $(VIEWS)/work/check_views_$$corner.log || status=1; \
	done; \
	exit $$status


# CI
# Two lanes run side by side under make -j2, each a chain of parts. The function lane takes FUNCTION_CORES and the
# flow lane NUM_CORES. A part keeps its log and verdict in build/ci and never stops its lane, and the summary fails
# the target if any part failed or could not run.
CI_LOGS := build/ci
FUNCTION_CORES ?= 2
CI_FUNCTION := bench coverage mutants reset-x
CI_FLOW := synth floorplan place_gp early check-placed check-floorplan check-cells scan-placed
.PHONY: $(addprefix ci-,$(CI_FUNCTION) $(CI_FLOW))
CI_PART = scripts/ci_part.sh $(CI_LOGS) $(@:ci-%=%)
CI_MAKE := $(MAKE) --no-print-directory -j1

# The simulations' scratch folders must lie outside the repository, and apart from those of other clones.
CI_WORK := $(TMPDIR)/kewanee_trf_ci$(subst /,_,$(CURDIR))

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	status=0; \
	$(MAKE) --no-print-directory -j2 $(addprefix ci-,$(CI_FUNCTION) $(CI_FLOW)) || status=1; \
	scripts/ci_summary.sh $(CI_LOGS) $(CI_FUNCTION) $(CI_FLOW) || status=1; \
	exit $$status

# FUNCTION LANE
ci-bench:
	$(CI_PART) - $(CI_MAKE) bench NUM_CORES=$(FUNCTION_CORES)

ci-coverage: ci-bench
	$(CI_PART) - $(CI_MAKE) coverage NUM_CORES=$(FUNCTION_CORES)

ci-mutants: ci-coverage
	$(CI_PART) - $(CI_MAKE) mutants NUM_CORES=$(FUNCTION_CORES)

ci-reset-x: ci-mutants ci-synth
	$(CI_PART) synth env RESET_X_WORK=$(CI_WORK)/reset_x $(CI_MAKE) reset-x SYNTH_STAGE=

# FLOW LANE
ci-synth:
	$(CI_PART) - $(CI_MAKE) synth

ci-floorplan: ci-synth
	$(CI_PART) synth $(CI_MAKE) floorplan

ci-place_gp: ci-floorplan
	$(CI_PART) floorplan $(CI_MAKE) place_gp

ci-early: ci-place_gp
	$(CI_PART) place_gp $(CI_MAKE) early PLACED_STAGE=

ci-check-placed: ci-early
	$(CI_PART) place_gp $(CI_MAKE) check-placed PLACED_STAGE=

ci-check-floorplan: ci-check-placed
	$(CI_PART) place_gp $(CI_MAKE) check-floorplan PLACED_STAGE=

ci-check-cells: ci-check-floorplan
	$(CI_PART) place_gp $(CI_MAKE) check-cells PLACED_STAGE=

ci-scan-placed: ci-check-cells
	$(CI_PART) place_gp env SCAN_SIM_WORK=$(CI_WORK)/scan_sim $(CI_MAKE) scan-placed PLACED_STAGE=

# SIGN-OFF
# Every check runs, and the target fails at the end if any of them failed.
signoff: finish
	status=0; \
	signoff run $(CONFIG) -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory ir-map || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory check-clock || status=1; \
	$(MAKE) --no-print-directory check-clock-final || status=1; \
	$(MAKE) --no-print-directory check-crossings || status=1; \
	ODB=$(FINAL)/6_final.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/check_cells.tcl || status=1; \
	exit $$status
