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
  slice-eqcheck slice-early slice-clean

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

slice-eqcheck: $(SLICE_BUILD)/placed_equivalence.v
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
