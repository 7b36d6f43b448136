SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := tile

BUILD := build
FLOW_COMMON := flow/common
PYTHON ?= python3

# Every tool runs at a fixed thread count, so that runs repeat exactly; the
# stages whose result depends on it (placement, routing and the ECOs) keep it
# in their stamps. The tile's flow runs alone, before the top can start its
# clock tree, and takes 14 of the 15 cores. The top's back end (8 threads)
# then runs beside the tile's sign-off and repair (7 threads, eco/tile.mk).
THREADS ?= 14
# parallel checks of one sign-off run; the top's repaired run has the
# machine nearly to itself beside the own checks
SIGNOFF_JOBS ?= 6
TOP_IR_SIGNOFF_JOBS ?= 8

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

.PHONY: ci ci-model ci-signoff ci-early-top top-check-settings top-grid-cases
ci: ci-model ci-signoff ci-flow ci-early-top top-check-settings top-grid-cases
	@echo "ci: model, bench and mutants at both levels, tile flow and checks, early sign-off at both levels, top floorplan settings, the grid's bump rule"
	@echo "6 passed, 0 failed"

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

ci-signoff:
	signoff run signoff/mau_tile.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/mau_tile
	signoff run signoff/mau_top.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/mau_top

ci-early-top: $(BUILD)/top/1_synth.v
	signoff validate signoff/mau_top.toml
	signoff run signoff/mau_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/top/1_synth.v --out $(CI_OUT)/mau_top_early

# Every level from a clean checkout to GDS, the hot-spot repair of both, the
# sign-off of the closed and the repaired databases, the own checks on the
# repaired ones and the hand-off views, under make -j 4:
#   the tile's flow (THREADS), then the top's back end (TOP_THREADS) beside
#   the tile's sign-off, repair and repaired sign-off runs; sign-off's power
#   and ir checks on the closed top, then the top's repair beside the closed
#   top's whole sign-off run; the repaired top's sign-off runs beside the own
#   checks; the supply at the clock cells last, from the repaired runs' maps.
# Every step keeps its exit status, so that a failing step stops nothing
# beside it, and the target fails at the end if any step failed.
SIGNOFF_STATUS := $(BUILD)/signoff/status
signoff_status = mkdir -p $(SIGNOFF_STATUS); status=0; $(2) || status=$$?; echo $$status > $(SIGNOFF_STATUS)/$(1)
signoff_passed = test "$$(cat $(SIGNOFF_STATUS)/$(1) 2>/dev/null)" = 0

# When the tile's repair does not build, the top's repair and the own
# checks go on with the closed tile, whose abstract the top was routed with.
signoff_tile_repaired = $(call signoff_passed,tile_ir_build)
signoff_tile_stage = if $(signoff_tile_repaired); then tile_stage=$(CHECKS_BUILD)/eco/tile/8_ir; \
  tile_maps=$(BUILD)/signoff/mau_tile_ir_eco/ir; else tile_stage=$(CHECKS_BUILD)/tile/7_eco; \
  tile_maps=$(BUILD)/signoff/mau_tile/ir; echo "the tile's repair did not build: the top's repair and the own checks read the closed tile"; fi
SIGNOFF_CHECKS_TILE = FLAT_TILE_NETLIST=$$tile_stage.v FLAT_TILE_SPEF=$$tile_stage.spef

# the own checks on the repaired databases, one status file each; the
# top's floorplan and chains are checked on the closed top as well
SIGNOFF_CHECK_STEPS := \
  "xcheck|$(MAKE) xcheck" \
  "scan_tile|$(MAKE) scan-sim LEVEL=tile NETLIST=$$tile_stage.v" \
  "scan_top|$(MAKE) scan-sim LEVEL=top NETLIST=$(BUILD)/eco/top/8_ir.v" \
  "scan_block|$(MAKE) scan-sim-block TILE_NETLIST=$$tile_stage.v NETLIST=$(BUILD)/eco/top/8_ir.v" \
  "flat_timing|$(MAKE) flat-timing CHECKS_DESIGN=repaired $(SIGNOFF_CHECKS_TILE)" \
  "skew|$(MAKE) skew CHECKS_DESIGN=repaired $(SIGNOFF_CHECKS_TILE)" \
  "cell_share_tile|$(MAKE) cell-share LEVEL=tile CHECKS_DESIGN=repaired CELL_SHARE_DB=$$tile_stage.odb" \
  "cell_share_top|$(MAKE) cell-share LEVEL=top CHECKS_DESIGN=repaired" \
  "handoff|$(MAKE) handoff HANDOFF_TILE_SOURCE=$$tile_stage HANDOFF_TILE_COMMIT=$$(git rev-parse HEAD) HANDOFF_TOP_COMMIT=$$(git rev-parse HEAD)" \
  "top_floorplan|$(TOP_CHECK_FLOORPLAN) $(TOP)/7_eco.odb | tee $(TOP_REPORTS)/check_floorplan_7_eco.txt && \
    $(TOP_CHECK_FLOORPLAN) $(BUILD)/eco/top/8_ir.odb | tee $(BUILD)/eco/top/reports/check_floorplan_8_ir.txt"

