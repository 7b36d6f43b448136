# timing and port-buffer ECO on the finished tile, read with flow/tile_back.mk
# Repair reads the flow's own extracted parasitics; one set of rules serves
# both corners. The ECO's database, GDS and views are the tile's deliverables,
# which sign-off, the top and the own checks read.
TILE_ECO_SETUP_MARGIN_PS := 5
# Hold keeps 5 ps in the tile, since flat timing reads hold inside a block
# some 4 to 6 ps worse than the block alone.
TILE_ECO_HOLD_MARGIN_PS := 5
TILE_ECO_PORT_BUFFER := BUFx2_ASAP7_75t_R
# a signal net with a load over this slew has its far loads split off; the
# library's limit is 320 ps, and sign-off's extraction reads above the flow's
TILE_ECO_SLEW_SPLIT_PS := 280
# so has a net with more wire than this on a path that fails setup at SS.
# The ECO of 9dbc2ee left a configuration word's BUFx10 net of 70 loads with
# 84.8 ps of wire to its far OA211 and setup at -21.7 ps on the predicate
# path behind it, which sizing cannot mend; splitting every net over 240 ps
# of slew instead missed that net.
TILE_ECO_WIRE_SPLIT_PS := 50
TILE_ECO_REPORTS := $(TILE)/eco_reports
TILE_ECO_VIEWS := $(TILE)/eco_views
TILE_ECO_SPEF := slow $(TILE)/6_final.spef fast $(TILE)/6_final.spef

.PHONY: tile-eco tile-eco-signoff
tile-eco: $(TILE)/7_eco.gds $(TILE_ECO_VIEWS)/mau_tile.lef \
  $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_ECO_VIEWS)/mau_tile_$(corner).lib)

$(TILE_ECO_REPORTS) $(TILE_ECO_VIEWS):
	mkdir -p $@

# repair and reroute
$(TILE_STAMPS)/eco.sha: $(TILE)/6_final.odb $(sort $(filter-out slow fast,$(TILE_ECO_SPEF))) $(TILE_FUNC_SDC) \
  flow/tile/eco.tcl flow/common/eco_common.tcl flow/tile/corners.tcl FORCE
	$(call stamp,$(TILE_CORNERS) $(TILE_ECO_SPEF) $(TILE_ECO_SETUP_MARGIN_PS) $(TILE_ECO_HOLD_MARGIN_PS) \
	  $(TILE_ECO_PORT_BUFFER) $(TILE_ECO_SLEW_SPLIT_PS) $(TILE_ECO_WIRE_SPLIT_PS) $(TILE_SLVT_LIMIT_PCT) $(TILE_MIN_LAYER) $(TILE_MAX_LAYER) $(DONT_USE) $(THREADS))

