TOP := $(BUILD)/top
TOP_DESIGN := mau_top
TOP_LOGS = $(TOP)/logs
TOP_REPORTS = $(TOP)/reports
TOP_STAMPS = $(TOP)/stamps

# the tile's sources are parsed for its ports, and it stays a black box
TOP_RTL := \
  $(TILE_RTL) \
  rtl/mau_sync.sv \
  rtl/mau_reset_sync.sv \
  rtl/mau_retime.sv \
  rtl/mau_cfg_port.sv \
  rtl/mau_cfg_bridge.sv \
  rtl/mau_err_collect.sv \
  rtl/mau_top.sv
TOP_FUNC_SDC := constraints/mau_top_func.sdc
TOP_SHIFT_SDC := constraints/mau_top_shift.sdc

# tile views
# The tile's placed abstract and its timing models, one corner a session, are
# written from TOP_TILE_DB into TOP_VIEWS. Both may name earlier ones while the
# tile is not yet placed.
TOP_TILE_DB ?= $(TILE)/3_place.odb
TOP_VIEWS ?= $(TOP)/tile_views
TOP_TILE_LEF = $(TOP_VIEWS)/mau_tile.lef
TOP_TILE_LIB_SS = $(TOP_VIEWS)/mau_tile_ss.lib
TOP_VIEW_LIBS_tt = $(LIBS_TT)
TOP_VIEW_LIBS_ff = $(LIBS_FF)

# the top runs beside the tile, so it keeps to its own thread count
TOP_THREADS ?= 8
TOP_OPENROAD = openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_ODB_PYTHON = PYTHONPATH=$(FLOW_COMMON) openroad -python -no_init -no_splash -threads $(TOP_THREADS) -exit

# synthesis
TOP_PERIOD_PS := 943
TOP_SLVT_LIMIT_PCT := 32

# floorplan
TOP_CHANNEL_UM := 10.8
TOP_WEST_MARGIN_UM := 10.8
TOP_EAST_MARGIN_UM := 4
TOP_SPINE_UM := 30
TOP_KEEPOUT_UM := 1.08
TOP_STRIP_ROWS := 10

# routing layers, M1 to M7 at the top
TOP_MIN_LAYER := M2
TOP_MAX_LAYER := M7
TOP_MIN_CLOCK_LAYER := M4

# scan, on scan_in[71:64] and scan_out[71:64]
TOP_SCAN_CHAINS := 8
TOP_SCAN_FIRST_BIT := 64
TOP_SYNC_FIRST_STAGE := *_sync.meta*
TOP_LOCKUP_CELL := DLLx1_ASAP7_75t_R
TOP_SCAN_GATE := AND2x2_ASAP7_75t_R

# placement
TOP_PLACE_DENSITY := 0.5
TOP_BANK_LANE := 0.5

# repair puts repeaters on wires longer than this, at placement and against
# the global route
TOP_MAX_WIRE_UM := 100

TOP_ENV = \
  DESIGN_TOP=$(TOP_DESIGN) \
  MAX_WIRE_UM=$(TOP_MAX_WIRE_UM) \
  REPORTS=$(TOP_REPORTS) \
  THREADS=$(TOP_THREADS) \
  MIN_ROUTING_LAYER=$(TOP_MIN_LAYER) \
  MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(TOP_MIN_CLOCK_LAYER)

.PHONY: top top-synth top-views top-floorplan top-pdn top-pins top-scan top-place top-grid-cases
top: $(TOP)/3_place.odb
top-synth: $(TOP)/1_synth.v
top-views: $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_VIEWS)/mau_tile_tt.lib $(TOP_VIEWS)/mau_tile_ff.lib
top-floorplan: $(TOP)/2_5_regions.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-pins: $(TOP)/2_3_pins.odb
top-scan: $(TOP)/2_4_scan.odb
top-place: $(TOP)/3_place.odb

$(TOP)/logs $(TOP)/reports:
	mkdir -p $@

# 1 synthesis, with the tile as a black box
$(TOP_STAMPS)/synth.sha: $(TOP_RTL) $(FLOW_COMMON)/synth.tcl $(FLOW_COMMON)/cell_report.py FORCE
	$(call stamp,$(TOP_PERIOD_PS) $(LIBS_SS) $(DFF_LIB_SS) $(DONT_USE) $(TIEHI_CELL) $(TIELO_CELL))

