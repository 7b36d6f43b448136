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
-include flow/pictures.mk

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

# Every level from a clean checkout to GDS, the hot-spot repair of both, the
# sign-off of the closed and the repaired databases, the own checks on the
# repaired ones and the hand-off views. Every step runs, and the target fails
# at the end if any step failed. Each sign-off run keeps its exit status, so
# that under make -j 2 the tile's runs go on beside the top's back end.
SIGNOFF_STATUS := $(BUILD)/signoff/status
signoff_status = mkdir -p $(SIGNOFF_STATUS); status=0; $(2) || status=$$?; echo $$status > $(SIGNOFF_STATUS)/$(1)

# When the tile's repair does not build, the top's repair and the own
# checks go on with the closed tile, whose abstract the top was routed with.
signoff_tile_repaired = test "$$(cat $(SIGNOFF_STATUS)/tile_ir_build 2>/dev/null)" = 0
SIGNOFF_CHECKS_TILE = FLAT_TILE_NETLIST=$$tile_stage.v FLAT_TILE_SPEF=$$tile_stage.spef

SIGNOFF_STEPS := \
  "test \"$$(cat $(SIGNOFF_STATUS)/mau_tile)\" = 0" \
  "test \"$$(cat $(SIGNOFF_STATUS)/mau_top)\" = 0" \
  "test \"$$(cat $(SIGNOFF_STATUS)/tile_ir_build)\" = 0" \
  "test \"$$(cat $(SIGNOFF_STATUS)/mau_tile_ir_eco)\" = 0" \
  "test \"$$(cat $(SIGNOFF_STATUS)/mau_top_ir_eco)\" = 0" \
  "$(MAKE) xcheck" \
  "$(MAKE) scan-sim LEVEL=tile NETLIST=$$tile_stage.v" \
  "$(MAKE) scan-sim LEVEL=top NETLIST=$(BUILD)/eco/top/8_ir.v" \
  "$(MAKE) scan-sim-block TILE_NETLIST=$$tile_stage.v NETLIST=$(BUILD)/eco/top/8_ir.v" \
  "$(MAKE) flat-timing CHECKS_DESIGN=repaired $(SIGNOFF_CHECKS_TILE)" \
  "$(MAKE) skew CHECKS_DESIGN=repaired $(SIGNOFF_CHECKS_TILE)" \
  "$(MAKE) clock-supply CHECKS_DESIGN=repaired CLOCK_SUPPLY_TILE_DB=$$tile_stage.odb CLOCK_SUPPLY_TILE_MAPS=$$tile_maps" \
  "$(MAKE) cell-share LEVEL=tile CHECKS_DESIGN=repaired CELL_SHARE_DB=$$tile_stage.odb" \
  "$(MAKE) cell-share LEVEL=top CHECKS_DESIGN=repaired" \
  "$(MAKE) handoff HANDOFF_TILE_SOURCE=$$tile_stage HANDOFF_TILE_COMMIT=$$(git rev-parse HEAD) HANDOFF_TOP_COMMIT=$$(git rev-parse HEAD)"

.PHONY: signoff signoff-tile signoff-top signoff-tile-ir signoff-top-ir
signoff-tile: tile-eco
	@$(call signoff_status,mau_tile,signoff run signoff/mau_tile.toml -j $(THREADS) --record)

signoff-top: top-eco
	@$(call signoff_status,mau_top,signoff run signoff/mau_top.toml -j $(THREADS) --record)

# The repairs read the closed levels' sign-off maps, which exist only after
# those runs, so make is called again for them. A release run compares its
# figures with the record and may not write it, so each repaired level has
# a recording run and then a release run.
signoff-tile-ir: signoff-tile
	@$(call signoff_status,tile_ir_build,$(MAKE) tile-ir-eco)
	@$(call signoff_status,mau_tile_ir_eco,$(signoff_tile_repaired) && \
	  signoff run signoff/mau_tile_ir_eco.toml -j $(THREADS) --record && \
	  signoff run signoff/mau_tile_ir_eco.toml -j $(THREADS) --release --out $(BUILD)/signoff/mau_tile_ir_eco_release)

signoff-top-ir: signoff-top signoff-tile-ir
	@if $(signoff_tile_repaired); then views=; define=; else \
	  $(MAKE) top-ir-closed-tile; views="TOP_IR_TILE_VIEWS=$(TILE_ECO_VIEWS)"; define="-D tile=$(BUILD)/eco/top/closed_tile"; fi; \
	$(call signoff_status,mau_top_ir_eco,$(MAKE) top-ir-eco $$views && \
	  signoff run signoff/mau_top_ir_eco.toml $$define -j $(THREADS) --record && \
	  signoff run signoff/mau_top_ir_eco.toml $$define -j $(THREADS) --release --out $(BUILD)/signoff/mau_top_ir_eco_release)

signoff: signoff-tile-ir signoff-top-ir
	@if $(signoff_tile_repaired); then tile_stage=$(CHECKS_BUILD)/eco/tile/8_ir; tile_maps=$(BUILD)/signoff/mau_tile_ir_eco/ir; \
	else tile_stage=$(CHECKS_BUILD)/tile/7_eco; tile_maps=$(BUILD)/signoff/mau_tile/ir; \
	  echo "the tile's repair did not build: the top's repair and the own checks read the closed tile"; fi; \
	failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if ! eval "$$step"; then echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff steps failed: $$failed"; \
	test $$failed -eq 0