$(TILE)/7_1_eco_route.odb: $(TILE_STAMPS)/eco.sha | $(TILE_ECO_REPORTS)
	$(call logged,env $(TILE_ENV) REPORTS=$(TILE_ECO_REPORTS) CORNERS="$(TILE_CORNERS)" SPEF_FILES="$(TILE_ECO_SPEF)" \
	  SETUP_MARGIN_PS=$(TILE_ECO_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(TILE_ECO_HOLD_MARGIN_PS) \
	  PORT_BUFFER_CELL=$(TILE_ECO_PORT_BUFFER) SLEW_SPLIT_PS=$(TILE_ECO_SLEW_SPLIT_PS) WIRE_SPLIT_PS=$(TILE_ECO_WIRE_SPLIT_PS) SLVT_LIMIT_PCT=$(TILE_SLVT_LIMIT_PCT) \
	  IN_DB=$(TILE)/6_final.odb SDC_FILE=$(TILE_FUNC_SDC) OUT_DB=$@ \
	  $(OPENROAD) flow/tile/eco.tcl,$(TILE_LOGS)/7_1_eco.log)
	cat $(TILE_ECO_REPORTS)/7_1_eco_repair.txt

# fill, final database, netlist and parasitics, as for 6_final; finish.tcl
# names its reports 6_final_*, here in the ECO's folder
$(TILE_STAMPS)/eco_final.sha: $(TILE)/7_1_eco_route.odb $(TILE_FUNC_SDC) flow/tile/finish.tcl flow/tile/corners.tcl FORCE
	$(call stamp,$(TILE_CORNERS) $(TILE_FILL_CELLS) $(TILE_RCX_RULES))

$(TILE)/7_eco.odb: $(TILE_STAMPS)/eco_final.sha | $(TILE_ECO_REPORTS)
	$(call logged,env $(TILE_ENV) REPORTS=$(TILE_ECO_REPORTS) CORNERS="$(TILE_CORNERS)" FILL_CELLS="$(TILE_FILL_CELLS)" \
	  RCX_RULES=$(TILE_RCX_RULES) IN_DB=$(TILE)/7_1_eco_route.odb SDC_FILE=$(TILE_FUNC_SDC) OUT_DEF=$(TILE)/7_eco.def \
	  OUT_NETLIST=$(TILE)/7_eco.v OUT_SPEF=$(TILE)/7_eco.spef OUT_DB=$@ \
	  $(OPENROAD) flow/tile/finish.tcl,$(TILE_LOGS)/7_eco_final.log)
	cat $(TILE_ECO_REPORTS)/6_final_summary.txt

$(TILE)/7_eco.def $(TILE)/7_eco.v $(TILE)/7_eco.spef: $(TILE)/7_eco.odb ;

# layout
$(TILE_STAMPS)/eco_gds.sha: $(TILE)/7_eco.def flow/tile/gds.py FORCE
	$(call stamp,$(TILE_GDS_CELLS) $(TECH_LEF) $(SC_LEFS))

$(TILE)/7_eco.gds: $(TILE_STAMPS)/eco_gds.sha
	$(call logged,$(KLAYOUT_PYTHON) flow/tile/gds.py $(TILE)/7_eco.def $@.tmp --top $(TILE_TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) --cells $(TILE_GDS_CELLS),$(TILE_LOGS)/7_eco_gds.log)
	mv $@.tmp $@

# views, one corner a session
# write_timing_model leaves the derates out, and the top's tree, ECO and
# sign-off read these views, so view_derate.tcl adds them
$(TILE_STAMPS)/eco_views.sha: $(TILE)/7_eco.odb $(TILE)/7_eco.spef $(TILE_VIEW_SDC) flow/tile/views.tcl flow/tile/abstract.tcl \
  flow/tile/view_derate.tcl flow/tile/corners.tcl FORCE
	$(call stamp,$(TILE_VIEW_SLEWS))

tile_view_derate = $(call logged,env $(TILE_ENV) $(5) CORNERS=$(1) IN_DB=$(2).odb SPEF=$(2).spef VIEW_SDC=$(TILE_VIEW_SDC) \
  OUT_LIB=$(3) $(OPENROAD) flow/tile/view_derate.tcl,$(4))

$(TILE_ECO_VIEWS)/mau_tile_ss.lib: $(TILE_STAMPS)/eco_views.sha | $(TILE_ECO_VIEWS)
	$(call logged,env $(TILE_ENV) $(TILE_VIEW_SLEWS_ss) REPORTS=$(TILE_ECO_REPORTS) CORNERS=slow IN_DB=$(TILE)/7_eco.odb SPEF=$(TILE)/7_eco.spef \
	  VIEW_SDC=$(TILE_VIEW_SDC) OUT_LIB=$@.tmp OUT_LEF=$(TILE_ECO_VIEWS)/mau_tile.lef \
	  $(OPENROAD) flow/tile/views.tcl,$(TILE_LOGS)/7_eco_views_ss.log)
	$(call tile_view_derate,slow,$(TILE)/7_eco,$@.tmp,$(TILE_LOGS)/7_eco_views_ss_derate.log,$(TILE_VIEW_SLEWS_ss))
	mv $@.tmp $@

$(TILE_ECO_VIEWS)/mau_tile.lef: $(TILE_ECO_VIEWS)/mau_tile_ss.lib ;

$(TILE_ECO_VIEWS)/mau_tile_tt.lib $(TILE_ECO_VIEWS)/mau_tile_ff.lib: $(TILE_ECO_VIEWS)/mau_tile_%.lib: $(TILE_STAMPS)/eco_views.sha | $(TILE_ECO_VIEWS)
	$(call logged,env $(TILE_ENV) $(TILE_VIEW_SLEWS_$*) REPORTS=$(TILE_ECO_REPORTS) CORNERS=$(if $(filter tt,$*),typical,fast) IN_DB=$(TILE)/7_eco.odb \
	  SPEF=$(TILE)/7_eco.spef VIEW_SDC=$(TILE_VIEW_SDC) OUT_LIB=$@.tmp \
	  $(OPENROAD) flow/tile/views.tcl,$(TILE_LOGS)/7_eco_views_$*.log)
	$(call tile_view_derate,$(if $(filter tt,$*),typical,fast),$(TILE)/7_eco,$@.tmp,$(TILE_LOGS)/7_eco_views_$*_derate.log,$(TILE_VIEW_SLEWS_$*))
	mv $@.tmp $@

# the clock latency reports that the top's tree reads, written by the views
$(TILE_ECO_REPORTS)/6_views_slow_latency.txt: $(TILE_ECO_VIEWS)/mau_tile_ss.lib ;
$(TILE_ECO_REPORTS)/6_views_typical_latency.txt: $(TILE_ECO_VIEWS)/mau_tile_tt.lib ;
$(TILE_ECO_REPORTS)/6_views_fast_latency.txt: $(TILE_ECO_VIEWS)/mau_tile_ff.lib ;

# sign-off of the layout alone; the whole run is the release's
tile-eco-signoff: tile-eco
	signoff run signoff/mau_tile.toml --only placement,grid,routing,antenna,timing -j $(THREADS) --out $(TILE)/signoff_eco
