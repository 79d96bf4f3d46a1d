# read once, whether the Makefile includes this file or it is given with -f
ifndef CHECKS_MK
CHECKS_MK := 1
include tools/simulate.mk

CHECK_DIR ?= $(BUILD)/checks
CHECK_STAGE ?= place
CHECK_DB ?= $(FLOW_DIR)/$(CHECK_STAGE)/$(TOP).odb
CHECK_DEF ?= $(FLOW_DIR)/$(CHECK_STAGE)/$(TOP).def
CHECK_NETLIST ?= $(FLOW_DIR)/$(CHECK_STAGE)/$(TOP).v
# the clock tree stage orders the chains again by leaf
CHECK_CHAINS ?= $(FLOW_DIR)/$(if $(filter place,$(CHECK_STAGE)),scan_stitch,cts)/scan_chains.tsv
CHECK_FLOORPLAN ?= $(FLOW_DIR)/floorplan/$(TOP).def
CHECK_MODES ?= func_gen2x2 func_gen2x1 scan_shift
CHECK_CORNERS ?= slow fast
# the bench and models: the checkout's own, or the patched copy of an ECO
CHECK_SOURCE ?= .

# Left empty, parasitics are estimated from placement. After routing, give the extracted SPEF of
# each corner, such as the ones that sign-off writes.
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=

# divider registers, which hang on the clock root ahead of the trunk
CHECK_DIVIDERS ?= u_clkgen.div2_q* u_clkgen.div4_q*

# Hold buffers are those in the list that each stage from the clock tree on writes. Before that
# they are found by the name that the router's hold repair gives them.
CHECK_HOLD_PATTERN ?= hold*
CHECK_HOLD_LIST ?= $(wildcard $(FLOW_DIR)/$(CHECK_STAGE)/hold_buffers.tsv)

CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := $(CHECK_SOURCE)/tb/models/fakeram_256x64.sv $(CHECK_SOURCE)/tb/models/fakeram7_64x28.sv
STAGE_DIR := $(CHECK_DIR)/$(CHECK_STAGE)

.PHONY: checks check-clocks check-cells check-scan check-x-rtl check-x-netlist check-rate-switch

# every check runs to its end, and a line of verdict follows
CHECK_TARGETS := check-clocks check-cells check-scan check-x-rtl check-x-netlist check-rate-switch

checks:
	@mkdir -p $(STAGE_DIR)
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory -f Makefile -f mk/checks.mk $$target > $(STAGE_DIR)/$$target.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ok $$target"; \
	  else \
	    failed=$$((failed + 1)); echo "FAILED $$target"; \
	  fi; \
	  grep -E ' (PASS|FAIL)$$|^(SCAN|XCHECK|BENCH) |cannot|ERROR' $(STAGE_DIR)/$$target.log | grep -v ' PASS$$' || true; \
	done; \
	echo "checks of $(CHECK_STAGE): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# clock figures, one session a mode and corner
check-clocks:
	@mkdir -p $(STAGE_DIR)/clocks
	@failed=0; \
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(STAGE_DIR)/clocks/$$mode.$$corner.log; \
	  if [ $$corner = slow ]; then libs="$(LIBS_SLOW)"; spef="$(CHECK_SPEF_SLOW)"; \
	  else libs="$(LIBS_FAST)"; spef="$(CHECK_SPEF_FAST)"; fi; \
	  CHECK_DB=$(CHECK_DB) CHECK_SPEF=$$spef CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	  CHECK_SDC=constraints/$$mode.sdc CHECK_LIBS="$$libs" CHECK_OUT=$(STAGE_DIR)/clocks CHECK_DIVIDERS='$(CHECK_DIVIDERS)' \
	  $(OPENROAD_EXE) $(OPENROAD_ARGS) scripts/clock_figures.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(clock figures|transfer registers|ERROR)|(PASS|FAIL|INFO)$$' $$log || { echo "$$log: no figures"; failed=1; }; \
	done; done; \
	test $$failed -eq 0