$(TOP)/1_synth.v: $(TOP_STAMPS)/synth.sha | $(TOP)/logs $(TOP)/reports
	$(call logged,env DESIGN_TOP=$(TOP_DESIGN) RTL_FILES="$(TOP_RTL)" \
	  SYNTH_PARAMS="" SYNTH_BLACKBOXES="mau_tile" \
	  CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) DFF_LIB=$(DFF_LIB_SS) \
	  ABC_DRIVER_CELL=BUFx2_ASAP7_75t_L ABC_LOAD_FF=3.898 BUFFER_CELL=BUFx2_ASAP7_75t_L \
	  TIEHI_CELL=$(TIEHI_CELL) TIELO_CELL=$(TIELO_CELL) \
	  SYNTH_DIR=$(TOP_REPORTS) SYNTH_NETLIST=$@.tmp \
	  $(YOSYS) -c $(FLOW_COMMON)/synth.tcl,$(TOP_LOGS)/1_synth.log)
	$(PYTHON) $(FLOW_COMMON)/cell_report.py $(TOP_REPORTS)/synth_stat.json --top $(TOP_DESIGN) \
	  --slvt-limit $(TOP_SLVT_LIMIT_PCT) --out $(TOP_REPORTS)/1_synth_cells.txt
	@# the black box carries every parameter of its rtl, which the netlist readers refuse; the
	@# hardened tile takes none
	perl -0pi -e 's/\bmau_tile #\(.*?\n  \) /mau_tile /gs' $@.tmp
	mv $@.tmp $@

# tile views
$(TOP_STAMPS)/views.sha: $(TOP_TILE_DB) flow/top/tile_views.tcl flow/tile/abstract.tcl flow/top/tile_views.sdc FORCE
	$(call stamp,$(TOP_VIEWS))

$(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) &: $(TOP_STAMPS)/views.sha | $(TOP)/logs
	mkdir -p $(TOP_VIEWS)
	$(call logged,env THREADS=$(TOP_THREADS) TILE_DB=$(TOP_TILE_DB) VIEW_SDC=flow/top/tile_views.sdc \
	  VIEW_LIBS="$(LIBS_SS)" VIEW_CORNER=ss VIEW_LIB=$(TOP_TILE_LIB_SS) VIEW_LEF=$(TOP_TILE_LEF) \
	  $(TOP_OPENROAD) flow/top/tile_views.tcl,$(TOP_LOGS)/views_ss.log)

$(TOP_VIEWS)/mau_tile_tt.lib $(TOP_VIEWS)/mau_tile_ff.lib: $(TOP_VIEWS)/mau_tile_%.lib: $(TOP_STAMPS)/views.sha | $(TOP)/logs
	mkdir -p $(TOP_VIEWS)
	$(call logged,env THREADS=$(TOP_THREADS) TILE_DB=$(TOP_TILE_DB) VIEW_SDC=flow/top/tile_views.sdc \
	  VIEW_LIBS="$(TOP_VIEW_LIBS_$*)" VIEW_CORNER=$* VIEW_LIB=$@ \
	  $(TOP_OPENROAD) flow/top/tile_views.tcl,$(TOP_LOGS)/views_$*.log)

# 2 floorplan, power grid, pins, scan flops and bank regions
$(TOP_STAMPS)/floorplan.sha: $(TOP)/1_synth.v $(TOP_TILE_LEF) flow/top/floorplan.tcl $(FLOW_COMMON)/open.tcl FORCE
	$(call stamp,$(TOP_CHANNEL_UM) $(TOP_WEST_MARGIN_UM) $(TOP_EAST_MARGIN_UM) $(TOP_SPINE_UM) $(TOP_KEEPOUT_UM) $(TOP_STRIP_ROWS) $(TAP_CELL) $(SC_LEFS))

$(TOP)/2_1_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(call logged,env $(TOP_ENV) SYNTH_NETLIST=$(TOP)/1_synth.v TILE_LEF=$(TOP_TILE_LEF) \
	  CHANNEL_UM=$(TOP_CHANNEL_UM) WEST_MARGIN_UM=$(TOP_WEST_MARGIN_UM) EAST_MARGIN_UM=$(TOP_EAST_MARGIN_UM) \
	  SPINE_UM=$(TOP_SPINE_UM) KEEPOUT_UM=$(TOP_KEEPOUT_UM) STRIP_ROWS=$(TOP_STRIP_ROWS) \
	  TAP_CELL_NAME=$(TAP_CELL) MACRO_ROWS_HALO_X=0 MACRO_ROWS_HALO_Y=0 OUT_DB=$@ \
	  $(TOP_OPENROAD) flow/top/floorplan.tcl,$(TOP_LOGS)/2_1_floorplan.log)

