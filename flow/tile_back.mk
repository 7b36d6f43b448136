# clock tree
# setup is repaired at the slow corner and hold at the fast one, both loaded
# Hold is repaired to a margin that the stage must meet at the fast corner.
# Each ps of padding at FF costs a match input about 2.2 ps of setup at SS:
# at 5 ps mi_data[69] read -8.5 ps of setup at the stage's end, at 4 ps every
# match input still met it.
TILE_CORNERS := slow fast
TILE_HOLD_MARGIN_PS := 4

.PHONY: tile-cts tile-route tile-final tile-gds tile-views tile-back tile-signoff-layout
tile-cts: $(TILE)/4_cts.odb

$(TILE_STAMPS)/cts.sha: $(TILE)/3_place.odb $(TILE_FUNC_SDC) flow/tile/cts.tcl flow/tile/corners.tcl FORCE
	$(call stamp,$(TILE_CORNERS) $(TILE_HOLD_MARGIN_PS) $(LIBS_SS) $(LIBS_FF) $(DONT_USE))

$(TILE)/4_cts.odb: $(TILE_STAMPS)/cts.sha
	$(call logged,env $(TILE_ENV) CORNERS="$(TILE_CORNERS)" HOLD_MARGIN_PS=$(TILE_HOLD_MARGIN_PS) \
	  IN_DB=$(TILE)/3_place.odb SDC_FILE=$(TILE_FUNC_SDC) OUT_DB=$@ \
	  $(OPENROAD) flow/tile/cts.tcl,$(TILE_LOGS)/4_cts.log)
	cat $(TILE_REPORTS)/4_cts_summary.txt

# routing
# At a flat 0.25 the global route used 60% of M2, 53% of M3, 39% of M4, 20%
# of M5 and 8% of M6, without overflow. M2 also carries the rails and nearly
# every pin access, so it keeps half its tracks for the detailed router, and
# the wires move up to the layers that had room.
TILE_LAYER_ADJUSTMENTS := M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15
TILE_ROUTE_SETUP_MARGIN_PS := 20
TILE_ROUTE_HOLD_MARGIN_PS := 2

tile-route: $(TILE)/5_2_route.odb

$(TILE_STAMPS)/route.sha: $(TILE)/4_cts.odb $(TILE_FUNC_SDC) flow/tile/route.tcl flow/tile/corners.tcl FORCE
	$(call stamp,$(TILE_CORNERS) $(TILE_ROUTE_HOLD_MARGIN_PS) $(TILE_ROUTE_SETUP_MARGIN_PS) $(TILE_LAYER_ADJUSTMENTS) $(TILE_MIN_LAYER) $(TILE_MAX_LAYER) $(DONT_USE) $(THREADS))

# the global route's database is written along the way
$(TILE)/5_2_route.odb: $(TILE_STAMPS)/route.sha
	$(call logged,env $(TILE_ENV) CORNERS="$(TILE_CORNERS)" ROUTE_HOLD_MARGIN_PS=$(TILE_ROUTE_HOLD_MARGIN_PS) \
	  SETUP_MARGIN_PS=$(TILE_ROUTE_SETUP_MARGIN_PS) LAYER_ADJUSTMENTS="$(TILE_LAYER_ADJUSTMENTS)" \
	  IN_DB=$(TILE)/4_cts.odb SDC_FILE=$(TILE_FUNC_SDC) GRT_DB=$(TILE)/5_1_grt.odb OUT_DB=$@ \
	  $(OPENROAD) flow/tile/route.tcl,$(TILE_LOGS)/5_route.log)
	cat $(TILE_REPORTS)/5_1_grt_summary.txt

# fill, final database, netlist and parasitics
# fill in each threshold voltage, since a gap takes the implant of its neighbours
TILE_FILL_CELLS := $(foreach vt,L R SL,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)) \
  FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TILE_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

tile-final: $(TILE)/6_final.odb

$(TILE_STAMPS)/final.sha: $(TILE)/5_2_route.odb $(TILE_FUNC_SDC) flow/tile/finish.tcl flow/tile/corners.tcl FORCE
	$(call stamp,$(TILE_CORNERS) $(TILE_FILL_CELLS) $(TILE_RCX_RULES))

$(TILE)/6_final.odb: $(TILE_STAMPS)/final.sha
	$(call logged,env $(TILE_ENV) CORNERS="$(TILE_CORNERS)" FILL_CELLS="$(TILE_FILL_CELLS)" RCX_RULES=$(TILE_RCX_RULES) \
	  IN_DB=$(TILE)/5_2_route.odb SDC_FILE=$(TILE_FUNC_SDC) OUT_DEF=$(TILE)/6_final.def \
	  OUT_NETLIST=$(TILE)/6_final.v OUT_SPEF=$(TILE)/6_final.spef OUT_DB=$@ \
	  $(OPENROAD) flow/tile/finish.tcl,$(TILE_LOGS)/6_final.log)
	cat $(TILE_REPORTS)/6_final_summary.txt

