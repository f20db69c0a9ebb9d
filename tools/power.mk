# Power check commands

POWER_THREADS ?= 3

# Gate-level bench (poppy's Verilator interface): $(call POWER_SIM_BUILD,sources and options,build folder)
# The build of the routed top and slices takes about half a minute, each run
# half a minute to a minute.
POWER_SIM_BUILD = poppy verilate --binary --timing -j $(POWER_THREADS) --top-module phe_top_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique $(1) -Mdir $(2)

# One run from a random start: $(call POWER_SIM_RUN,build folder,plusargs)
POWER_SIM_RUN = $(1)/Vphe_top_tb $(2) +verilator+rand+reset+2 +verilator+seed+1

# Power analysis (laypnr, one thread): $(call POWER_ANALYSIS,script,messages let pass)
# Settings come from the environment. The slice's timing view has no power of
# its own, and a slice with two inputs on one net gets a warning of its model:
# both pass at the top, where the slices are timing views.
POWER_ANALYSIS = laypnr --no-guess $(addprefix --allow ,$(2)) -threads 1 -no_init -exit $(1)
POWER_TOP_ALLOWED = STA-3792 STA-9720
