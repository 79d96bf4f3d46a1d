ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/unit
OB_PATH_RUNS := stream stalls gen2x1 jitter crc small timeout link_reset switch_reset backlog
OB_PATH_SEEDS ?= 1 2 3

# the simulator's command comes from the tools include, as SIMULATE(file list, top)
-include $(ROOT)/tools/simulate.mk

.PHONY: ob-path ob-path-verilator

# a run passes only when its log ends in BENCH PASS with no failure before it
define ob_path_verdict
grep -q 'BENCH FAIL' $(1) && { grep -m 3 'BENCH FAIL' $(1); exit 1; }; \
tail -5 $(1) | grep -q '^BENCH PASS' || { echo "$(1): no verdict"; tail -5 $(1); exit 1; }
endef

ob-path:
	@test -n '$(value SIMULATE)' || { echo "SIMULATE is not defined in $(ROOT)/tools/simulate.mk"; exit 1; }
	mkdir -p $(BUILD)/ob_path
	cd $(ROOT) && for run in $(OB_PATH_RUNS); do for seed in $(OB_PATH_SEEDS); do \
	  log=$(BUILD)/ob_path/$$run.$$seed.log; \
	  $(call SIMULATE,$(ROOT)/tb/unit/ob_path.f,ob_path_tb) +test=$$run +seed=$$seed > $$log 2>&1; \
	  $(call ob_path_verdict,$$log); \
	  echo "$$run $$seed: $$(grep -E '^(packets|FIGURE)' $$log | tr '\n' ' ')"; \
	done; done

# sign-off runs benches in Verilator, so this one is kept building there too
ob-path-verilator:
	mkdir -p $(BUILD)/ob_path_verilator
	cd $(ROOT) && verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -j 4 --top-module ob_path_tb \
	  -f tb/unit/ob_path.f --Mdir $(BUILD)/ob_path_verilator > $(BUILD)/ob_path_verilator/build.log 2>&1 \
	  || { tail -20 $(BUILD)/ob_path_verilator/build.log; exit 1; }
	cd $(ROOT) && for run in $(OB_PATH_RUNS); do for seed in $(OB_PATH_SEEDS); do \
	  log=$(BUILD)/ob_path_verilator/$$run.$$seed.log; \
	  $(BUILD)/ob_path_verilator/Vob_path_tb +test=$$run +seed=$$seed > $$log 2>&1; \
	  $(call ob_path_verdict,$$log); \
	  echo "$$run $$seed: $$(grep -E '^(packets|FIGURE)' $$log | tr '\n' ' ')"; \
	done; done
