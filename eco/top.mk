# Hot-spot repair of the top's supply grid, on a copy of the closed top. The
# closed databases and sign-off folders are named by absolute path, which no
# rule of the flow matches, so that no flow stage is rebuilt here.
TOP_IR := $(BUILD)/eco/top
TOP_IR_STAMPS := $(TOP_IR)/stamps
TOP_IR_REPORTS := $(TOP_IR)/reports
TOP_IR_LOGS := $(TOP_IR)/logs
TOP_IR_CLOSED := $(abspath $(BUILD))/top
TOP_IR_START := $(TOP_IR_CLOSED)/7_eco.odb
# the maps before repair come from a run of sign-off's power and ir checks
# alone on the closed top (make top-ir-before-maps), so that the repair need
# not wait for the whole sign-off run, which goes on beside it
TOP_IR_BEFORE_SIGNOFF := $(abspath $(BUILD))/signoff/mau_top_maps
TOP_IR_BEFORE_MAPS := $(TOP_IR_BEFORE_SIGNOFF)/ir
TOP_IR_AFTER_MAPS ?= $(abspath $(BUILD))/signoff/mau_top_ir_eco/ir
TOP_IR_THREADS := 8
TOP_IR_OPENROAD = openroad -no_init -no_splash -threads $(TOP_IR_THREADS) -exit
TOP_IR_ODB_PYTHON = openroad -python -no_init -no_splash -exit
TOP_IR_SUPPLY_V := 0.7

# the repaired tile's views, latency reports and layout; the closed tile's
# stand in with TOP_IR_TILE_VIEWS=build/tile/eco_views. Both are named by
# absolute path, so that neither tile's stages are rebuilt from here.
TOP_IR_TILE_VIEWS ?= $(BUILD)/eco/tile/views
top_ir_views = $(abspath $(TOP_IR_TILE_VIEWS))
top_ir_closed_tile = $(filter $(abspath $(TILE_ECO_VIEWS)),$(top_ir_views))
# the latency reports lie beside the views, or in the tile's reports folder
top_ir_latency_dir = $(if $(top_ir_closed_tile),$(abspath $(TILE_ECO_REPORTS)),$(if \
  $(wildcard $(top_ir_views)/6_views_slow_latency.txt),$(top_ir_views),$(dir $(top_ir_views))reports))
TOP_IR_TILE_LATENCY ?= $(top_ir_latency_dir)/6_views_slow_latency.txt $(top_ir_latency_dir)/6_views_fast_latency.txt
TOP_IR_TILE_GDS ?= $(if $(top_ir_closed_tile),$(abspath $(TILE))/7_eco.gds,$(abspath $(BUILD))/eco/tile/8_ir.gds)
TOP_IR_TILE_INPUTS = $(top_ir_views)/mau_tile.lef $(top_ir_views)/mau_tile_ss.lib \
  $(top_ir_views)/mau_tile_ff.lib $(TOP_IR_TILE_LATENCY)

# A tile whose pins drop more than this share of the supply gets its straps:
# the 1.0% split from the bumps to any tile pin, less 0.2% for the repaired
# tile's own power and the power-virus workload.
TOP_IR_TARGET_PCT := 0.8
TOP_IR_SETUP_MARGIN_PS := 5
TOP_IR_HOLD_MARGIN_PS := 5

TOP_IR_ENV = \
  $(TOP_ENV) \
  THREADS=$(TOP_IR_THREADS) \
  REPORTS=$(TOP_IR_REPORTS) \
  CORNERS="$(TOP_CORNERS)" \
  TILE_LIBS="slow $(top_ir_views)/mau_tile_ss.lib fast $(top_ir_views)/mau_tile_ff.lib" \
  TILE_LATENCY="$(TOP_IR_TILE_LATENCY)" \
  HOLD_MARGIN_PS=$(TOP_IR_HOLD_MARGIN_PS) \
  SDC_FILE=$(TOP_FUNC_SDC)

.PHONY: top-ir-before-maps top-ir-maps top-ir-eco top-ir-eco-signoff top-ir-maps-after top-ir-closed-tile top-ir-grid-judge \
  top-ir-estimate top-ir-maps-case top-ir-timing-case top-ir-tile-lef-case top-ir-gate-liberty-case

$(TOP_IR) $(TOP_IR_STAMPS) $(TOP_IR_REPORTS) $(TOP_IR_LOGS) $(TOP_IR)/before $(TOP_IR)/after:
	mkdir -p $@

