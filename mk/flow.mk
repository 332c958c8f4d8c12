FLOW := $(BUILD)/flow
# seed 1 is nextpnr's default, and the other three are the next integers. they stay fixed whatever
# a run gives
FLOW_SEED := 1
FLOW_SEEDS := $(FLOW_SEED) 2 3 4
FLOW_JOBS ?= 8
FLOW_LOCKS := constraints/locks
STAGE := $(PYTHON) flow/stage.py

SHELL_SOURCES = rtl/pkg/ets_pkg.sv $(sort $(wildcard rtl/cdc/*.sv)) $(sort $(wildcard rtl/shell/*.sv))
CORE_SOURCES = $(sort $(wildcard rtl/cdc/*.sv)) $(sort $(wildcard rtl/core/*.sv))
TOP_SOURCES = $(sort $(wildcard rtl/top/*.sv))

variant_file = rtl/variant/variant_$(shell echo $(1) | tr AB ab).sv

.PHONY: pins locks primitives

define image_synth
	$(STAGE) $(FLOW)/core_$(1)/stamp --inputs flow/synth.sh flow/io_cells.sv rtl/pkg/ets_pkg.sv $(call variant_file,$(1)) $(CORE_SOURCES) \
	  --outputs $(FLOW)/core_$(1)/ets_core.json -- \
	  flow/synth.sh core $(FLOW)/core_$(1) rtl/pkg/ets_pkg.sv $(call variant_file,$(1)) $(CORE_SOURCES)
	$(STAGE) $(FLOW)/$(1)/stamp --inputs flow/synth.sh flow/io_cells.sv flow/bind_netlists.py doc/units.rst \
	  $(FLOW)/shell/ets_shell.json $(FLOW)/core_$(1)/ets_core.json $(SHELL_SOURCES) $(call variant_file,$(1)) \
	  $(CORE_SOURCES) $(TOP_SOURCES) --outputs $(FLOW)/$(1)/ets_top.json -- \
	  flow/synth.sh top $(FLOW)/$(1) $(FLOW)/shell/ets_shell.json $(FLOW)/core_$(1)/ets_core.json \
	  $(SHELL_SOURCES) $(call variant_file,$(1)) $(filter-out $(SHELL_SOURCES),$(CORE_SOURCES)) $(TOP_SOURCES)
endef

synth:
	$(STAGE) $(FLOW)/shell/stamp --inputs flow/synth.sh flow/io_cells.sv $(SHELL_SOURCES) --outputs $(FLOW)/shell/ets_shell.json -- \
	  flow/synth.sh shell $(FLOW)/shell $(SHELL_SOURCES)
	$(call image_synth,A)
	$(call image_synth,B)
	$(PYTHON) flow/check_shell_netlist.py $(FLOW)/shell/ets_shell.json $(FLOW)/A/ets_top.json $(FLOW)/B/ets_top.json
	$(PYTHON) flow/check_pll.py $(FLOW)/shell/ets_shell.json
	$(PYTHON) flow/check_bad_cases.py flow/check_pll.py tests/cases/pll_*.json

pins:
	$(PYTHON) flow/check_pins.py constraints/ets.lpf
	$(PYTHON) flow/check_bad_cases.py flow/check_pins.py tests/cases/pins_*.lpf

pack: synth pins
	ETS_PACK_ONLY=1 flow/pnr.sh A pack $(FLOW)/A/pack $(FLOW)/A/ets_top.json $(FLOW)/shell/ets_shell.json
	ETS_PACK_ONLY=1 flow/pnr.sh B pack $(FLOW)/B/pack $(FLOW)/B/ets_top.json $(FLOW)/shell/ets_shell.json

# the designated run must meet hold and every crossing too, since the locks keep its shell placement.
# the locks are still written when the hold check fails, so that a listed miss of one bound does not
# stop the layout, and the target then fails after them
locks: synth pins
	flow/pnr.sh A $(FLOW_SEED) $(FLOW)/designated $(FLOW)/A/ets_top.json $(FLOW)/shell/ets_shell.json
	status=0; \
	$(PYTHON) flow/check_hold.py --sdf $(FLOW)/designated/ets.sdf --report $(FLOW)/designated/report.json \
	  --out $(FLOW)/designated/hold.json || status=1; \
	$(PYTHON) flow/make_locks.py $(FLOW)/designated $(FLOW)/shell/ets_shell.json $(FLOW_LOCKS) || exit 1; \
	$(PYTHON) flow/group_offset.py $(FLOW)/designated --trim-out $(FLOW_LOCKS)/trim.json || exit 1; \
	exit $$status

full: synth pins
	printf '%s\n' $(foreach image,A B,$(foreach seed,$(FLOW_SEEDS),"$(image) $(seed)")) | \
	  xargs -P $(FLOW_JOBS) -L 1 sh -c 'flow/pnr.sh $$0 $$1 $(FLOW)/runs/$$0_$$1 $(FLOW)/$$0/ets_top.json \
	    $(FLOW)/shell/ets_shell.json $(FLOW_LOCKS) || echo "$$0 seed $$1 failed"'
	status=0; for image in A B; do \
	  $(PYTHON) flow/placement_png.py $(FLOW)/runs/$${image}_$(FLOW_SEED)/placement.json $(FLOW)/$$image/placement.png || status=1; \
	  for seed in $(FLOW_SEEDS); do \
	  $(PYTHON) flow/group_offset.py $(FLOW)/runs/$${image}_$${seed} --trim $(FLOW_LOCKS)/trim.json || status=1; \
	done; done; \
	$(PYTHON) flow/check_runs.py --runs $(FLOW)/runs --seeds $(FLOW_SEEDS) --committed $(FLOW_SEED) --out $(FLOW) \
	  --netlist $(FLOW)/shell/ets_shell.json --locks $(FLOW_LOCKS) || status=1; \
	$(PYTHON) flow/check_bad_cases.py flow/check_io.py tests/cases/io/io_*.json || status=1; \
	$(PYTHON) -m model.capture $(FLOW)/A/capture_delays.json $(FLOW)/B/capture_delays.json \
	  --trim $(FLOW_LOCKS)/trim.json || status=1; \
	$(PYTHON) -m model.selfcal $(SELFCAL_RUNS) --trim $(FLOW_LOCKS)/trim.json || status=1; \
	$(PYTHON) -m model.trim_map $(SELFCAL_RUNS) --trim $(FLOW_LOCKS)/trim.json --workers $(FLOW_JOBS) \
	  --report $(FLOW)/trim_map.txt --table $(FLOW)/trim_map_starts.txt || status=1; \
	$(PYTHON) flow/check_bad_cases.py model/trim_map.py $(TRIM_MAP_BAD_CASES) || status=1; \
	exit $$status
