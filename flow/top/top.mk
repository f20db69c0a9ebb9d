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

.PHONY: top-slice-views top-synth top-floorplan top-scan top-place top-picture top-congestion top-check top-early top-early-placed \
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
SLICE_TRIAL_DB ?= $(BUILD)/phe_slice/5_place.odb
SLICE_VIEW_SDC ?= constraints/phe_slice.sdc
SLICE_TRIAL_VIEWS = $(TOP_BUILD)/slice_views
slice_view = @echo "Slice view, $(1) corner"; \
  FLOW_IN=$(SLICE_TRIAL_DB) FLOW_SDC=$(SLICE_TRIAL_VIEWS)/views.sdc FLOW_LIBS="$(2)" FLOW_DONT_USE="$(ASAP7_DONT_USE)" \
  FLOW_SETTINGS=flow/slice/settings.tcl PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$(1) VIEW_DIR=$(SLICE_TRIAL_VIEWS) \
  FLOW_COMMON=flow/common $(call LAYOUT_RUN,$(SLICE_TRIAL_VIEWS)/$(1).log,flow/top/slice_views.tcl,plan) \
  > /dev/null 2>&1 || (grep -E "ERROR|Error" $(SLICE_TRIAL_VIEWS)/$(1).log | tail -20; exit 1)

top-slice-views: $(addprefix $(SLICE_TRIAL_VIEWS)/phe_slice_,slow.lib fast.lib typical.lib)
$(SLICE_TRIAL_VIEWS)/views.sdc: $(SLICE_VIEW_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
$(SLICE_TRIAL_VIEWS)/phe_slice_slow.lib $(SLICE_TRIAL_VIEWS)/phe_slice.lef &: $(SLICE_TRIAL_DB) \
  $(SLICE_TRIAL_VIEWS)/views.sdc flow/top/slice_views.tcl
	$(call slice_view,slow,$(ASAP7_SLOW_CELL_LIBS) $(SLICE_MACRO_LIBS))
$(SLICE_TRIAL_VIEWS)/phe_slice_fast.lib: $(SLICE_TRIAL_DB) $(SLICE_TRIAL_VIEWS)/views.sdc flow/top/slice_views.tcl
	$(call slice_view,fast,$(ASAP7_FAST_CELL_LIBS) $(SLICE_MACRO_LIBS))
$(SLICE_TRIAL_VIEWS)/phe_slice_typical.lib: $(SLICE_TRIAL_DB) $(SLICE_TRIAL_VIEWS)/views.sdc flow/top/slice_views.tcl
	$(call slice_view,typical,$(ASAP7_TYPICAL_CELL_LIBS) $(SLICE_MACRO_LIBS))

# Slice views that the top is built with
# The slice's final views once its flow has written them, else the trial views.
SLICE_FINAL_VIEWS ?= $(BUILD)/phe_slice/final
ifneq ($(wildcard $(SLICE_FINAL_VIEWS)/phe_slice_slow.lib),)
SLICE_VIEWS ?= $(SLICE_FINAL_VIEWS)
else
SLICE_VIEWS ?= $(SLICE_TRIAL_VIEWS)
endif
SLICE_VIEW_LEF ?= $(SLICE_VIEWS)/phe_slice.lef
SLICE_VIEW_SLOW_LIB ?= $(SLICE_VIEWS)/phe_slice_slow.lib
SLICE_VIEW_FAST_LIB ?= $(SLICE_VIEWS)/phe_slice_fast.lib
SLICE_VIEW_TYPICAL_LIB ?= $(SLICE_VIEWS)/phe_slice_typical.lib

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
# Each stage runs on a fixed number of threads, whatever TOOL_THREADS says, so that a rebuild repeats the
# layout of run T19 exactly: the floorplan and the scan swap on four, the stages from placement on six.
TOP_THREADS = 6
TOP_THREADS_floorplan = 4
TOP_THREADS_scan_swap = 4
TOP_LAYOUT_ENV = FLOW_TOP=$(TOP_TOP) FLOW_COMMON=flow/common FLOW_DIR=flow/top FLOW_SETTINGS=$(TOP_SETTINGS) \
  FLOW_SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LIBS="$(TOP_SLOW_LIBS)" \
  FLOW_TECH_LEF=$(ASAP7_TECH_LEF) FLOW_CELL_LEFS="$(ASAP7_CELL_LEFS)" FLOW_MACRO_LEFS="$(SLICE_VIEW_LEF)" \
  FLOW_DONT_USE="$(ASAP7_DONT_USE)" FLOW_BUILD=$(TOP_BUILD)
top_stage = @echo "Stage $(1) of $(TOP_TOP)"; mkdir -p $(TOP_BUILD)/reports; \
  $(TOP_LAYOUT_ENV) FLOW_IN=$(2) FLOW_OUT=$(3) TOP_STAGE_SCRIPT=flow/top/$(1).tcl \
  $(call LAYOUT_RUN,$(basename $(3)).log,tools/layout_stage_top.tcl,$(or $(4),plan),$(or $(TOP_THREADS_$(1)),$(TOP_THREADS))) > /dev/null 2>&1 || (grep -E "ERROR|Error" $(basename $(3)).log | tail -20; exit 1)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(SLICE_VIEW_LEF) flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_COMMON)
	$(call top_stage,floorplan,$<,$@,grid)
	@grep "^floorplan:" $(basename $@).log

