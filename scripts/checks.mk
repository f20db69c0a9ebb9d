# Project checks

CHECKS_BUILD = $(BUILD)/checks

.PHONY: checks scan-check top-scan-check top-scan-check-broken xcheck slvt-check top-lef-check top-lef-check-broken \
  top-lef-check-channels-broken power-on-sweep power-on-sweep-broken steer-faults \
  steer-faults-broken

checks: scan-check top-scan-check xcheck power-on-sweep steer-faults slvt-check flat-timing top-lef-check view-timing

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

# Scan shift simulation of the routed top with the routed slice netlist inside
# Both netlists are copied before the run because the flows may rewrite them
# meanwhile. The build's time and the memory of its largest process go to
# build_time.txt.
TOP_SCAN_NETLIST ?= $(BUILD)/phe_top/final/phe_top.v
TOP_SCAN_SLICE_NETLIST ?= $(BUILD)/phe_slice/final/phe_slice.v
TOP_SCAN_BUILD ?= $(CHECKS_BUILD)/top_scan
TOP_SCAN_BENCH = tests/scan/phe_top_scan_shift_tb.sv

top-scan-check: $(SCAN_BUILD)/cells.v
	@for file in "$(TOP_SCAN_NETLIST)" "$(TOP_SCAN_SLICE_NETLIST)"; do \
	  test -f "$$file" || { echo "TOP SCAN CHECK FAIL: no netlist '$$file'"; exit 1; }; \
	done
	@echo "Top scan check of $(TOP_SCAN_NETLIST) with $(TOP_SCAN_SLICE_NETLIST)"
	@mkdir -p $(TOP_SCAN_BUILD)
	@cmp -s $(TOP_SCAN_NETLIST) $(TOP_SCAN_BUILD)/phe_top.v || cp $(TOP_SCAN_NETLIST) $(TOP_SCAN_BUILD)/phe_top.v
	@cmp -s $(TOP_SCAN_SLICE_NETLIST) $(TOP_SCAN_BUILD)/phe_slice.v || \
	  cp $(TOP_SCAN_SLICE_NETLIST) $(TOP_SCAN_BUILD)/phe_slice.v
	@rm -f $(TOP_SCAN_BUILD)/chains.txt
	@status=0; \
	python3 scripts/scan_chains.py --netlist $(TOP_SCAN_BUILD)/phe_top.v --block $(TOP_SCAN_BUILD)/phe_slice.v \
	  --cells $(SCAN_BUILD)/cells.v --plusargs $(TOP_SCAN_BUILD)/chains.txt \
	  --clock-gates $(TOP_SCAN_BUILD)/clock_gates.v > $(TOP_SCAN_BUILD)/trace.log 2>&1 || status=1; \
	grep -E "^(Module|Chain|Chained|FAULT|SCAN)" $(TOP_SCAN_BUILD)/trace.log; \
	test -s $(TOP_SCAN_BUILD)/chains.txt || \
	  { tail -5 $(TOP_SCAN_BUILD)/trace.log; echo "TOP SCAN CHECK FAIL: no trace"; exit 1; }; \
	echo "Building the shift simulation"; \
	/usr/bin/time -f "%e s, largest process %M kB" -o $(TOP_SCAN_BUILD)/build_time.txt \
	  $(call SHIFT_SIM_BUILD,phe_top_scan_shift_tb,$(TOP_SCAN_BUILD)/obj,rtl/common/phe_pkg.sv $(SCAN_BUILD)/cells.v \
	  $(TOP_SCAN_BUILD)/clock_gates.v $(SCAN_CLOCK_GATE) $(wildcard sim/macros/*.sv) $(TOP_SCAN_BUILD)/phe_slice.v \
	  $(TOP_SCAN_BUILD)/phe_top.v $(TOP_SCAN_BENCH)) \
	  > $(TOP_SCAN_BUILD)/build.log 2>&1 || \
	  { tail -20 $(TOP_SCAN_BUILD)/build.log; echo "TOP SCAN CHECK FAIL: no simulation"; exit 1; }; \
	echo "Build: $$(cat $(TOP_SCAN_BUILD)/build_time.txt)"; \
	$(call SHIFT_SIM_RUN,phe_top_scan_shift_tb,$(TOP_SCAN_BUILD)/obj,$$(cat $(TOP_SCAN_BUILD)/chains.txt)) \
	  > $(TOP_SCAN_BUILD)/shift.log 2>&1 || status=1; \
	grep -E "^(Shifting|chain|TOP SCAN)" $(TOP_SCAN_BUILD)/shift.log; \
	grep -q "^TOP SCAN SHIFT PASS" $(TOP_SCAN_BUILD)/shift.log || status=1; \
	if [ $$status -ne 0 ]; then echo "TOP SCAN CHECK FAIL"; exit 1; fi; \
	echo "TOP SCAN CHECK PASS"

# The top scan check on a copy of the top netlist with one chain cut
# It passes when the check fails and names the cut chain.
TOP_SCAN_CUT_CHAIN ?= 37
TOP_SCAN_CUT_BUILD = $(TOP_SCAN_BUILD)/cut

top-scan-check-broken: $(SCAN_BUILD)/cells.v
	@test -f "$(TOP_SCAN_NETLIST)" || { echo "TOP SCAN BROKEN CASE FAIL: no netlist '$(TOP_SCAN_NETLIST)'"; exit 1; }
	@mkdir -p $(TOP_SCAN_CUT_BUILD)
	@python3 tests/cases/scan_chain_cut.py --netlist $(TOP_SCAN_NETLIST) --cells $(SCAN_BUILD)/cells.v \
	  --chain $(TOP_SCAN_CUT_CHAIN) --out $(TOP_SCAN_CUT_BUILD)/phe_top_cut.v
	@if $(MAKE) --no-print-directory top-scan-check TOP_SCAN_NETLIST=$(TOP_SCAN_CUT_BUILD)/phe_top_cut.v \
	  TOP_SCAN_BUILD=$(TOP_SCAN_CUT_BUILD) > $(TOP_SCAN_CUT_BUILD)/check.log 2>&1; then \
	  cat $(TOP_SCAN_CUT_BUILD)/check.log; echo "TOP SCAN BROKEN CASE FAIL: the check passed a cut chain"; exit 1; fi
	@grep -E "FAULT|FAIL" $(TOP_SCAN_CUT_BUILD)/check.log
	@grep -q "^chain $(TOP_SCAN_CUT_CHAIN) (.*): FAIL" $(TOP_SCAN_CUT_BUILD)/check.log || \
	  { echo "TOP SCAN BROKEN CASE FAIL: the check did not name chain $(TOP_SCAN_CUT_CHAIN)"; exit 1; }
	@echo "TOP SCAN BROKEN CASE PASS: the check fails on chain $(TOP_SCAN_CUT_CHAIN)"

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

# Power-on sweep of the register port (scripts/power_on_sweep.py): run poweron of the top-level bench,
# built for a random start state, over POWER_ON_CASES cases of each order of the two resets.
# POWER_ON_ROOT is the folder that holds the RTL named in design.json.
POWER_ON_ROOT ?= .
POWER_ON_BUILD ?= $(CHECKS_BUILD)/power_on
POWER_ON_CASES ?= 300
POWER_ON_ORDERS ?= mrst_first,mrst_short,random,rrst_first
POWER_ON_JOBS ?= 8

power-on-sweep:
	@mkdir -p $(POWER_ON_BUILD)
	@python3 scripts/design_files.py --root $(POWER_ON_ROOT) \
	  --more $(wildcard sim/macros/*.sv) $(SCAN_CLOCK_GATE) tb/phe_tb_pkg.sv tb/phe_top_tb.sv > $(POWER_ON_BUILD)/files.f
	@echo "Power-on sweep of the RTL in $(POWER_ON_ROOT)"
	@$(call SHIFT_SIM_BUILD,phe_top_tb,$(POWER_ON_BUILD)/obj,-f $(POWER_ON_BUILD)/files.f) \
	  > $(POWER_ON_BUILD)/build.log 2>&1 && test -x $(POWER_ON_BUILD)/obj/Vphe_top_tb || \
	  { tail -20 $(POWER_ON_BUILD)/build.log; echo "POWER-ON SWEEP FAIL: the bench did not build"; exit 1; }
	@python3 scripts/power_on_sweep.py --binary $(POWER_ON_BUILD)/obj/Vphe_top_tb --cases $(POWER_ON_CASES) \
	  --orders $(POWER_ON_ORDERS) --jobs $(POWER_ON_JOBS) --log $(POWER_ON_BUILD)/sweep.log

# The sweep on the RTL with release 1.2's power-on clear must fail
power-on-sweep-broken:
	@python3 tests/cases/power_on_release_1_2.py --out $(CHECKS_BUILD)/cases/power_on_1_2
	@if $(MAKE) --no-print-directory power-on-sweep POWER_ON_ROOT=$(CHECKS_BUILD)/cases/power_on_1_2 \
	  POWER_ON_BUILD=$(CHECKS_BUILD)/power_on_broken POWER_ON_CASES=100 POWER_ON_ORDERS=mrst_first,mrst_short; then \
	  echo "POWER-ON BROKEN CASE FAIL: the sweep passed release 1.2's power-on clear"; exit 1; fi
	@echo "POWER-ON BROKEN CASE PASS: the sweep fails on release 1.2's power-on clear"

# One-line faults in the steering's ordering tables (tests/cases/steer_faults.py) that the order run of the
# top-level bench must catch, each by the check written for it: kept_leaves by the exact response cycle of a
# demand held by snoops, stays_and by that cycle and, with +held_cycle=0, by the demand's miss. The run on the
# design's own RTL must pass, with and without +held_cycle=0.
STEER_BUILD ?= $(CHECKS_BUILD)/steer_faults
STEER_TB ?= tb/phe_top_tb.sv
STEER_BENCH_FILES = $(wildcard sim/macros/*.sv) $(SCAN_CLOCK_GATE) tb/phe_tb_pkg.sv $(STEER_TB)
STEER_HELD_CYCLE = held by snoops: response after
STEER_ORDER = response +hit, expected miss

steer-faults:
	@mkdir -p $(STEER_BUILD)
	@for case in design kept_leaves stays_and; do \
	  mkdir -p $(STEER_BUILD)/$$case; root=.; \
	  if [ $$case != design ]; then \
	    root=$(STEER_BUILD)/$$case/rtl; \
	    python3 tests/cases/steer_faults.py --fault $$case --out $$root > /dev/null || exit 1; \
	  fi; \
	  python3 scripts/design_files.py --root $$root --more $(STEER_BENCH_FILES) > $(STEER_BUILD)/$$case/files.f || exit 1; \
	  echo "Building the bench on the RTL of $$case"; \
	  $(call SHIFT_SIM_BUILD,phe_top_tb,$(STEER_BUILD)/$$case/obj,-f $(STEER_BUILD)/$$case/files.f) \
	    > $(STEER_BUILD)/$$case/build.log 2>&1 && test -x $(STEER_BUILD)/$$case/obj/Vphe_top_tb || \
	    { tail -20 $(STEER_BUILD)/$$case/build.log; echo "STEER FAULTS FAIL: the bench did not build on $$case"; exit 1; }; \
	done
	@status=0; \
	run() { python3 scripts/bench_verdict.py --binary $(STEER_BUILD)/$$1/obj/Vphe_top_tb --name "$$2" \
	  --plusargs "+test=order $$3" --log $(STEER_BUILD)/$$1/$$4.log --expect $$5 --message "$$6" || status=1; }; \
	run design "order on the design" "" order pass ""; \
	run design "order on the design, +held_cycle=0" "+held_cycle=0" order_no_cycle pass ""; \
	run kept_leaves "order on kept_leaves" "" order fail "$(STEER_HELD_CYCLE)"; \
	run stays_and "order on stays_and" "" order fail "$(STEER_HELD_CYCLE)"; \
	run stays_and "order on stays_and, +held_cycle=0" "+held_cycle=0" order_no_cycle fail "$(STEER_ORDER)"; \
	if [ $$status -ne 0 ]; then echo "STEER FAULTS FAIL"; exit 1; fi; \
	echo "STEER FAULTS PASS: the order run passes on the design and catches both faults"

# The check on a bench whose order run leaves out the held demands must fail
steer-faults-broken:
	@python3 tests/cases/order_without_held_demands.py --out $(CHECKS_BUILD)/cases/order_without_held/phe_top_tb.sv
	@if $(MAKE) --no-print-directory steer-faults STEER_TB=$(CHECKS_BUILD)/cases/order_without_held/phe_top_tb.sv \
	  STEER_BUILD=$(CHECKS_BUILD)/steer_faults_broken; then \
	  echo "STEER FAULTS BROKEN CASE FAIL: the check passed a bench without the held demands"; exit 1; fi
	@echo "STEER FAULTS BROKEN CASE PASS: the check fails on a bench without the held demands"

# SLVT share of the newest netlist or DEF of each level, against the specification's limit
SLVT_LIMIT_PCT = 28
SLVT_SLICE_NETLISTS ?= $(BUILD)/phe_slice/final/phe_slice.v $(BUILD)/phe_slice/placed.v \
  $(BUILD)/phe_slice/synth/phe_slice.v
SLVT_TOP_NETLISTS ?= $(BUILD)/phe_top/final/phe_top.v $(BUILD)/phe_top/placed.def $(BUILD)/phe_top/synth/phe_top.v

slvt-check:
	@python3 scripts/slvt_share.py --limit-pct $(SLVT_LIMIT_PCT) \
	  --level phe_slice $(SLVT_SLICE_NETLISTS) --level phe_top $(SLVT_TOP_NETLISTS)

# Top cell counts by unit and by kind of added cell (scripts/top_size.py)
# Each stage's database is written out as a netlist first, so that every added cell is counted with the stage
# that added it, and each hold buffer with that stage's mode.
TOP_SIZE_BUILD ?= $(CHECKS_BUILD)/top_size
TOP_SIZE_SYNTH ?= $(TOP_NETLIST)
TOP_SIZE_FINAL ?= $(TOP_FINAL)/$(TOP_TOP).v
TOP_SIZE_STAGE_DIR ?= $(TOP_BUILD)
TOP_SIZE_STAGES = func:3_place func:6_detail_place func:7_cts func:8_repair shift:8_shift_hold \
  func:9_global_route func:10_route shift:11_eco_shift func:12_eco
top_size_stage = $(TOP_SIZE_BUILD)/$(lastword $(subst :, ,$(1))).v

.PHONY: top-size
$(TOP_SIZE_BUILD)/%.v: $(TOP_SIZE_STAGE_DIR)/%.odb scripts/stage_netlist.tcl
	@mkdir -p $(@D)
	@echo "Netlist of $<"
	@$(call STAGE_NETLIST_RUN,$<,$@,$(basename $@).log) > /dev/null 2>&1 || \
	  { rm -f $@; tail -5 $(basename $@).log; echo "TOP SIZE FAIL: no netlist of $<"; exit 1; }

top-size: $(foreach entry,$(TOP_SIZE_STAGES),$(call top_size_stage,$(entry)))
	@for file in "$(TOP_SIZE_SYNTH)" "$(TOP_SIZE_FINAL)"; do \
	  test -f "$$file" || { echo "TOP SIZE FAIL: no netlist '$$file'"; exit 1; }; \
	done
	@status=0; python3 scripts/top_size.py --synth $(TOP_SIZE_SYNTH) --final $(TOP_SIZE_FINAL) \
	  $(foreach entry,$(TOP_SIZE_STAGES),--stage $(firstword $(subst :, ,$(entry))):$(call top_size_stage,$(entry))) \
	  --rst $(TOP_SIZE_BUILD)/tables.rst > $(TOP_SIZE_BUILD)/tables.txt || status=1; \
	cat $(TOP_SIZE_BUILD)/tables.txt; exit $$status

# The top's hand-off LEF read back against the routed DEF
TOP_LEF_CHECK_LEF ?= $(BUILD)/phe_top/final/phe_top.lef
TOP_LEF_CHECK_DEF ?= $(BUILD)/phe_top/final/phe_top.def
top-lef-check:
	@test -f $(TOP_LEF_CHECK_LEF) && test -f $(TOP_LEF_CHECK_DEF) || \
	  { echo "TOP LEF CHECK FAIL: no $(TOP_LEF_CHECK_LEF) or $(TOP_LEF_CHECK_DEF)"; exit 1; }
	@python3 scripts/check_top_lef.py --lef $(TOP_LEF_CHECK_LEF) --def $(TOP_LEF_CHECK_DEF) --tech-lef $(ASAP7_TECH_LEF)

# The same check on a copy of the LEF with its first pin moved by two tracks
top-lef-check-broken:
	@mkdir -p $(CHECKS_BUILD)/top_lef_broken
	@awk '!done && /^ *RECT / { $$2 = sprintf("%.3f", $$2 + 0.216); $$4 = sprintf("%.3f", $$4 + 0.216); done = 1 } 1' \
	  $(TOP_LEF_CHECK_LEF) > $(CHECKS_BUILD)/top_lef_broken/phe_top.lef
	@if python3 scripts/check_top_lef.py --lef $(CHECKS_BUILD)/top_lef_broken/phe_top.lef --def $(TOP_LEF_CHECK_DEF) \
	  --tech-lef $(ASAP7_TECH_LEF) > $(CHECKS_BUILD)/top_lef_broken/check.log; then \
	  cat $(CHECKS_BUILD)/top_lef_broken/check.log; \
	  echo "TOP LEF CHECK BROKEN CASE FAIL: the check passed a moved pin"; exit 1; fi
	@grep -E "pin |FAIL" $(CHECKS_BUILD)/top_lef_broken/check.log | head -3
	@echo "TOP LEF CHECK BROKEN CASE PASS: the check fails on a moved pin"

# The same check with M4 and M5 spacings of 0.3 um, whose channels to the notch then reach other nets' wires
top-lef-check-channels-broken:
	@mkdir -p $(CHECKS_BUILD)/top_lef_broken
	@sed 's/^ SPACING 0.024 ;/ SPACING 0.3 ;/' $(ASAP7_TECH_LEF) > $(CHECKS_BUILD)/top_lef_broken/wide_spacing.lef
	@if python3 scripts/check_top_lef.py --lef $(TOP_LEF_CHECK_LEF) --def $(TOP_LEF_CHECK_DEF) \
	  --tech-lef $(CHECKS_BUILD)/top_lef_broken/wide_spacing.lef > $(CHECKS_BUILD)/top_lef_broken/channels.log; then \
	  cat $(CHECKS_BUILD)/top_lef_broken/channels.log; \
	  echo "TOP LEF CHECK BROKEN CASE FAIL: the check passed channels that reach other nets"; exit 1; fi
	@grep -E "wires of|FAIL" $(CHECKS_BUILD)/top_lef_broken/channels.log | head -3
	@echo "TOP LEF CHECK BROKEN CASE PASS: the check fails on channels that reach other nets"

