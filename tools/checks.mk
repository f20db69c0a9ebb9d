# Tool commands of the project's checks

CHECK_THREADS ?= 2

# Cell models from Liberty (Yosys); clock gates are left out
# $(call CELL_MODELS,liberty files,out file)
CELL_MODELS = TMPDIR=/tmp yosys -q -p "$(foreach lib,$(1),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(2)"

# Two-state simulation build (poppy's Verilator interface), registers from a random start when run with
# +verilator+rand+reset+2 (scan checks, power-on sweep): $(call SHIFT_SIM_BUILD,top,build folder,files)
SHIFT_SIM_BUILD = poppy verilate --binary --timing -j $(CHECK_THREADS) --top-module $(1) -Mdir $(2) \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique $(3)

# $(call SHIFT_SIM_RUN,top,build folder,plusargs), registers from a random start
SHIFT_SIM_RUN = $(2)/V$(1) $(3) +verilator+rand+reset+2 +verilator+seed+1

# Four-state simulation (poppy): $(call FOUR_STATE_RUN,file list,top,build folder)
FOUR_STATE_RUN = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --cache $(3)/cache \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# Netlist of a layout stage's database (laypnr): $(call STAGE_NETLIST_RUN,database,netlist,log)
STAGE_NETLIST_RUN = STAGE_DB=$(1) STAGE_NETLIST=$(2) \
  laypnr --no-guess -threads 1 -no_init -log $(3) -exit scripts/stage_netlist.tcl