$(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.odb ;

# layout
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
TILE_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

tile-gds: $(TILE)/6_final.gds

$(TILE_STAMPS)/gds.sha: $(TILE)/6_final.def flow/tile/gds.py FORCE
	$(call stamp,$(TILE_GDS_CELLS) $(TECH_LEF) $(SC_LEFS))

$(TILE)/6_final.gds: $(TILE_STAMPS)/gds.sha
	$(call logged,$(KLAYOUT_PYTHON) flow/tile/gds.py $(TILE)/6_final.def $@.tmp --top $(TILE_TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) --cells $(TILE_GDS_CELLS),$(TILE_LOGS)/6_gds.log)
	mv $@.tmp $@

# views for the top, one corner a session, from the constraints without the
# driving cells, which write_timing_model would count into every arc, and
# without the case analysis of scan_en and test_mode: held at 0, they left
# the tile's scan_out pins without an arc, so that the top's scan_out ports
# were unconstrained in shift. The top holds both pins by its own case
# analysis in each mode.
TILE_VIEW_SDC := $(TILE)/6_views.sdc
TILE_VIEW_CORNERS := ss tt ff

# The slews (ps) that the top delivers at the tile's pins, with which every
# view of the tile is written (flow/tile/views.tcl). Read on the routed top
# of 8220e03 after its ECO: 42 to 46 ps at the eight clk pins at SS and 41 to
# 42 ps at FF, 8 to 17 ps at the match inputs at SS (10.6 ps on the worst
# setup path) and 5.7 ps at FF. TT is taken between the two.
TILE_VIEW_SLEWS_ss := VIEW_CLOCK_SLEW_PS=44 VIEW_INPUT_SLEW_PS=11
TILE_VIEW_SLEWS_tt := VIEW_CLOCK_SLEW_PS=42 VIEW_INPUT_SLEW_PS=8
TILE_VIEW_SLEWS_ff := VIEW_CLOCK_SLEW_PS=41 VIEW_INPUT_SLEW_PS=6
TILE_VIEW_SLEWS := $(foreach corner,ss tt ff,$(TILE_VIEW_SLEWS_$(corner)))

tile-views: $(TILE)/mau_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE)/mau_tile_$(corner).lib)

$(TILE_VIEW_SDC): $(TILE_FUNC_SDC)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $< > $@
	! grep -q -e '^set_driving_cell' -e '^set_case_analysis' $@

$(TILE_STAMPS)/views.sha: $(TILE)/6_final.odb $(TILE)/6_final.spef $(TILE_VIEW_SDC) flow/tile/views.tcl flow/tile/abstract.tcl \
  flow/tile/corners.tcl FORCE
	$(call stamp,$(TILE_VIEW_SLEWS))

$(TILE)/mau_tile_ss.lib: $(TILE_STAMPS)/views.sha
	$(call logged,env $(TILE_ENV) $(TILE_VIEW_SLEWS_ss) CORNERS=slow IN_DB=$(TILE)/6_final.odb SPEF=$(TILE)/6_final.spef \
	  VIEW_SDC=$(TILE_VIEW_SDC) OUT_LIB=$@ OUT_LEF=$(TILE)/mau_tile.lef \
	  $(OPENROAD) flow/tile/views.tcl,$(TILE_LOGS)/6_views_ss.log)

$(TILE)/mau_tile.lef: $(TILE)/mau_tile_ss.lib ;

$(TILE)/mau_tile_tt.lib $(TILE)/mau_tile_ff.lib: $(TILE)/mau_tile_%.lib: $(TILE_STAMPS)/views.sha
	$(call logged,env $(TILE_ENV) $(TILE_VIEW_SLEWS_$*) CORNERS=$(if $(filter tt,$*),typical,fast) IN_DB=$(TILE)/6_final.odb \
	  SPEF=$(TILE)/6_final.spef VIEW_SDC=$(TILE_VIEW_SDC) OUT_LIB=$@ \
	  $(OPENROAD) flow/tile/views.tcl,$(TILE_LOGS)/6_views_$*.log)

tile-back: tile-gds tile-views

# sign-off of the layout alone; the whole run is the release's
tile-signoff-layout: $(TILE)/6_final.gds
	signoff run signoff/mau_tile.toml -j $(THREADS) --only placement,grid,routing,antenna,timing --out $(TILE)/signoff_layout
