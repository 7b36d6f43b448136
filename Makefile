SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := tile

BUILD := build
FLOW_COMMON := flow/common
PYTHON ?= python3

# every tool runs at a fixed thread count, so that runs repeat exactly
THREADS ?= 6

# yosys's abc hangs with a long TMPDIR or a dumb terminal
export TMPDIR := /tmp
export TERM := xterm

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
ODB_PYTHON = PYTHONPATH=$(FLOW_COMMON) openroad -python -no_init -no_splash -exit
YOSYS = yosys -q

include $(FLOW_COMMON)/platform.mk
include $(FLOW_COMMON)/rules.mk
include checks/checks.mk
include checks/signoff_checks.mk
include flow/tile.mk
-include flow/top.mk
-include flow/tile_back.mk
-include flow/tile_eco.mk
-include flow/top_back.mk
-include flow/top_eco.mk
-include tb/sim.mk
-include tb/virus.mk
-include eco/tile.mk
-include eco/top.mk
-include flow/handoff.mk

.PHONY: help
help:
	@echo "make tile            the tile through detailed placement"
	@echo "make ci-flow         the tile through placement, with the floorplan and constraint checks"
	@echo "make sizing          tile synthesis at TABLES = 3, 4 and 5"
	@echo "make tile-early      signoff --early on the placed tile"
	@echo "make check-cases     each flow check on its failing case"

# continuous integration, the README's test command
CI_OUT := $(BUILD)/ci
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-signoff ci-early-top
ci: ci-model ci-signoff ci-flow ci-early-top
	@echo "ci: model, bench and mutants at both levels, tile flow and checks, early sign-off at both levels"
	@echo "4 passed, 0 failed"

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

ci-signoff:
	signoff run signoff/mau_tile.toml --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out $(CI_OUT)/mau_tile
	signoff run signoff/mau_top.toml --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out $(CI_OUT)/mau_top

ci-early-top: $(BUILD)/top/1_synth.v
	signoff validate signoff/mau_top.toml
	signoff run signoff/mau_top.toml -j $(THREADS) --early $(BUILD)/top/1_synth.v --out $(CI_OUT)/mau_top_early

# every level from a clean checkout to GDS, then sign-off and the own checks;
# every step runs, and the target fails at the end if any step failed
SIGNOFF_STEPS := \
  "test \"$$(cat $(SIGNOFF_TILE_STATUS))\" = 0" \
  "signoff run signoff/mau_top.toml -j $(THREADS) --record" \
  "$(MAKE) xcheck" \
  "$(MAKE) scan-sim LEVEL=tile NETLIST=$(BUILD)/tile/7_eco.v" \
  "$(MAKE) scan-sim LEVEL=top NETLIST=$(BUILD)/top/7_eco.v" \
  "$(MAKE) scan-sim-block TILE_NETLIST=$(BUILD)/tile/7_eco.v NETLIST=$(BUILD)/top/7_eco.v" \
  "$(MAKE) flat-timing" \
  "$(MAKE) skew" \
  "$(MAKE) clock-supply" \
  "$(MAKE) cell-share LEVEL=tile" \
  "$(MAKE) cell-share LEVEL=top"

# The tile's sign-off needs only the tile, so that under make -j 2 it runs
# beside the top's back end; its exit status is read with the other steps.
SIGNOFF_TILE_STATUS := $(BUILD)/signoff/mau_tile.status
.PHONY: signoff signoff-tile
signoff-tile: tile-eco
	@mkdir -p $(dir $(SIGNOFF_TILE_STATUS))
	@status=0; signoff run signoff/mau_tile.toml -j $(THREADS) --record || status=$$?; \
	echo $$status > $(SIGNOFF_TILE_STATUS)

signoff: tile-eco top-eco signoff-tile
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if ! eval "$$step"; then echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff steps failed: $$failed"; \
	test $$failed -eq 0
