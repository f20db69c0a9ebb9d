# Flat timing across the hierarchy

# Routed levels; point FLAT_TOP_FINAL at another run's final folder to check it
FLAT_TOP_FINAL ?= $(BUILD)/phe_top/final
FLAT_SLICE_FINAL ?= $(BUILD)/phe_slice/final
FLAT_TOP_NETLIST ?= $(FLAT_TOP_FINAL)/phe_top.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_FINAL)/phe_top.spef
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_FINAL)/phe_slice.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_FINAL)/phe_slice.spef
FLAT_OUT ?= $(BUILD)/checks/flat_timing
FLAT_INPUT = $(FLAT_OUT)/input

# Corners, modes and slice instances
FLAT_CORNERS = slow fast
FLAT_MODES = func shift
FLAT_SLICES = $(foreach slice,0 1 2 3 4 5 6 7,u_slice_$(slice))
FLAT_LIBS_slow = $(ASAP7_SLOW_CELL_LIBS) $(SLICE_MACRO_LIBS)
FLAT_LIBS_fast = $(ASAP7_FAST_CELL_LIBS) $(SLICE_MACRO_LIBS)

# Port budgets count from the top's own registers, as at the top's sign-off
# (top); flat takes the mean over the registers of both levels.
FLAT_PORT_REFERENCE ?= top

# A test-only constraint file read after the top's, to see the check fail
FLAT_EXTRA_SDC ?=

# Figures of the top's own timing with slice views, for comparison
FLAT_VIEW_SUMMARY ?= $(wildcard $(FLAT_TOP_FINAL)/../reports/final_summary.txt)

.PHONY: flat-timing

# Each corner and mode is a session of its own, one after the other.
flat-timing: TOOL_THREADS = 2
flat-timing:
	@mkdir -p $(FLAT_INPUT)
	@rm -f $(FLAT_OUT)/summary.txt
	@echo "Flat timing of $(FLAT_TOP_FINAL) with $(FLAT_SLICE_FINAL)"
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF); do \
	  test -f $$file || { echo "FLAT TIMING FAIL: missing $$file"; exit 1; }; \
	  cmp -s $$file $(FLAT_INPUT)/$$(basename $$file) || cp $$file $(FLAT_INPUT)/; \
	done
	@started=$$(date +%s); \
	for corner in $(FLAT_CORNERS); do \
	  if [ $$corner = slow ]; then libs="$(FLAT_LIBS_slow)"; else libs="$(FLAT_LIBS_fast)"; fi; \
	  for mode in $(FLAT_MODES); do \
	    run=$(FLAT_OUT)/$${corner}_$$mode; rm -rf $$run; mkdir -p $$run; \
	    echo "Flat timing, $$corner corner, $$mode mode"; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$$run FLAT_LIBS="$$libs" FLAT_MACROS="$(SLICE_MACROS)" \
	    FLAT_TECH_LEF=$(ASAP7_TECH_LEF) FLAT_LEFS="$(ASAP7_CELL_LEFS) $(SLICE_MACRO_LEFS)" \
	    FLAT_TOP_NETLIST=$(FLAT_INPUT)/$(notdir $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(FLAT_INPUT)/$(notdir $(FLAT_TOP_SPEF)) \
	    FLAT_SLICE_NETLIST=$(FLAT_INPUT)/$(notdir $(FLAT_SLICE_NETLIST)) \
	    FLAT_SLICE_SPEF=$(FLAT_INPUT)/$(notdir $(FLAT_SLICE_SPEF)) FLAT_SLICES="$(FLAT_SLICES)" \
	    FLAT_TOP_SDC=constraints/phe_top.sdc FLAT_SLICE_SDC=constraints/phe_slice.sdc \
	    FLAT_PORT_REFERENCE=$(FLAT_PORT_REFERENCE) FLAT_EXTRA_SDC=$(FLAT_EXTRA_SDC) \
	    $(call LAYOUT_RUN,$$run/run.log,scripts/flat_timing.tcl,plan) > $$run/output.txt 2>&1; \
	    echo $$? > $$run/exit_code; \
	  done; \
	done; \
	echo $$(( $$(date +%s) - started )) > $(FLAT_OUT)/seconds
	@python3 scripts/flat_timing_summary.py --out $(FLAT_OUT) --corners "$(FLAT_CORNERS)" --modes "$(FLAT_MODES)" \
	  --top "$(FLAT_TOP_FINAL)" --slice "$(FLAT_SLICE_FINAL)" --port-reference $(FLAT_PORT_REFERENCE) \
	  --extra-sdc "$(FLAT_EXTRA_SDC)" --view-summary "$(FLAT_VIEW_SUMMARY)" \
	  --limits signoff/phe_top.limits.toml signoff/phe_slice.limits.toml --ignore $(LAYOUT_STOP_MESSAGES)
