ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit

# the simulator's command comes from the tools include, as SIMULATE(file list, top)
-include $(ROOT)/tools/simulate.mk

.PHONY: clkgen clkgen-verilator

clkgen:
	@test -n '$(value SIMULATE)' || { echo "SIMULATE is not defined in $(ROOT)/tools/simulate.mk"; exit 1; }
	mkdir -p $(BUILD)/clkgen
	$(call SIMULATE,$(CURDIR)/clkgen.f,clkgen_tb) > $(BUILD)/clkgen/sim.log 2>&1 || { tail -20 $(BUILD)/clkgen/sim.log; exit 1; }
	grep -q '^BENCH PASS' $(BUILD)/clkgen/sim.log
	tail -3 $(BUILD)/clkgen/sim.log

# sign-off runs benches in Verilator, so this one is kept building there too
clkgen-verilator:
	mkdir -p $(BUILD)/clkgen-verilator
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -j 4 --top-module clkgen_tb \
	  -F clkgen.f --Mdir $(BUILD)/clkgen-verilator > $(BUILD)/clkgen-verilator/build.log 2>&1 \
	  || { tail -20 $(BUILD)/clkgen-verilator/build.log; exit 1; }
	$(BUILD)/clkgen-verilator/Vclkgen_tb > $(BUILD)/clkgen-verilator/sim.log 2>&1 || { tail -20 $(BUILD)/clkgen-verilator/sim.log; exit 1; }
	grep -q '^BENCH PASS' $(BUILD)/clkgen-verilator/sim.log
	tail -3 $(BUILD)/clkgen-verilator/sim.log
