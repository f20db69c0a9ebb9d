# IR map at 1.25 times full load

IR_OUT ?= $(BUILD)/checks/ir_map
IR_TOP_DB ?= $(BUILD)/phe_top/14_final.odb
IR_TOP_FINAL ?= $(BUILD)/phe_top/final
IR_TOP_SPEF ?= $(IR_TOP_FINAL)/phe_top.spef
IR_SLICE_DB ?= $(BUILD)/phe_slice/11_final.odb
IR_SLICE_FINAL ?= $(BUILD)/phe_slice/final
IR_SLICE_SPEF ?= $(IR_SLICE_FINAL)/phe_slice.spef
IR_SLICE_LIB ?= $(IR_SLICE_FINAL)/phe_slice_typical.lib
IR_ACTIVITY ?= $(BUILD)/power/activity/workload

# Full load: the power ratios' figures, and sign-off's power of the same layouts
IR_RATIOS ?= $(BUILD)/power/ratios.txt
IR_SIGNOFF_TOP ?= $(BUILD)/signoff/phe_top/report.json
IR_SIGNOFF_SLICE ?= $(BUILD)/signoff/phe_slice/report.json
IR_TOP_DEF ?= $(IR_TOP_FINAL)/phe_top.def
IR_SLICE_DEF ?= $(IR_SLICE_FINAL)/phe_slice.def

# Load, supply and feed
IR_SCALE ?= 1.25
IR_VDD = 0.7
IR_LIMIT_PCT ?= 3.0
IR_BUMP_PITCH ?= 50
IR_BUMP_SIZE ?= 20
IR_FEED_PITCH = 10.8
# SRAM estimates of the specification, added to the macros' Liberty power as sign-off adds them
IR_MACRO_MW = fakeram7_64x256 5.0 fakeregfile_128x64 2.0 fakeram7_64x28 1.0

# Both levels in the typical corner, as sign-off's power
IR_CELL_LIBS = $(ASAP7_TYPICAL_CELL_LIBS)

IR_RUN_DIR = $(IR_OUT)/run
IR_ENV = IR_SCALE=$(IR_SCALE) IR_VDD=$(IR_VDD) IR_MACRO_MW="$(IR_MACRO_MW)" \
  IR_OUT=$(IR_RUN_DIR)

.PHONY: ir-map

# The slices are analysed inside the top as blocks that draw their current through their supply
# pins, and alone from sources on those pins. A flat analysis would put 1.4 million instances
# into one grid; the two runs take about two minutes together. The worst drop at each slice is
# the top's drop at that slice plus the slice's own worst drop.
ir-map:
	@for file in $(IR_TOP_DB) $(IR_TOP_SPEF) $(IR_SLICE_DB) $(IR_SLICE_SPEF) $(IR_SLICE_LIB); do \
	  test -f $$file || { echo "IR MAP FAIL: no $$file"; exit 1; }; done
	@ls $(IR_ACTIVITY)/u_slice_*.saif $(IR_ACTIVITY)/phe_top.saif > /dev/null 2>&1 || \
	  { echo "IR MAP FAIL: no full-load activity of the slices and the top in $(IR_ACTIVITY)"; exit 1; }
	@rm -rf $(IR_RUN_DIR) && mkdir -p $(IR_RUN_DIR)
	@echo "IR drop of the slice alone"
	@$(IR_ENV) IR_LEVEL=slice IR_DB=$(IR_SLICE_DB) IR_SDC=constraints/phe_slice.sdc IR_SPEF=$(IR_SLICE_SPEF) \
	  IR_LIBS="$(IR_CELL_LIBS) $(SLICE_MACRO_LIBS)" IR_ACTIVITY=$(IR_ACTIVITY) IR_FEED_PITCH=$(IR_FEED_PITCH) \
	  $(IR_RUN) > $(IR_RUN_DIR)/slice.log 2>&1 || echo "tool exit $$?" >> $(IR_RUN_DIR)/slice.log
	@echo "IR drop of the top"
	@$(IR_ENV) IR_LEVEL=top IR_DB=$(IR_TOP_DB) IR_SDC=constraints/phe_top.sdc IR_SPEF=$(IR_TOP_SPEF) IR_ACTIVITY=$(IR_ACTIVITY) \
	  IR_LIBS="$(IR_CELL_LIBS) $(IR_SLICE_LIB)" IR_SLICE_FIGURES=$(IR_RUN_DIR)/slice.figures \
	  IR_BUMP_PITCH=$(IR_BUMP_PITCH) IR_BUMP_SIZE=$(IR_BUMP_SIZE) \
	  $(IR_RUN) > $(IR_RUN_DIR)/top.log 2>&1 || echo "tool exit $$?" >> $(IR_RUN_DIR)/top.log
	@python3 scripts/ir_map.py --run $(IR_RUN_DIR) --out $(IR_OUT) --vdd $(IR_VDD) --limit-pct $(IR_LIMIT_PCT) \
	  --scale $(IR_SCALE) --top-limits signoff/phe_top.limits.toml --slice-limits signoff/phe_slice.limits.toml \
	  --ratios $(IR_RATIOS) --top-signoff $(IR_SIGNOFF_TOP) --top-def $(IR_TOP_DEF) \
	  --slice-signoff $(IR_SIGNOFF_SLICE) --slice-def $(IR_SLICE_DEF)

