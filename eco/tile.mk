# hot-spot repair of the tile's power grid, on a copy of the closed tile
TILE_IR := $(BUILD)/eco/tile
TILE_IR_STAMPS := $(TILE_IR)/stamps
TILE_IR_LOGS := $(TILE_IR)/logs
TILE_IR_REPORTS := $(TILE_IR)/reports
TILE_IR_VIEWS := $(TILE_IR)/views
TILE_IR_PICTURES := runs/pictures/ir
TILE_IR_BEFORE_MAPS := $(BUILD)/signoff/mau_tile/ir
TILE_IR_SIGNOFF := $(BUILD)/signoff/mau_tile_ir_eco
TILE_IR_SUPPLY_V := 0.7
TILE_IR_THREADS := 7
TILE_IR_OPENROAD = openroad -no_init -no_splash -threads $(TILE_IR_THREADS) -exit
TILE_IR_ENV = $(TILE_ENV) THREADS=$(TILE_IR_THREADS) REPORTS=$(TILE_IR_REPORTS) FLOW_DIR=flow/tile

# A window between two straps of each rail gets a pair in its middle at
# this share of the worst window's drop. The first plan set 1.6 mV on maps
# whose worst window read 2.486 mV (0.64 of it) and covered 63 of the 221
# windows; 1.5 mV took 78 windows and 3,448 signal nets to reroute, 1.8 mV
# 38 windows and 1,863. A share follows the map's shape: when the power
# read by sign-off changed, a bar in mV chose another plan.
# The windows left below the share keep about their drop, so the repaired
# tile reads about the share of the worst window: in the make signoff run of
# c4ae6f3 the rebuilt tile's worst window read 3.454 mV (0.493%), the plan at
# 0.64 (33 windows) left 0.314% against the goal of 0.30%, and 0.64 x 3.454
# mV is 0.316%. At 0.58 the plan takes 50 windows of 234 (2,340 nets to
# reroute) and leaves about 2.00 mV, 0.286%.
TILE_IR_HOT_SHARE := 0.58
# both maps share one scale, so that their colours compare
TILE_IR_SCALE_MV := 2.5
# A negative slack after the reroute starts the flow's own timing ECO. A
# loss short of that does not: the flow's ECO pads every endpoint to its
# margins, and in the first run, started by a 1.8 ps loss of hold that stayed
# positive, it put its 44 delay cells on endpoints that the repair had not
# touched. The final check still fails a loss over the final tolerance.
TILE_IR_TIMING_TOLERANCE_PS := 1.0
TILE_IR_FINAL_TOLERANCE_PS := 3.0

.PHONY: tile-ir-maps tile-ir-eco tile-ir-eco-signoff tile-ir-maps-after tile-ir-cases

$(TILE_IR) $(TILE_IR_LOGS) $(TILE_IR_REPORTS) $(TILE_IR_VIEWS) $(TILE_IR)/before $(TILE_IR)/after:
	mkdir -p $@

# maps, hot spots and pictures of one sign-off ir folder
# $(1) ir folder, $(2) output folder, $(3) before or after
define tile_ir_maps
	mkdir -p $(TILE_IR_PICTURES)
	$(PYTHON) eco/tile/ir_maps.py $(1) $(2) --supply $(TILE_IR_SUPPLY_V)
	for net in VDD VSS; do \
	  lower=$$(echo $$net | tr A-Z a-z); \
	  sed 's/^/--mark=/' $(2)/marks_$$net.txt | xargs -d '\n' $(KLAYOUT_PYTHON) eco/ir_picture.py \
	    $(1)/$$net.voltage.csv $(TILE_IR_SUPPLY_V) $(2)/$$net.png --scale-mv $(TILE_IR_SCALE_MV) \
	    --title "mau_tile $$net $(subst _, ,$(3)) repair, $(1)"; \
	  cp $(2)/$$net.png $(TILE_IR_PICTURES)/tile_$${lower}_$(3).png; \
	done