# maps before repair
# hot spots, each tile's pins and the named areas; pictures of both rails;
# the supply at the clock cells as make clock-supply reads it
top_ir_maps = $(TOP_IR_ODB_PYTHON) eco/top/ir_maps.py --maps $(1) --odb $(2) \
  --regions $(TOP_IR_CLOSED)/reports/2_5_regions.txt --supply $(TOP_IR_SUPPLY_V) --out $(3)
top_ir_pictures = for net in VDD VSS; do \
    $(PYTHON_EXE) eco/ir_picture.py $(1)/$$net.voltage.csv $(TOP_IR_SUPPLY_V) $(2)/$$net.png --scale-mv 7.5 \
      --title "mau_top $$net $(3)" $$(cat $(2)/$$net.marks) > $(2)/$$net.picture.log || exit 1; \
  done

# sign-off's power and ir checks on the closed top, for the maps before
# repair; run again when the closed top or its configuration changes. A drop
# over the limit is what the repair is for, so the run's verdict is shown and
# kept, and only a run that wrote no verdict or no maps stops here.
top-ir-before-maps: $(TOP_IR_BEFORE_MAPS)/VDD.voltage.csv

$(TOP_IR_STAMPS)/before_maps.sha: $(TOP_IR_START) signoff/mau_top.toml signoff/mau_top.limits.toml FORCE | $(TOP_IR_STAMPS)
	$(call stamp)

$(TOP_IR_BEFORE_MAPS)/VDD.voltage.csv $(TOP_IR_BEFORE_MAPS)/VSS.voltage.csv &: $(TOP_IR_STAMPS)/before_maps.sha
	signoff run signoff/mau_top.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(TOP_IR_BEFORE_SIGNOFF) \
	  > $(TOP_IR)/before_maps.log 2>&1 || true
	grep -E '^(PASS|FAIL) +(power|ir) |^SIGNOFF ' $(TOP_IR)/before_maps.log || \
	  { tail -n 20 $(TOP_IR)/before_maps.log; echo "sign-off's power and ir run gave no verdict"; exit 1; }
	test -s $(TOP_IR_BEFORE_MAPS)/VDD.voltage.csv && test -s $(TOP_IR_BEFORE_MAPS)/VSS.voltage.csv
	touch $(TOP_IR_BEFORE_MAPS)/VDD.voltage.csv $(TOP_IR_BEFORE_MAPS)/VSS.voltage.csv

top-ir-maps: $(TOP_IR)/before/hotspots.txt $(TOP_IR)/before/clock_supply.txt
	mkdir -p runs/pictures/ir
	cp $(TOP_IR)/before/VDD.png runs/pictures/ir/top_vdd_before.png
	cp $(TOP_IR)/before/VSS.png runs/pictures/ir/top_vss_before.png
	cat $(TOP_IR)/before/hotspots.txt $(TOP_IR)/before/clock_supply.txt

$(TOP_IR)/before/hotspots.txt: $(TOP_IR_BEFORE_MAPS)/VDD.voltage.csv $(TOP_IR_BEFORE_MAPS)/VSS.voltage.csv \
    $(TOP_IR_START) eco/top/ir_maps.py eco/ir_picture.py | $(TOP_IR)/before
	$(call top_ir_maps,$(TOP_IR_BEFORE_MAPS),$(TOP_IR_START),$(@D)) > $(@D)/ir_maps.log 2>&1 || \
	  { cat $(@D)/ir_maps.log; exit 1; }
	$(call top_ir_pictures,$(TOP_IR_BEFORE_MAPS),$(@D),before repair)

# make clock-supply fails on the 1.0% split before repair, so its verdict is
# kept and only a run without one stops here
$(TOP_IR)/before/clock_supply.txt: $(TOP_IR_BEFORE_MAPS)/VDD.voltage.csv | $(TOP_IR)/before
	$(MAKE) --no-print-directory clock-supply CLOCK_SUPPLY_TOP_MAPS=$(TOP_IR_BEFORE_MAPS) > $@.tmp 2>&1 || true
	grep -q '^CLOCK-SUPPLY ' $@.tmp || { cat $@.tmp; echo "clock-supply did not run"; exit 1; }
	mv $@.tmp $@

