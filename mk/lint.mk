LINT_SOURCES = rtl/pkg/ets_pkg.sv $(sort $(wildcard rtl/cdc/*.sv)) $(sort $(wildcard rtl/shell/*.sv)) \
               $(sort $(wildcard rtl/core/*.sv)) $(sort $(wildcard rtl/top/*.sv))
PRIMITIVES = $(sort $(wildcard sim/primitives/*.sv))

lint:
	@test -f rtl/top/ets_top.sv || { echo "lint: rtl/top/ets_top.sv is missing"; exit 1; }
	verilator --lint-only -Wall --timing --top-module ets_top flow/lint.vlt rtl/pkg/ets_pkg.sv rtl/variant/variant_a.sv \
	  $(filter-out rtl/pkg/ets_pkg.sv,$(LINT_SOURCES)) $(PRIMITIVES)
	verilator --lint-only -Wall --timing --top-module ets_top flow/lint.vlt rtl/pkg/ets_pkg.sv rtl/variant/variant_b.sv \
	  $(filter-out rtl/pkg/ets_pkg.sv,$(LINT_SOURCES)) $(PRIMITIVES)

PRIMITIVES_TB = sim/primitives/test/primitives_tb.sv

# the testbench comes first, so its timescale reaches the models under Icarus
primitives:
	mkdir -p $(BUILD)/primitives
	iverilog -g2012 -o $(BUILD)/primitives/tb.vvp $(PRIMITIVES_TB) $(PRIMITIVES)
	vvp -n $(BUILD)/primitives/tb.vvp | tee $(BUILD)/primitives/icarus.log
	grep -q "^PASS primitive models" $(BUILD)/primitives/icarus.log
	verilator --binary --timing --timescale 1ps/1fs -Wno-fatal --top-module primitives_tb \
	  -Mdir $(BUILD)/primitives/obj -o tb $(PRIMITIVES_TB) $(PRIMITIVES) >$(BUILD)/primitives/verilator_build.log
	$(BUILD)/primitives/obj/tb | tee $(BUILD)/primitives/verilator.log
	grep -q "^PASS primitive models" $(BUILD)/primitives/verilator.log
