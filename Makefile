# Luanda-PHE build

BUILD ?= build
export BUILD

.PHONY: all help
all: help

help:
	@echo "make bench       testbench runs on the RTL"
	@echo "make model       protocol models"
	@echo "make slice-place slice partition through global placement"
	@echo "make top-place   top level through global placement"
	@echo "make ci          what CI runs"

# Sign-off of the RTL and testbench
.PHONY: bench-signoff mutants-signoff ci
bench-signoff:
	$(SIGNOFF_RUN) signoff/phe_top.toml --only lock,design,bench --out $(BUILD)/signoff/phe_top.bench
	$(SIGNOFF_RUN) signoff/phe_slice.toml --only lock,design --out $(BUILD)/signoff/phe_slice.design

# Each mutant rebuilds the whole design in the simulator, so they run wide.
MUTANT_JOBS ?= 12
mutants-signoff:
	$(SIGNOFF_RUN) signoff/phe_top.toml --only mutants -j $(MUTANT_JOBS) --out $(BUILD)/signoff/phe_top.mutants

# What CI runs: RTL and bench, the slice through global placement with its
# checks, equivalence of that netlist, and early sign-off of both levels
ci: bench-signoff mutants-signoff slice-place slice-check slice-eqcheck slice-early top-early

include tools/tools.mk
-include flow/slice/slice.mk
-include flow/top/top.mk
-include model/model.mk
-include scripts/checks.mk
