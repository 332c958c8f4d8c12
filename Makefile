BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)

.PHONY: test lint pytest sim synth pack faults model full clean
.DEFAULT_GOAL := test

# the top-level cases come first, so that make -j starts them before the shorter stages
test: sim lint pytest unit synth pack faults

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
