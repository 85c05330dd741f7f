# FRE build: model cases, bench, implementation flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include checks/checks.mk

SIGNOFF_THREADS := 8
CI_OUT := build/ci

.PHONY: help model-check bench-tile bench-top early-tile early-top ci

help:
	@echo "targets: model-check bench-top bench-tile tile-place ci"

# Reference model and its generated cases
model-check:
	python3 model/test_fre_model.py
	python3 model/gen_cases.py --check

# Lock, design and bench checks of each level
bench-tile:
	signoff run signoff/fre_tile.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(CI_OUT)/fre_tile_function

bench-top:
	signoff run signoff/fre_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(CI_OUT)/fre_top_function

# Constraints and taps before routing
early-tile: $(TILE)/3_2_scan_stitch.odb
	signoff run signoff/fre_tile.toml -j $(SIGNOFF_THREADS) --early $< --out $(CI_OUT)/fre_tile_early

ci: model-check bench-tile bench-top ci-tile-place early-tile
