BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)

.PHONY: test lint pytest sim synth pack faults model full clean
.DEFAULT_GOAL := test

# the top-level cases come first, so that make -j starts them before the shorter stages, then synthesis
# (3 min 39 s alone) and the planted faults, so that they run beside the cases and not after them
test: sim synth faults lint pytest unit pack

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
