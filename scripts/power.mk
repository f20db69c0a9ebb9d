# Power ratios of the routed design

POWER_OUT ?= $(BUILD)/power
POWER_SLICE_FINAL ?= $(BUILD)/phe_slice/final
POWER_NETLIST ?= $(POWER_SLICE_FINAL)/phe_slice.v
POWER_SPEF ?= $(POWER_SLICE_FINAL)/phe_slice.spef
POWER_SLICE_LIB ?= $(POWER_SLICE_FINAL)/phe_slice_typical.lib
POWER_TOP_FINAL ?= $(BUILD)/phe_top/final
POWER_TOP_NETLIST ?= $(POWER_TOP_FINAL)/phe_top.v
POWER_TOP_SPEF ?= $(POWER_TOP_FINAL)/phe_top.spef
POWER_PERIOD_NS = 1.111
POWER_WORKLOADS = workload quarter idle
POWER_PROBES = tests/power/phe_power_window.sv tests/power/phe_sram_idle_check.sv tests/power/phe_power_binds.sv
POWER_BENCH = tb/phe_top_tb.f $(shell cat tb/phe_top_tb.f 2>/dev/null)
POWER_INPUT = $(POWER_OUT)/input
POWER_SIM = $(POWER_OUT)/sim
POWER_RUNS = $(POWER_OUT)/runs

# Typical corner, as sign-off's power
power_typical_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz
POWER_CELL_LIBS = $(foreach vt,$(ASAP7_VT_LIST),$(call power_typical_libs,$(vt)))
POWER_LIBS = $(POWER_CELL_LIBS) $(SLICE_MACRO_LIBS)

# Slices idle in each run
POWER_IDLE_SLICES_workload = 00
POWER_IDLE_SLICES_quarter = fc
POWER_IDLE_SLICES_idle = ff

.PHONY: power-ratios power-runs power-inputs
.SECONDARY:

# Copy the routed slice and top
# The flows may rewrite their outputs meanwhile, so every step reads a copy,
# renewed only when the source changed.
power_copy = cmp -s $(1) $(POWER_INPUT)/$(2) || cp $(1) $(POWER_INPUT)/$(2)
power-inputs:
	@test -f $(POWER_NETLIST) && test -f $(POWER_SPEF) && test -f $(POWER_SLICE_LIB) || \
	  (echo "POWER RATIOS FAIL: no routed slice ($(POWER_NETLIST), $(POWER_SPEF), $(POWER_SLICE_LIB))"; exit 1)
	@test -f $(POWER_TOP_NETLIST) && test -f $(POWER_TOP_SPEF) || \
	  (echo "POWER RATIOS FAIL: no routed top ($(POWER_TOP_NETLIST), $(POWER_TOP_SPEF))"; exit 1)
	@mkdir -p $(POWER_INPUT)
	@$(call power_copy,$(POWER_NETLIST),phe_slice.v)
	@$(call power_copy,$(POWER_SPEF),phe_slice.spef)
	@$(call power_copy,$(POWER_SLICE_LIB),phe_slice_typical.lib)
	@$(call power_copy,$(POWER_TOP_NETLIST),phe_top.v)
	@$(call power_copy,$(POWER_TOP_SPEF),phe_top.spef)

# Cell models for the simulator
$(POWER_SIM)/cells.v: flow/common/asap7.mk
	@mkdir -p $(@D)
	@echo "Cell models from Liberty"
	@$(call CELL_MODELS,$(POWER_CELL_LIBS),$@) > $(@D)/cells.log 2>&1 || (rm -f $@; tail -20 $(@D)/cells.log; exit 1)

# Bench with the routed top and slices and their activity counters
$(POWER_SIM)/files.f: $(POWER_INPUT)/phe_slice.v $(POWER_INPUT)/phe_top.v $(POWER_SIM)/cells.v tb/phe_top_tb.f \
  scripts/power_ratios.py
	@python3 scripts/power_ratios.py prepare --netlist $(POWER_INPUT)/phe_slice.v \
	  --top-netlist $(POWER_INPUT)/phe_top.v --cells $(POWER_SIM)/cells.v \
	  --bench-list tb/phe_top_tb.f --more $(POWER_PROBES) --out $(@D)
	@touch $@ $(@D)/phe_top.v $(@D)/phe_slice.v
$(POWER_SIM)/clock_gates.v $(POWER_SIM)/phe_slice.v $(POWER_SIM)/phe_top.v $(POWER_SIM)/nets.txt \
  $(POWER_SIM)/top_nets.txt: $(POWER_SIM)/files.f
