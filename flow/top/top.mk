# Top-level flow

include flow/common/asap7.mk

TOP_TOP = phe_top
TOP_BUILD = $(BUILD)/phe_top
TOP_RTL ?= rtl/common/phe_pkg.sv rtl/common/phe_clock_gate.sv rtl/common/phe_sync.sv \
  rtl/common/phe_reset_sync.sv $(sort $(wildcard rtl/top/*.sv))
TOP_SDC = constraints/phe_top.sdc
TOP_SETTINGS = flow/top/settings.tcl
TOP_COMMON = flow/common/load.tcl flow/common/asap7.mk flow/top/wires.tcl $(TOP_SETTINGS) $(TOP_SDC) \
  tools/layout_stage.tcl tools/layout_stage_top.tcl

.PHONY: top-slice-views top-synth top-floorplan top-place top-picture top-congestion top-check top-early top-early-placed \
  top-clean

# Fast corner of the kit
asap7_fast_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz
ASAP7_FAST_CELL_LIBS = $(foreach vt,$(ASAP7_VT_LIST),$(call asap7_fast_libs,$(vt)))

# Typical corner of the kit
asap7_typical_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz
ASAP7_TYPICAL_CELL_LIBS = $(foreach vt,$(ASAP7_VT_LIST),$(call asap7_typical_libs,$(vt)))

# Slice trial views from the placed slice
# Each corner is written in a session of its own, from the slice constraints without their driving cell.
# Sign-off also wants a typical view of a hardened block.
SLICE_VIEW_DB ?= $(BUILD)/phe_slice/5_place.odb
SLICE_VIEW_SDC ?= constraints/phe_slice.sdc
SLICE_VIEWS = $(TOP_BUILD)/slice_views
SLICE_VIEW_LEF = $(SLICE_VIEWS)/phe_slice.lef
SLICE_VIEW_SLOW_LIB = $(SLICE_VIEWS)/phe_slice_slow.lib
SLICE_VIEW_FAST_LIB = $(SLICE_VIEWS)/phe_slice_fast.lib
SLICE_VIEW_TYPICAL_LIB = $(SLICE_VIEWS)/phe_slice_typical.lib
slice_view = @echo "Slice view, $(1) corner"; \
  FLOW_IN=$(SLICE_VIEW_DB) FLOW_SDC=$(SLICE_VIEWS)/views.sdc FLOW_LIBS="$(2)" FLOW_DONT_USE="$(ASAP7_DONT_USE)" \
  FLOW_SETTINGS=flow/slice/settings.tcl PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$(1) VIEW_DIR=$(SLICE_VIEWS) \
  FLOW_COMMON=flow/common $(call LAYOUT_RUN,$(SLICE_VIEWS)/$(1).log,flow/top/slice_views.tcl,plan) \
  > /dev/null 2>&1 || (grep -E "ERROR|Error" $(SLICE_VIEWS)/$(1).log | tail -20; exit 1)

top-slice-views: $(SLICE_VIEW_SLOW_LIB) $(SLICE_VIEW_FAST_LIB) $(SLICE_VIEW_TYPICAL_LIB)
$(SLICE_VIEWS)/views.sdc: $(SLICE_VIEW_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
$(SLICE_VIEW_SLOW_LIB) $(SLICE_VIEW_LEF) &: $(SLICE_VIEW_DB) $(SLICE_VIEWS)/views.sdc flow/top/slice_views.tcl
	$(call slice_view,slow,$(ASAP7_SLOW_CELL_LIBS) $(SLICE_MACRO_LIBS))
$(SLICE_VIEW_FAST_LIB): $(SLICE_VIEW_DB) $(SLICE_VIEWS)/views.sdc flow/top/slice_views.tcl
	$(call slice_view,fast,$(ASAP7_FAST_CELL_LIBS) $(SLICE_MACRO_LIBS))
$(SLICE_VIEW_TYPICAL_LIB): $(SLICE_VIEW_DB) $(SLICE_VIEWS)/views.sdc flow/top/slice_views.tcl
	$(call slice_view,typical,$(ASAP7_TYPICAL_CELL_LIBS) $(SLICE_MACRO_LIBS))

# Synthesis with the slices as black boxes
# The slice's Liberty view comes last among the libraries, as the synthesis script wants macros.
TOP_NETLIST = $(TOP_BUILD)/synth/$(TOP_TOP).v
TOP_SLOW_LIBS = $(ASAP7_SLOW_CELL_LIBS) $(SLICE_VIEW_SLOW_LIB)
top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(SLICE_VIEW_SLOW_LIB) tools/synth.tcl flow/common/asap7.mk
	@mkdir -p $(@D)
	@echo "Synthesis of $(TOP_TOP)"
	SYNTH_TOP=$(TOP_TOP) SYNTH_OUT=$(@D) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_DONT_USE="$(ASAP7_DONT_USE) SDF*" \
	SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@cat $(@D)/counts.txt

# Layout stages
TOP_LAYOUT_ENV = FLOW_TOP=$(TOP_TOP) FLOW_COMMON=flow/common FLOW_DIR=flow/top FLOW_SETTINGS=$(TOP_SETTINGS) \
  FLOW_SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LIBS="$(TOP_SLOW_LIBS)" \
  FLOW_TECH_LEF=$(ASAP7_TECH_LEF) FLOW_CELL_LEFS="$(ASAP7_CELL_LEFS)" FLOW_MACRO_LEFS="$(SLICE_VIEW_LEF)" \
  FLOW_DONT_USE="$(ASAP7_DONT_USE)" FLOW_BUILD=$(TOP_BUILD)
top_stage = @echo "Stage $(1) of $(TOP_TOP)"; mkdir -p $(TOP_BUILD)/reports; \
  $(TOP_LAYOUT_ENV) FLOW_IN=$(2) FLOW_OUT=$(3) TOP_STAGE_SCRIPT=flow/top/$(1).tcl \
  $(call LAYOUT_RUN,$(basename $(3)).log,tools/layout_stage_top.tcl,$(or $(4),plan)) > /dev/null 2>&1 || (grep -E "ERROR|Error" $(basename $(3)).log | tail -20; exit 1)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(SLICE_VIEW_LEF) flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_COMMON)
	$(call top_stage,floorplan,$<,$@,grid)
	@grep "^floorplan:" $(basename $@).log

TOP_PLACED = $(TOP_BUILD)/3_place.odb
$(TOP_PLACED): $(TOP_BUILD)/2_floorplan.odb flow/top/place.tcl $(TOP_COMMON)
	$(call top_stage,place,$<,$@,placed)
	@cat $(TOP_BUILD)/reports/place_summary.txt

top-place: $(TOP_PLACED)

# Picture of the placed top
top-picture: $(TOP_BUILD)/phe_top_placed.png
$(TOP_BUILD)/phe_top_placed.png: $(TOP_PLACED) flow/common/picture.tcl
	PICTURE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(SLICE_VIEW_LEF)" \
	PICTURE_DEF=$(TOP_BUILD)/placed.def PICTURE_OUT=$@ $(PICTURE_RUN) flow/common/picture.tcl > $(@D)/picture.log 2>&1

# Global-route congestion of the spine
top-congestion: $(TOP_BUILD)/4_congestion.odb
$(TOP_BUILD)/4_congestion.odb: $(TOP_PLACED) flow/top/congestion.tcl $(TOP_COMMON)
	$(call top_stage,congestion,$<,$@,placed)
	@cat $(TOP_BUILD)/reports/congestion_summary.txt

# Floorplan targets on the placed design
top-check: $(TOP_PLACED)
	scripts/check_top_floorplan --def $(TOP_BUILD)/placed.def --settings $(TOP_SETTINGS) --slice-lef $(SLICE_VIEW_LEF)

# Early sign-off on the synthesized netlist (what CI builds of the top), with the
# slice's trial views; and on the placed DEF
top-early: $(TOP_NETLIST)
	$(SIGNOFF_RUN) signoff/phe_top.toml -D slice_views=$(SLICE_VIEWS) --early $(TOP_NETLIST) \
	  --out $(BUILD)/signoff/phe_top.early

top-early-placed: $(TOP_PLACED)
	$(SIGNOFF_RUN) signoff/phe_top.toml -D slice_views=$(SLICE_VIEWS) --early $(TOP_BUILD)/placed.def \
	  --out $(BUILD)/signoff/phe_top.early_placed

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.log $(TOP_BUILD)/*.def $(TOP_BUILD)/reports