# every status that the run must end with at 0
SIGNOFF_VERDICTS := mau_tile mau_top tile_ir_build mau_tile_ir_eco top_maps top_ir_build mau_top_ir_eco \
  xcheck scan_tile scan_top scan_block flat_timing skew cell_share_tile cell_share_top handoff top_floorplan clock_supply

.PHONY: signoff signoff-tile signoff-top signoff-tile-ir-build signoff-tile-ir signoff-top-maps \
  signoff-top-ir-build signoff-top-ir signoff-checks signoff-clock-supply
signoff-tile: tile-eco
	@$(call signoff_status,mau_tile,signoff run signoff/mau_tile.toml -j $(SIGNOFF_JOBS) --record)

signoff-top: top-eco
	@$(call signoff_status,mau_top,signoff run signoff/mau_top.toml -j $(SIGNOFF_JOBS) --record)

# The tile's repair reads the closed tile's sign-off maps, which exist only
# after that run, so make is called again for it. A release run compares its
# figures with the record and may not write it, so each repaired level has a
# recording run and then a release run.
signoff-tile-ir-build: signoff-tile
	@$(call signoff_status,tile_ir_build,$(MAKE) tile-ir-eco)

signoff-tile-ir: signoff-tile-ir-build
	@$(call signoff_status,mau_tile_ir_eco,$(signoff_tile_repaired) && \
	  signoff run signoff/mau_tile_ir_eco.toml -j $(SIGNOFF_JOBS) --record && \
	  signoff run signoff/mau_tile_ir_eco.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/mau_tile_ir_eco_release)

signoff-top-maps: top-eco
	@$(call signoff_status,top_maps,$(MAKE) top-ir-before-maps)

signoff-top-ir-build: signoff-top-maps signoff-tile-ir-build
	@if $(signoff_tile_repaired); then views=; else \
	  $(MAKE) top-ir-closed-tile; views="TOP_IR_TILE_VIEWS=$(TILE_ECO_VIEWS)"; fi; \
	$(call signoff_status,top_ir_build,$(call signoff_passed,top_maps) && $(MAKE) top-ir-eco $$views)

signoff-top-ir: signoff-top-ir-build
	@if $(signoff_tile_repaired); then define=; else define="-D tile=$(BUILD)/eco/top/closed_tile"; fi; \
	$(call signoff_status,mau_top_ir_eco,$(call signoff_passed,top_ir_build) && \
	  signoff run signoff/mau_top_ir_eco.toml $$define -j $(TOP_IR_SIGNOFF_JOBS) --record && \
	  signoff run signoff/mau_top_ir_eco.toml $$define -j $(TOP_IR_SIGNOFF_JOBS) --release --out $(BUILD)/signoff/mau_top_ir_eco_release)

signoff-checks: signoff-top-ir-build
	@$(signoff_tile_stage); \
	for step in $(SIGNOFF_CHECK_STEPS); do \
	  name=$${step%%|*}; command=$${step#*|}; echo "== $$name: $$command"; \
	  $(call signoff_status,$$name,eval "$$command"); \
	done

# the supply at the clock cells reads the repaired runs' maps
signoff-clock-supply: signoff-top-ir signoff-tile-ir
	@$(signoff_tile_stage); \
	$(call signoff_status,clock_supply,$(MAKE) clock-supply CHECKS_DESIGN=repaired \
	  CLOCK_SUPPLY_TILE_DB=$$tile_stage.odb CLOCK_SUPPLY_TILE_MAPS=$$tile_maps)

signoff: signoff-tile signoff-top signoff-tile-ir signoff-top-ir signoff-checks signoff-clock-supply
	@failed=0; for name in $(SIGNOFF_VERDICTS); do \
	  if $(call signoff_passed,$$name); then echo "PASS    $$name"; \
	  else echo "FAILED  $$name (status $$(cat $(SIGNOFF_STATUS)/$$name 2>/dev/null || echo missing))"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff steps failed: $$failed"; \
	test $$failed -eq 0