$(POWER_SIM)/obj/Vphe_top_tb: $(POWER_SIM)/files.f $(POWER_SIM)/phe_slice.v $(POWER_SIM)/phe_top.v \
  $(POWER_SIM)/clock_gates.v $(POWER_BENCH) \
  $(POWER_PROBES) tests/power/phe_power.vlt
	@echo "Building the gate-level bench"
	@$(call POWER_SIM_BUILD,tests/power/phe_power.vlt -f $<,$(@D)) > $(POWER_SIM)/build.log 2>&1 || \
	  (grep -E "^%Error" $(POWER_SIM)/build.log | head -20; echo "POWER RATIOS FAIL: no simulation"; exit 1)

# One whole run of each workload; counts cover its window
POWER_TEST_workload = workload
POWER_TEST_quarter = quarter
POWER_TEST_idle ?= idle
$(POWER_RUNS)/%.log: $(POWER_SIM)/obj/Vphe_top_tb
	@mkdir -p $(@D) $(POWER_OUT)/counts
	@echo "Run $(POWER_TEST_$*) for the $* window"
	@$(call POWER_SIM_RUN,$(POWER_SIM)/obj,+test=$(POWER_TEST_$*) +period_ns=$(POWER_PERIOD_NS) \
	  +power_activity=$(POWER_OUT)/counts/$* +idle_slices=$(POWER_IDLE_SLICES_$*)) > $@.part 2>&1; \
	  grep -E "^(POWER WINDOW|FIGURE|BENCH|SRAM ENABLE ASSERTED)" $@.part | head -20; mv $@.part $@

# Activity of each slice instance and of the top over the window
$(POWER_OUT)/activity/%/done: $(POWER_RUNS)/%.log
	@mkdir -p $(@D)
	@python3 scripts/power_ratios.py activity --netlist $(POWER_INPUT)/phe_slice.v --nets $(POWER_SIM)/nets.txt \
	  --top-netlist $(POWER_INPUT)/phe_top.v --top-nets $(POWER_SIM)/top_nets.txt \
	  --log $< --counts $(POWER_OUT)/counts/$* --out $(@D)
	@touch $@

# Power of the eight slice instances and of the top for one workload
$(POWER_OUT)/power/%/done: $(POWER_OUT)/activity/%/done $(POWER_INPUT)/phe_slice.spef $(POWER_INPUT)/phe_top.spef \
  $(POWER_INPUT)/phe_slice_typical.lib scripts/power_slices.tcl scripts/power_top.tcl constraints/phe_slice.sdc \
  constraints/phe_top.sdc
	@mkdir -p $(@D)
	@echo "Power of the slices and the top, $*"
	@POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(POWER_INPUT)/phe_slice.v POWER_TOP=phe_slice \
	  POWER_SPEF=$(POWER_INPUT)/phe_slice.spef POWER_SDC=constraints/phe_slice.sdc POWER_ACTIVITY=$(<D) \
	  POWER_INSTANCES="$(foreach slice,0 1 2 3 4 5 6 7,u_slice_$(slice))" POWER_OUT=$(@D) \
	  $(call POWER_ANALYSIS,scripts/power_slices.tcl) > $(@D)/slices.log 2>&1 || (tail -20 $(@D)/slices.log; exit 1)
	@POWER_LIBS="$(POWER_CELL_LIBS) $(POWER_INPUT)/phe_slice_typical.lib" POWER_NETLIST=$(POWER_INPUT)/phe_top.v \
	  POWER_SPEF=$(POWER_INPUT)/phe_top.spef POWER_SDC=constraints/phe_top.sdc POWER_ACTIVITY=$(<D) POWER_OUT=$(@D) \
	  $(call POWER_ANALYSIS,scripts/power_top.tcl,$(POWER_TOP_ALLOWED)) > $(@D)/top.log 2>&1 || \
	  (tail -20 $(@D)/top.log; exit 1)
	@touch $@

power-runs: $(foreach workload,$(POWER_WORKLOADS),$(POWER_OUT)/power/$(workload)/done)

# Ratios and memory enables
power-ratios: power-inputs
	@$(MAKE) --no-print-directory -j $(POWER_THREADS) power-runs
	@python3 scripts/power_ratios.py report --power $(POWER_OUT)/power --runs $(POWER_RUNS) \
	  --top-netlist $(POWER_TOP_NETLIST) --out $(POWER_OUT)/ratios.txt
