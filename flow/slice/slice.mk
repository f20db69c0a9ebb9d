# Slice partition flow

include flow/common/asap7.mk

SLICE_TOP = phe_slice
SLICE_BUILD = $(BUILD)/phe_slice
SLICE_RTL ?= $(wildcard rtl/common/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(wildcard rtl/slice/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/slice/*.sv)))
SLICE_SDC = constraints/phe_slice.sdc
SLICE_SETTINGS = flow/slice/settings.tcl
SLICE_COMMON = flow/common/load.tcl flow/common/checks.tcl flow/common/asap7.mk $(SLICE_SETTINGS) \
  $(SLICE_SDC) tools/layout_stage.tcl
SLICE_SIGNOFF = signoff/phe_slice.toml

.PHONY: slice-synth slice-floorplan slice-scan slice-grid slice-place slice-picture slice-check \
  slice-equivalence slice-early slice-clean

# Synthesis
# Scan flops come later by swap, so synthesis keeps to plain flops.
SLICE_NETLIST = $(SLICE_BUILD)/synth/$(SLICE_TOP).v
slice-synth: $(SLICE_NETLIST)
$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl flow/common/asap7.mk
	@mkdir -p $(@D)
	@echo "Synthesis of $(SLICE_TOP)"
	@SYNTH_TOP=$(SLICE_TOP) SYNTH_OUT=$(@D) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_LIBS="$(SLICE_SLOW_LIBS)" SYNTH_DONT_USE="$(ASAP7_DONT_USE) SDF*" \
	SYNTH_RTL="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@cat $(@D)/counts.txt

# Layout stages
SLICE_LAYOUT_ENV = FLOW_TOP=$(SLICE_TOP) FLOW_COMMON=flow/common FLOW_SETTINGS=$(SLICE_SETTINGS) \
  FLOW_SDC=$(SLICE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LIBS="$(SLICE_SLOW_LIBS)" \
  FLOW_TECH_LEF=$(ASAP7_TECH_LEF) FLOW_CELL_LEFS="$(ASAP7_CELL_LEFS)" FLOW_MACRO_LEFS="$(SLICE_MACRO_LEFS)" \
  FLOW_DONT_USE="$(ASAP7_DONT_USE)" FLOW_BUILD=$(SLICE_BUILD)
slice_stage = @echo "Stage $(1) of $(SLICE_TOP)"; mkdir -p $(SLICE_BUILD)/reports; \
  $(SLICE_LAYOUT_ENV) FLOW_IN=$(2) FLOW_OUT=$(3) \
  $(call LAYOUT_RUN,$(basename $(3)).log,flow/slice/$(1).tcl,$(or $(4),plan)) > /dev/null 2>&1 || \
  (rm -f $(3); grep -E "ERROR|Error|error|fail" $(basename $(3)).log | tail -20; exit 1)

slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_NETLIST) flow/slice/floorplan.tcl $(SLICE_COMMON)
	$(call slice_stage,floorplan,$<,$@)

slice-scan: $(SLICE_BUILD)/3_scan.odb
$(SLICE_BUILD)/3_scan.odb: $(SLICE_BUILD)/2_floorplan.odb flow/slice/scan_swap.tcl $(SLICE_COMMON)
	$(call slice_stage,scan_swap,$<,$@)

slice-grid: $(SLICE_BUILD)/4_grid.odb
$(SLICE_BUILD)/4_grid.odb: $(SLICE_BUILD)/3_scan.odb flow/slice/grid.tcl $(SLICE_COMMON)
	$(call slice_stage,grid,$<,$@,grid)

SLICE_PLACED = $(SLICE_BUILD)/5_place.odb
$(SLICE_PLACED): $(SLICE_BUILD)/4_grid.odb flow/slice/place.tcl flow/slice/scan_stitch.tcl $(SLICE_COMMON)
	$(call slice_stage,place,$<,$@,placed)
	@cat $(SLICE_BUILD)/reports/place_summary.txt

slice-place: $(SLICE_PLACED) $(SLICE_BUILD)/phe_slice_placed.png

# Picture of the placed slice
slice-picture: $(SLICE_BUILD)/phe_slice_placed.png
$(SLICE_BUILD)/phe_slice_placed.png: $(SLICE_PLACED) flow/common/picture.tcl
	@PICTURE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(SLICE_MACRO_LEFS)" \
	PICTURE_DEF=$(SLICE_BUILD)/placed.def PICTURE_OUT=$@ $(PICTURE_RUN) flow/common/picture.tcl > $(@D)/picture.log 2>&1

# Floorplan and scan targets on the placed design
slice-check: $(SLICE_PLACED)
	@python3 scripts/check_floorplan.py --def $(SLICE_BUILD)/placed.def --settings $(SLICE_SETTINGS) \
	  $(addprefix --lef ,$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(SLICE_MACRO_LEFS))

# Equivalence of the placed netlist with the RTL
SLICE_EQUIV = $(SLICE_BUILD)/equivalence
$(SLICE_BUILD)/placed_equivalence.v: $(SLICE_PLACED) flow/slice/equivalence_netlist.tcl
	$(call slice_stage,equivalence_netlist,$(SLICE_BUILD)/placed.v,$@)

slice-equivalence: $(SLICE_BUILD)/placed_equivalence.v
	@rm -rf $(SLICE_EQUIV) && mkdir -p $(SLICE_EQUIV)/inputs
	@$(call EQUIV_REF,$(SLICE_TOP),$(SLICE_SLOW_LIBS),scan_out,$(SLICE_EQUIV)/inputs/reference.v,$(SLICE_RTL)) \
	  > $(SLICE_EQUIV)/reference.log 2>&1 || (tail $(SLICE_EQUIV)/reference.log; exit 1)
	@cp $(SLICE_BUILD)/placed_equivalence.v $(SLICE_EQUIV)/inputs/netlist.v
	@cp -r $(SLICE_BUILD)/synth/stages $(SLICE_EQUIV)/inputs/stages
	@$(call EQUIV_JOB,$(SLICE_TOP),$(SLICE_SLOW_LIBS),mclk,scan_en: 0) > $(SLICE_EQUIV)/job.yaml
	cd $$(realpath $(SLICE_EQUIV)) && $(EQUIV_RUN) job.yaml

# Early sign-off on the placed DEF
slice-early: $(SLICE_PLACED)
	$(SIGNOFF_RUN) $(SLICE_SIGNOFF) -j $(TOOL_THREADS) --early $(SLICE_BUILD)/placed.def --out $(SLICE_BUILD)/signoff_early

slice-clean:
	rm -rf $(SLICE_BUILD)

# Stages after placement, timed at both corners
SLICE_CORNER_COMMON = $(SLICE_COMMON) flow/slice/corners.tcl flow/slice/summary.tcl tools/layout_stage_corners.tcl
slice_corner_stage = @echo "Stage $(1) of $(SLICE_TOP)"; mkdir -p $(SLICE_BUILD)/reports; \
  $(SLICE_LAYOUT_ENV) FLOW_LIBS= FLOW_SLOW_LIBS="$(SLICE_SLOW_LIBS)" FLOW_FAST_LIBS="$(SLICE_FAST_LIBS)" \
  FLOW_FINAL=$(SLICE_STAGE) FLOW_IN=$(2) FLOW_OUT=$(3) \
  $(call LAYOUT_RUN_CORNERS,$(basename $(3)).log,flow/slice/$(1).tcl,$(4)) > /dev/null 2>&1 && \
  cat $(SLICE_BUILD)/reports/$(1)_summary.txt || \
  (rm -f $(3); grep -E "ERROR|Error|error|fail" $(basename $(3)).log | tail -20; exit 1)

.PHONY: slice-detail slice-cts slice-route slice-final slice-views

slice-detail: $(SLICE_BUILD)/6_detail_place.odb
$(SLICE_BUILD)/6_detail_place.odb: $(SLICE_PLACED) flow/slice/detail_place.tcl $(SLICE_CORNER_COMMON)
	$(call slice_corner_stage,detail_place,$<,$@,placed)

slice-cts: $(SLICE_BUILD)/8_repair.odb
$(SLICE_BUILD)/7_cts.odb: $(SLICE_BUILD)/6_detail_place.odb flow/slice/cts.tcl $(SLICE_CORNER_COMMON)
	$(call slice_corner_stage,cts,$<,$@,clocked)
$(SLICE_BUILD)/8_repair.odb: $(SLICE_BUILD)/7_cts.odb flow/slice/repair.tcl $(SLICE_CORNER_COMMON)
	$(call slice_corner_stage,repair,$<,$@,clocked)

# Routing
slice-route: $(SLICE_BUILD)/10_route.odb
$(SLICE_BUILD)/9_global_route.odb: $(SLICE_BUILD)/8_repair.odb flow/slice/global_route.tcl $(SLICE_CORNER_COMMON)
	$(call slice_corner_stage,global_route,$<,$@,clocked)
$(SLICE_BUILD)/10_route.odb: $(SLICE_BUILD)/9_global_route.odb flow/slice/route.tcl $(SLICE_CORNER_COMMON)
	$(call slice_corner_stage,route,$<,$@,routed)

# Fill, layout, netlist and parasitics
# Each stage writes its files to a folder of its own; they then replace the
# final files together, because the top reads the final folder while it runs.
SLICE_FINAL = $(SLICE_BUILD)/final
SLICE_STAGE = $(SLICE_BUILD)/stage
SLICE_FINAL_DEF = $(SLICE_FINAL)/$(SLICE_TOP).def
SLICE_LAYOUT_FILES = $(addprefix $(SLICE_TOP).,def v sdc spef)
slice_install = @mkdir -p $(SLICE_FINAL); \
  for file in $(1); do cp $(SLICE_STAGE)/$$file $(SLICE_FINAL)/.$$file.new || exit 1; done; \
  for file in $(1); do mv -f $(SLICE_FINAL)/.$$file.new $(SLICE_FINAL)/$$file; done
$(SLICE_BUILD)/11_final.odb $(SLICE_STAGE)/$(SLICE_TOP).def &: $(SLICE_BUILD)/10_route.odb flow/slice/finish.tcl \
  $(SLICE_CORNER_COMMON)
	$(call slice_corner_stage,finish,$<,$(SLICE_BUILD)/11_final.odb,final)
$(addprefix $(SLICE_FINAL)/,$(SLICE_LAYOUT_FILES)) &: $(SLICE_STAGE)/$(SLICE_TOP).def
	$(call slice_install,$(SLICE_LAYOUT_FILES))

# GDS from the final DEF and the cells' layouts
# The memory macros have no layout in the kit, so they stay empty cells.
SLICE_GDS = $(SLICE_FINAL)/$(SLICE_TOP).gds
ASAP7_CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(SLICE_STAGE)/klayout.lyt: $(SLICE_STAGE)/$(SLICE_TOP).def
	$(KLAYOUT_TECH) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(SLICE_MACRO_LEFS) --reference-dir $(SLICE_STAGE) > /dev/null
$(SLICE_STAGE)/$(SLICE_TOP).gds: $(SLICE_STAGE)/$(SLICE_TOP).def $(SLICE_STAGE)/klayout.lyt
	@echo "GDS of $(SLICE_TOP)"
	@$(call GDS_MERGE,$(SLICE_TOP),$<,$(ASAP7_CELL_GDS),$(SLICE_STAGE)/klayout.lyt,$@,fake.*) \
	  > $(SLICE_STAGE)/gds.log 2>&1 || (rm -f $@; grep -E "ERROR" $(SLICE_STAGE)/gds.log; exit 1)
$(SLICE_GDS): $(SLICE_STAGE)/$(SLICE_TOP).gds $(addprefix $(SLICE_FINAL)/,$(SLICE_LAYOUT_FILES))
	$(call slice_install,$(SLICE_TOP).gds)

slice-final: $(SLICE_GDS) $(SLICE_BUILD)/phe_slice_routed.png

# Picture of the routed slice
$(SLICE_BUILD)/phe_slice_routed.png: $(SLICE_FINAL_DEF) flow/common/picture.tcl
	@PICTURE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(SLICE_MACRO_LEFS)" \
	PICTURE_DEF=$(SLICE_FINAL_DEF) PICTURE_OUT=$@ $(PICTURE_RUN) flow/common/picture.tcl > $(@D)/picture_routed.log 2>&1

# Hand-off views, one corner a session, from the constraints without their driving cell
SLICE_VIEW_FILES = $(SLICE_TOP).lef $(foreach corner,slow fast typical,$(SLICE_TOP)_$(corner).lib) $(SLICE_TOP)_shift.sdc
SLICE_VIEW_STAGE_ENV = $(SLICE_LAYOUT_ENV) FLOW_IN=$(SLICE_BUILD)/11_final.odb FLOW_SDC=$(SLICE_STAGE)/views.sdc \
  FLOW_FINAL=$(SLICE_STAGE)
slice_final_view = @echo "View of $(SLICE_TOP), $(1) corner"; \
  $(SLICE_VIEW_STAGE_ENV) FLOW_LIBS="$(2)" VIEW_CORNER=$(1) \
  $(call LAYOUT_RUN,$(SLICE_STAGE)/view_$(1).log,flow/slice/views.tcl,plan) > /dev/null 2>&1 || \
  (grep -E "ERROR|Error" $(SLICE_STAGE)/view_$(1).log | tail -20; exit 1)
$(SLICE_STAGE)/views.sdc: $(SLICE_SDC) $(SLICE_STAGE)/$(SLICE_TOP).def
	sed '/set_driving_cell/d' $< > $@
SLICE_VIEW_INPUTS = $(SLICE_BUILD)/11_final.odb $(SLICE_STAGE)/views.sdc flow/slice/views.tcl
$(SLICE_STAGE)/$(SLICE_TOP)_slow.lib $(SLICE_STAGE)/$(SLICE_TOP).lef &: $(SLICE_VIEW_INPUTS)
	$(call slice_final_view,slow,$(SLICE_SLOW_LIBS))
$(SLICE_STAGE)/$(SLICE_TOP)_fast.lib: $(SLICE_VIEW_INPUTS)
	$(call slice_final_view,fast,$(SLICE_FAST_LIBS))
$(SLICE_STAGE)/$(SLICE_TOP)_typical.lib: $(SLICE_VIEW_INPUTS)
	$(call slice_final_view,typical,$(SLICE_TYPICAL_LIBS))
# The constraints of shift, as the layout was closed with them (func's are the finishing stage's)
$(SLICE_STAGE)/$(SLICE_TOP)_shift.sdc: $(SLICE_VIEW_INPUTS) flow/common/shift_sdc.tcl
	@echo "Shift constraints of $(SLICE_TOP)"
	@$(SLICE_LAYOUT_ENV) FLOW_IN=$(SLICE_BUILD)/11_final.odb FLOW_SDC=$(SLICE_SDC) SIGNOFF_MODE=shift \
	  FLOW_LIBS="$(SLICE_SLOW_LIBS)" FLOW_FINAL=$(SLICE_STAGE) VIEW_SDC=$@ \
	  $(call LAYOUT_RUN,$(SLICE_STAGE)/shift_sdc.log,flow/common/shift_sdc.tcl,plan) > /dev/null 2>&1 || \
	  (rm -f $@; grep -E "ERROR|Error" $(SLICE_STAGE)/shift_sdc.log | tail -20; exit 1)
$(addprefix $(SLICE_FINAL)/,$(SLICE_VIEW_FILES)) &: $(addprefix $(SLICE_STAGE)/,$(SLICE_VIEW_FILES))
	$(call slice_install,$(SLICE_VIEW_FILES))

slice-views: $(addprefix $(SLICE_FINAL)/,$(SLICE_VIEW_FILES))

# Run-time abstract of the history register file
# The kit's abstract puts the register file's supply bars 24 nm from its pins
# and stops its M4 obstruction 100 nm short of them, so every wire into a pin
# breaks M4 spacing (331 router markers, all on that edge). The copy lays the
# bars and the obstruction out as the kit's fakeram abstracts do: bars 96 nm
# in from each edge, obstruction over the whole macro. Pins, size and supply
# layer are unchanged. The top includes the kit views again, hence override.
SLICE_REGISTER_FILE_LEF = $(SLICE_BUILD)/macros/fakeregfile_128x64.lef
override SLICE_MACRO_LEFS = $(filter-out %/fakeregfile_128x64.lef,$(foreach macro,$(SLICE_MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)) \
  $(SLICE_REGISTER_FILE_LEF)
$(SLICE_REGISTER_FILE_LEF): $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	sed -e 's/RECT 0.048 \(.*\) 8.312 /RECT 0.096 \1 8.264 /' -e 's/RECT 0.1 0 8.260 33.600/RECT 0 0 8.360 33.600/' $< > $@
	@test $$(grep -c 'RECT 0.096 .* 8.264 ' $@) -eq 88 || (echo "unexpected register file abstract"; rm -f $@; exit 1)
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_REGISTER_FILE_LEF)
