# CHECKS_DESIGN=repaired reads the hot-spot repair's databases and sign-off
# maps instead of the closed ones, with its own results folder
CHECKS_DESIGN ?= closed
ifeq ($(CHECKS_DESIGN),repaired)
CHECKS2 := $(BUILD)/checks_repaired
else ifeq ($(CHECKS_DESIGN),closed)
CHECKS2 := $(BUILD)/checks2
else
$(error CHECKS_DESIGN is closed or repaired, not $(CHECKS_DESIGN))
endif
CHECKS_CPUS ?= 12-14
CHECKS_THREADS := 3
CHECKS_PIN = taskset -c $(CHECKS_CPUS)
CHECKS_STA = $(CHECKS_PIN) sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_OPENROAD = $(CHECKS_PIN) openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_ODB_PYTHON = $(CHECKS_PIN) openroad -python -no_init -no_splash -exit
CHECKS_ENV = THREADS=$(CHECKS_THREADS)
LEVEL ?= tile

# Databases and netlists of the flow are named by absolute path, which no
# rule of the flow matches, so that a check never rebuilds a stage.
CHECKS_BUILD := $(abspath $(BUILD))

.PHONY: flat-timing skew cell-share clock-supply clock-supply-maps signoff-checks-cases \
  flat-timing-case flat-annotation-case skew-case cell-share-case clock-supply-case

# flat timing
# Each level's final netlist and parasitics, or for development a netlist and
# placement-estimated parasitics written from FLAT_DEV_STAGE's database.
FLAT := $(CHECKS2)/flat
FLAT_DEV_STAGE ?= 3_place
FLAT_MODES := func shift
FLAT_CORNERS := ss tt ff
# each level's final layout is its ECO stage's, or the repair's
ifeq ($(CHECKS_DESIGN),repaired)
final_dir_tile := $(CHECKS_BUILD)/eco/tile
final_dir_top := $(CHECKS_BUILD)/eco/top
final_stage_tile := 8_ir
final_stage_top := 8_ir
flat_final = $(final_dir_$(1))/$(final_stage_$(1)).v
else
final_dir_tile := $(CHECKS_BUILD)/tile
final_dir_top := $(CHECKS_BUILD)/top
final_stage_tile := 7_eco
final_stage_top := 7_eco
flat_final = $(wildcard $(final_dir_$(1))/$(final_stage_$(1)).v)
endif
final_path = $(final_dir_$(1))/$(final_stage_$(1))
flat_netlist = $(if $(call flat_final,$(1)),$(call final_path,$(1)).v,$(FLAT)/dev/$(1).v)
flat_spef = $(if $(call flat_final,$(1)),$(call final_path,$(1)).spef,$(FLAT)/dev/$(1).spef)
FLAT_TOP_NETLIST := $(call flat_netlist,top)
FLAT_TILE_NETLIST := $(call flat_netlist,tile)
FLAT_TOP_SPEF := $(call flat_spef,top)
FLAT_TILE_SPEF := $(call flat_spef,tile)
FLAT_TREE_BUILT ?= $(if $(and $(call flat_final,top),$(call flat_final,tile)),1,0)
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_LOGS := $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)/session.log)
flat_libs = $(LIBS_$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1)))))

$(FLAT)/dev/%.v $(FLAT)/dev/%.spef: $(CHECKS_BUILD)/%/$(FLAT_DEV_STAGE).odb checks/level_netlist.tcl
	@mkdir -p $(@D)
	$(call logged,env $(CHECKS_ENV) LEVEL_DB=$< LEVEL_NETLIST=$(FLAT)/dev/$*.v LEVEL_SPEF=$(FLAT)/dev/$*.spef \
	  $(CHECKS_OPENROAD) checks/level_netlist.tcl,$(FLAT)/dev/$*.log)

# one mode and corner a session; a session that ends without its verdict stops here
flat_session = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_LIBS="$(call flat_libs,$(2))" \
  FLAT_TOP_NETLIST=$(strip $(4)) FLAT_TILE_NETLIST=$(strip $(5)) FLAT_TOP_SPEF=$(strip $(6)) \
  FLAT_TILE_SPEF=$(strip $(7)) FLAT_TREE_BUILT=$(strip $(8)) FLAT_SDC=$(strip $(9)) \
  $(CHECKS_STA) checks/flat_timing.tcl

