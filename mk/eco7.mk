# ECO 7: the outbound aligner takes the chunk that follows a close without a wait of the room rule,
# at merge depths of two and three in any cycle in which it writes no beat, and at four to six in
# the cycle after a spilling fourth end. The patch in eco/ is applied after those of ECO 1, ECO 4,
# ECO 5 and ECO 6 to a copy of rtl/, tb/ and model/ under $(ECO7_DIR), which is synthesized as the
# release is. At the release's depth of six the ECO stages change connections and wires of ECO 6's
# final database on spare cells, and write the layout under $(ECO7_FLOW_DIR).
ECO7_DIR ?= $(BUILD)/eco7
ECO7_SRC := $(ECO7_DIR)/src
ECO7_PATCH := eco/eco7.patch
ECO7_SYNTH_DIR := $(ECO7_DIR)/synth
ECO7_FLOW_DIR := $(ECO7_DIR)/flow
ECO6_FINAL_DEF_SHA256 := eco/eco6_final_def.sha256
ECO7_FLOW_FILES := flow/common.tcl flow/settings.tcl $(sort $(wildcard constraints/*.sdc))
eco7_stage_db = $(ECO7_FLOW_DIR)/$(1)/$(TOP).odb

# the five times patched copy
$(ECO7_DIR)/src_inputs/inputs.sha1: $(ECO_PATCH) $(ECO4_PATCH) $(ECO5_PATCH) $(ECO6_PATCH) $(ECO7_PATCH) $(ECO_COPIED)
$(ECO7_SRC)/applied: $(ECO7_DIR)/src_inputs/inputs.sha1
	rm -rf $(ECO7_SRC) && mkdir -p $(ECO7_SRC)
	cp -r rtl tb model $(ECO7_SRC)/
	patch -s -d $(ECO7_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -s -d $(ECO7_SRC) -p1 --no-backup-if-mismatch < $(ECO4_PATCH)
	patch -s -d $(ECO7_SRC) -p1 --no-backup-if-mismatch < $(ECO5_PATCH)
	patch -s -d $(ECO7_SRC) -p1 --no-backup-if-mismatch < $(ECO6_PATCH)
	patch -s -d $(ECO7_SRC) -p1 --no-backup-if-mismatch < $(ECO7_PATCH)
	touch $@

# the copy's design description
$(ECO7_DIR)/design.json: $(ECO7_SRC)/applied design.json
	$(PYTHON_EXE) -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; \
	  design = json.load(open("design.json")); \
	  moved = lambda path: prefix + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO7_SRC) $@

ECO7_RTL_FILES = $(ECO7_SRC)/rtl/u3a_pkg.sv $(filter-out %_pkg.sv,$(patsubst rtl/%,$(ECO7_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))

ifneq ($(SYNTH_DIR),$(ECO7_SYNTH_DIR))
$(ECO7_SYNTH_DIR)/$(TOP).v: $(ECO7_SRC)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO7_SYNTH_DIR) RTL_FILES="$(ECO7_RTL_FILES)"
endif

define run_eco7_stage
	mkdir -p $(ECO7_FLOW_DIR)/$(1)
	FLOW_OUT=$(ECO7_FLOW_DIR)/$(1) SDC="$(SDC_MAIN)" FLOW_IN=$(2) $(3) $(OPENROAD_EXE) $(OPENROAD_ARGS) flow/$(4).tcl \
	  > $(ECO7_FLOW_DIR)/$(1)/$(4).log 2>&1 || { tail -40 $(ECO7_FLOW_DIR)/$(1)/$(4).log; exit 1; }
endef

# ECO 7 starts only from the final DEF of ECO 6
.PHONY: eco7-start
eco7-start: $(call eco6_stage_db,final)
	@echo "$$(cat $(ECO6_FINAL_DEF_SHA256))  $(ECO6_FLOW_DIR)/final/$(TOP).def" | sha256sum --check --status \
	  || { echo "eco7: $(ECO6_FLOW_DIR)/final/$(TOP).def is not the final DEF of ECO 6"; sha256sum $(ECO6_FLOW_DIR)/final/$(TOP).def; exit 1; }
	@echo "eco7: the start is the final DEF of ECO 6 ($$(cat $(ECO6_FINAL_DEF_SHA256)))"

# the spares connected
$(ECO7_FLOW_DIR)/connect/inputs.sha1: $(call eco6_stage_db,final) flow/eco7_connect.tcl $(ECO7_FLOW_FILES)
$(call eco7_stage_db,connect): $(ECO7_FLOW_DIR)/connect/inputs.sha1
	$(MAKE) --no-print-directory eco7-start
	$(call run_eco7_stage,connect,$(call eco6_stage_db,final),,eco7_connect)

# the changed nets routed, by ECO 1's routing stage
$(ECO7_FLOW_DIR)/route/inputs.sha1: $(call eco7_stage_db,connect) flow/eco_route.tcl $(ECO7_FLOW_FILES)
$(call eco7_stage_db,route): $(ECO7_FLOW_DIR)/route/inputs.sha1
	$(call run_eco7_stage,route,$(call eco7_stage_db,connect),ECO_TOUCHED=$(ECO7_FLOW_DIR)/connect/eco_touched_nets.txt,eco_route)

# the final checks and the netlist, by the release's own final stage, whose fill finds no free site
$(ECO7_FLOW_DIR)/final/inputs.sha1: $(call eco7_stage_db,route) flow/final.tcl $(ECO7_FLOW_FILES)
$(call eco7_stage_db,final): $(ECO7_FLOW_DIR)/final/inputs.sha1
	$(call run_eco7_stage,final,$(call eco7_stage_db,route),,final)

$(ECO7_FLOW_DIR)/final/$(TOP).def $(ECO7_FLOW_DIR)/final/$(TOP).v: $(call eco7_stage_db,final) ;

$(ECO7_FLOW_DIR)/final/$(TOP).gds: $(call eco7_stage_db,final) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO7_FLOW_DIR)/final/$(TOP).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) --allow-empty $(MACROS) \
	  --out $@.tmp > $(ECO7_FLOW_DIR)/final/gds.log 2>&1 || { tail -20 $(ECO7_FLOW_DIR)/final/gds.log; exit 1; }
	mv $@.tmp $@

# every mode at SS and FF, then each endpoint group against release 1.6
$(ECO7_FLOW_DIR)/timing/inputs.sha1: $(call eco7_stage_db,final) flow/eco_timing.tcl $(FLOW_COMMON)
$(ECO7_FLOW_DIR)/timing/timing.rpt: $(ECO7_FLOW_DIR)/timing/inputs.sha1
	$(call eco_timing,$(ECO7_FLOW_DIR))

$(ECO7_FLOW_DIR)/groups/inputs.sha1: $(ECO6_FLOW_DIR)/final/$(TOP).def $(ECO7_FLOW_DIR)/final/$(TOP).def flow/eco_groups.tcl $(FLOW_COMMON)
$(ECO7_FLOW_DIR)/groups/groups.rpt: $(ECO7_FLOW_DIR)/groups/inputs.sha1 scripts/timing_groups.py
	$(call eco_groups,$(ECO7_FLOW_DIR)/groups/sessions,release16=$(ECO6_FLOW_DIR) eco7=$(ECO7_FLOW_DIR))
	$(PYTHON_EXE) scripts/timing_groups.py --before $(ECO7_FLOW_DIR)/groups/sessions/release16_*.log \
	  --after $(ECO7_FLOW_DIR)/groups/sessions/eco7_*.log --names "release 1.6" "ECO 7" > $@.tmp
	cat $@.tmp
	mv $@.tmp $@

.PHONY: eco7 eco7-src eco7-synth eco7-bench
eco7: $(ECO7_FLOW_DIR)/final/$(TOP).gds $(ECO7_FLOW_DIR)/timing/timing.rpt $(ECO7_FLOW_DIR)/groups/groups.rpt $(ECO7_DIR)/design.json $(ECO7_SYNTH_DIR)/$(TOP).v
eco7-src: $(ECO7_DIR)/design.json
eco7-synth: $(ECO7_SYNTH_DIR)/$(TOP).v

# the copy's bench, in the simulator that sign-off uses
eco7-bench: $(ECO7_SRC)/applied
	BENCH_BUILD=$(abspath $(ECO7_DIR)/bench) bash $(ECO7_SRC)/tb/run.sh verilator

# sign-off of ECO 7, then the project's checks on its layout with sign-off's parasitics,
# the five times patched copy and ECO 1's scan chains, then the netlist runs of the copy's bench
ECO7_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-eco7
eco7_check_vars = FLOW_DIR=$(ECO7_FLOW_DIR) CHECK_STAGE=final CHECK_DIR=$(ECO7_DIR)/checks \
  CHECK_CHAINS=$(ECO_FLOW_DIR)/place/scan_chains.tsv CHECK_FLOORPLAN=$(FLOW_DIR)/floorplan/$(TOP).def \
  CHECK_SOURCE=$(ECO7_SRC) RTL_FILES="$(ECO7_RTL_FILES)" \
  CHECK_SYNTH_NETLIST="$(SYNTH_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v" CHECK_NETLIST_CHANGES=$(ECO_FLOW_DIR)/netlist/eco_changes.tsv \
  CHECK_SPEF_SLOW=$(ECO7_SIGNOFF_DIR)/parasitics/SS.spef CHECK_SPEF_FAST=$(ECO7_SIGNOFF_DIR)/parasitics/FF.spef

.PHONY: signoff-eco7 checks-eco7 release-eco7 ci-eco7 eco7-equiv eco7-netlist-runs eco7-reset-data
signoff-eco7: eco7
	@status=0; \
	signoff run signoff/$(TOP)-eco7.toml $(SIGNOFF_ARGS) -j $(CI_JOBS) --out $(ECO7_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory checks-eco7 || status=1; \
	$(MAKE) --no-print-directory eco7-netlist-runs || status=1; \
	exit $$status

checks-eco7:
	$(MAKE) --no-print-directory checks $(eco7_check_vars)

eco7-netlist-runs:
	@status=0; \
	$(MAKE) --no-print-directory check-close-timeout $(eco7_check_vars) || status=1; \
	$(MAKE) --no-print-directory check-overrun $(eco7_check_vars) || status=1; \
	$(MAKE) --no-print-directory check-reset-data RESET_CHECK_NETLIST=$(ECO7_FLOW_DIR)/final/$(TOP).v \
	  RESET_CHECK_DIR=$(ECO7_DIR)/checks/reset_data || status=1; \
	exit $$status

# release 1.7: ECO 7 signed off with the release bars, the checks and netlist runs on its layout,
# then the hand-off from the ECO 7 database with the manifest naming every ECO
release-eco7:
	@status=0; \
	$(MAKE) --no-print-directory signoff-eco7 SIGNOFF_ARGS="$(RELEASE_SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_STAGE=$(ECO7_FLOW_DIR)/final SIGNOFF_DIR=$(ECO7_SIGNOFF_DIR) \
	  HANDOFF_DIR=$(ECO7_DIR)/handoff \
	  HANDOFF_CHANGE="ECO 7 ($(ECO7_PATCH), metal only) on ECO 6 ($(ECO6_PATCH), metal only) on ECO 5 ($(ECO5_PATCH), metal only) on ECO 4 ($(ECO4_PATCH), metal only) on ECO 3 (spare cells) on ECO 2 (hold cells and thresholds) on ECO 1 ($(ECO_PATCH)) on release 1.0" \
	  || status=1; \
	$(MAKE) --no-print-directory check-abstract HANDOFF_DIR=$(ECO7_DIR)/handoff || status=1; \
	$(MAKE) --no-print-directory check-views HANDOFF_STAGE=$(ECO7_FLOW_DIR)/final SIGNOFF_DIR=$(ECO7_SIGNOFF_DIR) \
	  HANDOFF_DIR=$(ECO7_DIR)/handoff || status=1; \
	exit $$status

# the ECO 7 configuration's lock, design and bench, as CI runs them
ci-eco7: $(ECO7_DIR)/design.json
	signoff run signoff/$(TOP)-eco7.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/signoff/ci-eco7

# the routed ECO 7 netlist proved equal to the five times patched RTL in functional operation
eco7-equiv: $(ECO7_FLOW_DIR)/final/$(TOP).v $(ECO7_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory equiv EQUIV_NEEDS= EQUIV_NETLIST=$(ECO7_FLOW_DIR)/final/$(TOP).v \
	  EQUIV_SYNTH_DIR=$(ECO7_SYNTH_DIR) EQUIV_DIR=$(ECO7_DIR)/equiv RTL_FILES="$(ECO7_RTL_FILES)"

# the reset check on the synthesized netlist of the ECO 7 copy, in CI
eco7-reset-data: $(ECO7_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory check-reset-data RESET_CHECK_NETLIST=$(ECO7_SYNTH_DIR)/$(TOP).v \
	  RESET_CHECK_DIR=$(ECO7_DIR)/reset_data

# the outbound path's bench at merge depths of two, and two to six, the outbound aligner's own
# bench at two to six entries and its directed cases behind a spilling fourth end at four to six,
# on the ECO 7 copy, in the simulator that sign-off uses
.PHONY: eco7-depths
eco7-depths: $(ECO7_SRC)/applied
	$(MAKE) --no-print-directory -f $(ECO7_SRC)/tb/unit/ob_path.mk ob-path-depth2-verilator ob-path-close-verilator \
	  ob-aligner-verilator ob-aligner-spill-verilator BUILD=$(abspath $(ECO7_DIR)/unit)

# the east ready and credit inputs' slack on the ECO 7 layout, with sign-off's parasitics
.PHONY: port-slack-eco7 spare-cells-eco7
port-slack-eco7:
	$(MAKE) --no-print-directory port-slack $(eco7_check_vars) SLACK_PORTS="sw0_tx_ready sw1_tx_ready sw0_tx_credit sw1_tx_credit"

# the spare clusters after ECO 7
spare-cells-eco7: $(ECO7_FLOW_DIR)/final/$(TOP).def
	$(spare_report) --def $(ECO7_FLOW_DIR)/final/$(TOP).def --figures-only

# layout picture of the ECO 7 layout, drawn as the release's
doc/figures/$(TOP)_eco7_routed.png: $(call eco7_stage_db,final) flow/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(ECO7_FLOW_DIR)/final/$(TOP).def PICTURE_PNG=$(ECO7_FLOW_DIR)/final/picture.png \
	PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	$(PICTURE_EXE) -no_splash -exit flow/picture.tcl > $(ECO7_FLOW_DIR)/final/picture.log 2>&1 \
	  || { tail -20 $(ECO7_FLOW_DIR)/final/picture.log; exit 1; }
	convert $(ECO7_FLOW_DIR)/final/picture.png -colors 16 PNG8:$@
