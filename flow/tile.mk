TILE := $(BUILD)/tile
TILE_TOP := mau_tile
TILE_LOGS = $(TILE)/logs
TILE_REPORTS = $(TILE)/reports
TILE_STAMPS = $(TILE)/stamps

TILE_RTL := \
  rtl/mau_pkg.sv \
  rtl/mau_clock_gate.sv \
  rtl/mau_secded_encode.sv \
  rtl/mau_secded_decode.sv \
  rtl/mau_scrubber.sv \
  rtl/mau_cfg_store.sv \
  rtl/mau_gateway.sv \
  rtl/mau_alu_slot.sv \
  rtl/mau_resolve.sv \
  rtl/mau_commit.sv \
  rtl/mau_tile.sv
TILE_FUNC_SDC := constraints/mau_tile_func.sdc
TILE_SHIFT_SDC := constraints/mau_tile_shift.sdc

# synthesis
# TILE_TABLES overrides the rtl default, for sizing runs only
TILE_TABLES ?=
TILE_PERIOD_PS := 943
TILE_SLVT_LIMIT_PCT := 32

# floorplan
TILE_UTILIZATION := 0.52
TILE_ASPECT_RATIO := 1.6
TILE_MARGIN_X := 1.296
TILE_MARGIN_Y := 1.08

# routing layers: M1 to M6 in the tile, signals from M2 above the cell pins
TILE_MIN_LAYER := M2
TILE_MAX_LAYER := M6
TILE_MIN_CLOCK_LAYER := M4

# scan
TILE_SCAN_CHAINS := 8
TILE_SYNC_FIRST_STAGE := *sync*.meta*

# placement
# scan flops and taps bring the cells to about 0.64 of the free area, which
# the target density must exceed
TILE_PLACE_DENSITY := 0.70