# a map without a row for one tile stops the hot-spot list
top-ir-maps-case: | $(TOP_IR)
	rm -rf $(TOP_IR)/case && mkdir -p $(TOP_IR)/case/maps
	cp $(TOP_IR_BEFORE_MAPS)/VDD.voltage.csv $(TOP_IR)/case/maps/
	grep -v '^u_stage5,' $(TOP_IR_BEFORE_MAPS)/VSS.voltage.csv > $(TOP_IR)/case/maps/VSS.voltage.csv
	if $(call top_ir_maps,$(TOP_IR)/case/maps,$(TOP_IR_START),$(TOP_IR)/case) > $(TOP_IR)/case/ir_maps.log 2>&1; then \
	  cat $(TOP_IR)/case/ir_maps.log; echo "CASE FAIL: the hot-spot list passes without u_stage5"; exit 1; fi
	grep 'IR-MAPS FAIL: the VSS map has no row for u_stage5' $(TOP_IR)/case/ir_maps.log
	@echo "CASE PASS: the hot-spot list fails on a map without a tile"

# copy of the closed top, and the plan of straps from the maps
$(TOP_IR)/7_eco.odb: $(TOP_IR_START) | $(TOP_IR)
	cp $< $@.tmp
	mv $@.tmp $@

$(TOP_IR)/plan.txt: $(TOP_IR)/7_eco.odb $(TOP_IR)/before/hotspots.txt eco/top/plan_straps.py | $(TOP_IR_REPORTS)
	$(TOP_IR_ODB_PYTHON) eco/top/plan_straps.py $< $(TOP_IR)/before/tiles.csv $@.tmp \
	  --target-pct $(TOP_IR_TARGET_PCT) --report $(TOP_IR_REPORTS)/8_0_plan.txt
	mv $@.tmp $@

# straps and reroute
$(TOP_IR_STAMPS)/straps.sha: $(TOP_IR)/7_eco.odb $(TOP_IR)/plan.txt $(TOP_IR_TILE_INPUTS) $(TOP_FUNC_SDC) \
    eco/top/ir_eco.tcl eco/top/straps.tcl flow/common/eco_common.tcl flow/top/corners.tcl FORCE | $(TOP_IR_STAMPS)
	$(call stamp,$(TOP_CORNERS) $(TOP_MIN_LAYER) $(TOP_MAX_LAYER) $(TOP_MIN_CLOCK_LAYER) $(LIBS_SS) $(LIBS_FF) $(TOP_IR_THREADS))

$(TOP_IR)/8_1_straps.odb: $(TOP_IR_STAMPS)/straps.sha | $(TOP_IR_REPORTS) $(TOP_IR_LOGS)
	$(call logged,env $(TOP_IR_ENV) IN_DB=$(TOP_IR)/7_eco.odb PLAN=$(TOP_IR)/plan.txt OUT_DB=$@.tmp \
	  $(TOP_IR_OPENROAD) eco/top/ir_eco.tcl,$(TOP_IR_LOGS)/8_1_straps.log)
	mv $@.tmp $@
	grep -E '^(straps|router markers|rerouting)' $(TOP_IR_LOGS)/8_1_straps.log

# fill, netlist and parasitics of a stage, as the flow's final stage writes
# them; finish.tcl names its reports 6_final_*, kept here by stage
top_ir_finish = $(call logged,env $(TOP_IR_ENV) FILL_CELLS="$(TOP_FILL_CELLS)" RCX_RULES=$(TOP_RCX_RULES) \
  IN_DB=$(1) OUT_DEF=$(2).def OUT_NETLIST=$(2).v OUT_SPEF=$(2).spef OUT_DB=$(2).odb.tmp \
  $(TOP_IR_OPENROAD) flow/top/finish.tcl,$(TOP_IR_LOGS)/$(notdir $(2)).log) && \
  for report in $(TOP_IR_REPORTS)/6_final_*; do mv $$report $${report/6_final/$(notdir $(2))}; done && \
  mv $(2).odb.tmp $(2).odb

$(TOP_IR)/8_2_straps.odb: $(TOP_IR)/8_1_straps.odb flow/top/finish.tcl
	$(call top_ir_finish,$<,$(TOP_IR)/8_2_straps)

$(TOP_IR)/8_2_straps.def $(TOP_IR)/8_2_straps.v $(TOP_IR)/8_2_straps.spef: $(TOP_IR)/8_2_straps.odb ;

