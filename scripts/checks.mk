# Project checks: scan shift, four-state reset and SLVT share

CHECKS_BUILD = $(BUILD)/checks

.PHONY: checks scan-check xcheck slvt-check

checks: scan-check xcheck slvt-check

# Scan shift simulation of the slice netlist
# The routed netlist is taken when present, else the placed one. It is copied
# before the run because the slice flow may rewrite it meanwhile.
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/phe_slice/final/phe_slice.v $(BUILD)/phe_slice/placed.v))
SCAN_CHAINS = 4
SCAN_BUILD = $(CHECKS_BUILD)/scan
SCAN_BENCH = tests/scan/phe_scan_shift_tb.sv
SCAN_CLOCK_GATE = sim/cells/ICGx1_ASAP7_75t_L.sv

$(SCAN_BUILD)/cells.v: flow/common/asap7.mk
	@mkdir -p $(@D)
	@echo "Cell models from Liberty"
	@$(call CELL_MODELS,$(ASAP7_SLOW_CELL_LIBS),$@) > $(SCAN_BUILD)/cells.log 2>&1 || \
	  (rm -f $@; tail -20 $(SCAN_BUILD)/cells.log; exit 1)

scan-check: $(SCAN_BUILD)/cells.v
	@test -n "$(SCAN_NETLIST)" && test -f "$(SCAN_NETLIST)" || \
	  (echo "SCAN CHECK FAIL: no slice netlist '$(SCAN_NETLIST)' (routed or placed)"; exit 1)
	@echo "Scan check of $(SCAN_NETLIST)"
	@cmp -s $(SCAN_NETLIST) $(SCAN_BUILD)/netlist.v || cp $(SCAN_NETLIST) $(SCAN_BUILD)/netlist.v
	@status=0; \
	python3 scripts/scan_chains.py --netlist $(SCAN_BUILD)/netlist.v --cells $(SCAN_BUILD)/cells.v \
	  --chains $(SCAN_CHAINS) --plusargs $(SCAN_BUILD)/chains.txt --clock-gates $(SCAN_BUILD)/clock_gates.v || status=1; \
	echo "Building the shift simulation"; \
	$(call SHIFT_SIM_BUILD,phe_scan_shift_tb,$(SCAN_BUILD)/obj,rtl/common/phe_pkg.sv $(SCAN_BUILD)/cells.v \
	  $(SCAN_BUILD)/clock_gates.v $(SCAN_CLOCK_GATE) $(wildcard sim/macros/*.sv) $(SCAN_BUILD)/netlist.v $(SCAN_BENCH)) \
	  > $(SCAN_BUILD)/build.log 2>&1 || { tail -20 $(SCAN_BUILD)/build.log; echo "SCAN CHECK FAIL: no simulation"; exit 1; }; \
	$(call SHIFT_SIM_RUN,phe_scan_shift_tb,$(SCAN_BUILD)/obj,$$(cat $(SCAN_BUILD)/chains.txt)) \
	  > $(SCAN_BUILD)/shift.log 2>&1 || status=1; \
	grep -E "^(Shifting|chain|SCAN)" $(SCAN_BUILD)/shift.log; \
	grep -q "^SCAN SHIFT PASS" $(SCAN_BUILD)/shift.log || status=1; \
	if [ $$status -ne 0 ]; then echo "SCAN CHECK FAIL"; exit 1; fi; \
	echo "SCAN CHECK PASS"

# Four-state run of the RTL from an unknown start through both resets
# XCHECK_ROOT is the folder that holds the RTL named in design.json.
XCHECK_ROOT ?= .
XCHECK_BUILD = $(CHECKS_BUILD)/xcheck
XCHECK_BENCH = tests/four_state/phe_x_check_tb.sv

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@python3 scripts/design_files.py --root $(XCHECK_ROOT) \
	  --more $(wildcard sim/macros/*.sv) $(wildcard sim/cells/*.sv) $(XCHECK_BENCH) > $(XCHECK_BUILD)/files.f
	@echo "Four-state check of the RTL in $(XCHECK_ROOT)"
	@status=0; \
	$(call FOUR_STATE_RUN,$(XCHECK_BUILD)/files.f,phe_x_check_tb,$(XCHECK_BUILD)) > $(XCHECK_BUILD)/run.log 2>&1 || status=1; \
	grep -v "warning" $(XCHECK_BUILD)/run.log | head -40; \
	grep -q "^XCHECK PASS" $(XCHECK_BUILD)/run.log || status=1; \
	if [ $$status -ne 0 ]; then echo "XCHECK FAIL"; exit 1; fi

# SLVT share of the newest netlist or DEF of each level, against the specification's limit
SLVT_LIMIT_PCT = 28
SLVT_SLICE_NETLISTS ?= $(BUILD)/phe_slice/final/phe_slice.v $(BUILD)/phe_slice/placed.v \
  $(BUILD)/phe_slice/synth/phe_slice.v
SLVT_TOP_NETLISTS ?= $(BUILD)/phe_top/final/phe_top.v $(BUILD)/phe_top/placed.def $(BUILD)/phe_top/synth/phe_top.v

slvt-check:
	@python3 scripts/slvt_share.py --limit-pct $(SLVT_LIMIT_PCT) \
	  --level phe_slice $(SLVT_SLICE_NETLISTS) --level phe_top $(SLVT_TOP_NETLISTS)