endef

# before repair
tile-ir-maps: $(TILE_IR)/before/windows.csv
	cat $(TILE_IR)/before/summary.txt $(TILE_IR)/before/hotspots.txt

# A new sign-off run of the tile empties its folder, maps included; the
# windows already taken from them then stand until the maps are back.
TILE_IR_BEFORE_INPUTS := $(foreach net,VDD VSS,$(TILE_IR_BEFORE_MAPS)/$(net).voltage.csv $(TILE_IR_BEFORE_MAPS)/$(net).current.csv)

$(TILE_IR_STAMPS)/maps_before.sha: $(TILE_IR_BEFORE_INPUTS) eco/tile/ir_maps.py eco/ir_picture.py FORCE
	$(call stamp,$(TILE_IR_SUPPLY_V) $(TILE_IR_SCALE_MV))

ifeq ($(wildcard $(TILE_IR_BEFORE_INPUTS)),)
$(TILE_IR)/before/windows.csv:
	@echo "no maps in $(TILE_IR_BEFORE_MAPS): run the tile's sign-off first"; exit 1
else
$(TILE_IR)/before/windows.csv: $(TILE_IR_STAMPS)/maps_before.sha | $(TILE_IR)/before
	$(call tile_ir_maps,$(TILE_IR_BEFORE_MAPS),$(TILE_IR)/before,before)
endif

# the closed tile, copied, and its slack by the same script as the repair's
$(TILE_IR_STAMPS)/start.sha: $(TILE)/7_eco.odb $(TILE)/7_eco.spef FORCE
	$(call stamp)

$(TILE_IR)/7_eco.odb: $(TILE_IR_STAMPS)/start.sha | $(TILE_IR)
	cp $(TILE)/7_eco.odb $@.tmp
	mv $@.tmp $@

# $(1) database, $(2) parasitics, $(3) slack file, $(4) log name
define tile_ir_timing
	rm -f $(3).tmp
	$(call logged,env $(TILE_IR_ENV) CORNERS="$(TILE_CORNERS)" IN_DB=$(1) SPEF=$(2) SDC_FILE=$(TILE_FUNC_SDC) \
	  MODE=func OUT_FILE=$(3).tmp $(TILE_IR_OPENROAD) eco/tile/timing.tcl,$(TILE_IR_LOGS)/$(4)_func.log)
	$(call logged,env $(TILE_IR_ENV) CORNERS="$(TILE_CORNERS)" IN_DB=$(1) SPEF=$(2) SDC_FILE=$(TILE_SHIFT_SDC) \
	  MODE=shift OUT_FILE=$(3).tmp $(TILE_IR_OPENROAD) eco/tile/timing.tcl,$(TILE_IR_LOGS)/$(4)_shift.log)
	mv $(3).tmp $(3)
endef

$(TILE_IR_STAMPS)/timing_before.sha: $(TILE_IR)/7_eco.odb $(TILE)/7_eco.spef $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) \
  eco/tile/timing.tcl flow/tile/corners.tcl FORCE
	$(call stamp,$(TILE_CORNERS))

$(TILE_IR)/before/timing.txt: $(TILE_IR_STAMPS)/timing_before.sha | $(TILE_IR_LOGS) $(TILE_IR_REPORTS) $(TILE_IR)/before
	$(call tile_ir_timing,$(TILE_IR)/7_eco.odb,$(TILE)/7_eco.spef,$@,timing_before)

# strap plan from the maps
$(TILE_IR_STAMPS)/plan.sha: $(TILE_IR)/7_eco.odb $(TILE_IR)/before/windows.csv eco/tile/plan_straps.py FORCE
	$(call stamp,$(TILE_IR_HOT_SHARE))