# Clock arrivals by leaf net, with the driver, its load and span, and for an ECO copy its
# original's mean arrival. A report for finding the ends of the skew, not a check.
LEAVES_CLOCKS ?= func_gen2x2:clk_sw scan_shift:scan_clk
.PHONY: clock-leaves
clock-leaves:
	@mkdir -p $(STAGE_DIR)/leaves
	@failed=0; \
	for entry in $(LEAVES_CLOCKS); do mode=$${entry%%:*}; clock=$${entry#*:}; for corner in $(CHECK_CORNERS); do \
	  log=$(STAGE_DIR)/leaves/$$clock.$$corner.log; \
	  if [ $$corner = slow ]; then libs="$(LIBS_SLOW)"; spef="$(CHECK_SPEF_SLOW)"; \
	  else libs="$(LIBS_FAST)"; spef="$(CHECK_SPEF_FAST)"; fi; \
	  CHECK_DB=$(CHECK_DB) CHECK_SPEF=$$spef CHECK_MODE=$$mode CHECK_CORNER=$$corner LEAVES_CLOCK=$$clock \
	  CHECK_SDC=constraints/$$mode.sdc CHECK_LIBS="$$libs" LEAVES_OUT=$(STAGE_DIR)/leaves/$$clock.$$corner.tsv \
	  $(OPENROAD_EXE) $(OPENROAD_ARGS) scripts/clock_leaves.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(leaves of|  |ERROR|Error)' $$log || { echo "$$log: no figures"; failed=1; }; \
	done; done; \
	test $$failed -eq 0

# Worst setup and hold from the named inputs in one functional mode, by the open timer that
# sign-off runs, with the extracted parasitics of each corner. A report, not a check.
SLACK_PORTS ?= sw0_tx_ready sw1_tx_ready
SLACK_MODE ?= func_gen2x2
.PHONY: port-slack
port-slack:
	@mkdir -p $(STAGE_DIR)/port_slack
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(STAGE_DIR)/port_slack/$(SLACK_MODE).$$corner.log; \
	  if [ $$corner = slow ]; then libs="$(LIBS_SLOW)"; spef="$(CHECK_SPEF_SLOW)"; \
	  else libs="$(LIBS_FAST)"; spef="$(CHECK_SPEF_FAST)"; fi; \
	  CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$$spef CHECK_MODE=$(SLACK_MODE) CHECK_CORNER=$$corner SLACK_PORTS="$(SLACK_PORTS)" \
	  CHECK_SDC=constraints/$(SLACK_MODE).sdc CHECK_LIBS="$$libs" \
	  $(TIMER_EXE) $(TIMER_ARGS) scripts/port_slack.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^$(SLACK_MODE) |^Error' $$log || { echo "$$log: no figures"; failed=1; }; \
	done; \
	test $$failed -eq 0

# Hold and delay cells by kind with their area and delay, and the east pin groups' worst setup
# and hold with the delay of the hold cells on their paths, by the open timer with the extracted
# parasitics of each corner. HOLD_BASE_LIST names the cells of an earlier layout, so that those
# that a later ECO added are counted apart. A report, not a check.
HOLD_BASE_LIST ?=
.PHONY: hold-cells
hold-cells:
	@mkdir -p $(STAGE_DIR)/hold_cells
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(STAGE_DIR)/hold_cells/$(SLACK_MODE).$$corner.log; \
	  if [ $$corner = slow ]; then libs="$(LIBS_SLOW)"; spef="$(CHECK_SPEF_SLOW)"; \
	  else libs="$(LIBS_FAST)"; spef="$(CHECK_SPEF_FAST)"; fi; \
	  CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$$spef CHECK_MODE=$(SLACK_MODE) CHECK_CORNER=$$corner \
	  CHECK_SDC=constraints/$(SLACK_MODE).sdc CHECK_LIBS="$$libs" HOLD_LIST=$(CHECK_HOLD_LIST) HOLD_BASE_LIST=$(HOLD_BASE_LIST) \
	  HOLD_OUT=$(STAGE_DIR)/hold_cells/$(SLACK_MODE).$$corner.tsv \
	  $(TIMER_EXE) $(TIMER_ARGS) scripts/hold_cells.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(hold and delay|east pin|  )|^Error' $$log || { echo "$$log: no figures"; failed=1; }; \
	done; \
	test $$failed -eq 0

# the synthesized netlists by which the cells are split into kinds, and for an ECO its list of
# netlist changes, whose added cells are the patched netlist's
CHECK_SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
CHECK_NETLIST_CHANGES ?=

check-cells:
	python3 scripts/cell_mix.py --stage $(CHECK_STAGE) --def $(CHECK_DEF) --floorplan $(CHECK_FLOORPLAN) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --hold-pattern '$(CHECK_HOLD_PATTERN)' \
	  $(if $(CHECK_HOLD_LIST),--hold-list $(CHECK_HOLD_LIST)) --netlist $(CHECK_SYNTH_NETLIST) \
	  $(if $(CHECK_NETLIST_CHANGES),--netlist-changes $(CHECK_NETLIST_CHANGES))

# The kit models only the RVT cells, so the LVT and SLVT cells of a netlist get modules that
# stand for them, written into the build folder.
$(CHECK_DIR)/vt_aliases.v: scripts/vt_aliases.py $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/vt_aliases.py --out $@ $(CELL_MODELS)

netlist_files = $(abspath $(CHECK_DIR)/vt_aliases.v $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST))

