# IR map tool command

IR_THREADS ?= 2

# One level's static IR drop (laypnr), settings from the environment
IR_RUN = laypnr -threads $(IR_THREADS) -no_init -exit scripts/ir_map.tcl
