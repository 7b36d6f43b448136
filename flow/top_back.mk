# The top from its placed database to GDS. Placement reads the views of the
# placed tile (TOP_VIEWS); from the clock tree on, the top reads the tile's
# deliverables after its ECO stage: the views, whose LEF must match the tile
# GDS merged into the layout, and the tile's own report of its registers'
# clock latency, which sets the top's tree.
TOP_BACK_VIEWS ?= $(TILE_ECO_VIEWS)
TOP_BACK_LEF = $(TOP_BACK_VIEWS)/mau_tile.lef
TOP_BACK_LIB_SS = $(TOP_BACK_VIEWS)/mau_tile_ss.lib
TOP_BACK_LIB_FF = $(TOP_BACK_VIEWS)/mau_tile_ff.lib
TOP_TILE_GDS ?= $(TILE)/7_eco.gds
TOP_TILE_LATENCY ?= $(TILE_ECO_REPORTS)/6_views_slow_latency.txt $(TILE_ECO_REPORTS)/6_views_fast_latency.txt

# setup is repaired at the slow corner and hold at the fast one, both loaded
TOP_CORNERS := slow fast
TOP_HOLD_MARGIN_PS := 10
# register clock pins over this slew at the slow corner get a larger driver,
# or a leaf buffer; the specification's limit is 60 ps at TT. At 65 ps the
# tree of 31a120e left pins at up to 82 ps at TT once routed (sign-off of
# 775b9a2), so the tree now aims at 60 ps at SS.
TOP_CLOCK_PIN_SLEW_PS := 60

TOP_BACK_ENV = \
  $(TOP_ENV) \
  CORNERS="$(TOP_CORNERS)" \
  TILE_LIBS="slow $(TOP_BACK_LIB_SS) fast $(TOP_BACK_LIB_FF)" \
  TILE_LATENCY="$(TOP_TILE_LATENCY)" \
  HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) \
  SDC_FILE=$(TOP_FUNC_SDC)

TOP_BACK_INPUTS = $(TOP_BACK_LIB_SS) $(TOP_BACK_LIB_FF) $(TOP_TILE_LATENCY) $(TOP_FUNC_SDC) flow/top/corners.tcl

.PHONY: top-cts top-shift top-route top-final top-gds top-back top-signoff-layout

# clock tree
top-cts: $(TOP)/4_cts.odb

$(TOP_STAMPS)/cts.sha: $(TOP)/3_place.odb $(TOP_BACK_INPUTS) flow/top/cts.tcl FORCE
	$(call stamp,$(TOP_CORNERS) $(TOP_HOLD_MARGIN_PS) $(TOP_CLOCK_PIN_SLEW_PS) $(TOP_KEEPOUT_UM) $(LIBS_SS) $(LIBS_FF) $(DONT_USE))

$(TOP)/4_cts.odb: $(TOP_STAMPS)/cts.sha | $(TOP)/logs $(TOP)/reports
	$(call logged,env $(TOP_BACK_ENV) KEEPOUT_UM=$(TOP_KEEPOUT_UM) CLOCK_PIN_SLEW_PS=$(TOP_CLOCK_PIN_SLEW_PS) \
	  IN_DB=$(TOP)/3_place.odb OUT_DB=$@ \
	  $(TOP_OPENROAD) flow/top/cts.tcl,$(TOP_LOGS)/4_cts.log)
	cat $(TOP_REPORTS)/4_cts_summary.txt $(TOP_REPORTS)/4_cts_offsets.txt

# shift-mode repair, against the shift constraints alone
TOP_SHIFT_HOLD_MARGIN_PS := 15
TOP_SHIFT_SLEW_MARGIN_PCT := 20
TOP_SHIFT_CAP_MARGIN_PCT := 10

top-shift: $(TOP)/4_1_shift.odb

$(TOP_STAMPS)/shift.sha: $(TOP)/4_cts.odb $(TOP_BACK_INPUTS) $(TOP_SHIFT_SDC) flow/top/shift.tcl FORCE
	$(call stamp,$(TOP_CORNERS) $(TOP_SHIFT_HOLD_MARGIN_PS) $(TOP_SHIFT_SLEW_MARGIN_PCT) $(TOP_SHIFT_CAP_MARGIN_PCT) $(TOP_MAX_WIRE_UM) $(LIBS_SS) $(LIBS_FF) $(DONT_USE))