# Scan flops in place of the top's own flops
top-scan: $(TOP_BUILD)/2_scan.odb
$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/scan_swap.tcl $(TOP_COMMON)
	$(call top_stage,scan_swap,$<,$@,grid)
	@grep "^scan_swap:" $(basename $@).log

TOP_PLACED = $(TOP_BUILD)/3_place.odb
$(TOP_PLACED): $(TOP_BUILD)/2_scan.odb flow/top/place.tcl flow/top/scan_stitch.tcl $(TOP_COMMON)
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

# Early sign-off of the synthesized top and the placed DEF
top-early: $(TOP_NETLIST) $(SLICE_VIEW_LEF) $(SLICE_VIEW_FAST_LIB) $(SLICE_VIEW_TYPICAL_LIB)
	$(SIGNOFF_RUN) signoff/phe_top.toml -D slice_views=$(SLICE_VIEWS) --early $(TOP_NETLIST) \
	  --out $(BUILD)/signoff/phe_top.early

top-early-placed: $(TOP_PLACED) $(SLICE_VIEW_LEF) $(SLICE_VIEW_FAST_LIB) $(SLICE_VIEW_TYPICAL_LIB)
	$(SIGNOFF_RUN) signoff/phe_top.toml -D slice_views=$(SLICE_VIEWS) --early $(TOP_BUILD)/placed.def \
	  --out $(BUILD)/signoff/phe_top.early_placed

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.log $(TOP_BUILD)/*.def $(TOP_BUILD)/reports

# Stages after placement, timed at both corners
TOP_FAST_LIBS = $(ASAP7_FAST_CELL_LIBS) $(SLICE_VIEW_FAST_LIB)
TOP_FINAL = $(TOP_BUILD)/final
TOP_CORNER_COMMON = $(TOP_COMMON) flow/top/corners.tcl flow/top/summary.tcl tools/layout_stage_corners.tcl
top_corner_stage = @echo "Stage $(or $(6),$(1)) of $(TOP_TOP)"; mkdir -p $(TOP_BUILD)/reports; \
  $(TOP_LAYOUT_ENV) $(5) FLOW_LIBS= FLOW_SLOW_LIBS="$(TOP_SLOW_LIBS)" FLOW_FAST_LIBS="$(TOP_FAST_LIBS)" \
  FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_STAGE_NAME=$(or $(6),$(1)) TOP_STAGE_SCRIPT=flow/top/$(1).tcl \
  $(call LAYOUT_RUN_CORNERS,$(basename $(3)).log,tools/layout_stage_top.tcl,$(4),$(TOP_THREADS)) > /dev/null 2>&1 && \
  cat $(TOP_BUILD)/reports/$(or $(6),$(1))_summary.txt || \
  (rm -f $(3); grep -E "ERROR|Error|error|fail" $(basename $(3)).log | tail -20; exit 1)

.PHONY: top-detail top-cts top-route top-final

top-detail: $(TOP_BUILD)/6_detail_place.odb
$(TOP_BUILD)/6_detail_place.odb: $(TOP_PLACED) flow/top/detail_place.tcl $(TOP_CORNER_COMMON)
	$(call top_corner_stage,detail_place,$<,$@,placed)

# Clock trees and repair
top-cts: $(TOP_BUILD)/8_shift_hold.odb
$(TOP_BUILD)/7_cts.odb: $(TOP_BUILD)/6_detail_place.odb flow/top/cts.tcl $(TOP_CORNER_COMMON)
	$(call top_corner_stage,cts,$<,$@,clocked)
$(TOP_BUILD)/8_repair.odb: $(TOP_BUILD)/7_cts.odb flow/top/repair.tcl $(TOP_CORNER_COMMON)
	$(call top_corner_stage,repair,$<,$@,clocked)

# Hold repair of the scan chains, under the shift constraints
$(TOP_BUILD)/8_shift_hold.odb: $(TOP_BUILD)/8_repair.odb flow/top/shift_hold.tcl $(TOP_CORNER_COMMON)
	$(call top_corner_stage,shift_hold,$<,$@,clocked,SIGNOFF_MODE=shift)

# Routing
top-route: $(TOP_BUILD)/10_route.odb
$(TOP_BUILD)/9_global_route.odb: $(TOP_BUILD)/8_shift_hold.odb flow/top/global_route.tcl $(TOP_CORNER_COMMON)
	$(call top_corner_stage,global_route,$<,$@,clocked)
$(TOP_BUILD)/10_route.odb: $(TOP_BUILD)/9_global_route.odb flow/top/route.tcl $(TOP_CORNER_COMMON)
	$(call top_corner_stage,route,$<,$@,top_routed)

# Repair against the extraction, on the routed layout: hold in shift, then limits, setup and hold in func
$(TOP_BUILD)/11_eco_shift.odb: $(TOP_BUILD)/10_route.odb flow/top/eco.tcl $(TOP_CORNER_COMMON)
	$(call top_corner_stage,eco,$<,$@,top_routed,SIGNOFF_MODE=shift,eco_shift)
$(TOP_BUILD)/12_eco.odb: $(TOP_BUILD)/11_eco_shift.odb flow/top/eco.tcl $(TOP_CORNER_COMMON)
	$(call top_corner_stage,eco,$<,$@,top_routed,SIGNOFF_MODE=func)

# Input-port paths that miss setup behind their ports' hold buffers: the long branch moved ahead of them
$(TOP_BUILD)/12_eco_ports.odb: $(TOP_BUILD)/12_eco.odb flow/top/eco_ports.tcl $(TOP_CORNER_COMMON)
	$(call top_corner_stage,eco_ports,$<,$@,top_routed,SIGNOFF_MODE=func)
$(TOP_BUILD)/12_eco_ports_shift.odb: $(TOP_BUILD)/12_eco_ports.odb flow/top/eco_ports.tcl $(TOP_CORNER_COMMON)
	$(call top_corner_stage,eco_ports,$<,$@,top_routed,SIGNOFF_MODE=shift,eco_ports_shift)

# Fill, decap cells first, and the nets that come near the slew limit with them in
$(TOP_BUILD)/13_fill.odb: $(TOP_BUILD)/12_eco_ports_shift.odb flow/top/fill.tcl $(TOP_CORNER_COMMON)
	$(call top_corner_stage,fill,$<,$@,top_routed)

# The decap cells under those nets' wires on metal 1 and 2
TOP_DECAP_CLEARED = $(TOP_BUILD)/reports/fill_cleared.txt
$(TOP_DECAP_CLEARED): $(TOP_BUILD)/13_fill.odb scripts/decap_clearance.py
	python3 scripts/decap_clearance.py $(TOP_BUILD)/reports/fill.def $@ \
	  --nets $(TOP_BUILD)/reports/fill_near_slew_limit_nets.txt $(foreach lef,$(ASAP7_CELL_LEFS),--lef $(lef))

# Plain fillers in their place; layout, netlist and parasitics
TOP_FINAL_DEF = $(TOP_FINAL)/$(TOP_TOP).def
$(TOP_BUILD)/14_final.odb $(TOP_FINAL_DEF) &: $(TOP_BUILD)/13_fill.odb $(TOP_DECAP_CLEARED) flow/top/finish.tcl $(TOP_CORNER_COMMON)
	$(call top_corner_stage,finish,$<,$(TOP_BUILD)/14_final.odb,top_final,FLOW_FINAL=$(TOP_FINAL) FLOW_DECAP_CLEARED=$(TOP_DECAP_CLEARED),final)

# GDS from the final DEF, the cells' layouts and the slices' layout
# The memory macros inside the slices have no layout in the kit, so they stay empty cells.
SLICE_GDS ?= $(BUILD)/phe_slice/final/phe_slice.gds
TOP_GDS = $(TOP_FINAL)/$(TOP_TOP).gds
$(TOP_FINAL)/klayout.lyt: $(TOP_FINAL_DEF)
	$(KLAYOUT_TECH) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(SLICE_VIEW_LEF) --reference-dir $(TOP_FINAL) > /dev/null
$(TOP_GDS): $(TOP_FINAL_DEF) $(TOP_FINAL)/klayout.lyt $(SLICE_GDS)
	@echo "GDS of $(TOP_TOP)"
	@$(call GDS_MERGE,$(TOP_TOP),$(TOP_FINAL_DEF),$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  $(SLICE_GDS),$(TOP_FINAL)/klayout.lyt,$@,fake.*) > $(TOP_FINAL)/gds.log 2>&1 || \
	  (rm -f $@; grep -E "ERROR" $(TOP_FINAL)/gds.log; exit 1)

top-final: $(TOP_GDS) $(TOP_BUILD)/phe_top_routed.png

# Picture of the routed top
# The supply mesh over the whole die hides everything under it, so the picture leaves out M7 to M9.
$(TOP_BUILD)/phe_top_routed.png: $(TOP_FINAL_DEF) flow/top/picture.tcl
	PICTURE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(SLICE_VIEW_LEF)" \
	PICTURE_DEF=$(TOP_FINAL_DEF) PICTURE_OUT=$@ $(PICTURE_RUN) flow/top/picture.tcl > $(@D)/picture_routed.log 2>&1

# Hand-off views of the top, one corner a session
# Each session loads that corner's cells and slice view alone, with the constraints of func without their
# driving cell. The abstract is written in the slow session. Both modes' constraints are written as the
# layout was closed with them, the shift ones from the same SDC with SIGNOFF_MODE=shift.
TOP_VIEW_FILES = $(TOP_TOP).lef $(foreach corner,slow fast typical,$(TOP_TOP)_$(corner).lib) $(TOP_TOP)_shift.sdc
TOP_VIEW_STAGE = $(TOP_BUILD)/views
top_view = @echo "View of $(TOP_TOP), $(1) corner"; mkdir -p $(TOP_VIEW_STAGE); \
  $(TOP_LAYOUT_ENV) FLOW_IN=$(TOP_BUILD)/14_final.odb FLOW_SDC=$(TOP_VIEW_STAGE)/views.sdc FLOW_FINAL=$(TOP_FINAL) \
  FLOW_LIBS="$(2)" VIEW_CORNER=$(1) VIEW_DIR=$(TOP_VIEW_STAGE) TOP_STAGE_SCRIPT=flow/top/views.tcl \
  $(call LAYOUT_RUN,$(TOP_VIEW_STAGE)/view_$(1).log,tools/layout_stage_top.tcl,plan,$(TOP_THREADS)) > /dev/null 2>&1 || \
  (grep -E "ERROR|Error" $(TOP_VIEW_STAGE)/view_$(1).log | tail -20; exit 1)
$(TOP_VIEW_STAGE)/views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
TOP_VIEW_INPUTS = $(TOP_FINAL_DEF) $(TOP_VIEW_STAGE)/views.sdc flow/top/views.tcl tools/layout_stage_top.tcl
$(TOP_VIEW_STAGE)/$(TOP_TOP)_slow.lib $(TOP_VIEW_STAGE)/$(TOP_TOP)_abstract.lef &: $(TOP_VIEW_INPUTS)
	$(call top_view,slow,$(ASAP7_SLOW_CELL_LIBS) $(SLICE_VIEW_SLOW_LIB))
# The abstract obstructs the die's whole rectangle on every layer; integration gets the L, with the notch
# free on every layer, a channel from each notch pin to the notch's edge, and M8 and M9 left to the supply pins.
$(TOP_VIEW_STAGE)/$(TOP_TOP).lef: $(TOP_VIEW_STAGE)/$(TOP_TOP)_abstract.lef $(TOP_FINAL_DEF) scripts/top_lef_outline.py
	python3 scripts/top_lef_outline.py --lef $< --def $(TOP_FINAL_DEF) --tech-lef $(ASAP7_TECH_LEF) --out $@
$(TOP_VIEW_STAGE)/$(TOP_TOP)_fast.lib: $(TOP_VIEW_INPUTS)
	$(call top_view,fast,$(ASAP7_FAST_CELL_LIBS) $(SLICE_VIEW_FAST_LIB))
$(TOP_VIEW_STAGE)/$(TOP_TOP)_typical.lib: $(TOP_VIEW_INPUTS) $(SLICE_VIEW_TYPICAL_LIB)
	$(call top_view,typical,$(ASAP7_TYPICAL_CELL_LIBS) $(SLICE_VIEW_TYPICAL_LIB))
$(TOP_VIEW_STAGE)/$(TOP_TOP)_shift.sdc: $(TOP_VIEW_INPUTS)
	@echo "Shift constraints of $(TOP_TOP)"
	@$(TOP_LAYOUT_ENV) FLOW_IN=$(TOP_BUILD)/14_final.odb FLOW_SDC=$(TOP_SDC) SIGNOFF_MODE=shift \
	  FLOW_LIBS="$(ASAP7_SLOW_CELL_LIBS) $(SLICE_VIEW_SLOW_LIB)" FLOW_FINAL=$(TOP_FINAL) VIEW_SDC=$@ \
	  TOP_STAGE_SCRIPT=flow/common/shift_sdc.tcl \
	  $(call LAYOUT_RUN,$(TOP_VIEW_STAGE)/shift_sdc.log,tools/layout_stage_top.tcl,plan,$(TOP_THREADS)) > /dev/null 2>&1 || \
	  (rm -f $@; grep -E "ERROR|Error" $(TOP_VIEW_STAGE)/shift_sdc.log | tail -20; exit 1)
$(addprefix $(TOP_FINAL)/,$(TOP_VIEW_FILES)) &: $(addprefix $(TOP_VIEW_STAGE)/,$(TOP_VIEW_FILES))
	cp $^ $(TOP_FINAL)/

.PHONY: top-views
top-views: $(addprefix $(TOP_FINAL)/,$(TOP_VIEW_FILES))

# Slice views for the top's sign-off
# Sign-off wants a typical view of a hardened block beside the slow and fast ones. Where the slice's final
# views have none, one is written here from the slice's final layout and parasitics, beside copies of the
# others, so that the four come from one layout.
SLICE_BUILD_DIR ?= $(BUILD)/phe_slice
ifeq ($(SLICE_VIEWS)$(wildcard $(SLICE_VIEWS)/phe_slice_typical.lib),$(SLICE_FINAL_VIEWS))
TOP_SIGNOFF_VIEWS = $(TOP_BUILD)/slice_signoff_views
$(TOP_SIGNOFF_VIEWS)/phe_slice_typical.lib: $(SLICE_VIEW_SLOW_LIB) $(SLICE_VIEW_FAST_LIB) $(SLICE_VIEW_LEF) \
  flow/top/slice_typical_view.tcl
	@mkdir -p $(@D)
	cp $(SLICE_VIEW_SLOW_LIB) $(SLICE_VIEW_FAST_LIB) $(SLICE_VIEW_LEF) $(@D)/
	@echo "Slice view, typical corner"
	@FLOW_IN=$(SLICE_BUILD_DIR)/11_final.odb FLOW_SDC=$(SLICE_FINAL_VIEWS)/views.sdc \
	  FLOW_LIBS="$(ASAP7_TYPICAL_CELL_LIBS) $(SLICE_MACRO_LIBS)" FLOW_DONT_USE="$(ASAP7_DONT_USE)" \
	  FLOW_SETTINGS=flow/slice/settings.tcl PLATFORM_DIR=$(PLATFORM_DIR) FLOW_COMMON=flow/common \
	  SLICE_SPEF=$(SLICE_FINAL_VIEWS)/phe_slice.spef VIEW_DIR=$(@D) \
	  $(call LAYOUT_RUN,$(@D)/typical.log,flow/top/slice_typical_view.tcl,plan) > /dev/null 2>&1 || \
	  (rm -f $@; grep -E "ERROR|Error" $(@D)/typical.log | tail -20; exit 1)
else
TOP_SIGNOFF_VIEWS = $(SLICE_VIEWS)
endif

# Quick sign-off of the routed top: timing and electrical limits
top-signoff-quick: $(TOP_GDS) $(TOP_SIGNOFF_VIEWS)/phe_slice_typical.lib
	$(SIGNOFF_RUN) signoff/phe_top.toml -D slice_views=$(TOP_SIGNOFF_VIEWS) -j $(TOOL_THREADS) --only slack,electrical \
	  --out $(BUILD)/signoff_top_quick
