# ECO 3: spare cells on the routed layout of ECO 2 (release 1.3)
# ECO 3 changes no RTL, bench, constraint or patch. It starts from ECO 2's final DEF as make
# rebuilds it, adds clusters of spare cells in free sites, routes their tie and clock nets, and
# writes its layout under $(ECO3_FLOW_DIR), a database after each stage.
ECO3_DIR ?= $(BUILD)/eco3
ECO3_FLOW_DIR := $(ECO3_DIR)/flow
ECO2_FINAL_DEF_SHA256 := eco/eco2_final_def.sha256
ECO3_FLOW_FILES := flow/common.tcl flow/settings.tcl flow/eco3_settings.tcl $(sort $(wildcard constraints/*.sdc))
eco3_stage_db = $(ECO3_FLOW_DIR)/$(1)/$(TOP).odb

define run_eco3_stage
	mkdir -p $(ECO3_FLOW_DIR)/$(1)
	FLOW_OUT=$(ECO3_FLOW_DIR)/$(1) SDC="$(SDC_MAIN)" FLOW_IN=$(2) $(3) $(OPENROAD_EXE) $(OPENROAD_ARGS) flow/$(4).tcl \
	  > $(ECO3_FLOW_DIR)/$(1)/$(4).log 2>&1 || { tail -40 $(ECO3_FLOW_DIR)/$(1)/$(4).log; exit 1; }
endef

# ECO 3 starts only from the final DEF of ECO 2
.PHONY: eco3-start
eco3-start: $(call eco2_stage_db,final)
	@echo "$$(cat $(ECO2_FINAL_DEF_SHA256))  $(ECO2_FLOW_DIR)/final/$(TOP).def" | sha256sum --check --status \
	  || { echo "eco3: $(ECO2_FLOW_DIR)/final/$(TOP).def is not the final DEF of ECO 2"; sha256sum $(ECO2_FLOW_DIR)/final/$(TOP).def; exit 1; }
	@echo "eco3: the start is the final DEF of ECO 2 ($$(cat $(ECO2_FINAL_DEF_SHA256)))"

# the spares placed and tied
$(ECO3_FLOW_DIR)/spares/inputs.sha1: $(call eco2_stage_db,final) flow/eco3_spares.tcl $(ECO3_FLOW_FILES)
$(call eco3_stage_db,spares): $(ECO3_FLOW_DIR)/spares/inputs.sha1
	$(MAKE) --no-print-directory eco3-start
	$(call run_eco3_stage,spares,$(call eco2_stage_db,final),,eco3_spares)

# the repair buffer on the worst ready path bypassed: the plan in the open timer from the spares
# stage's DEF, then the list applied
$(ECO3_FLOW_DIR)/ready_plan/inputs.sha1: $(call eco3_stage_db,spares) flow/eco3_ready_plan.tcl $(FLOW_COMMON) flow/eco3_settings.tcl
$(ECO3_FLOW_DIR)/ready_plan/ready_bypass.tsv: $(ECO3_FLOW_DIR)/ready_plan/inputs.sha1
	mkdir -p $(ECO3_FLOW_DIR)/ready_plan
	ECO3_DEF=$(ECO3_FLOW_DIR)/spares/$(TOP).def SDC=$(SDC_MAIN) FLOW_OUT=$(ECO3_FLOW_DIR)/ready_plan \
	  $(TIMER_EXE) $(TIMER_ARGS) flow/eco3_ready_plan.tcl > $(ECO3_FLOW_DIR)/ready_plan/plan.log 2>&1 \
	  || { tail -20 $(ECO3_FLOW_DIR)/ready_plan/plan.log; exit 1; }

$(ECO3_FLOW_DIR)/ready/inputs.sha1: $(call eco3_stage_db,spares) $(ECO3_FLOW_DIR)/ready_plan/ready_bypass.tsv flow/eco3_ready.tcl $(ECO3_FLOW_FILES)
$(call eco3_stage_db,ready): $(ECO3_FLOW_DIR)/ready/inputs.sha1
	$(call run_eco3_stage,ready,$(call eco3_stage_db,spares),ECO3_READY_LIST=$(ECO3_FLOW_DIR)/ready_plan/ready_bypass.tsv,eco3_ready)

# their nets routed, by ECO 1's routing stage
ECO3_TOUCHED := $(foreach stage,spares ready,$(ECO3_FLOW_DIR)/$(stage)/eco_touched_nets.txt)
$(ECO3_FLOW_DIR)/route/inputs.sha1: $(call eco3_stage_db,ready) flow/eco_route.tcl $(ECO3_FLOW_FILES)
$(call eco3_stage_db,route): $(ECO3_FLOW_DIR)/route/inputs.sha1
	$(call run_eco3_stage,route,$(call eco3_stage_db,ready),ECO_TOUCHED="$(ECO3_TOUCHED)",eco_route)

# fill, the final checks and the netlist, by the release's own final stage
$(ECO3_FLOW_DIR)/final/inputs.sha1: $(call eco3_stage_db,route) flow/final.tcl $(ECO3_FLOW_FILES)
$(call eco3_stage_db,final): $(ECO3_FLOW_DIR)/final/inputs.sha1
	$(call run_eco3_stage,final,$(call eco3_stage_db,route),,final)

$(ECO3_FLOW_DIR)/final/$(TOP).def $(ECO3_FLOW_DIR)/final/$(TOP).v: $(call eco3_stage_db,final) ;

$(ECO3_FLOW_DIR)/final/$(TOP).gds: $(call eco3_stage_db,final) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO3_FLOW_DIR)/final/$(TOP).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) --allow-empty $(MACROS) \
	  --out $@.tmp > $(ECO3_FLOW_DIR)/final/gds.log 2>&1 || { tail -20 $(ECO3_FLOW_DIR)/final/gds.log; exit 1; }
	mv $@.tmp $@

# setup and hold of the routed result in every mode at both corners, before sign-off
$(ECO3_FLOW_DIR)/timing/inputs.sha1: $(call eco3_stage_db,final) flow/eco_timing.tcl $(FLOW_COMMON)
$(ECO3_FLOW_DIR)/timing/timing.rpt: $(ECO3_FLOW_DIR)/timing/inputs.sha1
	$(call eco_timing,$(ECO3_FLOW_DIR))

.PHONY: eco3
eco3: $(ECO3_FLOW_DIR)/final/$(TOP).gds $(ECO3_FLOW_DIR)/timing/timing.rpt $(ECO_DIR)/design.json

# Each mode and corner is timed in a session of its own, side by side. The report holds one line
# a session, and the stage stops where a setup or hold slack is negative or a session gave none.
ECO_TIMING_MODES := func_gen2x2 func_gen2x1 scan_shift
define eco_timing
	rm -f $(1)/timing/timing.rpt $(1)/timing/*.log && mkdir -p $(1)/timing
	pids=""; for mode in $(ECO_TIMING_MODES); do for corner in slow fast; do \
	  ECO_TIMING_MODE=$$mode ECO_TIMING_CORNER=$$corner ECO_TIMING_DEF=$(1)/final/$(TOP).def SDC=constraints/$$mode.sdc \
	  FLOW_OUT=$(1)/timing $(TIMER_EXE) -no_splash -exit -threads 1 flow/eco_timing.tcl \
	    > $(1)/timing/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^timing " $(1)/timing/*.log > $(1)/timing/timing.rpt.tmp; cat $(1)/timing/timing.rpt.tmp; \
	test $$status -eq 0 || { echo "eco timing: a session failed"; exit 1; }; \
	test $$(wc -l < $(1)/timing/timing.rpt.tmp) -eq 6 || { echo "eco timing: not every mode and corner reported"; exit 1; }; \
	awk '$$5 < 0 || $$7 < 0 { bad = 1; print "eco timing: violation in " $$2 " at " $$3 } END { exit bad }' $(1)/timing/timing.rpt.tmp
	mv $(1)/timing/timing.rpt.tmp $(1)/timing/timing.rpt
endef
