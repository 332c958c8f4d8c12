SELFCAL_RUNS = $(foreach image,A B,$(foreach seed,$(FLOW_SEEDS),$(FLOW)/runs/$(image)_$(seed)))

.PHONY: selfcal trim-map

TRIM_MAP_BAD_CASES = $(sort $(wildcard tests/cases/retiming/trim_map_bad_*.json))

selfcal:
	$(PYTHON) -m model.selfcal $(SELFCAL_RUNS) --trim $(FLOW_LOCKS)/trim.json

trim-map:
	$(PYTHON) -m model.trim_map $(SELFCAL_RUNS) --trim $(FLOW_LOCKS)/trim.json --workers $(FLOW_JOBS) \
	  --report $(FLOW)/trim_map.txt --table $(FLOW)/trim_map_starts.txt
	$(PYTHON) flow/check_bad_cases.py model/trim_map.py $(TRIM_MAP_BAD_CASES)
