BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)

.PHONY: test lint pytest sim synth pack faults model full clean
.DEFAULT_GOAL := test

test: lint pytest unit sim synth pack faults

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