TILE_ENV = \
  DESIGN_TOP=$(TILE_TOP) \
  REPORTS=$(TILE_REPORTS) \
  MIN_ROUTING_LAYER=$(TILE_MIN_LAYER) \
  MAX_ROUTING_LAYER=$(TILE_MAX_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(TILE_MIN_CLOCK_LAYER)

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-scan tile-place
tile: $(TILE)/3_place.odb
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_3_pins.odb
tile-pdn: $(TILE)/2_2_pdn.odb
tile-scan: $(TILE)/2_4_scan.odb
tile-place: $(TILE)/3_place.odb

$(TILE)/logs $(TILE)/reports:
	mkdir -p $@

# 1 synthesis
$(TILE_STAMPS)/synth.sha: $(TILE_RTL) $(FLOW_COMMON)/synth.tcl $(FLOW_COMMON)/cell_report.py FORCE
	$(call stamp,$(TILE_TABLES) $(TILE_PERIOD_PS) $(LIBS_SS) $(DFF_LIB_SS) $(DONT_USE) $(TIEHI_CELL) $(TIELO_CELL))

$(TILE)/1_synth.v: $(TILE_STAMPS)/synth.sha | $(TILE)/logs $(TILE)/reports
	$(call logged,env DESIGN_TOP=$(TILE_TOP) RTL_FILES="$(TILE_RTL)" \
	  SYNTH_PARAMS="$(if $(TILE_TABLES),TABLES=$(TILE_TABLES))" SYNTH_BLACKBOXES="" \
	  CLOCK_PERIOD_PS=$(TILE_PERIOD_PS) DFF_LIB=$(DFF_LIB_SS) \
	  ABC_DRIVER_CELL=BUFx2_ASAP7_75t_L ABC_LOAD_FF=3.898 BUFFER_CELL=BUFx2_ASAP7_75t_L \
	  TIEHI_CELL=$(TIEHI_CELL) TIELO_CELL=$(TIELO_CELL) \
	  SYNTH_DIR=$(TILE_REPORTS) SYNTH_NETLIST=$@.tmp \
	  $(YOSYS) -c $(FLOW_COMMON)/synth.tcl,$(TILE_LOGS)/1_synth.log)
	$(PYTHON) $(FLOW_COMMON)/cell_report.py $(TILE_REPORTS)/synth_stat.json --top $(TILE_TOP) \
	  --slvt-limit $(TILE_SLVT_LIMIT_PCT) --out $(TILE_REPORTS)/1_synth_cells.txt
	mv $@.tmp $@

# 2 floorplan, power grid, pins and scan flops
$(TILE_STAMPS)/floorplan.sha: $(TILE)/1_synth.v $(TILE_FUNC_SDC) flow/tile/floorplan.tcl $(FLOW_COMMON)/open.tcl FORCE
	$(call stamp,$(TILE_UTILIZATION) $(TILE_ASPECT_RATIO) $(TILE_MARGIN_X) $(TILE_MARGIN_Y) $(TAP_CELL) $(SC_LEFS))

$(TILE)/2_1_floorplan.odb: $(TILE_STAMPS)/floorplan.sha
	$(call logged,env $(TILE_ENV) SYNTH_NETLIST=$(TILE)/1_synth.v SDC_FILE=$(TILE_FUNC_SDC) \
	  CORE_UTILIZATION=$(TILE_UTILIZATION) CORE_ASPECT_RATIO=$(TILE_ASPECT_RATIO) \
	  CORE_MARGIN_X=$(TILE_MARGIN_X) CORE_MARGIN_Y=$(TILE_MARGIN_Y) \
	  TAP_CELL_NAME=$(TAP_CELL) MACRO_ROWS_HALO_X=2 MACRO_ROWS_HALO_Y=2 OUT_DB=$@ \
	  $(OPENROAD) flow/tile/floorplan.tcl,$(TILE_LOGS)/2_1_floorplan.log)

$(TILE_STAMPS)/pdn.sha: $(TILE)/2_1_floorplan.odb flow/tile/pdn.tcl FORCE
	$(call stamp)

$(TILE)/2_2_pdn.odb: $(TILE_STAMPS)/pdn.sha
	$(call logged,env $(TILE_ENV) IN_DB=$(TILE)/2_1_floorplan.odb OUT_DB=$@ \
	  $(OPENROAD) flow/tile/pdn.tcl,$(TILE_LOGS)/2_2_pdn.log)

$(TILE_STAMPS)/pins.sha: $(TILE)/2_2_pdn.odb flow/tile/place_pins.py $(FLOW_COMMON)/pins.py FORCE
	$(call stamp,$(TILE_SCAN_CHAINS))

$(TILE)/2_3_pins.odb: $(TILE_STAMPS)/pins.sha
	$(call logged,$(ODB_PYTHON) flow/tile/place_pins.py $(TILE)/2_2_pdn.odb $@ --chains $(TILE_SCAN_CHAINS),$(TILE_LOGS)/2_3_pins.log)

$(TILE_STAMPS)/scan.sha: $(TILE)/2_3_pins.odb $(FLOW_COMMON)/scan_swap.py FORCE
	$(call stamp)

$(TILE)/2_4_scan.odb: $(TILE_STAMPS)/scan.sha
	$(call logged,$(ODB_PYTHON) $(FLOW_COMMON)/scan_swap.py $(TILE)/2_3_pins.odb $@ \
	  --scan-enable scan_en --tie $(TIELO_CELL),$(TILE_LOGS)/2_4_scan.log)

# 3 placement, with the chains stitched after global placement
$(TILE_STAMPS)/global.sha: $(TILE)/2_4_scan.odb $(TILE_FUNC_SDC) flow/tile/global_place.tcl $(FLOW_COMMON)/open.tcl FORCE
	$(call stamp,$(TILE_PLACE_DENSITY) $(THREADS))

$(TILE)/3_1_global.odb: $(TILE_STAMPS)/global.sha
	$(call logged,env $(TILE_ENV) IN_DB=$(TILE)/2_4_scan.odb SDC_FILE=$(TILE_FUNC_SDC) \
	  PLACE_DENSITY=$(TILE_PLACE_DENSITY) OUT_DB=$@ \
	  $(OPENROAD) flow/tile/global_place.tcl,$(TILE_LOGS)/3_1_global.log)

$(TILE_STAMPS)/stitch.sha: $(TILE)/3_1_global.odb $(FLOW_COMMON)/scan_stitch.py FORCE
	$(call stamp,$(TILE_SCAN_CHAINS) $(TILE_SYNC_FIRST_STAGE))

$(TILE)/3_2_stitch.odb: $(TILE_STAMPS)/stitch.sha
	$(call logged,$(ODB_PYTHON) $(FLOW_COMMON)/scan_stitch.py $(TILE)/3_1_global.odb $@ \
	  --chains $(TILE_SCAN_CHAINS) --scan-in scan_in --scan-out scan_out --test-mode test_mode \
	  --gate AND2x2_ASAP7_75t_L --sync-first-stage '$(TILE_SYNC_FIRST_STAGE)' \
	  --report $(TILE_REPORTS)/3_2_chains.txt,$(TILE_LOGS)/3_2_stitch.log)

$(TILE_STAMPS)/place.sha: $(TILE)/3_2_stitch.odb $(TILE_FUNC_SDC) flow/tile/place.tcl $(FLOW_COMMON)/open.tcl FORCE
	$(call stamp)

$(TILE)/3_place.odb: $(TILE_STAMPS)/place.sha
	$(call logged,env $(TILE_ENV) IN_DB=$(TILE)/3_2_stitch.odb SDC_FILE=$(TILE_FUNC_SDC) OUT_DB=$@ \
	  $(OPENROAD) flow/tile/place.tcl,$(TILE_LOGS)/3_place.log)
	cat $(TILE_REPORTS)/3_place_summary.txt

# sizing: the full tile at each table count
TILE_SIZES := 3 4 5

.PHONY: sizing $(addprefix sizing-T,$(TILE_SIZES))
sizing: $(addprefix sizing-T,$(TILE_SIZES))
	for tables in $(TILE_SIZES); do \
	  echo "TABLES=$$tables"; head -n 12 $(BUILD)/tile_T$$tables/reports/1_synth_cells.txt; \
	done

$(addprefix sizing-T,$(TILE_SIZES)): sizing-T%:
	$(MAKE) --no-print-directory tile-synth TILE=$(BUILD)/tile_T$* TILE_TABLES=$*

# checks
TILE_CHECK_FLOORPLAN = $(ODB_PYTHON) flow/tile/check_floorplan.py --floorplan $(TILE)/2_1_floorplan.odb \
  --utilization 52 --tolerance 2 --max-layer $(TILE_MAX_LAYER) --chains $(TILE_SCAN_CHAINS) \
  --sync-first-stage '$(TILE_SYNC_FIRST_STAGE)' --tap-distance 30
TILE_CHECK_DB = env $(TILE_ENV) CHECK_SETUP=$(1) CHECK_SUPPLY=$(2) IN_DB=$(3) SDC_FILE=$(4) \
  $(OPENROAD) $(FLOW_COMMON)/check_db.tcl

.PHONY: tile-check tile-early ci-flow check-cases
tile-check: $(TILE)/3_place.odb
	$(TILE_CHECK_FLOORPLAN) $(TILE)/3_place.odb | tee $(TILE_REPORTS)/check_floorplan.txt
	$(call logged,$(call TILE_CHECK_DB,0,0,$(TILE)/3_place.odb,$(TILE_SHIFT_SDC)),$(TILE_LOGS)/check_shift_sdc.log)

tile-early: $(TILE)/3_place.odb
	signoff validate signoff/mau_tile.toml
	signoff run signoff/mau_tile.toml -j $(THREADS) --early $(TILE)/3_place.odb --out $(TILE)/signoff_early

# the stages stop on a constraint that matches nothing, an unconstrained
# endpoint and an unconnected supply; the checks above do the rest
ci-flow: tile-check tile-early

# each check, seen to fail on its case
TILE_CASES = $(TILE)/cases
expect_failure = if $(2) > $(TILE_CASES)/$(1).log 2>&1; then \
    echo "case $(1): the check passed"; exit 1; \
  elif grep -q '$(3)' $(TILE_CASES)/$(1).log; then \
    echo "case $(1): fails as it should ($(3))"; \
  else \
    echo "case $(1): failed for another reason, see $(TILE_CASES)/$(1).log"; exit 1; \
  fi

check-cases: $(TILE)/3_place.odb
	mkdir -p $(TILE_CASES)
	@$(call expect_failure,unmatched,$(call TILE_CHECK_DB,0,0,$(TILE)/3_place.odb,tests/cases/unmatched.sdc),cfg_write)
	@$(call expect_failure,unconstrained,$(call TILE_CHECK_DB,1,0,$(TILE)/3_place.odb,tests/cases/unconstrained.sdc),check_setup)
	@for fault in supply pin_side layer chain taps macro utilization; do \
	  source=$(TILE)/3_place.odb; \
	  if [ $$fault = utilization ]; then source=$(TILE)/2_1_floorplan.odb; fi; \
	  $(ODB_PYTHON) tests/cases/damage.py $$fault $$source $(TILE_CASES)/$$fault.odb > $(TILE_CASES)/$$fault.damage.log 2>&1; \
	done
	@$(call expect_failure,supply,$(call TILE_CHECK_DB,0,1,$(TILE_CASES)/supply.odb,$(TILE_FUNC_SDC)),Check connectivity failed)
	@$(call expect_failure,pin_side,$(TILE_CHECK_FLOORPLAN) $(TILE_CASES)/pin_side.odb,FAIL pins)
	@$(call expect_failure,layer,$(TILE_CHECK_FLOORPLAN) $(TILE_CASES)/layer.odb,FAIL layers)
	@$(call expect_failure,chain,$(TILE_CHECK_FLOORPLAN) $(TILE_CASES)/chain.odb,FAIL chains)
	@$(call expect_failure,taps,$(TILE_CHECK_FLOORPLAN) $(TILE_CASES)/taps.odb,FAIL taps)
	@$(call expect_failure,macro,$(TILE_CHECK_FLOORPLAN) $(TILE_CASES)/macro.odb,FAIL macros)
	@$(call expect_failure,utilization,$(ODB_PYTHON) flow/tile/check_floorplan.py $(TILE)/3_place.odb \
	  --floorplan $(TILE_CASES)/utilization.odb --chains $(TILE_SCAN_CHAINS),FAIL utilization)
	@$(call expect_failure,eco_markers,env CASE_COUNT=4 CASE_REPORT=tests/cases/eco_markers/markers.rpt \
	  $(OPENROAD) tests/cases/eco_markers/end_of_stage.tcl,4 router markers left)
	@$(call expect_failure,eco_marker_count,env CASE_COUNT=none CASE_REPORT=tests/cases/eco_markers/markers.rpt \
	  $(OPENROAD) tests/cases/eco_markers/end_of_stage.tcl,gives no count)
