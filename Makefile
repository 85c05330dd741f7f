# FRE build: model cases, bench, implementation flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include checks/checks.mk

SIGNOFF_THREADS := 6
CI_OUT := build/ci

.PHONY: help model-check function-tile function-top early-tile early-top ci ci-function ci-flow

help:
	@echo "targets: ci model-check function-tile function-top flow-place check-floorplan checks checks-negative early-tile early-top"

# Reference model and its generated cases
model-check:
	python3 model/test_fre_model.py
	python3 model/gen_cases.py --check

# Lock, design, bench and mutants of each level
function-tile:
	signoff run signoff/fre_tile.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fre_tile_function

function-top:
	signoff run signoff/fre_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fre_top_function

# Constraints and taps before routing: the tile on its placed database, the top on its netlist
early-tile: $(TILE)/3_2_scan_stitch.odb
	signoff run signoff/fre_tile.toml -j $(SIGNOFF_THREADS) --early $< --out $(CI_OUT)/fre_tile_early

early-top: $(TOP)/1_synth.v $(TILE)/fre_tile.lef $(TILE)/fre_tile_tt.lib $(TILE)/fre_tile_ff.lib
	signoff run signoff/fre_top.toml -j $(SIGNOFF_THREADS) --early $< --out $(CI_OUT)/fre_top_early

# CI: the function checks beside the flow, each with its own cores
ci-function: model-check check-fourstate
	$(MAKE) --no-print-directory function-tile
	$(MAKE) --no-print-directory function-top

ci-flow:
	$(MAKE) --no-print-directory ci-tile-place
	$(MAKE) --no-print-directory early-tile
	$(MAKE) --no-print-directory early-top

ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow

# Layout pictures of the placed levels, committed under doc/
.PHONY: pictures
pictures: $(TILE)/3_place.odb $(TOP)/3_place.odb
	$(PYTHON_EXE) scripts/layout_picture.py --db $(TILE)/3_place.odb --out doc/fre_tile_placed.png --width 600
	$(PYTHON_EXE) scripts/layout_picture.py --db $(TOP)/3_place.odb --out doc/fre_top_placed.png --width 900 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE)/fre_tile.lef
