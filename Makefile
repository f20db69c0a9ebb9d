# Luanda-PHE build

BUILD ?= build
export BUILD

.PHONY: all help
all: help

help:
	@echo "make ci            what CI runs (lock, design, bench, coverage and mutants sign-off, the power-on sweep, the steering faults, the slice to placement, equivalence, early sign-off)"
	@echo "make model         protocol models"
	@echo "make slice-final   the slice to GDS; make slice-views for its LEF and Liberty"
	@echo "make top-final     the top to GDS"
	@echo "make views         the hand-off views of both levels"
	@echo "make checks        scan shift at both levels, four-state, the power-on sweep, the steering faults, SLVT, flat timing and the top views' read-back"
	@echo "make power-ratios  idle and quarter-load power against full load; make ir-map after it"
	@echo "make pictures      the README pictures; make pin-table for the integration notes' pin table"
	@echo "make signoff       every level to GDS, then the sign-off command and the project's own checks"

# Sign-off of the RTL and testbench
.PHONY: bench-signoff mutants-signoff ci
bench-signoff:
	$(SIGNOFF_RUN) signoff/phe_top.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/phe_top.bench
	$(SIGNOFF_RUN) signoff/phe_slice.toml --only lock,design --out $(BUILD)/signoff/phe_slice.design

# Each mutant rebuilds the whole design in the simulator, so they run wide.
MUTANT_JOBS ?= 12
mutants-signoff:
	$(SIGNOFF_RUN) signoff/phe_top.toml --only mutants -j $(MUTANT_JOBS) --out $(BUILD)/signoff/phe_top.mutants

# What CI runs: RTL and bench, the register port's power-on sweep, the steering faults that the bench must
# catch, the slice through global placement with its checks, equivalence of that netlist, and early sign-off
# of both levels
ci: bench-signoff power-on-sweep steer-faults steer-faults-broken mutants-signoff slice-place slice-check slice-equivalence slice-early top-early

# Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level
# The top is made in a second make call, since the slice views that it is built on are chosen when make
# reads the makefiles, and a clean checkout has none yet.
.PHONY: views signoff
SIGNOFF_JOBS ?= 14
views:
	$(MAKE) slice-final slice-views
	$(MAKE) top-final top-views
	@ls -l $(BUILD)/phe_slice/final $(BUILD)/phe_top/final

# Every level from a clean checkout to GDS, then the sign-off command at each
# level and the project's own checks. Its failures are the next work.
# The sign-off runs apply the release bars, under which nothing may be open and every figure must equal
# the record in runs/signoff.csv. make signoff SIGNOFF_BARS= applies the plain bars and writes the figures
# to the record instead, since a release run may not write it.
SIGNOFF_BARS ?= --release
SIGNOFF_RECORD = $(if $(SIGNOFF_BARS),,--record)
signoff: views
	$(SIGNOFF_RUN) signoff/phe_slice.toml $(SIGNOFF_BARS) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/phe_slice
	$(SIGNOFF_RUN) signoff/phe_top.toml $(SIGNOFF_BARS) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/phe_top
	$(MAKE) checks power-ratios
	$(MAKE) ir-map

# Pictures for the README, drawn from the latest placed or routed DEF, and the IR maps made small
.PHONY: pictures
PICTURE_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(SLICE_MACRO_LEFS) $(BUILD)/phe_slice/final/phe_slice.lef
pictures:
	python3 scripts/layout_picture.py --def $(BUILD)/phe_slice/final/phe_slice.def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --out doc/images/phe_slice.png --width 320
	python3 scripts/layout_picture.py --def $(BUILD)/phe_top/final/phe_top.def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --out doc/images/phe_top.png --width 480
	for rail in VDD VSS; do \
	  test -f $(BUILD)/checks/ir_map/ir_map_$$rail.png || { echo "no IR map of $$rail: run make ir-map first"; exit 1; }; \
	  convert $(BUILD)/checks/ir_map/ir_map_$$rail.png -resize 360x doc/images/ir_map_$$rail.png; \
	done

# Pin table of the integration notes, from the top's hand-off LEF of the run named
.PHONY: pin-table
PIN_TABLE_RUN ?= REL6
pin-table:
	python3 scripts/top_pin_table.py --lef $(BUILD)/phe_top/final/phe_top.lef --out doc/top_pins.inc --run $(PIN_TABLE_RUN)

include tools/tools.mk
-include flow/slice/slice.mk
-include flow/top/top.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/power.mk
-include scripts/ir_map.mk
-include scripts/flat_timing.mk
-include scripts/view_timing.mk