# The timing gate's clock gate views
# The kit's clock gates time CLK to GCLK's fall under the condition
# (ENA) + (!ENA * SE). With scan_en held at 1 by the shift constraints,
# OpenSTA then passes no clock through the gates, so that the gate's shift
# session timed only the 320 registers of the ungated tree and set the port
# budgets against their mean clock arrival, 13.4 ps after the mean of all
# 3,877 registers at FF that sign-off reads: on the closed top of 502bec1 it
# read hold in shift at -24.1 ps at scan_out[60] where sign-off read
# +12.9 ps. The gate reads copies of the kit's SEQ views, generated here,
# without that condition, as sign-off's timing reads them; each copy must
# lose exactly one condition a clock gate cell.
TOP_IR_LIBERTY := $(TOP_IR)/liberty
top_ir_gate_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(TOP_IR_LIBERTY)/$(notdir $(lib)),$(lib)))
TOP_IR_GATE_LIBS_SS := $(call top_ir_gate_libs,$(LIBS_SS))
TOP_IR_GATE_LIBS_FF := $(call top_ir_gate_libs,$(LIBS_FF))
TOP_IR_GATE_SEQ := $(filter $(TOP_IR_LIBERTY)/%,$(TOP_IR_GATE_LIBS_SS) $(TOP_IR_GATE_LIBS_FF))

$(TOP_IR_LIBERTY):
	mkdir -p $@

$(TOP_IR_LIBERTY)/%.lib: $(LIB_DIR)/%.lib eco/top/gate_liberty.awk | $(TOP_IR_LIBERTY)
	awk -f eco/top/gate_liberty.awk $< > $@.tmp
	mv $@.tmp $@

# the copy passes the kit's view and stops on a view whose clock gates have
# already lost the condition
top-ir-gate-liberty-case: | $(TOP_IR)
	mkdir -p $(TOP_IR)/case
	awk -f eco/top/gate_liberty.awk $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib > $(TOP_IR)/case/gate.lib
	if awk -f eco/top/gate_liberty.awk $(TOP_IR)/case/gate.lib > /dev/null; then \
	  echo "CASE FAIL: a view without the condition was copied"; exit 1; fi
	@echo "CASE PASS: the gate's view copy stops on a clock gate without the condition"

# setup and hold of both modes at SS and FF from a stage's parasitics
top_ir_timing = for mode in func shift; do \
    $(call logged,env $(TOP_IR_ENV) LIBS_SS="$(TOP_IR_GATE_LIBS_SS)" LIBS_FF="$(TOP_IR_GATE_LIBS_FF)" \
      IN_DB=$(1).odb SPEF=$(1).spef MODE=$$mode STAGE=$(notdir $(1)) \
      SDC_FILE=constraints/mau_top_$$mode.sdc $(TOP_IR_OPENROAD) eco/top/timing_check.tcl,$(TOP_IR_LOGS)/$(notdir $(1))_$$mode.log) || exit 1; \
  done; \
  cat $(TOP_IR_REPORTS)/$(notdir $(1))_func.txt $(TOP_IR_REPORTS)/$(notdir $(1))_shift.txt > $(2)

$(TOP_IR)/8_2_timing.txt: $(TOP_IR)/8_2_straps.odb eco/top/timing_check.tcl constraints/mau_top_shift.sdc $(TOP_IR_GATE_SEQ)
	$(call top_ir_timing,$(TOP_IR)/8_2_straps,$@.tmp)
	mv $@.tmp $@

# timing repair, only where a mode misses at a corner
top_ir_missed = awk '$$3 ~ /_wns_ps$$/ && $$4 < 0 { missed = 1 } END { exit !missed }' $(1)

# the gate reads a miss in one mode and corner, and none in a clean summary
top-ir-timing-case: | $(TOP_IR)
	mkdir -p $(TOP_IR)/case
	printf 'func slow setup_wns_ps 3.2\nfunc fast hold_wns_ps 8.9\nshift fast hold_wns_ps 8.9\n' > $(TOP_IR)/case/met.txt
	printf 'func slow setup_wns_ps 3.2\nshift fast hold_wns_ps -0.4\nshift fast hold_tns_ps -0.4\n' > $(TOP_IR)/case/missed.txt
	if $(call top_ir_missed,$(TOP_IR)/case/met.txt); then echo "CASE FAIL: a met summary reads as missed"; exit 1; fi
	if ! $(call top_ir_missed,$(TOP_IR)/case/missed.txt); then echo "CASE FAIL: hold -0.4 ps in shift passes"; exit 1; fi
	@echo "CASE PASS: the timing gate stops on hold -0.4 ps in shift"