$(FLAT)/%/session.log: $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF) \
    $(foreach mode,$(FLAT_MODES),constraints/mau_top_$(mode).sdc) checks/flat_timing.tcl
	@mkdir -p $(@D)
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),$(FLAT_TOP_NETLIST),\
	  $(FLAT_TILE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_TILE_SPEF),$(FLAT_TREE_BUILT),\
	  constraints/mau_top_$(word 1,$(subst _, ,$*)).sdc) > $@.tmp 2>&1 || true
	@grep -q '^FLAT-TIMING ' $@.tmp || { tail -n 20 $@.tmp; echo "FLAT-TIMING $*: FAIL, the session did not finish, see $@.tmp"; exit 1; }
	@mv $@.tmp $@

flat-timing: $(FLAT_LOGS)
	@failed=0; for log in $^; do \
	  sed -n '/^mode /,$$p' $$log | grep -v '^Found 0 '; echo; \
	  tail -n 1 $$log | grep -q ': PASS$$' || failed=$$((failed + 1)); \
	done; \
	if [[ $$failed -ne 0 ]]; then echo "FLAT-TIMING FAIL: $$failed of $(words $^) sessions"; exit 1; fi; \
	echo "FLAT-TIMING PASS: $(words $^) sessions"

# skew from the func sessions' register arrivals
SKEW_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(FLAT)/func_$(corner))

skew: $(addsuffix /session.log,$(SKEW_SESSIONS))
	@$(PYTHON) checks/skew.py $(SKEW_SESSIONS)

# slvt share and utilization of a level's latest database
CELL_SHARE_STAGES = 7_eco 6_final 5_2_route 5_1_grt 4_cts 3_place
ifeq ($(CHECKS_DESIGN),repaired)
CELL_SHARE_DB ?= $(call final_path,$(LEVEL)).odb
else
CELL_SHARE_DB ?= $(firstword $(wildcard $(foreach stage,$(CELL_SHARE_STAGES),$(CHECKS_BUILD)/$(LEVEL)/$(stage).odb)) \
  $(CHECKS_BUILD)/$(LEVEL)/3_place.odb)
endif
CELL_SHARE_TARGET := $(if $(filter tile,$(LEVEL)),--target 52)

cell-share:
	@$(CHECKS_ODB_PYTHON) checks/cell_share.py $(CELL_SHARE_DB) --level $(LEVEL) --slvt-limit 32 $(CELL_SHARE_TARGET)

# supply at the clock cells over both levels, from signoff's ir maps, else
# from own maps under $(CHECKS2)/ir
ifeq ($(CHECKS_DESIGN),repaired)
CLOCK_SUPPLY_TILE_DB ?= $(call final_path,tile).odb
CLOCK_SUPPLY_TOP_DB ?= $(call final_path,top).odb
CLOCK_SUPPLY_TILE_MAPS ?= $(BUILD)/signoff/mau_tile_ir_eco/ir
CLOCK_SUPPLY_TOP_MAPS ?= $(BUILD)/signoff/mau_top_ir_eco/ir
else
CLOCK_SUPPLY_STAGE = $(firstword $(wildcard $(call final_path,$(1)).odb) $(CHECKS_BUILD)/$(1)/3_place.odb)
CLOCK_SUPPLY_TILE_DB ?= $(call CLOCK_SUPPLY_STAGE,tile)
CLOCK_SUPPLY_TOP_DB ?= $(call CLOCK_SUPPLY_STAGE,top)
CLOCK_SUPPLY_TILE_MAPS ?= $(BUILD)/signoff/mau_tile/ir $(CHECKS2)/ir/tile
CLOCK_SUPPLY_TOP_MAPS ?= $(BUILD)/signoff/mau_top/ir $(CHECKS2)/ir/top
endif
CLOCK_SUPPLY = $(CHECKS_ODB_PYTHON) checks/clock_supply.py --supply 0.7 \
  --top-to-tile 1.0 --in-tile 0.6 --total 1.6 --top-own 1.6

clock-supply:
	@$(CLOCK_SUPPLY) --tile-odb $(CLOCK_SUPPLY_TILE_DB) --top-odb $(CLOCK_SUPPLY_TOP_DB) \
	  --tile-maps $(CLOCK_SUPPLY_TILE_MAPS) --top-maps $(CLOCK_SUPPLY_TOP_MAPS)

