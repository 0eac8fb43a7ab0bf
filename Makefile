# Enns-CLU build entry points
#
# Each part of the build keeps its rules in a make include beside its files.

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4

help:
	@echo "targets: bench model synth part top views signoff ci handoff clean"

-include tools/tools.mk
-include tb/bench.mk
-include tests/stall_reset/stall_reset.mk
-include tests/regs/regs.mk
-include model/model.mk
-include flow/final.mk
-include flow/part.mk
-include flow/top.mk
-include ci.mk
-include checks.mk
-include ref.mk
-include signoff.mk
-include handoff.mk
-include power.mk

clean:
	rm -rf $(BUILD)/*

.PHONY: help clean
