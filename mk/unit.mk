UNIT_SUITES := cdc merge capture retime hist memory acquire host mask clocking health cal

.PHONY: unit $(addprefix unit-,$(UNIT_SUITES))

unit: $(addprefix unit-,$(UNIT_SUITES))

$(addprefix unit-,$(UNIT_SUITES)): unit-%:
	tests/unit/$*/run.sh $(BUILD)/unit-$*