# the tile's own map, fed at its pins with the timer's power
clock-supply-maps: $(CHECKS2)/ir/tile/VDD.voltage.csv

$(CHECKS2)/ir/tile/VDD.voltage.csv: $(CLOCK_SUPPLY_TILE_DB) constraints/mau_tile_func.sdc checks/ir_map.tcl
	@mkdir -p $(@D)
	$(call logged,env $(CHECKS_ENV) LEVEL_DB=$< LEVEL_SDC=constraints/mau_tile_func.sdc MAP_DIR=$(@D) SUPPLY_V=0.7 \
	  $(CHECKS_OPENROAD) checks/ir_map.tcl,$(@D)/map.log)

# each check on its failing case; a target passes when its check fails as expected
signoff-checks-cases: flat-timing-case flat-annotation-case skew-case cell-share-case clock-supply-case

# A small mau_top of eight four-flop tiles with a balanced clock, and a copy
# with eight buffers before u_stage3's clk pin and before the clock pin of
# the tile's first register. Both are timed at TT with propagated clocks and
# without parasitics, so they fail on those too.
FLAT_CASE := $(CHECKS2)/flat_case
FLAT_SMALL := tests/cases/flat_small

$(FLAT_CASE)/damaged/top.v: $(FLAT_SMALL)/top.v tests/cases/clock_detour.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/cases/clock_detour.py $< $@ --instance u_stage3 --pin clk

$(FLAT_CASE)/damaged/tile.v: $(FLAT_SMALL)/tile.v tests/cases/clock_detour.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/cases/clock_detour.py $< $@ --cell DFFHQN > $(@D)/tile_detour.txt
	@cat $(@D)/tile_detour.txt

$(FLAT_CASE)/good/session.log: $(FLAT_SMALL)/top.v $(FLAT_SMALL)/tile.v $(FLAT_SMALL)/top.sdc checks/flat_timing.tcl
	@mkdir -p $(@D)
	@$(call flat_session,func,tt,$(@D),$(FLAT_SMALL)/top.v,$(FLAT_SMALL)/tile.v,,,1,$(FLAT_SMALL)/top.sdc) > $@.tmp 2>&1 || true
	@mv $@.tmp $@

$(FLAT_CASE)/damaged/session.log: $(FLAT_CASE)/damaged/top.v $(FLAT_CASE)/damaged/tile.v $(FLAT_SMALL)/top.sdc \
    checks/flat_timing.tcl
	@mkdir -p $(@D)
	@$(call flat_session,func,tt,$(@D),$(FLAT_CASE)/damaged/top.v,$(FLAT_CASE)/damaged/tile.v,,,1,\
	  $(FLAT_SMALL)/top.sdc) > $@.tmp 2>&1 || true
	@mv $@.tmp $@

flat-timing-case: $(FLAT_CASE)/good/session.log $(FLAT_CASE)/damaged/session.log
	@grep -E '^(u_stage[0-9]_clock_offset_ps|fail: )' $(FLAT_CASE)/good/session.log
	@if grep -E '^fail: (u_stage|setup|hold|cannot)' $(FLAT_CASE)/good/session.log; then \
	  echo "CASE FAIL: the small design fails already without the detour"; exit 1; fi
	@tail -n 1 $(FLAT_CASE)/damaged/session.log | grep -q ': FAIL$$' || \
	  { tail -n 4 $(FLAT_CASE)/damaged/session.log; echo "CASE FAIL: flat timing passes with the detour"; exit 1; }
	@grep -E '^(u_stage[0-9]_clock_offset_ps|u_stage3_input_hold_ps|fail: )' $(FLAT_CASE)/damaged/session.log
	@grep -q '^fail: u_stage3 clock mean' $(FLAT_CASE)/damaged/session.log || \
	  { echo "CASE FAIL: flat timing failed, but not on u_stage3's clock offset"; exit 1; }
	@tail -n 1 $(FLAT_CASE)/damaged/session.log
	@echo "CASE PASS: flat timing fails on a tile clock offset"

# The small design with both levels' parasitics, and again with the tile's
# input net d and its internal net n0 left out of the tile's SPEF. Each
# copy's hop net then keeps only the top's part and each r0/QN has none.
$(FLAT_CASE)/partial/tile.spef: $(FLAT_SMALL)/tile.spef tests/cases/spef_drop_net.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/cases/spef_drop_net.py $< $@ --net d --net n0

