# ECO 2 on the routed layout of ECO 1 (release 1.2)
# ECO 2 changes no RTL, bench, constraint or patch. It starts from ECO 1's final database as make
# rebuilds it, takes hold cells out and gives cells slower thresholds, and writes its layout under
# $(ECO2_FLOW_DIR), a database after each stage.
ECO2_DIR ?= $(BUILD)/eco2
ECO2_FLOW_DIR := $(ECO2_DIR)/flow
ECO1_FINAL_DEF_SHA256 := eco/eco1_final_def.sha256
ECO2_MODES := func_gen2x2 func_gen2x1 scan_shift
ECO2_FLOW_FILES := flow/common.tcl flow/settings.tcl flow/eco2_settings.tcl $(sort $(wildcard constraints/*.sdc))
eco2_stage_db = $(ECO2_FLOW_DIR)/$(1)/$(TOP).odb

# ECO 2 starts only from the final DEF of ECO 1
.PHONY: eco2-start
eco2-start: $(call eco_stage_db,final)
	@echo "$$(cat $(ECO1_FINAL_DEF_SHA256))  $(ECO_FLOW_DIR)/final/$(TOP).def" | sha256sum --check --status \
	  || { echo "eco2: $(ECO_FLOW_DIR)/final/$(TOP).def is not the final DEF of ECO 1"; sha256sum $(ECO_FLOW_DIR)/final/$(TOP).def; exit 1; }
	@echo "eco2: the start is the final DEF of ECO 1 ($$(cat $(ECO1_FINAL_DEF_SHA256)))"

# slack tables of the ECO 1 layout, one session a mode and corner, by the open timer
eco2_table = $(ECO2_FLOW_DIR)/slack/slack_$(1).tsv
ECO2_TABLES := $(foreach mode,$(ECO2_MODES),$(foreach corner,slow fast,$(call eco2_table,$(mode)_$(corner))))
$(ECO2_FLOW_DIR)/slack/inputs.sha1: $(call eco_stage_db,final) flow/eco2_slack.tcl $(FLOW_COMMON)
$(ECO2_FLOW_DIR)/slack/slack_%.tsv: $(ECO2_FLOW_DIR)/slack/inputs.sha1
	$(MAKE) --no-print-directory eco2-start
	stem=$*; corner=$${stem##*_}; mode=$${stem%_*}; \
	ECO2_MODE=$$mode ECO2_CORNER=$$corner ECO2_DEF=$(ECO_FLOW_DIR)/final/$(TOP).def SDC=constraints/$$mode.sdc \
	FLOW_OUT=$(ECO2_FLOW_DIR)/slack $(TIMER_EXE) $(TIMER_ARGS) flow/eco2_slack.tcl > $(ECO2_FLOW_DIR)/slack/$*.log 2>&1 \
	  || { tail -20 $(ECO2_FLOW_DIR)/slack/$*.log; exit 1; }

# delay and leakage of the buffers and hold cells by flavour, from the kit's Liberty
$(ECO2_FLOW_DIR)/plan/flavours.tsv: flow/eco2_flavours.py
	mkdir -p $(ECO2_FLOW_DIR)/plan
	$(PYTHON_EXE) flow/eco2_flavours.py --lib-dir $(LIB_DIR) --out $@

# the plan: hold cells to take out and threshold swaps, as lists
$(ECO2_FLOW_DIR)/plan/inputs.sha1: $(ECO2_TABLES) $(ECO2_FLOW_DIR)/plan/flavours.tsv flow/eco2_plan.tcl $(ECO2_FLOW_FILES)
$(ECO2_FLOW_DIR)/plan/threshold_swaps.tsv: $(ECO2_FLOW_DIR)/plan/inputs.sha1
	mkdir -p $(ECO2_FLOW_DIR)/plan
	ECO2_DEF=$(ECO_FLOW_DIR)/final/$(TOP).def ECO2_TABLES=$(ECO2_FLOW_DIR)/slack SDC=$(SDC_MAIN) \
	ECO2_FLAVOURS=$(ECO2_FLOW_DIR)/plan/flavours.tsv \
	FLOW_OUT=$(ECO2_FLOW_DIR)/plan $(TIMER_EXE) $(TIMER_ARGS) flow/eco2_plan.tcl > $(ECO2_FLOW_DIR)/plan/plan.log 2>&1 \
	  || { tail -20 $(ECO2_FLOW_DIR)/plan/plan.log; exit 1; }
$(ECO2_FLOW_DIR)/plan/hold_removed.tsv: $(ECO2_FLOW_DIR)/plan/threshold_swaps.tsv ;

define run_eco2_stage
	mkdir -p $(ECO2_FLOW_DIR)/$(1)
	FLOW_OUT=$(ECO2_FLOW_DIR)/$(1) SDC="$(SDC_MAIN)" FLOW_IN=$(2) $(3) $(OPENROAD_EXE) $(OPENROAD_ARGS) flow/$(4).tcl \
	  > $(ECO2_FLOW_DIR)/$(1)/$(4).log 2>&1 || { tail -40 $(ECO2_FLOW_DIR)/$(1)/$(4).log; exit 1; }
endef

# the lists applied to the ECO 1 database
$(ECO2_FLOW_DIR)/apply/inputs.sha1: $(call eco_stage_db,final) $(ECO2_FLOW_DIR)/plan/threshold_swaps.tsv \
  $(ECO2_FLOW_DIR)/plan/hold_removed.tsv flow/eco2_apply.tcl $(ECO2_FLOW_FILES)
$(call eco2_stage_db,apply): $(ECO2_FLOW_DIR)/apply/inputs.sha1
	$(call run_eco2_stage,apply,$(call eco_stage_db,final),ECO2_PLAN=$(ECO2_FLOW_DIR)/plan,eco2_apply)

# the joined nets routed again, by ECO 1's routing stage
$(ECO2_FLOW_DIR)/route/inputs.sha1: $(call eco2_stage_db,apply) flow/eco_route.tcl $(ECO2_FLOW_FILES)
$(call eco2_stage_db,route): $(ECO2_FLOW_DIR)/route/inputs.sha1
	$(call run_eco2_stage,route,$(call eco2_stage_db,apply),ECO_TOUCHED=$(ECO2_FLOW_DIR)/apply/eco_touched_nets.txt,eco_route)

# fill, the final checks and the netlist, by the release's own final stage
$(ECO2_FLOW_DIR)/final/inputs.sha1: $(call eco2_stage_db,route) flow/final.tcl $(ECO2_FLOW_FILES)
$(call eco2_stage_db,final): $(ECO2_FLOW_DIR)/final/inputs.sha1
	$(call run_eco2_stage,final,$(call eco2_stage_db,route),,final)

$(ECO2_FLOW_DIR)/final/$(TOP).def $(ECO2_FLOW_DIR)/final/$(TOP).v: $(call eco2_stage_db,final) ;

$(ECO2_FLOW_DIR)/final/$(TOP).gds: $(call eco2_stage_db,final) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO2_FLOW_DIR)/final/$(TOP).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) --allow-empty $(MACROS) \
	  --out $@.tmp > $(ECO2_FLOW_DIR)/final/gds.log 2>&1 || { tail -20 $(ECO2_FLOW_DIR)/final/gds.log; exit 1; }
	mv $@.tmp $@

.PHONY: eco2 eco2-plan
eco2: $(ECO2_FLOW_DIR)/final/$(TOP).gds $(ECO_DIR)/design.json
eco2-plan: $(ECO2_FLOW_DIR)/plan/threshold_swaps.tsv

# sign-off of the ECO 2 layout with its own configuration, then the project's checks on it with
# sign-off's parasitics, ECO 1's patched copy and scan chains, which ECO 2 keeps
ECO2_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-eco2
eco2_check_vars = FLOW_DIR=$(ECO2_FLOW_DIR) CHECK_STAGE=final CHECK_DIR=$(ECO2_DIR)/checks \
  CHECK_CHAINS=$(ECO_FLOW_DIR)/place/scan_chains.tsv CHECK_FLOORPLAN=$(FLOW_DIR)/floorplan/$(TOP).def \
  CHECK_SOURCE=$(ECO_SRC) RTL_FILES="$(ECO_RTL_FILES)" \
  CHECK_SYNTH_NETLIST="$(SYNTH_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v" CHECK_NETLIST_CHANGES=$(ECO_FLOW_DIR)/netlist/eco_changes.tsv \
  CHECK_SPEF_SLOW=$(ECO2_SIGNOFF_DIR)/parasitics/SS.spef CHECK_SPEF_FAST=$(ECO2_SIGNOFF_DIR)/parasitics/FF.spef

.PHONY: signoff-eco2 release-eco2 checks-eco2 ci-eco2 eco2-equiv clock-leaves-eco2 port-slack-eco2 hold-cells-eco hold-cells-eco2
signoff-eco2: eco2
	@status=0; \
	signoff run signoff/$(TOP)-eco2.toml $(SIGNOFF_ARGS) -j $(CI_JOBS) --out $(ECO2_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory checks-eco2 || status=1; \
	exit $$status

checks-eco2:
	$(MAKE) --no-print-directory checks $(eco2_check_vars)

# release 1.3: ECO 2 signed off with the release bars, its checks, then the hand-off from the
# ECO 2 database with the manifest naming both ECOs
release-eco2:
	@status=0; \
	$(MAKE) --no-print-directory signoff-eco2 SIGNOFF_ARGS="$(RELEASE_SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_STAGE=$(ECO2_FLOW_DIR)/final SIGNOFF_DIR=$(ECO2_SIGNOFF_DIR) \
	  HANDOFF_DIR=$(ECO2_DIR)/handoff HANDOFF_CHANGE="ECO 2 (hold cells and thresholds) on ECO 1 ($(ECO_PATCH)) on release 1.0" || status=1; \
	$(MAKE) --no-print-directory check-abstract HANDOFF_DIR=$(ECO2_DIR)/handoff || status=1; \
	$(MAKE) --no-print-directory check-views HANDOFF_STAGE=$(ECO2_FLOW_DIR)/final SIGNOFF_DIR=$(ECO2_SIGNOFF_DIR) \
	  HANDOFF_DIR=$(ECO2_DIR)/handoff || status=1; \
	exit $$status

# the ECO 2 configuration's lock and design checks, as CI runs them
ci-eco2: $(ECO_DIR)/design.json
	signoff run signoff/$(TOP)-eco2.toml --only lock,design -j $(CI_JOBS) --out $(BUILD)/signoff/ci-eco2

# the routed ECO 2 netlist proved equal to ECO 1's patched RTL in functional operation
eco2-equiv: $(ECO2_FLOW_DIR)/final/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory equiv EQUIV_NEEDS= EQUIV_NETLIST=$(ECO2_FLOW_DIR)/final/$(TOP).v \
	  EQUIV_SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(ECO2_DIR)/equiv RTL_FILES="$(ECO_RTL_FILES)"

# layout picture of the ECO 2 layout, drawn as the release's
doc/figures/$(TOP)_eco2_routed.png: $(call eco2_stage_db,final) flow/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(ECO2_FLOW_DIR)/final/$(TOP).def PICTURE_PNG=$(ECO2_FLOW_DIR)/final/picture.png \
	PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	$(PICTURE_EXE) -no_splash -exit flow/picture.tcl > $(ECO2_FLOW_DIR)/final/picture.log 2>&1 \
	  || { tail -20 $(ECO2_FLOW_DIR)/final/picture.log; exit 1; }
	convert $(ECO2_FLOW_DIR)/final/picture.png -colors 16 PNG8:$@

# clock arrivals by leaf and the ready pins' slack on the ECO 2 layout
clock-leaves-eco2:
	$(MAKE) --no-print-directory clock-leaves $(eco2_check_vars)

port-slack-eco2:
	$(MAKE) --no-print-directory port-slack $(eco2_check_vars)

# hold cells by kind and the east pin groups, on ECO 1's layout and on ECO 2's, the cells that
# ECO 1 added counted apart
hold-cells-eco:
	$(MAKE) --no-print-directory hold-cells $(eco_check_vars) HOLD_BASE_LIST=$(FLOW_DIR)/final/hold_buffers.tsv

hold-cells-eco2:
	$(MAKE) --no-print-directory hold-cells $(eco2_check_vars) HOLD_BASE_LIST=$(FLOW_DIR)/final/hold_buffers.tsv