$(TOP_IR)/8_3_timing.odb: $(TOP_IR)/8_2_timing.txt eco/top/timing_repair.tcl
	cat $<
	if $(call top_ir_missed,$<); then \
	  $(call logged,env $(TOP_IR_ENV) IN_DB=$(TOP_IR)/8_2_straps.odb SPEF=$(TOP_IR)/8_2_straps.spef \
	    SETUP_MARGIN_PS=$(TOP_IR_SETUP_MARGIN_PS) OUT_DB=$@.tmp \
	    $(TOP_IR_OPENROAD) eco/top/timing_repair.tcl,$(TOP_IR_LOGS)/8_3_timing.log); \
	  grep -E '^(hold|shift hold|rerouting|router markers)' $(TOP_IR_LOGS)/8_3_timing.log; \
	else \
	  echo "timing met in both modes at both corners: no repair" | tee $(TOP_IR_LOGS)/8_3_timing.log; \
	  cp $(TOP_IR)/8_2_straps.odb $@.tmp; \
	fi
	mv $@.tmp $@

# final database, netlist, parasitics and layout
$(TOP_IR)/8_ir.odb: $(TOP_IR)/8_3_timing.odb flow/top/finish.tcl
	$(call top_ir_finish,$<,$(TOP_IR)/8_ir)

$(TOP_IR)/8_ir.def $(TOP_IR)/8_ir.v $(TOP_IR)/8_ir.spef: $(TOP_IR)/8_ir.odb ;

$(TOP_IR)/8_ir_timing.txt: $(TOP_IR)/8_ir.odb eco/top/timing_check.tcl constraints/mau_top_shift.sdc $(TOP_IR_GATE_SEQ)
	$(call top_ir_timing,$(TOP_IR)/8_ir,$@.tmp)
	cat $@.tmp
	if $(call top_ir_missed,$@.tmp); then \
	  echo "top-ir-eco: timing missed after repair"; exit 1; fi
	mv $@.tmp $@

$(TOP_IR)/8_ir.gds: $(TOP_IR)/8_ir.def $(top_ir_views)/mau_tile.lef $(TOP_IR_TILE_GDS) flow/top/gds.py
	$(call logged,$(TOP_KLAYOUT_PYTHON) flow/top/gds.py $< $@.tmp --top $(TOP_DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) $(top_ir_views)/mau_tile.lef \
	  --cells $(TOP_GDS_CELLS) --macros $(TOP_IR_TILE_GDS),$(TOP_IR_LOGS)/8_ir_gds.log)
	mv $@.tmp $@

# the top keeps the tile abstract that it was routed with, so the tile's
# views must bring the same one
top_ir_tile_lef = $(TOP_IR_ODB_PYTHON) eco/top/check_tile_lef.py $(1) $(TECH_LEF) $(2)

$(TOP_IR)/tile_lef.txt: $(TOP_IR)/7_eco.odb $(top_ir_views)/mau_tile.lef eco/top/check_tile_lef.py
	$(call top_ir_tile_lef,$<,$(top_ir_views)/mau_tile.lef) > $@.tmp 2>&1 || { tail -n 22 $@.tmp; exit 1; }
	tail -n 1 $@.tmp
	mv $@.tmp $@

# a LEF whose obstructions stop 0.48 um short fails
top-ir-tile-lef-case: $(TOP_IR)/7_eco.odb
	mkdir -p $(TOP_IR)/case
	sed 's/RECT  0 0 \([0-9.]*\) 60.48 ;/RECT  0 0 \1 60.0 ;/' $(abspath $(TILE_ECO_VIEWS))/mau_tile.lef > $(TOP_IR)/case/mau_tile.lef
	! cmp -s $(abspath $(TILE_ECO_VIEWS))/mau_tile.lef $(TOP_IR)/case/mau_tile.lef
	if $(call top_ir_tile_lef,$<,$(TOP_IR)/case/mau_tile.lef) > $(TOP_IR)/case/tile_lef.out 2>&1; then \
	  cat $(TOP_IR)/case/tile_lef.out; echo "CASE FAIL: a short obstruction passes"; exit 1; fi
	tail -n 2 $(TOP_IR)/case/tile_lef.out
	@echo "CASE PASS: the tile abstract check fails on a changed obstruction"

