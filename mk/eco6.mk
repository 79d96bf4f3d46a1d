# ECO 6: the core clock logic takes each reset from a copy asserted at a clock edge, and the outbound
# aligner's room rule keeps the link rate at a merge depth of two. The patch in eco/ is applied
# after those of ECO 1, ECO 4 and ECO 5 to a copy of rtl/, tb/ and model/ under $(ECO6_DIR), which
# is synthesized as the release is. At the release's depth of six the room rule is unchanged, so
# the layout changes only for the resets: the ECO stages change connections and wires of ECO 5's
# final database on spare cells, and write the layout under $(ECO6_FLOW_DIR).
ECO6_DIR ?= $(BUILD)/eco6
ECO6_SRC := $(ECO6_DIR)/src
ECO6_PATCH := eco/eco6.patch
ECO6_SYNTH_DIR := $(ECO6_DIR)/synth
ECO6_FLOW_DIR := $(ECO6_DIR)/flow
ECO5_FINAL_DEF_SHA256 := eco/eco5_final_def.sha256
ECO6_FLOW_FILES := flow/common.tcl flow/settings.tcl $(sort $(wildcard constraints/*.sdc))
eco6_stage_db = $(ECO6_FLOW_DIR)/$(1)/$(TOP).odb

# the four times patched copy
$(ECO6_DIR)/src_inputs/inputs.sha1: $(ECO_PATCH) $(ECO4_PATCH) $(ECO5_PATCH) $(ECO6_PATCH) $(ECO_COPIED)
$(ECO6_SRC)/applied: $(ECO6_DIR)/src_inputs/inputs.sha1
	rm -rf $(ECO6_SRC) && mkdir -p $(ECO6_SRC)
	cp -r rtl tb model $(ECO6_SRC)/
	patch -s -d $(ECO6_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -s -d $(ECO6_SRC) -p1 --no-backup-if-mismatch < $(ECO4_PATCH)
	patch -s -d $(ECO6_SRC) -p1 --no-backup-if-mismatch < $(ECO5_PATCH)
	patch -s -d $(ECO6_SRC) -p1 --no-backup-if-mismatch < $(ECO6_PATCH)
	touch $@

# the copy's design description
$(ECO6_DIR)/design.json: $(ECO6_SRC)/applied design.json
	$(PYTHON_EXE) -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; \
	  design = json.load(open("design.json")); \
	  moved = lambda path: prefix + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO6_SRC) $@

ECO6_RTL_FILES = $(ECO6_SRC)/rtl/u3a_pkg.sv $(filter-out %_pkg.sv,$(patsubst rtl/%,$(ECO6_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))

ifneq ($(SYNTH_DIR),$(ECO6_SYNTH_DIR))
$(ECO6_SYNTH_DIR)/$(TOP).v: $(ECO6_SRC)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO6_SYNTH_DIR) RTL_FILES="$(ECO6_RTL_FILES)"
endif

define run_eco6_stage
	mkdir -p $(ECO6_FLOW_DIR)/$(1)
	FLOW_OUT=$(ECO6_FLOW_DIR)/$(1) SDC="$(SDC_MAIN)" FLOW_IN=$(2) $(3) $(OPENROAD_EXE) $(OPENROAD_ARGS) flow/$(4).tcl \
	  > $(ECO6_FLOW_DIR)/$(1)/$(4).log 2>&1 || { tail -40 $(ECO6_FLOW_DIR)/$(1)/$(4).log; exit 1; }
endef

# ECO 6 starts only from the final DEF of ECO 5
.PHONY: eco6-start
eco6-start: $(call eco5_stage_db,final)
	@echo "$$(cat $(ECO5_FINAL_DEF_SHA256))  $(ECO5_FLOW_DIR)/final/$(TOP).def" | sha256sum --check --status \
	  || { echo "eco6: $(ECO5_FLOW_DIR)/final/$(TOP).def is not the final DEF of ECO 5"; sha256sum $(ECO5_FLOW_DIR)/final/$(TOP).def; exit 1; }
	@echo "eco6: the start is the final DEF of ECO 5 ($$(cat $(ECO5_FINAL_DEF_SHA256)))"

# the spares connected
$(ECO6_FLOW_DIR)/connect/inputs.sha1: $(call eco5_stage_db,final) flow/eco6_connect.tcl $(ECO6_FLOW_FILES)
$(call eco6_stage_db,connect): $(ECO6_FLOW_DIR)/connect/inputs.sha1
	$(MAKE) --no-print-directory eco6-start
	$(call run_eco6_stage,connect,$(call eco5_stage_db,final),,eco6_connect)

# the changed nets routed, by ECO 1's routing stage
$(ECO6_FLOW_DIR)/route/inputs.sha1: $(call eco6_stage_db,connect) flow/eco_route.tcl $(ECO6_FLOW_FILES)
$(call eco6_stage_db,route): $(ECO6_FLOW_DIR)/route/inputs.sha1
	$(call run_eco6_stage,route,$(call eco6_stage_db,connect),ECO_TOUCHED=$(ECO6_FLOW_DIR)/connect/eco_touched_nets.txt,eco_route)

# the final checks and the netlist, by the release's own final stage, whose fill finds no free site
$(ECO6_FLOW_DIR)/final/inputs.sha1: $(call eco6_stage_db,route) flow/final.tcl $(ECO6_FLOW_FILES)
$(call eco6_stage_db,final): $(ECO6_FLOW_DIR)/final/inputs.sha1
	$(call run_eco6_stage,final,$(call eco6_stage_db,route),,final)

$(ECO6_FLOW_DIR)/final/$(TOP).def $(ECO6_FLOW_DIR)/final/$(TOP).v: $(call eco6_stage_db,final) ;

$(ECO6_FLOW_DIR)/final/$(TOP).gds: $(call eco6_stage_db,final) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO6_FLOW_DIR)/final/$(TOP).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) --allow-empty $(MACROS) \
	  --out $@.tmp > $(ECO6_FLOW_DIR)/final/gds.log 2>&1 || { tail -20 $(ECO6_FLOW_DIR)/final/gds.log; exit 1; }
	mv $@.tmp $@

# every mode at SS and FF, then each endpoint group against release 1.5
$(ECO6_FLOW_DIR)/timing/inputs.sha1: $(call eco6_stage_db,final) flow/eco_timing.tcl $(FLOW_COMMON)
$(ECO6_FLOW_DIR)/timing/timing.rpt: $(ECO6_FLOW_DIR)/timing/inputs.sha1
	$(call eco_timing,$(ECO6_FLOW_DIR))

$(ECO6_FLOW_DIR)/groups/inputs.sha1: $(ECO5_FLOW_DIR)/final/$(TOP).def $(ECO6_FLOW_DIR)/final/$(TOP).def flow/eco_groups.tcl $(FLOW_COMMON)
$(ECO6_FLOW_DIR)/groups/groups.rpt: $(ECO6_FLOW_DIR)/groups/inputs.sha1 scripts/timing_groups.py
	$(call eco_groups,$(ECO6_FLOW_DIR)/groups/sessions,release15=$(ECO5_FLOW_DIR) eco6=$(ECO6_FLOW_DIR))
	$(PYTHON_EXE) scripts/timing_groups.py --before $(ECO6_FLOW_DIR)/groups/sessions/release15_*.log \
	  --after $(ECO6_FLOW_DIR)/groups/sessions/eco6_*.log --names "release 1.5" "ECO 6" > $@.tmp
	cat $@.tmp
	mv $@.tmp $@

.PHONY: eco6 eco6-src eco6-synth eco6-bench
eco6: $(ECO6_FLOW_DIR)/final/$(TOP).gds $(ECO6_FLOW_DIR)/timing/timing.rpt $(ECO6_FLOW_DIR)/groups/groups.rpt $(ECO6_DIR)/design.json $(ECO6_SYNTH_DIR)/$(TOP).v
eco6-src: $(ECO6_DIR)/design.json
eco6-synth: $(ECO6_SYNTH_DIR)/$(TOP).v

# the copy's bench, in the simulator that sign-off uses
eco6-bench: $(ECO6_SRC)/applied
	BENCH_BUILD=$(abspath $(ECO6_DIR)/bench) bash $(ECO6_SRC)/tb/run.sh verilator

# sign-off of ECO 6, then the project's checks on its layout with sign-off's parasitics, the four
# times patched copy and ECO 1's scan chains, which no later ECO changes, then the netlist runs
ECO6_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-eco6
eco6_check_vars = FLOW_DIR=$(ECO6_FLOW_DIR) CHECK_STAGE=final CHECK_DIR=$(ECO6_DIR)/checks \
  CHECK_CHAINS=$(ECO_FLOW_DIR)/place/scan_chains.tsv CHECK_FLOORPLAN=$(FLOW_DIR)/floorplan/$(TOP).def \
  CHECK_SOURCE=$(ECO6_SRC) RTL_FILES="$(ECO6_RTL_FILES)" \
  CHECK_SYNTH_NETLIST="$(SYNTH_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v" CHECK_NETLIST_CHANGES=$(ECO_FLOW_DIR)/netlist/eco_changes.tsv \
  CHECK_SPEF_SLOW=$(ECO6_SIGNOFF_DIR)/parasitics/SS.spef CHECK_SPEF_FAST=$(ECO6_SIGNOFF_DIR)/parasitics/FF.spef

.PHONY: signoff-eco6 checks-eco6 release-eco6 ci-eco6 eco6-equiv eco6-netlist-runs
signoff-eco6: eco6
	@status=0; \
	signoff run signoff/$(TOP)-eco6.toml $(SIGNOFF_ARGS) -j $(CI_JOBS) --out $(ECO6_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory checks-eco6 || status=1; \
	$(MAKE) --no-print-directory eco6-netlist-runs || status=1; \
	exit $$status

checks-eco6:
	$(MAKE) --no-print-directory checks $(eco6_check_vars)

# the patched bench's overrun and closing runs on the routed netlist, beside the rate-switch run
# that the checks make, and the reset check on it
eco6-netlist-runs:
	@status=0; \
	$(MAKE) --no-print-directory check-close-timeout $(eco6_check_vars) || status=1; \
	$(MAKE) --no-print-directory check-overrun $(eco6_check_vars) || status=1; \
	$(MAKE) --no-print-directory check-reset-data RESET_CHECK_NETLIST=$(ECO6_FLOW_DIR)/final/$(TOP).v \
	  RESET_CHECK_DIR=$(ECO6_DIR)/checks/reset_data || status=1; \
	exit $$status

# release 1.6: ECO 6 signed off with the release bars, the checks and netlist runs on its layout,
# then the hand-off from the ECO 6 database with the manifest naming every ECO
release-eco6:
	@status=0; \
	$(MAKE) --no-print-directory signoff-eco6 SIGNOFF_ARGS="$(RELEASE_SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_STAGE=$(ECO6_FLOW_DIR)/final SIGNOFF_DIR=$(ECO6_SIGNOFF_DIR) \
	  HANDOFF_DIR=$(ECO6_DIR)/handoff \
	  HANDOFF_CHANGE="ECO 6 ($(ECO6_PATCH), metal only) on ECO 5 ($(ECO5_PATCH), metal only) on ECO 4 ($(ECO4_PATCH), metal only) on ECO 3 (spare cells) on ECO 2 (hold cells and thresholds) on ECO 1 ($(ECO_PATCH)) on release 1.0" \
	  || status=1; \
	$(MAKE) --no-print-directory check-abstract HANDOFF_DIR=$(ECO6_DIR)/handoff || status=1; \
	$(MAKE) --no-print-directory check-views HANDOFF_STAGE=$(ECO6_FLOW_DIR)/final SIGNOFF_DIR=$(ECO6_SIGNOFF_DIR) \
	  HANDOFF_DIR=$(ECO6_DIR)/handoff || status=1; \
	exit $$status

# the ECO 6 configuration's lock, design and bench, as CI runs them
ci-eco6: $(ECO6_DIR)/design.json
	signoff run signoff/$(TOP)-eco6.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/signoff/ci-eco6

# the routed ECO 6 netlist proved equal to the four times patched RTL in functional operation
eco6-equiv: $(ECO6_FLOW_DIR)/final/$(TOP).v $(ECO6_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory equiv EQUIV_NEEDS= EQUIV_NETLIST=$(ECO6_FLOW_DIR)/final/$(TOP).v \
	  EQUIV_SYNTH_DIR=$(ECO6_SYNTH_DIR) EQUIV_DIR=$(ECO6_DIR)/equiv RTL_FILES="$(ECO6_RTL_FILES)"

# no register takes an asynchronously asserted reset as data unless the reset forces it: on the
# synthesized netlist of the ECO 6 copy, in CI, and on release 1.5's synthesized netlist, which
# must fail
RESET_CHECK_NETLIST ?= $(ECO6_SYNTH_DIR)/$(TOP).v
RESET_CHECK_DIR ?= $(ECO6_DIR)/reset_data
.PHONY: check-reset-data check-reset-data-release15
check-reset-data: $(RESET_CHECK_NETLIST)
	@mkdir -p $(RESET_CHECK_DIR)
	$(PYTHON_EXE) scripts/reset_data_check.py --netlist $(RESET_CHECK_NETLIST) --top $(TOP) --lib $(LIBS_SLOW) \
	  --tie test_mode=0 scan_en=0 > $(RESET_CHECK_DIR)/report.txt 2>&1; \
	  status=$$?; grep -v '^TAKES' $(RESET_CHECK_DIR)/report.txt | tail -12; exit $$status

check-reset-data-release15: $(ECO5_SYNTH_DIR)/$(TOP).v
	@mkdir -p $(ECO5_DIR)/reset_data
	@if $(PYTHON_EXE) scripts/reset_data_check.py --netlist $(ECO5_SYNTH_DIR)/$(TOP).v --top $(TOP) --lib $(LIBS_SLOW) \
	  --tie test_mode=0 scan_en=0 > $(ECO5_DIR)/reset_data/report.txt 2>&1; then \
	  echo "release 1.5 passed the reset check, which must fail on it"; exit 1; fi
	grep -c '^TAKES RESET AS DATA' $(ECO5_DIR)/reset_data/report.txt
	grep 'ib_aligner.used\|FAIL' $(ECO5_DIR)/reset_data/report.txt

# the east ready and credit inputs' slack on the ECO 6 layout, with sign-off's parasitics
.PHONY: port-slack-eco6
port-slack-eco6:
	$(MAKE) --no-print-directory port-slack $(eco6_check_vars) SLACK_PORTS="sw0_tx_ready sw1_tx_ready sw0_tx_credit sw1_tx_credit"

# the spare clusters after ECO 6
spare-cells-eco6: $(ECO6_FLOW_DIR)/final/$(TOP).def
	$(spare_report) --def $(ECO6_FLOW_DIR)/final/$(TOP).def --figures-only

# layout picture of the ECO 6 layout, drawn as the release's
doc/figures/$(TOP)_eco6_routed.png: $(call eco6_stage_db,final) flow/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(ECO6_FLOW_DIR)/final/$(TOP).def PICTURE_PNG=$(ECO6_FLOW_DIR)/final/picture.png \
	PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	$(PICTURE_EXE) -no_splash -exit flow/picture.tcl > $(ECO6_FLOW_DIR)/final/picture.log 2>&1 \
	  || { tail -20 $(ECO6_FLOW_DIR)/final/picture.log; exit 1; }
	convert $(ECO6_FLOW_DIR)/final/picture.png -colors 16 PNG8:$@

# the outbound path's bench at a merge depth of two, and the outbound aligner's own bench at two
# entries, where the second beat of a fourth end waits, and at the port's six, on the ECO 6 copy,
# in the simulator that sign-off uses
.PHONY: eco6-depth2
eco6-depth2: $(ECO6_SRC)/applied
	$(MAKE) --no-print-directory -f $(ECO6_SRC)/tb/unit/ob_path.mk ob-path-depth2-verilator ob-aligner-verilator \
	  BUILD=$(abspath $(ECO6_DIR)/unit)
