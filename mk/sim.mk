.PHONY: sim sim-cases sim-build sim-fail sim-full sim-full-cases sim-full-retime sim-rearm sim-retime sim-retime-build \
  coverage sim-netlist sim-4state sim-smoke

TB_BUILD := $(BUILD)/tb
TB_JOBS ?= 4
TB_BUILD_JOBS ?= 2

TB_RTL_COMMON = rtl/pkg/ets_pkg.sv $(sort $(wildcard rtl/cdc/*.sv)) $(sort $(wildcard rtl/shell/*.sv)) \
  $(sort $(wildcard rtl/core/*.sv)) rtl/top/ets_top.sv
TB_PRIMITIVES = $(shell cat sim/primitives/primitives.f)
TB_MODELS = tests/tb/adc_model.sv tests/tb/sdram_model.sv tests/tb/usb_host_model.sv tests/tb/tb_top.sv
TB_INCLUDES = $(sort $(wildcard tests/tb/*.svh))
TB_CASES = $(sort $(wildcard tests/cases/*.case))
TB_FULL_CASES = $(sort $(wildcard tests/cases/full/*.case))
TB_CASE_TIMES = tests/tb/case_times.txt

# the testbench uses delays and forces, so only its own style warnings are waived here
# a precision of 1 fs keeps the PLL model edges exact, so the trim steps of 39.0625 ps can be measured
# the model is compiled at -O2 instead of verilator's default -Os: on the RTL of 2bf74a0 train_retrain_a
# took 102.2 s against 168.4 s and cal_drift_250_a 194.8 s against 315.3 s, run side by side, for a build
# of 240 s against 204 s (tests/tb/case_times.txt gives the case times). TB_CXX_OPT sets it for a build
# that runs only short cases, such as those of the planted faults
TB_CXX_OPT ?= -O2
TB_VERILATOR = verilator --binary --timing --timescale 1ps/1fs --top-module tb -Wno-fatal \
  -Wno-ZERODLY -Wno-lint -Wno-style -O2 --x-assign unique --x-initial unique -j $(TB_BUILD_JOBS) +incdir+tests/tb \
  -MAKEFLAGS OPT_FAST=$(TB_CXX_OPT) -MAKEFLAGS OPT_GLOBAL=$(TB_CXX_OPT)

$(TB_BUILD)/%/sim: $(TB_RTL_COMMON) rtl/variant/variant_%.sv $(TB_PRIMITIVES) $(TB_MODELS) $(TB_INCLUDES)
	@mkdir -p $(@D)
	$(TB_VERILATOR) -Mdir $(@D)/obj -o ../sim rtl/pkg/ets_pkg.sv rtl/variant/variant_$*.sv \
	  $(TB_PRIMITIVES) $(filter-out rtl/pkg/ets_pkg.sv,$(TB_RTL_COMMON)) $(TB_MODELS) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

sim-build: $(TB_BUILD)/a/sim $(TB_BUILD)/b/sim

# the must-fail case and the routed retiming cases run beside the others under make -j, because they are
# among the longest
sim: sim-cases sim-fail sim-retime

# cal_sweep_a, whose retrims wait for buffer swaps, runs for 3.2 ms of simulated time
TB_SIM_TIMEOUT_US = 4000

sim-cases: sim-build
	$(PYTHON) tests/tb/run_cases.py --build $(TB_BUILD) --out $(TB_BUILD)/runs --jobs $(TB_JOBS) \
	  --sim-timeout-us $(TB_SIM_TIMEOUT_US) --times $(TB_CASE_TIMES) $(TB_CASES)

# cases that must fail, each naming the start of its FAIL message in a "# fails with:" line
TB_FAIL_CASES = $(sort $(wildcard tests/cases/fail/*.case))

define fail_cases
-$(PYTHON) tests/tb/run_cases.py --build $(TB_BUILD) --out $(TB_BUILD)/fail --jobs $(TB_JOBS) $(TB_FAIL_CASES)
@for case in $(TB_FAIL_CASES); do \
  name=$$(basename $$case .case); \
  want=$$(sed -n 's/^# fails with: //p' $$case); \
  test -n "$$want" || { echo "$$name has no '# fails with:' line"; exit 1; }; \
  grep -q "FAIL $$name line [0-9]*: $$want" $(TB_BUILD)/fail/$$name/sim.log 2>/dev/null \
    || { echo "$$name did not fail with '$$want'"; exit 1; }; \
  echo "$$name failed as it must: $$want"; \
done
endef

sim-fail: sim-build
	$(fail_cases)

# the full-length routed-cell cases need the cell delay hook, so they run on the build of make sim-retime,
# beside the others under make -j
SIM_FULL_RETIME_CASES = $(sort $(wildcard tests/cases/full/retime/*.case))

sim-full: sim-full-cases sim-full-retime

sim-full-cases: sim-build
	$(PYTHON) tests/tb/run_cases.py --build $(TB_BUILD) --out $(TB_BUILD)/full --jobs $(TB_JOBS) \
	  --wall-timeout 14400 --sim-timeout-us 100000 $(TB_FULL_CASES)

sim-full-retime: sim-retime-build
	$(PYTHON) tests/tb/run_cases.py --build $(SIM_RETIME_BUILD) --out $(SIM_RETIME_BUILD)/full --jobs $(TB_JOBS) \
	  --wall-timeout 14400 --sim-timeout-us 100000 $(SIM_FULL_RETIME_CASES)

# line coverage of rtl/ over every case of both variants
$(TB_BUILD)/cov_%/sim: $(TB_RTL_COMMON) rtl/variant/variant_%.sv $(TB_PRIMITIVES) $(TB_MODELS) $(TB_INCLUDES)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --coverage-line -Mdir $(@D)/obj -o ../sim rtl/pkg/ets_pkg.sv rtl/variant/variant_$*.sv \
	  $(TB_PRIMITIVES) $(filter-out rtl/pkg/ets_pkg.sv,$(TB_RTL_COMMON)) $(TB_MODELS) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

coverage: $(TB_BUILD)/cov_a/sim $(TB_BUILD)/cov_b/sim
	rm -rf $(TB_BUILD)/cov_runs $(TB_BUILD)/cov_bin
	mkdir -p $(TB_BUILD)/cov_bin/a $(TB_BUILD)/cov_bin/b
	ln -s ../../cov_a/sim $(TB_BUILD)/cov_bin/a/sim
	ln -s ../../cov_b/sim $(TB_BUILD)/cov_bin/b/sim
	-$(PYTHON) tests/tb/run_cases.py --build $(TB_BUILD)/cov_bin --out $(TB_BUILD)/cov_runs --jobs $(TB_JOBS) \
	  --coverage --sim-timeout-us $(TB_SIM_TIMEOUT_US) --times $(TB_CASE_TIMES) $(TB_CASES)
	$(PYTHON) tests/tb/coverage.py --target 90 --out $(TB_BUILD)/coverage.info $(TB_BUILD)/cov_runs/*/coverage.dat

# smoke case on the synthesized netlist of each variant
# the netlist is read with the cell library's common cells and not its cells_sim.v, whose DP16KD is an
# empty black box that leaves every block RAM output undriven. the project's models stand in for the
# block RAMs, multipliers, PLLs, DDR and delay cells, and the netlist is wrapped in the SDRAM board
# delays that ets_sdram adds only in its simulation branch
TB_NETLIST_FLOW := $(FLOW)
TB_NETLIST_TIMEOUT_US ?= 3000
TB_NETLIST_CASES = tests/cases/smoke_a.case tests/cases/smoke_b.case
TB_CELL_DIR = $(shell yosys-config --datdir)
TB_NETLIST_CELLS = $(TB_CELL_DIR)/simcells.v $(TB_CELL_DIR)/ecp5/common_sim.vh $(TB_CELL_DIR)/ecp5/ccu2c_sim.vh
TB_NETLIST_PRIMITIVES = $(addprefix sim/primitives/,EHXPLLL.sv IDDRX1F.sv ODDRX1F.sv DELAYF.sv DELAYG.sv DCCA.sv \
  MULT18X18D.sv DP16KD.sv ETS_NETLIST_IO.sv)
TB_NETLIST_BOARD = tests/tb/netlist_board.sv

# the synth stages of this checkout write the netlists, and redo only a stage whose inputs changed, so
# a netlist's time moves only when it was written again
$(TB_NETLIST_FLOW)/%/ets_top.json: synth
	@test -f $@ || { echo "sim-netlist: synth did not write $@"; exit 1; }

# the block RAM model is checked on its own before any netlist is built on it
$(TB_BUILD)/netlist/dp16kd.log: sim/primitives/test/dp16kd_tb.sv sim/primitives/DP16KD.sv
	@mkdir -p $(@D)
	iverilog -g2012 -o $(@D)/dp16kd.vvp $^
	vvp -n $(@D)/dp16kd.vvp > $@.run
	@cat $@.run
	grep -q "^PASS DP16KD model" $@.run
	mv $@.run $@

define netlist_sim
$(TB_BUILD)/netlist/$(1)/ets_top.v: $(TB_NETLIST_FLOW)/$(2)/ets_top.json
	@mkdir -p $$(@D)
	TMPDIR=/tmp yosys -q -p "read_json $$<; rename ets_top ets_top_netlist; chtype -map TRELLIS_IO ETS_NETLIST_IO; write_verilog -noattr $$@"

$(TB_BUILD)/netlist/$(1)/sim: $(TB_BUILD)/netlist/$(1)/ets_top.v rtl/variant/variant_$(1).sv $(TB_NETLIST_CELLS) \
  $(TB_NETLIST_PRIMITIVES) $(TB_NETLIST_BOARD) $(TB_MODELS) $(TB_INCLUDES) $(TB_BUILD)/netlist/dp16kd.log
	$(TB_VERILATOR) -Wno-MULTIDRIVEN -DTB_NETLIST +incdir+$(TB_CELL_DIR)/ecp5 \
	  -Mdir $$(@D)/obj -o ../sim rtl/variant/variant_$(1).sv $(TB_NETLIST_CELLS) $(TB_NETLIST_PRIMITIVES) $$< \
	  $(TB_NETLIST_BOARD) $(TB_MODELS) > $$(@D)/build.log 2>&1 \
	  || { tail -30 $$(@D)/build.log; exit 1; }
endef

$(eval $(call netlist_sim,a,A))
$(eval $(call netlist_sim,b,B))

sim-netlist: $(TB_BUILD)/netlist/a/sim $(TB_BUILD)/netlist/b/sim
	$(PYTHON) tests/tb/run_cases.py --build $(TB_BUILD)/netlist --out $(TB_BUILD)/netlist/runs --jobs 2 \
	  --wall-timeout 3600 --sim-timeout-us $(TB_NETLIST_TIMEOUT_US) $(TB_NETLIST_CASES)

# four-state run of ets_top in Icarus
# the testbench goes first because its timescale then holds for the files that set none
sim-4state: tests/tb/tb_4state.sv
	@mkdir -p $(TB_BUILD)/4state
	iverilog -g2012 -s tb_4state -o $(TB_BUILD)/4state/sim tests/tb/tb_4state.sv rtl/pkg/ets_pkg.sv \
	  rtl/variant/variant_a.sv $(TB_PRIMITIVES) $(filter-out rtl/pkg/ets_pkg.sv,$(TB_RTL_COMMON)) \
	  > $(TB_BUILD)/4state/build.log 2>&1 || { tail -30 $(TB_BUILD)/4state/build.log; exit 1; }
	vvp -n $(TB_BUILD)/4state/sim | tee $(TB_BUILD)/4state/run.log
	grep -q '^PASS 4state' $(TB_BUILD)/4state/run.log

# short variant A cases, the check of the planted-fault rows in the main path. cal_offset_sign_a
# compares both converters' histograms of 8,192 edges with the converter model, so every code counts
TB_SMOKE_CASES = tests/cases/smoke_a.case tests/cases/basic_a.case tests/cases/cal_offset_sign_a.case

sim-smoke: $(TB_BUILD)/a/sim
	$(PYTHON) tests/tb/run_cases.py --build $(TB_BUILD) --out $(TB_BUILD)/smoke --jobs 2 $(TB_SMOKE_CASES)

# cases on the routed capture cell delays, built with the cell delay hook of ets_tdc. synthesis never
# reads TB_CELL_DELAYS, and the other builds leave it out, so their RTL is the synthesized one
SIM_RETIME_BUILD := $(BUILD)/tb_retime
SIM_RETIME_CASES = $(sort $(wildcard tests/cases/retime/*.case))

$(SIM_RETIME_BUILD)/%/sim: $(TB_RTL_COMMON) rtl/variant/variant_%.sv $(TB_PRIMITIVES) $(TB_MODELS) $(TB_INCLUDES)
	@mkdir -p $(@D)
	$(TB_VERILATOR) -DTB_CELL_DELAYS -Mdir $(@D)/obj -o ../sim rtl/pkg/ets_pkg.sv rtl/variant/variant_$*.sv \
	  $(TB_PRIMITIVES) $(filter-out rtl/pkg/ets_pkg.sv,$(TB_RTL_COMMON)) $(TB_MODELS) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

sim-retime-build: $(SIM_RETIME_BUILD)/a/sim

sim-retime: sim-retime-build
	$(PYTHON) tests/tb/run_cases.py --build $(SIM_RETIME_BUILD) --out $(SIM_RETIME_BUILD)/runs --jobs $(TB_JOBS) \
	  --wall-timeout 1800 --sim-timeout-us 5000 $(SIM_RETIME_CASES)

# full-length recovery runs, built with the RTL's own settle, SDRAM start-up and training times
SIM_REARM_BUILD := $(BUILD)/sim_rearm
SIM_REARM_CASES = $(sort $(wildcard tests/cases/rearm/*.case))

$(SIM_REARM_BUILD)/%/sim: $(TB_RTL_COMMON) rtl/variant/variant_%.sv $(TB_PRIMITIVES) $(TB_MODELS) $(TB_INCLUDES)
	@mkdir -p $(@D)
	$(TB_VERILATOR) -DTB_HARDWARE_TIMES -Mdir $(@D)/obj -o ../sim rtl/pkg/ets_pkg.sv rtl/variant/variant_$*.sv \
	  $(TB_PRIMITIVES) $(filter-out rtl/pkg/ets_pkg.sv,$(TB_RTL_COMMON)) $(TB_MODELS) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

SIM_REARM_JOBS ?= 2

sim-rearm: $(SIM_REARM_BUILD)/a/sim $(SIM_REARM_BUILD)/b/sim
	$(PYTHON) tests/tb/run_cases.py --build $(SIM_REARM_BUILD) --out $(SIM_REARM_BUILD)/runs --jobs $(SIM_REARM_JOBS) \
	  --wall-timeout 7200 --sim-timeout-us 30000 $(SIM_REARM_CASES)