$(FLAT_CASE)/annotated/session.log: $(FLAT_SMALL)/top.v $(FLAT_SMALL)/tile.v $(FLAT_SMALL)/top.spef \
    $(FLAT_SMALL)/tile.spef $(FLAT_SMALL)/top.sdc checks/flat_timing.tcl
	@mkdir -p $(@D)
	@$(call flat_session,func,tt,$(@D),$(FLAT_SMALL)/top.v,$(FLAT_SMALL)/tile.v,$(FLAT_SMALL)/top.spef,\
	  $(FLAT_SMALL)/tile.spef,1,$(FLAT_SMALL)/top.sdc) > $@.tmp 2>&1 || true
	@mv $@.tmp $@

$(FLAT_CASE)/partial/session.log: $(FLAT_SMALL)/top.v $(FLAT_SMALL)/tile.v $(FLAT_SMALL)/top.spef \
    $(FLAT_CASE)/partial/tile.spef $(FLAT_SMALL)/top.sdc checks/flat_timing.tcl
	@mkdir -p $(@D)
	@$(call flat_session,func,tt,$(@D),$(FLAT_SMALL)/top.v,$(FLAT_SMALL)/tile.v,$(FLAT_SMALL)/top.spef,\
	  $(FLAT_CASE)/partial/tile.spef,1,$(FLAT_SMALL)/top.sdc) > $@.tmp 2>&1 || true
	@mv $@.tmp $@

flat-annotation-case: $(FLAT_CASE)/annotated/session.log $(FLAT_CASE)/partial/session.log
	@grep -E '^(unannotated_drivers|partially_annotated|fail: )' $(FLAT_CASE)/annotated/session.log
	@if grep -qE '^fail: (parasitics|cannot)' $(FLAT_CASE)/annotated/session.log || \
	  ! grep -qE '^unannotated_drivers +0 on a net' $(FLAT_CASE)/annotated/session.log || \
	  ! grep -qE '^partially_annotated +0$$' $(FLAT_CASE)/annotated/session.log; then \
	  echo "CASE FAIL: the small design is not annotated in full with both SPEF files"; exit 1; fi
	@tail -n 1 $(FLAT_CASE)/partial/session.log | grep -q ': FAIL$$' || \
	  { tail -n 4 $(FLAT_CASE)/partial/session.log; echo "CASE FAIL: flat timing passes without two tile nets"; exit 1; }
	@grep -E '^(unannotated_drivers|partially_annotated|fail: )' $(FLAT_CASE)/partial/session.log
	@grep -q '^fail: parasitics: 8 drivers of a net without parasitics' $(FLAT_CASE)/partial/session.log && \
	  grep -q '^fail: parasitics: 8 drivers annotated in part' $(FLAT_CASE)/partial/session.log || \
	  { echo "CASE FAIL: flat timing failed, but not on the eight copies of the two nets"; exit 1; }
	@tail -n 1 $(FLAT_CASE)/partial/session.log
	@echo "CASE PASS: flat timing fails on nets without parasitics"

skew-case: $(FLAT_CASE)/good/session.log $(FLAT_CASE)/damaged/session.log
	@$(PYTHON) checks/skew.py $(FLAT_CASE)/good > $(FLAT_CASE)/skew_good.out || \
	  { cat $(FLAT_CASE)/skew_good.out; echo "CASE FAIL: skew fails already without the detour"; exit 1; }
	@register=$$(sed -n 's/^.* before \(.*\)\/CLK$$/\1/p' $(FLAT_CASE)/damaged/tile_detour.txt); \
	if $(PYTHON) checks/skew.py $(FLAT_CASE)/damaged > $(FLAT_CASE)/skew.out; then \
	  cat $(FLAT_CASE)/skew.out; echo "CASE FAIL: skew passes with the detour"; exit 1; fi; \
	cat $(FLAT_CASE)/skew.out; \
	grep -F "u_stage0 " $(FLAT_CASE)/skew.out | grep -F "over 80" | grep -qF "u_stage0/$$register/CLK" || \
	  { echo "CASE FAIL: skew failed, but not on the detoured register $$register"; exit 1; }
	@echo "CASE PASS: skew fails on a detoured register"

# the tile's database with SLVT cells swapped in until they are a third of the cells
CELL_SHARE_CASE := $(CHECKS2)/cell_share_case