$(TILE_IR)/8_1_plan.txt: $(TILE_IR_STAMPS)/plan.sha | $(TILE_IR_LOGS) $(TILE_IR_REPORTS)
	$(call logged,$(ODB_PYTHON) eco/tile/plan_straps.py $(TILE_IR)/7_eco.odb $(TILE_IR)/before/windows.csv $@.tmp \
	  --hot-share $(TILE_IR_HOT_SHARE) --report $(TILE_IR_REPORTS)/8_1_plan.txt,$(TILE_IR_LOGS)/8_1_plan.log)
	mv $@.tmp $@
	cat $(TILE_IR_REPORTS)/8_1_plan.txt

# straps, vias and the nets that they touch unrouted, with their guides
$(TILE_IR_STAMPS)/straps.sha: $(TILE_IR)/7_eco.odb $(TILE_IR)/8_1_plan.txt eco/tile/straps.tcl flow/common/eco_common.tcl FORCE
	$(call stamp,$(TILE_MIN_CLOCK_LAYER) $(TILE_MIN_LAYER) $(TILE_MAX_LAYER))

$(TILE_IR)/8_1_applied.odb: $(TILE_IR_STAMPS)/straps.sha
	$(call logged,env $(TILE_IR_ENV) IN_DB=$(TILE_IR)/7_eco.odb PLAN=$(TILE_IR)/8_1_plan.txt OUT_DB=$@.tmp \
	  $(TILE_IR_OPENROAD) eco/tile/straps.tcl,$(TILE_IR_LOGS)/8_1_applied.log)
	mv $@.tmp $@
	grep -e '^straps added' $(TILE_IR_LOGS)/8_1_applied.log

# The detailed route, in passes of a process each (route_passes.py): up to
# TILE_IR_ROUTE_ROUNDS more passes for the nets that markers name, and up to
# TILE_IR_ROUTE_RESTARTS new processes after stops on pins without access.
TILE_IR_ROUTE_ROUNDS := 2
TILE_IR_ROUTE_RESTARTS := 3
$(TILE_IR_STAMPS)/route.sha: $(TILE_IR)/8_1_applied.odb eco/tile/route_pass.tcl eco/tile/route_passes.py \
  flow/common/eco_common.tcl FORCE
	$(call stamp,$(TILE_MIN_CLOCK_LAYER) $(TILE_IR_THREADS) $(TILE_IR_ROUTE_ROUNDS) $(TILE_IR_ROUTE_RESTARTS))

$(TILE_IR)/8_1_straps.odb: $(TILE_IR_STAMPS)/route.sha
	rm -rf $(TILE_IR)/route
	$(call logged,env $(TILE_IR_ENV) $(PYTHON) eco/tile/route_passes.py $(TILE_IR)/8_1_applied.odb $@.tmp \
	  --script eco/tile/route_pass.tcl --work $(TILE_IR)/route --logs $(TILE_IR_LOGS) --reports $(TILE_IR_REPORTS) \
	  --threads $(TILE_IR_THREADS) --rounds $(TILE_IR_ROUTE_ROUNDS) --restarts $(TILE_IR_ROUTE_RESTARTS),$(TILE_IR_LOGS)/8_1_route.log)
	mv $@.tmp $@
	cat $(TILE_IR_LOGS)/8_1_route.log

# fill and extraction of the rerouted tile, then its slack
$(TILE_IR_STAMPS)/extract.sha: $(TILE_IR)/8_1_straps.odb $(TILE_FUNC_SDC) flow/tile/finish.tcl flow/tile/corners.tcl FORCE
	$(call stamp,$(TILE_CORNERS) $(TILE_FILL_CELLS) $(TILE_RCX_RULES))

