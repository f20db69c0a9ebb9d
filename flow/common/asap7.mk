# ASAP7 libraries and views

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF_DIR = $(PLATFORM_DIR)/lef

# Slow corner, LVT first so that it gives the flops
ASAP7_VT_LIST = LVT RVT SLVT
asap7_slow_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
ASAP7_SLOW_CELL_LIBS = $(foreach vt,$(ASAP7_VT_LIST),$(call asap7_slow_libs,$(vt)))

# Fast corner
asap7_fast_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz
ASAP7_FAST_CELL_LIBS = $(foreach vt,$(ASAP7_VT_LIST),$(call asap7_fast_libs,$(vt)))

# Typical corner
asap7_typical_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz
ASAP7_TYPICAL_CELL_LIBS = $(foreach vt,$(ASAP7_VT_LIST),$(call asap7_typical_libs,$(vt)))

# Macros of the slice
SLICE_MACROS = fakeram7_64x256 fakeregfile_128x64 fakeram7_64x28
SLICE_MACRO_LIBS = $(foreach macro,$(SLICE_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
SLICE_MACRO_LEFS = $(foreach macro,$(SLICE_MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)
SLICE_SLOW_LIBS = $(ASAP7_SLOW_CELL_LIBS) $(SLICE_MACRO_LIBS)
SLICE_FAST_LIBS = $(ASAP7_FAST_CELL_LIBS) $(SLICE_MACRO_LIBS)
SLICE_TYPICAL_LIBS = $(ASAP7_TYPICAL_CELL_LIBS) $(SLICE_MACRO_LIBS)

# Layout views
ASAP7_TECH_LEF = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS = $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells kept out
# DFFHQx4 has no scan twin, no cell here needs a latch or an asynchronous
# flop, and the weak xp cells crowd the pins.
ASAP7_DONT_USE = DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*