# a simulation passes on exit 0 with the bench's own pass line and no failure in its log
define sim_verdict
tail -n 20 $(1); \
test $$status -eq 0 || { echo "$(1): simulator exit $$status"; exit 1; }; \
grep -q '^$(2)' $(1) || { echo "$(1): no $(2) line"; exit 1; }; \
! grep -q 'FAIL' $(1) || { echo "$(1): failures"; exit 1; }
endef

# scan shift through every chain of the netlist
check-scan: $(CHECK_DIR)/vt_aliases.v
	@mkdir -p $(STAGE_DIR)/scan
	@printf '%s\n' $(netlist_files) $(abspath $(CHECK_SOURCE)/tb/scan/u3a_scan_tb.sv) > $(STAGE_DIR)/scan/files.f
	@status=0; timeout 120 $(call SIMULATE_NETLIST,$(STAGE_DIR)/scan/files.f,u3a_scan_tb) \
	  +chains=$(abspath $(CHECK_CHAINS)) > $(STAGE_DIR)/scan/sim.log 2>&1 || status=$$?; \
	$(call sim_verdict,$(STAGE_DIR)/scan/sim.log,SCAN PASS)

# control outputs known after reset, on the RTL and on the netlist, at both rates
check-x-rtl:
	@mkdir -p $(CHECK_DIR)/x_rtl
	@printf '%s\n' $(abspath $(RTL_FILES) $(wildcard $(CHECK_SOURCE)/tb/models/*.sv) $(CHECK_SOURCE)/tb/netlist/u3a_xcheck_tb.sv) > $(CHECK_DIR)/x_rtl/files.f
	@status=0; timeout 300 $(call SIMULATE,$(CHECK_DIR)/x_rtl/files.f,u3a_xcheck_tb) > $(CHECK_DIR)/x_rtl/sim.log 2>&1 || status=$$?; \
	$(call sim_verdict,$(CHECK_DIR)/x_rtl/sim.log,XCHECK PASS)

check-x-netlist: $(CHECK_DIR)/vt_aliases.v
	@mkdir -p $(STAGE_DIR)/x_netlist
	@printf '%s\n' $(netlist_files) $(abspath $(CHECK_SOURCE)/tb/netlist/u3a_xcheck_tb.sv) > $(STAGE_DIR)/x_netlist/files.f
	@status=0; timeout 600 $(call SIMULATE_NETLIST,$(STAGE_DIR)/x_netlist/files.f,u3a_xcheck_tb) > $(STAGE_DIR)/x_netlist/sim.log 2>&1 || status=$$?; \
	$(call sim_verdict,$(STAGE_DIR)/x_netlist/sim.log,XCHECK PASS)

# the testbench's rate-switch run on the netlist, with zero-delay cells and the project's macro models
BENCH_PACKAGES := $(CHECK_SOURCE)/model/u3a_model_pkg.sv $(CHECK_SOURCE)/tb/u3a_tb_pkg.sv

check-rate-switch: $(CHECK_DIR)/vt_aliases.v
	@mkdir -p $(STAGE_DIR)/rate_switch
	@printf '%s\n' +incdir+$(abspath $(CHECK_SOURCE)/tb) $(abspath $(BENCH_PACKAGES)) $(netlist_files) $(abspath $(CHECK_SOURCE)/tb/u3a_tb.sv) \
	  > $(STAGE_DIR)/rate_switch/files.f
	@status=0; timeout 1200 $(call SIMULATE_NETLIST,$(STAGE_DIR)/rate_switch/files.f,u3a_tb) \
	  +test=rate_switch +seed=1 +period_ns=0.8 > $(STAGE_DIR)/rate_switch/sim.log 2>&1 || status=$$?; \
	$(call sim_verdict,$(STAGE_DIR)/rate_switch/sim.log,BENCH PASS)

endif
