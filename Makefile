SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 8
export TMPDIR := /tmp

CONFIG := signoff/kewanee_trf.toml
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk
RESULTS := build/flow/results/asap7/kewanee_trf/base

.PHONY: all help ci test bench mutants coverage model synth floorplan place place_gp grt cts route finish \
        early check-floorplan check-placed signoff clean-flow restore

all: place

help:
	@echo "make ci          what CI runs: lock, design, bench, mutants, flow to global placement, early sign-off, own checks"
	@echo "make bench       signoff --only lock,design,bench"
	@echo "make model       Murphi protocol models (rumur)"
	@echo "make synth | floorplan | place_gp | place | grt | cts | route | finish"
	@echo "make signoff     every stage from a clean checkout, then the whole sign-off"

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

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

finish: route
	$(ORFS) finish
	python3 scripts/stage_cache.py save finish

clean-flow:
	rm -rf build/flow

# CHECKS ON THE PLACED DESIGN
early: place_gp
	signoff run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb

check-placed: place_gp
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/check_placed.tcl

check-floorplan: place_gp
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# CI AND SIGN-OFF
ci: bench mutants early check-placed check-floorplan

signoff: finish
	signoff run $(CONFIG)
