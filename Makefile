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

include tools/tools.mk
-include flow/slice/slice.mk
-include flow/top/top.mk
-include model/model.mk