$(TOP_STAMPS)/pdn.sha: $(TOP)/2_1_floorplan.odb flow/top/pdn.tcl flow/top/bumps.tcl FORCE
	$(call stamp,$(TOP_KEEPOUT_UM))

# the bump points in the sign-off configuration must be the grid's
$(TOP)/2_2_pdn.odb: $(TOP_STAMPS)/pdn.sha
	$(call logged,env $(TOP_ENV) IN_DB=$(TOP)/2_1_floorplan.odb KEEPOUT_UM=$(TOP_KEEPOUT_UM) OUT_DB=$@.tmp \
	  $(TOP_OPENROAD) flow/top/pdn.tcl,$(TOP_LOGS)/2_2_pdn.log)
	$(PYTHON) flow/top/power_sources.py $(TOP_REPORTS)/2_2_power_sources.toml signoff/mau_top.toml --check
	mv $@.tmp $@

# the grid's bump rule, seen to fail on a plan with VSS offset by 25 um
top-grid-cases:
	mkdir -p $(TOP)/cases
	@if tclsh tests/cases/top_bumps_25um.tcl > $(TOP)/cases/bumps_25um.log 2>&1; then \
	  echo "case bumps_25um: the check passed"; exit 1; \
	elif grep -q '^array: 27 bumps' $(TOP)/cases/bumps_25um.log && grep -q 'closer than the 50.0 um pitch' $(TOP)/cases/bumps_25um.log; then \
	  echo "case bumps_25um: the array passes, the earlier plan fails as it should ($$(grep -o 'stand [0-9.]* um apart' $(TOP)/cases/bumps_25um.log))"; \
	else \
	  echo "case bumps_25um: failed for another reason, see $(TOP)/cases/bumps_25um.log"; exit 1; \
	fi

$(TOP_STAMPS)/pins.sha: $(TOP)/2_2_pdn.odb flow/top/place_pins.py FORCE
	$(call stamp)

$(TOP)/2_3_pins.odb: $(TOP_STAMPS)/pins.sha
	$(call logged,$(TOP_ODB_PYTHON) flow/top/place_pins.py $(TOP)/2_2_pdn.odb $@ \
	  --report $(TOP_REPORTS)/2_3_pins.txt,$(TOP_LOGS)/2_3_pins.log)

$(TOP_STAMPS)/scan.sha: $(TOP)/2_3_pins.odb $(FLOW_COMMON)/scan_swap.py FORCE
	$(call stamp,$(TIELO_CELL))

$(TOP)/2_4_scan.odb: $(TOP_STAMPS)/scan.sha
	$(call logged,$(TOP_ODB_PYTHON) $(FLOW_COMMON)/scan_swap.py $(TOP)/2_3_pins.odb $@ \
	  --scan-enable scan_en --tie $(TIELO_CELL),$(TOP_LOGS)/2_4_scan.log)

$(TOP_STAMPS)/regions.sha: $(TOP)/2_4_scan.odb flow/top/regions.py FORCE
	$(call stamp,$(TOP_BANK_LANE))

$(TOP)/2_5_regions.odb: $(TOP_STAMPS)/regions.sha
	$(call logged,$(TOP_ODB_PYTHON) flow/top/regions.py $(TOP)/2_4_scan.odb $@ \
	  --bank-lane $(TOP_BANK_LANE) --report $(TOP_REPORTS)/2_5_regions.txt,$(TOP_LOGS)/2_5_regions.log)

# 3 placement, with the chains stitched after global placement
$(TOP_STAMPS)/global.sha: $(TOP)/2_5_regions.odb $(TOP_TILE_LIB_SS) $(TOP_FUNC_SDC) flow/top/global_place.tcl $(FLOW_COMMON)/open.tcl FORCE
	$(call stamp,$(TOP_PLACE_DENSITY) $(DONT_USE) $(TOP_THREADS))

$(TOP)/3_1_global.odb: $(TOP_STAMPS)/global.sha
	$(call logged,env $(TOP_ENV) IN_DB=$(TOP)/2_5_regions.odb SDC_FILE=$(TOP_FUNC_SDC) TILE_LIB=$(TOP_TILE_LIB_SS) \
	  PLACE_DENSITY=$(TOP_PLACE_DENSITY) OUT_DB=$@ \
	  $(TOP_OPENROAD) flow/top/global_place.tcl,$(TOP_LOGS)/3_1_global.log)