cell-share-case: $(CHECKS_BUILD)/tile/3_place.odb tests/cases/slvt_swap.py
	@mkdir -p $(CELL_SHARE_CASE)
	@$(CHECKS_ODB_PYTHON) tests/cases/slvt_swap.py $< $(CELL_SHARE_CASE)/slvt.odb --share 34
	@if $(CHECKS_ODB_PYTHON) checks/cell_share.py $(CELL_SHARE_CASE)/slvt.odb --level tile --slvt-limit 32 \
	    > $(CELL_SHARE_CASE)/cell_share.out 2>&1; then \
	  cat $(CELL_SHARE_CASE)/cell_share.out; echo "CASE FAIL: cell-share passes at 34% SLVT"; exit 1; fi
	@cat $(CELL_SHARE_CASE)/cell_share.out
	@grep -q '^fail: SLVT is' $(CELL_SHARE_CASE)/cell_share.out || \
	  { echo "CASE FAIL: cell-share failed, but not on the SLVT share"; exit 1; }
	@echo "CASE PASS: cell-share fails above 32% SLVT"

# maps at the nominal supply pass; one tile pin 1.2% down at the top, or one
# clock gate 0.7% down in the tile, fails
CLOCK_SUPPLY_CASE := $(CHECKS2)/clock_supply_case
CLOCK_SUPPLY_CASE_GATE := u_cfg_store.g_word[4].u_gate.u_icg
supply_maps = $(CHECKS_ODB_PYTHON) tests/cases/supply_maps.py

clock_supply_run = $(CLOCK_SUPPLY) --tile-odb $(CLOCK_SUPPLY_TILE_DB) --top-odb $(CLOCK_SUPPLY_TOP_DB) \
  --tile-maps $(CLOCK_SUPPLY_CASE)/$(1) --top-maps $(CLOCK_SUPPLY_CASE)/$(2) > $(CLOCK_SUPPLY_CASE)/$(1).$(2).out 2>&1

# $(1) and $(2) the tile's and the top's maps, $(3) the line that must be over its limit
define clock_supply_fails
	@if $(call clock_supply_run,$(1),$(2)); then \
	  cat $(CLOCK_SUPPLY_CASE)/$(1).$(2).out; echo "CASE FAIL: clock-supply passes with $(1) and $(2)"; exit 1; fi
	@grep -E '^(in_tile|bumps_to|tile_clock|top_clock)' $(CLOCK_SUPPLY_CASE)/$(1).$(2).out
	@tail -n 1 $(CLOCK_SUPPLY_CASE)/$(1).$(2).out
	@grep -F '$(3)' $(CLOCK_SUPPLY_CASE)/$(1).$(2).out | grep -q ' over ' || \
	  { echo "CASE FAIL: clock-supply failed, but not on $(3)"; exit 1; }
endef

clock-supply-case: $(CLOCK_SUPPLY_TILE_DB) $(CLOCK_SUPPLY_TOP_DB) tests/cases/supply_maps.py
	@rm -rf $(CLOCK_SUPPLY_CASE) && mkdir -p $(CLOCK_SUPPLY_CASE)
	@$(supply_maps) $(CLOCK_SUPPLY_TILE_DB) $(CLOCK_SUPPLY_CASE)/tile_good
	@$(supply_maps) $(CLOCK_SUPPLY_TOP_DB) $(CLOCK_SUPPLY_CASE)/top_good
	@$(supply_maps) $(CLOCK_SUPPLY_TOP_DB) $(CLOCK_SUPPLY_CASE)/top_pin --instance u_stage3 --drop-pct 1.2
	@$(supply_maps) $(CLOCK_SUPPLY_TILE_DB) $(CLOCK_SUPPLY_CASE)/tile_gate \
	  --instance '$(CLOCK_SUPPLY_CASE_GATE)' --drop-pct 0.7
	@$(call clock_supply_run,tile_good,top_good) || \
	  { cat $(CLOCK_SUPPLY_CASE)/tile_good.top_good.out; echo "CASE FAIL: the nominal maps fail"; exit 1; }
	$(call clock_supply_fails,tile_good,top_pin,bumps_to_tile_drop     1.200% at u_stage3 )
	$(call clock_supply_fails,tile_gate,top_good,in_tile_clock_drop     0.700% at $(CLOCK_SUPPLY_CASE_GATE) )
	@echo "CASE PASS: clock-supply fails on a tile pin and on a clock gate"
