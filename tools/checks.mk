# Tool commands of the project's checks

CHECK_THREADS ?= 2

# Cell models from Liberty (Yosys); clock gates are left out
# $(call CELL_MODELS,liberty files,out file)
CELL_MODELS = TMPDIR=/tmp yosys -q -p "$(foreach lib,$(1),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(2)"

# Two-state simulation build (poppy's Verilator interface): $(call SHIFT_SIM_BUILD,top,build folder,files)
SHIFT_SIM_BUILD = poppy verilate --binary --timing -j $(CHECK_THREADS) --top-module $(1) -Mdir $(2) \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique $(3)

# $(call SHIFT_SIM_RUN,top,build folder,plusargs), registers from a random start
SHIFT_SIM_RUN = $(2)/V$(1) $(3) +verilator+rand+reset+2 +verilator+seed+1

# Four-state simulation (poppy): $(call FOUR_STATE_RUN,file list,top,build folder)
FOUR_STATE_RUN = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --cache $(3)/cache \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# Router's metal rule check of a routed DEF (laypnr): $(call ROUTE_CHECK_RUN,def,lef files,report,log)
# The technology LEF's density rules are for fill, which no step adds; laypnr's
# note that it does not hold them (DRT-9890) does not stop the check.
ROUTE_CHECK_RUN = ROUTE_CHECK_DEF=$(1) ROUTE_CHECK_LEFS="$(2)" ROUTE_CHECK_REPORT=$(3) \
  laypnr --no-guess --allow DRT-9890 -threads $(TOOL_THREADS) -no_init -log $(4) -exit scripts/route_check.tcl
