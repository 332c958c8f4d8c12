SELFCAL_RUNS = $(foreach image,A B,$(foreach seed,$(FLOW_SEEDS),$(FLOW)/runs/$(image)_$(seed)))

.PHONY: selfcal

selfcal:
	$(PYTHON) -m model.selfcal $(SELFCAL_RUNS) --trim $(FLOW_LOCKS)/trim.json
