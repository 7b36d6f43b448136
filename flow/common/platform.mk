# asap7 kit, used where it lies
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

MAKE_TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
TAPCELL_TCL := $(PLATFORM_DIR)/openRoad/tapcell.tcl
SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
FASTROUTE_TCL := $(PLATFORM_DIR)/fastroute.tcl

# liberty by corner, every threshold voltage
kit_libs = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIBS_SS := $(call kit_libs,SS)
LIBS_TT := $(call kit_libs,TT)
LIBS_FF := $(call kit_libs,FF)

# flops and ties come from LVT
DFF_LIB_SS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TIEHI_CELL := TIEHIx1_ASAP7_75t_L
TIELO_CELL := TIELOx1_ASAP7_75t_L

# the kit's list, plus DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PLACE_SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_R
