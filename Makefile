BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)

.PHONY: test lint pytest sim synth pack faults model full clean
.DEFAULT_GOAL := test

# the top-level cases come first, so that make -j starts them before the shorter stages, and the planted
# faults next, so that their testbench builds run beside the cases and not after them
test: sim faults lint pytest unit synth pack

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
