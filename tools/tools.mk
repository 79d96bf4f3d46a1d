# synthesis: gatesyn
# place and route: laypnr, which runs the OpenROAD scripts in flow/
# equivalence: eqcheck
# simulation: poppy

OPENROAD_EXE ?= laypnr
OPENROAD_ARGS ?= -no_splash -exit -threads $(THREADS)
export FLOW_HOOKS := $(CURDIR)/tools/hooks
# the hand-off hook is read only after the flow and the ECO hooks only by the ECO's stages,
# so no stage of the release depends on them
FLOW_TOOL_FILES := $(filter-out tools/hooks/handoff.tcl tools/hooks/eco_%.tcl,$(wildcard tools/hooks/*.tcl))
ECO_TOOL_FILES := $(wildcard tools/hooks/eco_*.tcl)
PICTURE_EXE ?= openroad
SYNTH_EXE ?= gatesyn
EQUIV_EXE ?= eqcheck

SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF* DFFHQx4_*
SYNTH_SDC_READ_DIR ?= /opt/signoff

# synthesis at the slow corner
$(SYNTH_DIR)_inputs/inputs.sha1: $(RTL_FILES) $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)_inputs/inputs.sha1
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(LIBS_SLOW)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC_READ_DIR=$(SYNTH_SDC_READ_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC="$(SDC_FUNC)" \
	$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001|threshold mix" $(SYNTH_DIR)/synth.log

# the same synthesis with module borders kept, counted by unit
$(SYNTH_UNIT_DIR)_inputs/inputs.sha1: $(RTL_FILES) $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl
$(SYNTH_UNIT_DIR)/cells_by_unit.txt: $(SYNTH_UNIT_DIR)_inputs/inputs.sha1
	rm -rf $(SYNTH_UNIT_DIR) && mkdir -p $(SYNTH_UNIT_DIR)
	SYNTH_BY_UNIT=1 SYNTH_OUT=$(SYNTH_UNIT_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(LIBS_SLOW)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC_READ_DIR=$(SYNTH_SDC_READ_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC="$(SDC_FUNC)" \
	$(SYNTH_EXE) tools/synth.tcl > $(SYNTH_UNIT_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_UNIT_DIR)/synth.log; exit 1; }

# The placed netlist is proved against the RTL in functional operation: scan_en and test_mode
# held low, the three resets applied first, and scan_out taken off both designs. Where the
# reference finds values that the RTL leaves unknown, an unknown of the RTL may match either
# value, and the list of them is printed. The checker refuses linked paths and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_BUDGET_S ?= 900
# the netlist and the synthesis whose stages guide the checker: the placed layout's by default
EQUIV_NETLIST ?= $(FLOW_DIR)/place/$(TOP).v
EQUIV_SYNTH_DIR ?= $(SYNTH_DIR)
EQUIV_NEEDS ?= $(FLOW_DIR)/place/$(TOP).odb $(SYNTH_DIR)/$(TOP).v

.PHONY: equiv
equiv: $(EQUIV_NEEDS)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(EQUIV_SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	perl -0pe 's/\bscan_out,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput\s+(\[15:0\]\s+)?scan_out\s*;/wire $$1scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(LIBS_SLOW),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	grep -E "^(x|undriven|full_case|parallel_case) " $(EQUIV_DIR)/in/ref.findings > $(EQUIV_DIR)/dont_care.txt; \
	if [ -s $(EQUIV_DIR)/dont_care.txt ]; then golden_x=dont_care; else golden_x=free; fi; \
	cat $(EQUIV_DIR)/dont_care.txt; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS_SLOW),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_sw']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {rst_sw_n: 0, lk0_rst_n: 0, lk1_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -15 equiv.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence check ended with $$status"; exit 1; fi