top-ir-eco: $(TOP_IR)/tile_lef.txt $(TOP_IR)/8_ir.gds $(TOP_IR)/8_ir_timing.txt
	cat $(TOP_IR_REPORTS)/8_0_plan.txt $(TOP_IR)/8_ir_timing.txt

# sign-off of the repaired top; TOP_IR_SIGNOFF_ARGS may name the closed
# tile's views (-D tile=...) while the repaired tile is not built
TOP_IR_SIGNOFF_ARGS ?=
top-ir-eco-signoff: signoff/mau_top_ir_eco.toml
	signoff run signoff/mau_top_ir_eco.toml -j $(TOP_IR_THREADS) $(TOP_IR_SIGNOFF_ARGS)

# the configuration, written from the top's own
signoff/mau_top_ir_eco.toml: signoff/mau_top.toml eco/top/signoff_tail.toml eco/top/signoff_config.py
	$(PYTHON) eco/top/signoff_config.py signoff/mau_top.toml eco/top/signoff_tail.toml $@
	signoff validate $@

# the closed tile's views and layout where the configuration looks for the
# repaired tile's, for sign-off before the repaired tile is built
top-ir-closed-tile: | $(TOP_IR)
	mkdir -p $(TOP_IR)/closed_tile/views
	ln -sfn $(abspath $(TILE_ECO_VIEWS))/* $(TOP_IR)/closed_tile/views/
	ln -sfn $(abspath $(TILE))/7_eco.gds $(TOP_IR)/closed_tile/8_ir.gds

# the grid alone, judged by sign-off's power and ir checks before routing
top-ir-grid-judge: $(TOP_IR)/plan.txt top-ir-closed-tile | $(TOP_IR_LOGS)
	mkdir -p $(TOP_IR)/judge
	$(call logged,env IN_DB=$(TOP_IR)/7_eco.odb PLAN=$(TOP_IR)/plan.txt OUT_DB=$(TOP_IR)/judge/grid.odb \
	  $(TOP_IR_OPENROAD) eco/top/grid_only.tcl,$(TOP_IR_LOGS)/judge_grid.log)
	signoff run signoff/mau_top_ir_eco.toml --only power,ir -j $(TOP_IR_THREADS) \
	  -D layout=$(TOP_IR)/judge/grid -D tile=$(TOP_IR)/closed_tile --out $(TOP_IR)/judge/signoff

# maps after repair
# the after maps, pictures and table, the supply at the clock cells and flat
# timing on the repaired databases; the tile's are the repaired tile's, or
# the closed tile's with TOP_IR_TILE_VIEWS=build/tile/eco_views
TOP_IR_TILE_DB ?= $(if $(top_ir_closed_tile),$(abspath $(TILE))/7_eco.odb,$(abspath $(BUILD))/eco/tile/8_ir.odb)
TOP_IR_TILE_MAPS ?= $(if $(top_ir_closed_tile),$(abspath $(BUILD))/signoff/mau_tile/ir,$(abspath $(BUILD))/signoff/mau_tile_ir_eco/ir)
TOP_IR_TILE_NETLIST ?= $(if $(top_ir_closed_tile),$(abspath $(TILE))/7_eco.v,$(abspath $(BUILD))/eco/tile/8_ir.v)
TOP_IR_TILE_SPEF ?= $(if $(top_ir_closed_tile),$(abspath $(TILE))/7_eco.spef,$(abspath $(BUILD))/eco/tile/8_ir.spef)
TOP_IR_AFTER_REPORT ?= $(dir $(TOP_IR_AFTER_MAPS))report.json

top-ir-maps-after: $(TOP_IR)/after/table.txt $(TOP_IR)/after/flat_timing.txt
	mkdir -p runs/pictures/ir
	cp $(TOP_IR)/after/VDD.png runs/pictures/ir/top_vdd_after.png
	cp $(TOP_IR)/after/VSS.png runs/pictures/ir/top_vss_after.png
	cat $(TOP_IR)/after/hotspots.txt $(TOP_IR)/after/clock_supply.txt $(TOP_IR)/after/table.txt
	grep -E "^FLAT-TIMING (PASS|FAIL):" $(TOP_IR)/after/flat_timing.txt

$(TOP_IR)/after/hotspots.txt: $(TOP_IR_AFTER_MAPS)/VDD.voltage.csv $(TOP_IR_AFTER_MAPS)/VSS.voltage.csv \
    $(TOP_IR)/8_ir.odb eco/top/ir_maps.py eco/ir_picture.py | $(TOP_IR)/after
	$(call top_ir_maps,$(TOP_IR_AFTER_MAPS),$(TOP_IR)/8_ir.odb,$(@D)) > $(@D)/ir_maps.log 2>&1 || \
	  { cat $(@D)/ir_maps.log; exit 1; }
	$(call top_ir_pictures,$(TOP_IR_AFTER_MAPS),$(@D),after repair)

$(TOP_IR)/after/clock_supply.txt: $(TOP_IR_AFTER_MAPS)/VDD.voltage.csv $(TOP_IR)/8_ir.odb | $(TOP_IR)/after
	$(MAKE) --no-print-directory clock-supply CLOCK_SUPPLY_TILE_DB=$(TOP_IR_TILE_DB) \
	  CLOCK_SUPPLY_TOP_DB=$(abspath $(TOP_IR))/8_ir.odb CLOCK_SUPPLY_TILE_MAPS=$(TOP_IR_TILE_MAPS) \
	  CLOCK_SUPPLY_TOP_MAPS=$(TOP_IR_AFTER_MAPS) > $@.tmp 2>&1 || true
	grep -q '^CLOCK-SUPPLY ' $@.tmp || { cat $@.tmp; echo "clock-supply did not run"; exit 1; }
	mv $@.tmp $@

$(TOP_IR)/after/table.txt: $(TOP_IR)/after/hotspots.txt $(TOP_IR)/after/clock_supply.txt \
    $(TOP_IR)/before/hotspots.txt eco/top/compare.py
	$(PYTHON) eco/top/compare.py --before $(TOP_IR)/before --after $(TOP_IR)/after \
	  --before-report $(abspath $(BUILD))/signoff/mau_top/report.json --after-report $(TOP_IR_AFTER_REPORT) --out $@

# flat timing of both repaired netlists with their parasitics; its verdict is
# kept, and only a run without one stops here
$(TOP_IR)/after/flat_timing.txt: $(TOP_IR)/8_ir.odb | $(TOP_IR)/after
	$(MAKE) --no-print-directory -j 2 flat-timing FLAT=$(abspath $(TOP_IR))/flat \
	  FLAT_TOP_NETLIST=$(abspath $(TOP_IR))/8_ir.v FLAT_TOP_SPEF=$(abspath $(TOP_IR))/8_ir.spef \
	  FLAT_TILE_NETLIST=$(TOP_IR_TILE_NETLIST) FLAT_TILE_SPEF=$(TOP_IR_TILE_SPEF) FLAT_TREE_BUILT=1 \
	  > $@.tmp 2>&1 || true
	grep -q '^FLAT-TIMING ' $@.tmp || { tail -n 20 $@.tmp; echo "flat-timing did not run"; exit 1; }
	mv $@.tmp $@

# own estimate of the drop on a database, fed at the bumps with the closed
# top's sign-off power; TOP_IR_ESTIMATE_SCALE scales a layer's resistance
# for a what-if (M6 0.01)
TOP_IR_ESTIMATE_DB ?= $(TOP_IR)/judge/grid.odb
TOP_IR_ESTIMATE_SCALE ?=
TOP_IR_TILE_MW := 17.658514527571386

top-ir-estimate: | $(TOP_IR_LOGS)
	mkdir -p $(TOP_IR)/estimate
	$(PYTHON) eco/top/ir_inputs.py signoff/mau_top.toml $(abspath $(BUILD))/signoff/mau_top/power/instances.tsv \
	  $(TOP_IR)/estimate/inputs.tcl --macro-mw $(TOP_IR_TILE_MW)
	for net in VDD VSS; do \
	  $(call logged,env IR_INPUTS=$(TOP_IR)/estimate/inputs.tcl IN_DB=$(TOP_IR_ESTIMATE_DB) NET=$$net \
	    SUPPLY_V=$(TOP_IR_SUPPLY_V) OUT_DIR=$(TOP_IR)/estimate SCALE="$(TOP_IR_ESTIMATE_SCALE)" \
	    openroad -no_init -no_splash -threads 1 -exit eco/top/ir_estimate.tcl,$(TOP_IR)/estimate/$$net.log) || exit 1; \
	  grep -E 'Worstcase IR drop|Percentage drop' $(TOP_IR)/estimate/$$net.log; \
	  grep -E '^u_stage[0-9],' $(TOP_IR)/estimate/$$net.voltage.csv; \
	done