$(TILE_IR)/8_2_extract.odb: $(TILE_IR_STAMPS)/extract.sha
	mkdir -p $(TILE_IR_REPORTS)/8_2
	$(call logged,env $(TILE_IR_ENV) REPORTS=$(TILE_IR_REPORTS)/8_2 CORNERS="$(TILE_CORNERS)" FILL_CELLS="$(TILE_FILL_CELLS)" \
	  RCX_RULES=$(TILE_RCX_RULES) IN_DB=$(TILE_IR)/8_1_straps.odb SDC_FILE=$(TILE_FUNC_SDC) OUT_DEF=$(TILE_IR)/8_2_extract.def \
	  OUT_NETLIST=$(TILE_IR)/8_2_extract.v OUT_SPEF=$(TILE_IR)/8_2_extract.spef OUT_DB=$@ \
	  $(TILE_IR_OPENROAD) flow/tile/finish.tcl,$(TILE_IR_LOGS)/8_2_extract.log)

$(TILE_IR)/8_2_extract.def $(TILE_IR)/8_2_extract.v $(TILE_IR)/8_2_extract.spef: $(TILE_IR)/8_2_extract.odb ;

$(TILE_IR_STAMPS)/timing_straps.sha: $(TILE_IR)/8_2_extract.odb $(TILE_IR)/8_2_extract.spef $(TILE_SHIFT_SDC) eco/tile/timing.tcl FORCE
	$(call stamp,$(TILE_CORNERS))

$(TILE_IR_REPORTS)/8_2_timing.txt: $(TILE_IR_STAMPS)/timing_straps.sha $(TILE_IR)/before/timing.txt eco/tile/timing_gate.py
	$(call tile_ir_timing,$(TILE_IR)/8_2_extract.odb,$(TILE_IR)/8_2_extract.spef,$@,timing_straps)
	$(PYTHON) eco/tile/timing_gate.py $(TILE_IR)/before/timing.txt $@ --tolerance-ps $(TILE_IR_TIMING_TOLERANCE_PS) \
	  --repair-on negative --pad-hold --decision $(TILE_IR_REPORTS)/8_2_decision.txt