$(TOP_STAMPS)/stitch.sha: $(TOP)/3_1_global.odb flow/top/stitch_chains.py $(FLOW_COMMON)/scan_stitch.py FORCE
	$(call stamp,$(TOP_SCAN_CHAINS) $(TOP_SCAN_FIRST_BIT) $(TOP_SYNC_FIRST_STAGE) $(TOP_LOCKUP_CELL) $(TOP_SCAN_GATE))

$(TOP)/3_2_stitch.odb: $(TOP_STAMPS)/stitch.sha
	$(call logged,$(TOP_ODB_PYTHON) flow/top/stitch_chains.py $(TOP)/3_1_global.odb $@ \
	  --chains $(TOP_SCAN_CHAINS) --first-bit $(TOP_SCAN_FIRST_BIT) --head-clock cfg_clk \
	  --lockup $(TOP_LOCKUP_CELL) --gate $(TOP_SCAN_GATE) --sync-first-stage '$(TOP_SYNC_FIRST_STAGE)' \
	  --report $(TOP_REPORTS)/3_2_chains.txt,$(TOP_LOGS)/3_2_stitch.log)

$(TOP_STAMPS)/place.sha: $(TOP)/3_2_stitch.odb $(TOP_TILE_LIB_SS) $(TOP_FUNC_SDC) flow/top/place.tcl $(FLOW_COMMON)/open.tcl FORCE
	$(call stamp,$(DONT_USE) $(TOP_MAX_WIRE_UM))

$(TOP)/3_place.odb: $(TOP_STAMPS)/place.sha
	$(call logged,env $(TOP_ENV) IN_DB=$(TOP)/3_2_stitch.odb SDC_FILE=$(TOP_FUNC_SDC) TILE_LIB=$(TOP_TILE_LIB_SS) \
	  TIELO_CELL=$(TIELO_CELL) TIEHI_CELL=$(TIEHI_CELL) OUT_DB=$@ \
	  $(TOP_OPENROAD) flow/top/place.tcl,$(TOP_LOGS)/3_place.log)
	cat $(TOP_REPORTS)/3_place_summary.txt

# checks
# the floorplan's limits, for the check of a database and for the settings
TOP_MAX_CHANNEL_UM := 12
TOP_SPINE_RANGE_UM := 28 32
TOP_MIN_KEEPOUT_UM := 1.0
TOP_MAX_SUPPLY_LAYER := M9

TOP_CHECK_FLOORPLAN = $(TOP_ODB_PYTHON) flow/top/check_floorplan.py --stages 8 --channel $(TOP_MAX_CHANNEL_UM) \
  --spine $(TOP_SPINE_RANGE_UM) --keepout $(TOP_MIN_KEEPOUT_UM) --max-layer $(TOP_MAX_LAYER) \
  --max-supply-layer $(TOP_MAX_SUPPLY_LAYER) --chains $(TOP_SCAN_CHAINS) \
  --first-bit $(TOP_SCAN_FIRST_BIT) --sync-first-stage '$(TOP_SYNC_FIRST_STAGE)'
# the settings go quoted, so that an empty one fails its own check
TOP_CHECK_SETTINGS = $(TOP_ODB_PYTHON) flow/top/check_settings.py --netlist $(TOP)/1_synth.v --design $(TOP_DESIGN) \
  --channel '$(TOP_CHANNEL_UM)' --max-channel $(TOP_MAX_CHANNEL_UM) \
  --spine '$(TOP_SPINE_UM)' --spine-range $(TOP_SPINE_RANGE_UM) \
  --keepout '$(TOP_KEEPOUT_UM)' --min-keepout $(TOP_MIN_KEEPOUT_UM) \
  --min-layer '$(TOP_MIN_LAYER)' --max-layer '$(TOP_MAX_LAYER)' --max-supply-layer $(TOP_MAX_SUPPLY_LAYER) \
  --place-pins flow/top/place_pins.py --check-floorplan flow/top/check_floorplan.py \
  --limits signoff/mau_top.limits.toml --pdn flow/top/pdn.tcl
TOP_CASES = $(TOP)/cases
TOP_IR_CHECKED = $(BUILD)/eco/top

top_expect_pass = if $(2) > $(TOP_CASES)/$(1).log 2>&1; then \
    echo "case $(1): passes as it should"; \
  else \
    echo "case $(1): the check failed, see $(TOP_CASES)/$(1).log"; exit 1; \
  fi
