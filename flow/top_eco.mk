# clock trim and hold ECO on the finished top (flow/top/eco.tcl), read with
# flow/top_back.mk. Its database, GDS, netlist and parasitics are the top's
# deliverables, which sign-off and the own checks read.
TOP_ECO_SETUP_MARGIN_PS := 5
TOP_ECO_HOLD_MARGIN_PS := 5
# the tiles' clock offsets from the spine's mean that the trim aims at, and
# the corners at which it takes the worst. The H-tree's tiles come out of
# the tree stage about 13 ps later against the spine at FF than at SS
# (+2 ps at SS, +15 ps at FF), so the trim takes both corners and aims at
# the middle of what the window leaves.
TOP_ECO_TILE_OFFSET_TARGET := slow 8 fast 8
TOP_ECO_TILE_TRIM_CORNERS := slow fast
TOP_ECO_REPORTS := $(TOP)/eco_reports

.PHONY: top-eco
top-eco: $(TOP)/7_eco.gds

$(TOP_ECO_REPORTS):
	mkdir -p $@

# trim, repair and reroute
$(TOP_STAMPS)/eco.sha: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_BACK_INPUTS) flow/top/eco.tcl \
  flow/common/eco_common.tcl FORCE
	$(call stamp,$(TOP_CORNERS) $(TOP_ECO_SETUP_MARGIN_PS) $(TOP_ECO_HOLD_MARGIN_PS) $(TOP_ECO_TILE_OFFSET_TARGET) \
	  $(TOP_ECO_TILE_TRIM_CORNERS) $(TOP_MIN_LAYER) $(TOP_MAX_LAYER) \
	  $(TOP_CLOCK_PIN_SLEW_PS) $(LIBS_SS) $(LIBS_FF) $(DONT_USE) $(TOP_THREADS))

$(TOP)/7_1_eco_route.odb: $(TOP_STAMPS)/eco.sha | $(TOP_ECO_REPORTS)
	$(call logged,env $(TOP_BACK_ENV) REPORTS=$(TOP_ECO_REPORTS) SPEF=$(TOP)/6_final.spef \
	  SETUP_MARGIN_PS=$(TOP_ECO_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(TOP_ECO_HOLD_MARGIN_PS) \
	  CLOCK_PIN_SLEW_PS=$(TOP_CLOCK_PIN_SLEW_PS) TILE_OFFSET_TARGET="$(TOP_ECO_TILE_OFFSET_TARGET)" \
	  TILE_TRIM_CORNERS="$(TOP_ECO_TILE_TRIM_CORNERS)" \
	  IN_DB=$(TOP)/6_final.odb OUT_DB=$@ \
	  $(TOP_OPENROAD) flow/top/eco.tcl,$(TOP_LOGS)/7_1_eco.log)
	cat $(TOP_ECO_REPORTS)/7_1_eco_repair.txt $(TOP_ECO_REPORTS)/7_1_eco_repair_offsets.txt

# fill, final database, netlist and parasitics, as for 6_final; finish.tcl
# names its reports 6_final_*, here in the ECO's folder
$(TOP_STAMPS)/eco_final.sha: $(TOP)/7_1_eco_route.odb $(TOP_BACK_INPUTS) flow/top/finish.tcl FORCE
	$(call stamp,$(TOP_CORNERS) $(TOP_FILL_CELLS) $(TOP_RCX_RULES) $(LIBS_SS) $(LIBS_FF))

$(TOP)/7_eco.odb: $(TOP_STAMPS)/eco_final.sha | $(TOP_ECO_REPORTS)
	$(call logged,env $(TOP_BACK_ENV) REPORTS=$(TOP_ECO_REPORTS) FILL_CELLS="$(TOP_FILL_CELLS)" RCX_RULES=$(TOP_RCX_RULES) \
	  IN_DB=$(TOP)/7_1_eco_route.odb OUT_DEF=$(TOP)/7_eco.def OUT_NETLIST=$(TOP)/7_eco.v \
	  OUT_SPEF=$(TOP)/7_eco.spef OUT_DB=$@ \
	  $(TOP_OPENROAD) flow/top/finish.tcl,$(TOP_LOGS)/7_eco_final.log)
	cat $(TOP_ECO_REPORTS)/6_final_summary.txt $(TOP_ECO_REPORTS)/6_final_offsets.txt

$(TOP)/7_eco.def $(TOP)/7_eco.v $(TOP)/7_eco.spef: $(TOP)/7_eco.odb ;

# layout, with the cells and the tile as instances
$(TOP)/7_eco.gds: $(TOP)/7_eco.def $(TOP_BACK_LEF) $(TOP_TILE_GDS) flow/top/gds.py
	$(call logged,$(TOP_KLAYOUT_PYTHON) flow/top/gds.py $(TOP)/7_eco.def $@.tmp --top $(TOP_DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) $(TOP_BACK_LEF) \
	  --cells $(TOP_GDS_CELLS) --macros $(TOP_TILE_GDS),$(TOP_LOGS)/7_eco_gds.log)
	mv $@.tmp $@

# sign-off of the layout alone; the whole run is the release's
top-eco-signoff: top-eco
	signoff run signoff/mau_top.toml --only placement,grid,routing,antenna,timing -j $(TOP_THREADS) --out $(TOP)/signoff_eco