# The flow's own timing ECO, with its margins, runs on the rerouted tile
# only if a slack is negative. Where none is, but a hold slack fell by more
# than the tolerance, the repair's own hold padding (eco/tile/hold.tcl) puts
# a delay cell before each endpoint under the closed tile's worst fast-corner
# hold less the tolerance, at most as many as the cells_added goal of
# signoff/mau_tile_ir_eco.toml allows. Otherwise the extracted tile is the
# result.
TILE_IR_ECO_SETTINGS = SETUP_MARGIN_PS=$(TILE_ECO_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(TILE_ECO_HOLD_MARGIN_PS) \
  PORT_BUFFER_CELL=$(TILE_ECO_PORT_BUFFER) SLEW_SPLIT_PS=$(TILE_ECO_SLEW_SPLIT_PS) SLVT_LIMIT_PCT=$(TILE_SLVT_LIMIT_PCT)
TILE_IR_MAX_CELLS := 20
tile_ir_hold_margin = awk -v tolerance=$(TILE_IR_TIMING_TOLERANCE_PS) '$$2 == "fast" && (worst == "" || $$6 < worst) { worst = $$6 } \
  END { if (worst == "") exit 1; printf "%.1f", worst - tolerance }' $(TILE_IR)/before/timing.txt

$(TILE_IR_STAMPS)/final.sha: $(TILE_IR_REPORTS)/8_2_timing.txt $(TILE_IR)/8_2_extract.odb $(TILE_IR)/before/timing.txt \
  flow/tile/eco.tcl eco/tile/hold.tcl flow/tile/finish.tcl flow/common/eco_common.tcl FORCE
	$(call stamp,$(TILE_IR_ECO_SETTINGS) $(TILE_CORNERS) $(TILE_FILL_CELLS) $(TILE_RCX_RULES) $(DONT_USE) $(TILE_IR_THREADS) \
	  $(TILE_IR_TIMING_TOLERANCE_PS) $(TILE_IR_MAX_CELLS))

$(TILE_IR)/8_ir.odb: $(TILE_IR_STAMPS)/final.sha
	mkdir -p $(TILE_IR_REPORTS)/8_3 $(TILE_IR_REPORTS)/8_ir
	if grep -qx pad $(TILE_IR_REPORTS)/8_2_decision.txt; then \
	  margin=$$($(tile_ir_hold_margin)) || { echo "no fast-corner hold in $(TILE_IR)/before/timing.txt"; exit 1; }; \
	  $(call logged,env $(TILE_IR_ENV) REPORTS=$(TILE_IR_REPORTS)/8_3 CORNERS="$(TILE_CORNERS)" \
	    SPEF_FILES="slow $(TILE_IR)/8_2_extract.spef fast $(TILE_IR)/8_2_extract.spef" \
	    HOLD_MARGIN_PS=$$margin MAX_CELLS=$(TILE_IR_MAX_CELLS) IN_DB=$(TILE_IR)/8_1_straps.odb SDC_FILE=$(TILE_FUNC_SDC) \
	    OUT_DB=$(TILE_IR)/8_3_timing.odb $(TILE_IR_OPENROAD) eco/tile/hold.tcl,$(TILE_IR_LOGS)/8_3_hold.log); \
	  grep -e '^hold' $(TILE_IR_LOGS)/8_3_hold.log; \
	  $(call logged,env $(TILE_IR_ENV) REPORTS=$(TILE_IR_REPORTS)/8_ir CORNERS="$(TILE_CORNERS)" FILL_CELLS="$(TILE_FILL_CELLS)" \
	    RCX_RULES=$(TILE_RCX_RULES) IN_DB=$(TILE_IR)/8_3_timing.odb SDC_FILE=$(TILE_FUNC_SDC) OUT_DEF=$(TILE_IR)/8_ir.def \
	    OUT_NETLIST=$(TILE_IR)/8_ir.v OUT_SPEF=$(TILE_IR)/8_ir.spef OUT_DB=$@.tmp \
	    $(TILE_IR_OPENROAD) flow/tile/finish.tcl,$(TILE_IR_LOGS)/8_ir_final.log); \
	  mv $@.tmp $@; \
	elif grep -qx repair $(TILE_IR_REPORTS)/8_2_decision.txt; then \
	  $(call logged,env $(TILE_IR_ENV) REPORTS=$(TILE_IR_REPORTS)/8_3 CORNERS="$(TILE_CORNERS)" \
	    SPEF_FILES="slow $(TILE_IR)/8_2_extract.spef fast $(TILE_IR)/8_2_extract.spef" $(TILE_IR_ECO_SETTINGS) \
	    IN_DB=$(TILE_IR)/8_1_straps.odb SDC_FILE=$(TILE_FUNC_SDC) OUT_DB=$(TILE_IR)/8_3_timing.odb \
	    $(TILE_IR_OPENROAD) flow/tile/eco.tcl,$(TILE_IR_LOGS)/8_3_timing.log); \
	  cat $(TILE_IR_REPORTS)/8_3/7_1_eco_repair.txt; \
	  $(call logged,env $(TILE_IR_ENV) REPORTS=$(TILE_IR_REPORTS)/8_ir CORNERS="$(TILE_CORNERS)" FILL_CELLS="$(TILE_FILL_CELLS)" \
	    RCX_RULES=$(TILE_RCX_RULES) IN_DB=$(TILE_IR)/8_3_timing.odb SDC_FILE=$(TILE_FUNC_SDC) OUT_DEF=$(TILE_IR)/8_ir.def \
	    OUT_NETLIST=$(TILE_IR)/8_ir.v OUT_SPEF=$(TILE_IR)/8_ir.spef OUT_DB=$@.tmp \
	    $(TILE_IR_OPENROAD) flow/tile/finish.tcl,$(TILE_IR_LOGS)/8_ir_final.log); \
	  mv $@.tmp $@; \
	else \
	  for kind in def v spef; do cp $(TILE_IR)/8_2_extract.$$kind $(TILE_IR)/8_ir.$$kind; done; \
	  cp $(TILE_IR_REPORTS)/8_2/* $(TILE_IR_REPORTS)/8_ir/; \
	  cp $(TILE_IR)/8_2_extract.odb $@; \
	fi
	cat $(TILE_IR_REPORTS)/8_ir/6_final_summary.txt

$(TILE_IR)/8_ir.def $(TILE_IR)/8_ir.v $(TILE_IR)/8_ir.spef: $(TILE_IR)/8_ir.odb ;

# slack of the result; a negative one, or a loss over the tolerance, fails
$(TILE_IR_STAMPS)/timing_final.sha: $(TILE_IR)/8_ir.odb $(TILE_IR)/8_ir.spef eco/tile/timing.tcl FORCE
	$(call stamp,$(TILE_CORNERS) $(TILE_IR_FINAL_TOLERANCE_PS))

$(TILE_IR_REPORTS)/8_ir_timing.txt: $(TILE_IR_STAMPS)/timing_final.sha $(TILE_IR)/before/timing.txt eco/tile/timing_gate.py
	$(call tile_ir_timing,$(TILE_IR)/8_ir.odb,$(TILE_IR)/8_ir.spef,$@.check,timing_final)
	$(PYTHON) eco/tile/timing_gate.py $(TILE_IR)/before/timing.txt $@.check --tolerance-ps $(TILE_IR_FINAL_TOLERANCE_PS) --fail
	mv $@.check $@

# layout
$(TILE_IR_STAMPS)/gds.sha: $(TILE_IR)/8_ir.def flow/tile/gds.py FORCE
	$(call stamp,$(TILE_GDS_CELLS) $(TECH_LEF) $(SC_LEFS))

$(TILE_IR)/8_ir.gds: $(TILE_IR_STAMPS)/gds.sha
	$(call logged,$(KLAYOUT_PYTHON) flow/tile/gds.py $(TILE_IR)/8_ir.def $@.tmp --top $(TILE_TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) --cells $(TILE_GDS_CELLS),$(TILE_IR_LOGS)/8_ir_gds.log)
	mv $@.tmp $@

# views, one corner a session, with the derates added as for the closed tile
$(TILE_IR_STAMPS)/views.sha: $(TILE_IR)/8_ir.odb $(TILE_IR)/8_ir.spef $(TILE_VIEW_SDC) flow/tile/views.tcl flow/tile/abstract.tcl \
  flow/tile/view_derate.tcl flow/tile/corners.tcl FORCE
	$(call stamp,$(TILE_VIEW_SLEWS))

tile_ir_view_derate = $(call logged,env $(TILE_IR_ENV) $(4) CORNERS=$(1) IN_DB=$(TILE_IR)/8_ir.odb SPEF=$(TILE_IR)/8_ir.spef \
  VIEW_SDC=$(TILE_VIEW_SDC) OUT_LIB=$(2) $(TILE_IR_OPENROAD) flow/tile/view_derate.tcl,$(3))

$(TILE_IR_VIEWS)/mau_tile_ss.lib: $(TILE_IR_STAMPS)/views.sha | $(TILE_IR_VIEWS)
	$(call logged,env $(TILE_IR_ENV) $(TILE_VIEW_SLEWS_ss) CORNERS=slow IN_DB=$(TILE_IR)/8_ir.odb SPEF=$(TILE_IR)/8_ir.spef \
	  VIEW_SDC=$(TILE_VIEW_SDC) OUT_LIB=$@.tmp OUT_LEF=$(TILE_IR_VIEWS)/mau_tile.lef \
	  $(TILE_IR_OPENROAD) flow/tile/views.tcl,$(TILE_IR_LOGS)/8_ir_views_ss.log)
	$(call tile_ir_view_derate,slow,$@.tmp,$(TILE_IR_LOGS)/8_ir_views_ss_derate.log,$(TILE_VIEW_SLEWS_ss))
	mv $@.tmp $@

$(TILE_IR_VIEWS)/mau_tile.lef: $(TILE_IR_VIEWS)/mau_tile_ss.lib ;

$(TILE_IR_VIEWS)/mau_tile_tt.lib $(TILE_IR_VIEWS)/mau_tile_ff.lib: $(TILE_IR_VIEWS)/mau_tile_%.lib: $(TILE_IR_STAMPS)/views.sha | $(TILE_IR_VIEWS)
	$(call logged,env $(TILE_IR_ENV) $(TILE_VIEW_SLEWS_$*) CORNERS=$(if $(filter tt,$*),typical,fast) IN_DB=$(TILE_IR)/8_ir.odb \
	  SPEF=$(TILE_IR)/8_ir.spef VIEW_SDC=$(TILE_VIEW_SDC) OUT_LIB=$@.tmp \
	  $(TILE_IR_OPENROAD) flow/tile/views.tcl,$(TILE_IR_LOGS)/8_ir_views_$*.log)
	$(call tile_ir_view_derate,$(if $(filter tt,$*),typical,fast),$@.tmp,$(TILE_IR_LOGS)/8_ir_views_$*_derate.log,$(TILE_VIEW_SLEWS_$*))
	mv $@.tmp $@

tile-ir-eco: $(TILE_IR_REPORTS)/8_ir_timing.txt $(TILE_IR)/8_ir.gds $(TILE_IR_VIEWS)/mau_tile.lef \
  $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_IR_VIEWS)/mau_tile_$(corner).lib)
	cat $(TILE_IR_REPORTS)/8_1_plan.txt $(TILE_IR_REPORTS)/8_ir_timing.txt

# sign-off of the repaired tile
tile-ir-eco-signoff:
	signoff validate signoff/mau_tile_ir_eco.toml
	signoff run signoff/mau_tile_ir_eco.toml -j $(TILE_IR_THREADS)

# after repair, and the table against the closed tile; TILE_IR_BEFORE_SIGNOFF
# names a run of the closed tile with the same power settings
TILE_IR_BEFORE_SIGNOFF ?= $(BUILD)/signoff/mau_tile

tile-ir-maps-after: | $(TILE_IR)/after
	$(call tile_ir_maps,$(TILE_IR_SIGNOFF)/ir,$(TILE_IR)/after,after)
	mkdir -p $(TILE_IR)/before_same
	$(call tile_ir_maps,$(TILE_IR_BEFORE_SIGNOFF)/ir,$(TILE_IR)/before_same,before_same)
	$(PYTHON) eco/tile/ir_table.py --before $(TILE_IR_BEFORE_SIGNOFF) --after $(TILE_IR_SIGNOFF) \
	  --before-maps $(TILE_IR)/before_same --after-maps $(TILE_IR)/after --supply $(TILE_IR_SUPPLY_V) | tee $(TILE_IR)/before_after.txt

# each check of this stage on a bad input
TILE_IR_CASES := $(TILE_IR)/cases
tile_ir_expect_failure = if $(2) > $(TILE_IR_CASES)/$(1).log 2>&1; then \
    echo "case $(1): the check passed"; exit 1; \
  elif grep -q '$(3)' $(TILE_IR_CASES)/$(1).log; then \
    echo "case $(1): fails as it should ($(3))"; \
  else \
    echo "case $(1): failed for another reason, see $(TILE_IR_CASES)/$(1).log"; exit 1; \
  fi

tile-ir-cases: $(TILE_IR)/7_eco.odb $(TILE_IR)/before/windows.csv $(TILE)/7_eco.spef
	mkdir -p $(TILE_IR_CASES)/maps
	head -n 1 $(TILE_IR_BEFORE_MAPS)/VDD.voltage.csv > $(TILE_IR_CASES)/maps/VDD.voltage.csv
	echo "AAA,VDD,M1,1.0,oops,0.7" >> $(TILE_IR_CASES)/maps/VDD.voltage.csv
	@$(call tile_ir_expect_failure,ir_maps,$(PYTHON) eco/tile/ir_maps.py $(TILE_IR_CASES)/maps $(TILE_IR_CASES)/maps_out \
	  --supply $(TILE_IR_SUPPLY_V),unreadable row)
	printf 'func slow setup_ps 4.0 hold_ps 3.0\nfunc fast setup_ps 90.0 hold_ps 2.0\nshift slow setup_ps 5000.0 hold_ps 3.0\nshift fast setup_ps 5000.0 hold_ps 2.0\n' \
	  > $(TILE_IR_CASES)/before_timing.txt
	sed 's/func fast setup_ps 90.0 hold_ps 2.0/func fast setup_ps 90.0 hold_ps -0.4/' $(TILE_IR_CASES)/before_timing.txt \
	  > $(TILE_IR_CASES)/after_timing.txt
	@$(call tile_ir_expect_failure,timing_gate,$(PYTHON) eco/tile/timing_gate.py $(TILE_IR_CASES)/before_timing.txt \
	  $(TILE_IR_CASES)/after_timing.txt --tolerance-ps $(TILE_IR_FINAL_TOLERANCE_PS) --fail,TIMING FAIL)
	@$(call tile_ir_expect_failure,strap_plan,$(ODB_PYTHON) eco/tile/plan_straps.py $(TILE_IR)/7_eco.odb $(TILE_IR)/before/windows.csv \
	  $(TILE_IR_CASES)/plan.txt --hot-share 1.5 --report $(TILE_IR_CASES)/plan_report.txt,STRAP-PLAN FAIL)
	@# the route passes' driver, with a stand-in pass script: markers left
	@# after the last pass, a stop on a pin without access past the restarts,
	@# and a result line that it does not read
	printf 'close [open $$::env(OUT_DB) w]\nputs "route result: markers 5 nets 2"\n' > $(TILE_IR_CASES)/route_markers.tcl
	printf 'close [open $$::env(OUT_DB) w]\nputs "route result: no access u_a/SI net n_1"\n' > $(TILE_IR_CASES)/route_access.tcl
	printf 'close [open $$::env(OUT_DB) w]\nputs "route result: clean, 5 markers waived"\n' > $(TILE_IR_CASES)/route_line.tcl
	@$(foreach case,markers access line,$(call tile_ir_expect_failure,route_$(case),$(PYTHON) eco/tile/route_passes.py \
	  $(TILE_IR)/7_eco.odb $(TILE_IR_CASES)/route_$(case).odb --script $(TILE_IR_CASES)/route_$(case).tcl \
	  --work $(TILE_IR_CASES)/route_$(case) --logs $(TILE_IR_CASES)/route_$(case) --reports $(TILE_IR_CASES)/route_$(case) \
	  --threads 1 --rounds 1 --restarts 1,$(route_case_$(case)));)
	@# the hold padding, on the closed tile, with a margin that every
	@# endpoint under 10 ps reaches and no cell allowed
	@$(call tile_ir_expect_failure,hold_cells,env $(TILE_IR_ENV) THREADS=2 REPORTS=$(TILE_IR_CASES) CORNERS="$(TILE_CORNERS)" \
	  SPEF_FILES="slow $(TILE)/7_eco.spef fast $(TILE)/7_eco.spef" HOLD_MARGIN_PS=10 MAX_CELLS=0 \
	  IN_DB=$(TILE_IR)/7_eco.odb SDC_FILE=$(TILE_FUNC_SDC) OUT_DB=$(TILE_IR_CASES)/hold.odb \
	  openroad -no_init -no_splash -threads 2 -exit eco/tile/hold.tcl,more than the 0 that the repair may add)
route_case_markers := 5 router markers left after 2 passes
route_case_access := 2 stops on pins without access
route_case_line := unread result line
