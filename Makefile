# FRE build: model cases, bench, implementation flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include checks/checks.mk

SIGNOFF_THREADS := 6
CI_OUT := build/ci

.PHONY: help model-check function-tile function-top early-tile early-top ci ci-function ci-flow

help:
	@echo "targets: signoff views views-commit ci model-check function-tile function-top flow-place check-floorplan checks checks-negative early-tile early-top"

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

# The top's netlist is checked against the placed tile's views, so that CI need not route the tile.
early-top: $(TOP)/1_synth.v $(TILE)/fre_tile_place.lef $(TILE)/fre_tile_place_ss.lib $(TILE)/fre_tile_place_tt.lib \
  $(TILE)/fre_tile_place_ff.lib signoff/fre_top.toml
	mkdir -p $(CI_OUT)
	sed -e 's|build/fre_tile/fre_tile\.lef|build/fre_tile/fre_tile_place.lef|' \
	  -e 's|build/fre_tile/fre_tile_\([a-z]*\)\.lib|build/fre_tile/fre_tile_place_\1.lib|g' \
	  signoff/fre_top.toml > $(CI_OUT)/fre_top.toml
	grep -c fre_tile_place $(CI_OUT)/fre_top.toml | grep -qx 2
	signoff run $(CI_OUT)/fre_top.toml -j $(SIGNOFF_THREADS) --early $< --out $(CI_OUT)/fre_top_early

# CI: the function checks beside the flow, each with its own cores
ci-function: model-check check-fourstate check-kit-rules-negative
	$(MAKE) --no-print-directory function-tile
	$(MAKE) --no-print-directory function-top

ci-flow:
	$(MAKE) --no-print-directory ci-tile-place
	$(MAKE) --no-print-directory early-tile
	$(MAKE) --no-print-directory early-top
	$(MAKE) --no-print-directory ci-top-place

ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow

# Layout pictures of the placed levels with their spare groups in red, committed under doc/
.PHONY: pictures
pictures: $(TILE)/3_place.odb $(TOP)/3_place.odb
	$(PYTHON_EXE) scripts/layout_picture.py --db $(TILE)/3_place.odb --out doc/fre_tile_placed.png --width 600 \
	  --mark 'spare_*'
	$(PYTHON_EXE) scripts/layout_picture.py --db $(TOP)/3_place.odb --out doc/fre_top_placed.png --width 900 \
	  --mark 'spare_*' --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE)/fre_tile.lef

# Picture of the routed top, committed under doc/
.PHONY: picture-routed
picture-routed: $(TOP)/6_final.odb
	$(PYTHON_EXE) scripts/layout_picture.py --db $(TOP)/6_final.odb --out doc/fre_top_routed.png --width 900 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE)/fre_tile.lef

# Sign-off: both levels from their sources to GDS and the hand-off views, the command at the
# tile and then at the top (whose levels check reads the tile's run), and our own checks.
# Each level's run goes ahead whatever the other's verdict, since a failed tile run still leaves
# the report that the top's run reads. The verdicts are judged at the end, so run it with -k.
SIGNOFF_RUN := build/signoff
.PHONY: signoff signoff-tile signoff-top own-checks

$(SIGNOFF_RUN)/fre_tile/verdict: $(TILE)/6_final.odb $(TILE)/6_final.gds tile-final-report
	mkdir -p $(@D)
	signoff run signoff/fre_tile.toml -j $(SIGNOFF_THREADS) --out $(@D); echo $$? > $@

$(SIGNOFF_RUN)/fre_top/verdict: $(TOP)/6_final.odb $(TOP)/6_final.gds top-final-report $(SIGNOFF_RUN)/fre_tile/verdict
	mkdir -p $(@D)
	signoff run signoff/fre_top.toml -j $(SIGNOFF_THREADS) --out $(@D); echo $$? > $@

signoff-tile: $(SIGNOFF_RUN)/fre_tile/verdict
	test "$$(cat $<)" = 0

signoff-top: $(SIGNOFF_RUN)/fre_top/verdict
	test "$$(cat $<)" = 0

own-checks: check-fourstate check-scan-tile check-scan-top check-flat check-tree-skew check-cells check-floorplan check-contexts check-liberty \
  check-kit-rules

signoff: views signoff-tile signoff-top own-checks checks-negative