top_expect_failure = if $(2) > $(TOP_CASES)/$(1).log 2>&1; then \
    echo "case $(1): the check passed"; exit 1; \
  elif grep -q '$(3)' $(TOP_CASES)/$(1).log; then \
    echo "case $(1): fails as it should ($(3))"; \
  else \
    echo "case $(1): failed for another reason, see $(TOP_CASES)/$(1).log"; exit 1; \
  fi

.PHONY: top-check top-check-eco top-check-ir top-early top-check-cases top-check-settings top-check-settings-cases
top-check: $(TOP)/3_place.odb
	$(TOP_CHECK_FLOORPLAN) $(TOP)/3_place.odb | tee $(TOP_REPORTS)/check_floorplan.txt

# the routed databases, after the ECO and after the supply repair
top-check-eco: $(TOP)/7_eco.odb
	$(TOP_CHECK_FLOORPLAN) $(TOP)/7_eco.odb | tee $(TOP_REPORTS)/check_floorplan_7_eco.txt

top-check-ir: $(TOP_IR_CHECKED)/8_ir.odb
	mkdir -p $(TOP_IR_CHECKED)/reports
	$(TOP_CHECK_FLOORPLAN) $(TOP_IR_CHECKED)/8_ir.odb | tee $(TOP_IR_CHECKED)/reports/check_floorplan_8_ir.txt

top-early: $(TOP)/3_place.odb $(TOP_VIEWS)/mau_tile_tt.lib $(TOP_VIEWS)/mau_tile_ff.lib
	signoff validate signoff/mau_top.toml
	signoff run signoff/mau_top.toml -j $(TOP_THREADS) -D tile_views=$(TOP_VIEWS) --early $(TOP)/3_place.odb \
	  --out $(TOP)/signoff_early

# The floorplan check must pass on the placed top, also with buffers in its
# chains as the later stages put them in, before its failing case counts.
top-check-cases: $(TOP)/3_place.odb
	mkdir -p $(TOP_CASES)
	@$(call top_expect_pass,placed,$(TOP_CHECK_FLOORPLAN) $(TOP)/3_place.odb)
	$(TOP_ODB_PYTHON) tests/cases/top_buffered_chain.py $(TOP)/3_place.odb $(TOP_CASES)/buffered_chain.odb \
	  > $(TOP_CASES)/buffered_chain.damage.log 2>&1
	@$(call top_expect_pass,buffered_chain,$(TOP_CHECK_FLOORPLAN) $(TOP_CASES)/buffered_chain.odb)
	$(TOP_ODB_PYTHON) tests/cases/top_flipped_tile.py $(TOP)/3_place.odb $(TOP_CASES)/flipped_tile.odb \
	  > $(TOP_CASES)/flipped_tile.damage.log 2>&1
	@if $(TOP_CHECK_FLOORPLAN) $(TOP_CASES)/flipped_tile.odb > $(TOP_CASES)/flipped_tile.log 2>&1; then \
	  echo "case flipped_tile: the check passed"; exit 1; \
	elif grep -q 'u_stage0 is R0, not MX' $(TOP_CASES)/flipped_tile.log; then \
	  echo "case flipped_tile: fails as it should (u_stage0 is R0, not MX)"; \
	else \
	  echo "case flipped_tile: failed for another reason, see $(TOP_CASES)/flipped_tile.log"; exit 1; \
	fi

# the floorplan settings, for CI, where the top is not placed
top-check-settings: $(TOP)/1_synth.v | $(TOP)/reports
	$(TOP_CHECK_SETTINGS) | tee $(TOP_REPORTS)/check_settings.txt

top-check-settings-cases: $(TOP)/1_synth.v
	mkdir -p $(TOP_CASES)
	@$(call top_expect_pass,settings,$(TOP_CHECK_SETTINGS))
	@$(call top_expect_failure,settings_channel,$(TOP_CHECK_SETTINGS) --channel 13,FAIL channel: channel 13.0 um)
	@$(call top_expect_failure,settings_max_layer,$(TOP_CHECK_SETTINGS) --max-layer M8,FAIL signal layers: TOP_MAX_LAYER M8)
	sed 's/(hv_in_|cfg_|/(hv_in_|hv_out_|cfg_|/' flow/top/place_pins.py > $(TOP_CASES)/place_pins_hv_out_west.py
	@$(call top_expect_failure,settings_pin_side,$(TOP_CHECK_SETTINGS) \
	  --place-pins $(TOP_CASES)/place_pins_hv_out_west.py,FAIL pins: .*hv_out_.* to W)
