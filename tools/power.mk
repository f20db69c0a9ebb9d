# Power check commands

POWER_THREADS ?= 3

# Gate-level bench (Verilator): $(call POWER_SIM_BUILD,sources and options,build folder)
POWER_SIM_BUILD = verilator --binary --timing -j $(POWER_THREADS) --top-module phe_top_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique $(1) -Mdir $(2)

# One run from a random start: $(call POWER_SIM_RUN,build folder,plusargs)
POWER_SIM_RUN = $(1)/Vphe_top_tb $(2) +verilator+rand+reset+2 +verilator+seed+1

# Power analysis (OpenSTA), settings from the environment
POWER_STA = sta -no_splash -exit