$(TOP)/4_1_shift.odb: $(TOP_STAMPS)/shift.sha | $(TOP)/logs $(TOP)/reports
	$(call logged,env $(TOP_BACK_ENV) SHIFT_SDC=$(TOP_SHIFT_SDC) SHIFT_HOLD_MARGIN_PS=$(TOP_SHIFT_HOLD_MARGIN_PS) \
	  SLEW_MARGIN_PCT=$(TOP_SHIFT_SLEW_MARGIN_PCT) CAP_MARGIN_PCT=$(TOP_SHIFT_CAP_MARGIN_PCT) \
	  IN_DB=$(TOP)/4_cts.odb OUT_DB=$@ \
	  $(TOP_OPENROAD) flow/top/shift.tcl,$(TOP_LOGS)/4_1_shift.log)
	cat $(TOP_REPORTS)/4_1_shift_summary.txt

# routing
# The tiles' abstracts block M1 to M6 over them, so the spine and the
# channels carry every horizontal net. M2 keeps half its tracks for pin
# access beside the rails.
TOP_LAYER_ADJUSTMENTS := M2 0.5 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15

top-route: $(TOP)/5_2_route.odb

$(TOP_STAMPS)/route.sha: $(TOP)/4_1_shift.odb $(TOP_BACK_INPUTS) flow/top/route.tcl FORCE
	$(call stamp,$(TOP_CORNERS) $(TOP_HOLD_MARGIN_PS) $(TOP_LAYER_ADJUSTMENTS) $(TOP_MIN_LAYER) $(TOP_MAX_LAYER) $(TOP_MAX_WIRE_UM) $(LIBS_SS) $(LIBS_FF) $(DONT_USE) $(TOP_THREADS))

# the global route's database is written along the way
$(TOP)/5_2_route.odb: $(TOP_STAMPS)/route.sha
	$(call logged,env $(TOP_BACK_ENV) LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" \
	  IN_DB=$(TOP)/4_1_shift.odb GRT_DB=$(TOP)/5_1_grt.odb OUT_DB=$@ \
	  $(TOP_OPENROAD) flow/top/route.tcl,$(TOP_LOGS)/5_route.log)
	cat $(TOP_REPORTS)/5_1_grt_summary.txt

$(TOP)/5_1_grt.odb: $(TOP)/5_2_route.odb ;

# fill, final database, netlist and parasitics
# fill in each threshold voltage, since a gap takes the implant of its
# neighbours: the port buffers, scan gates and hold cells are RVT
TOP_FILL_CELLS := $(foreach vt,L R SL,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)) \
  FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

top-final: $(TOP)/6_final.odb

$(TOP_STAMPS)/final.sha: $(TOP)/5_2_route.odb $(TOP_BACK_INPUTS) flow/top/finish.tcl FORCE
	$(call stamp,$(TOP_CORNERS) $(TOP_FILL_CELLS) $(TOP_RCX_RULES) $(LIBS_SS) $(LIBS_FF))

$(TOP)/6_final.odb: $(TOP_STAMPS)/final.sha
	$(call logged,env $(TOP_BACK_ENV) FILL_CELLS="$(TOP_FILL_CELLS)" RCX_RULES=$(TOP_RCX_RULES) \
	  IN_DB=$(TOP)/5_2_route.odb OUT_DEF=$(TOP)/6_final.def OUT_NETLIST=$(TOP)/6_final.v \
	  OUT_SPEF=$(TOP)/6_final.spef OUT_DB=$@ \
	  $(TOP_OPENROAD) flow/top/finish.tcl,$(TOP_LOGS)/6_final.log)
	cat $(TOP_REPORTS)/6_final_summary.txt $(TOP_REPORTS)/6_final_offsets.txt

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

# layout, with the cells and the tile as instances
TOP_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
TOP_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

top-gds: $(TOP)/6_final.gds

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP_BACK_LEF) $(TOP_TILE_GDS) flow/top/gds.py
	$(call logged,$(TOP_KLAYOUT_PYTHON) flow/top/gds.py $(TOP)/6_final.def $@.tmp --top $(TOP_DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) $(TOP_BACK_LEF) \
	  --cells $(TOP_GDS_CELLS) --macros $(TOP_TILE_GDS),$(TOP_LOGS)/6_gds.log)
	mv $@.tmp $@

top-back: top-gds

# sign-off of the layout alone; the whole run is the release's
top-signoff-layout: $(TOP)/6_final.gds
	signoff run signoff/mau_top.toml -j $(TOP_THREADS) -D tile_views=$(TOP_BACK_VIEWS) \
	  --only placement,grid,routing,antenna,timing --out $(TOP)/signoff_layout
