# ECO 5: the outbound aligner stops at the held-slot limit, in metal only on the spares of ECO 3
# The patch in eco/ is applied after ECO 1's and ECO 4's to a copy of rtl/, tb/ and model/ under
# $(ECO5_DIR), which is synthesized as the release is. The ECO stages change only connections and
# wires of ECO 4's final database, and write the layout under $(ECO5_FLOW_DIR), a database after
# each stage.
ECO5_DIR ?= $(BUILD)/eco5
ECO5_SRC := $(ECO5_DIR)/src
ECO5_PATCH := eco/eco5.patch
ECO5_SYNTH_DIR := $(ECO5_DIR)/synth
ECO5_FLOW_DIR := $(ECO5_DIR)/flow
ECO4_FINAL_DEF_SHA256 := eco/eco4_final_def.sha256
ECO5_FLOW_FILES := flow/common.tcl flow/settings.tcl $(sort $(wildcard constraints/*.sdc))
eco5_stage_db = $(ECO5_FLOW_DIR)/$(1)/$(TOP).odb

# the three times patched copy
$(ECO5_DIR)/src_inputs/inputs.sha1: $(ECO_PATCH) $(ECO4_PATCH) $(ECO5_PATCH) $(ECO_COPIED)
$(ECO5_SRC)/applied: $(ECO5_DIR)/src_inputs/inputs.sha1
	rm -rf $(ECO5_SRC) && mkdir -p $(ECO5_SRC)
	cp -r rtl tb model $(ECO5_SRC)/
	patch -s -d $(ECO5_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -s -d $(ECO5_SRC) -p1 --no-backup-if-mismatch < $(ECO4_PATCH)
	patch -s -d $(ECO5_SRC) -p1 --no-backup-if-mismatch < $(ECO5_PATCH)
	touch $@

# the copy's design description
$(ECO5_DIR)/design.json: $(ECO5_SRC)/applied design.json
	$(PYTHON_EXE) -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; \
	  design = json.load(open("design.json")); \
	  moved = lambda path: prefix + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO5_SRC) $@

ECO5_RTL_FILES = $(ECO5_SRC)/rtl/u3a_pkg.sv $(filter-out %_pkg.sv,$(patsubst rtl/%,$(ECO5_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))

ifneq ($(SYNTH_DIR),$(ECO5_SYNTH_DIR))
$(ECO5_SYNTH_DIR)/$(TOP).v: $(ECO5_SRC)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO5_SYNTH_DIR) RTL_FILES="$(ECO5_RTL_FILES)"
endif

define run_eco5_stage
	mkdir -p $(ECO5_FLOW_DIR)/$(1)
	FLOW_OUT=$(ECO5_FLOW_DIR)/$(1) SDC="$(SDC_MAIN)" FLOW_IN=$(2) $(3) $(OPENROAD_EXE) $(OPENROAD_ARGS) flow/$(4).tcl \
	  > $(ECO5_FLOW_DIR)/$(1)/$(4).log 2>&1 || { tail -40 $(ECO5_FLOW_DIR)/$(1)/$(4).log; exit 1; }
endef

# ECO 5 starts only from the final DEF of ECO 4
.PHONY: eco5-start
eco5-start: $(call eco4_stage_db,final)
	@echo "$$(cat $(ECO4_FINAL_DEF_SHA256))  $(ECO4_FLOW_DIR)/final/$(TOP).def" | sha256sum --check --status \
	  || { echo "eco5: $(ECO4_FLOW_DIR)/final/$(TOP).def is not the final DEF of ECO 4"; sha256sum $(ECO4_FLOW_DIR)/final/$(TOP).def; exit 1; }
	@echo "eco5: the start is the final DEF of ECO 4 ($$(cat $(ECO4_FINAL_DEF_SHA256)))"

# the spares connected
$(ECO5_FLOW_DIR)/connect/inputs.sha1: $(call eco4_stage_db,final) flow/eco5_connect.tcl $(ECO5_FLOW_FILES)
$(call eco5_stage_db,connect): $(ECO5_FLOW_DIR)/connect/inputs.sha1
	$(MAKE) --no-print-directory eco5-start
	$(call run_eco5_stage,connect,$(call eco4_stage_db,final),,eco5_connect)

# the changed nets routed, by ECO 1's routing stage
$(ECO5_FLOW_DIR)/route/inputs.sha1: $(call eco5_stage_db,connect) flow/eco_route.tcl $(ECO5_FLOW_FILES)
$(call eco5_stage_db,route): $(ECO5_FLOW_DIR)/route/inputs.sha1
	$(call run_eco5_stage,route,$(call eco5_stage_db,connect),ECO_TOUCHED=$(ECO5_FLOW_DIR)/connect/eco_touched_nets.txt,eco_route)

# the final checks and the netlist, by the release's own final stage, whose fill finds no free site
$(ECO5_FLOW_DIR)/final/inputs.sha1: $(call eco5_stage_db,route) flow/final.tcl $(ECO5_FLOW_FILES)
$(call eco5_stage_db,final): $(ECO5_FLOW_DIR)/final/inputs.sha1
	$(call run_eco5_stage,final,$(call eco5_stage_db,route),,final)

$(ECO5_FLOW_DIR)/final/$(TOP).def $(ECO5_FLOW_DIR)/final/$(TOP).v: $(call eco5_stage_db,final) ;

$(ECO5_FLOW_DIR)/final/$(TOP).gds: $(call eco5_stage_db,final) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO5_FLOW_DIR)/final/$(TOP).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) --allow-empty $(MACROS) \
	  --out $@.tmp > $(ECO5_FLOW_DIR)/final/gds.log 2>&1 || { tail -20 $(ECO5_FLOW_DIR)/final/gds.log; exit 1; }
	mv $@.tmp $@

# every mode at SS and FF, then each endpoint group against release 1.4
$(ECO5_FLOW_DIR)/timing/inputs.sha1: $(call eco5_stage_db,final) flow/eco_timing.tcl $(FLOW_COMMON)
$(ECO5_FLOW_DIR)/timing/timing.rpt: $(ECO5_FLOW_DIR)/timing/inputs.sha1
	$(call eco_timing,$(ECO5_FLOW_DIR))

# Each endpoint group's worst setup and hold on the release 1.4 and ECO 5 layouts, every mode at SS
# and FF, six sessions at a time.
define eco_groups
	rm -rf $(1) && mkdir -p $(1)
	for layout in $(2); do \
	  pids=""; for mode in $(ECO_TIMING_MODES); do for corner in slow fast; do \
	    ECO_TIMING_MODE=$$mode ECO_TIMING_CORNER=$$corner ECO_TIMING_DEF=$${layout#*=}/final/$(TOP).def SDC=constraints/$$mode.sdc \
	    FLOW_OUT=$(1) $(TIMER_EXE) -no_splash -exit -threads 1 flow/eco_groups.tcl \
	      > $(1)/$${layout%%=*}_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  test $$status -eq 0 || { echo "eco groups: a session failed on $${layout#*=}"; exit 1; }; \
	done
endef

$(ECO5_FLOW_DIR)/groups/inputs.sha1: $(ECO4_FLOW_DIR)/final/$(TOP).def $(ECO5_FLOW_DIR)/final/$(TOP).def flow/eco_groups.tcl $(FLOW_COMMON)
$(ECO5_FLOW_DIR)/groups/groups.rpt: $(ECO5_FLOW_DIR)/groups/inputs.sha1 scripts/timing_groups.py
	$(call eco_groups,$(ECO5_FLOW_DIR)/groups/sessions,release14=$(ECO4_FLOW_DIR) eco5=$(ECO5_FLOW_DIR))
	$(PYTHON_EXE) scripts/timing_groups.py --before $(ECO5_FLOW_DIR)/groups/sessions/release14_*.log \
	  --after $(ECO5_FLOW_DIR)/groups/sessions/eco5_*.log --names "release 1.4" "ECO 5" > $@.tmp
	cat $@.tmp
	mv $@.tmp $@

.PHONY: eco5 eco5-src eco5-synth eco5-bench
eco5: $(ECO5_FLOW_DIR)/final/$(TOP).gds $(ECO5_FLOW_DIR)/timing/timing.rpt $(ECO5_FLOW_DIR)/groups/groups.rpt $(ECO5_DIR)/design.json $(ECO5_SYNTH_DIR)/$(TOP).v
eco5-src: $(ECO5_DIR)/design.json
eco5-synth: $(ECO5_SYNTH_DIR)/$(TOP).v

# the copy's bench, in the simulator that sign-off uses
eco5-bench: $(ECO5_SRC)/applied
	BENCH_BUILD=$(abspath $(ECO5_DIR)/bench) bash $(ECO5_SRC)/tb/run.sh verilator

# sign-off of ECO 5, then the project's checks on its layout with sign-off's parasitics, the three
# times patched copy and ECO 1's scan chains, which no later ECO changes, then the bench's overrun,
# closing and rate-switch runs on the routed netlist
ECO5_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-eco5
eco5_check_vars = FLOW_DIR=$(ECO5_FLOW_DIR) CHECK_STAGE=final CHECK_DIR=$(ECO5_DIR)/checks \
  CHECK_CHAINS=$(ECO_FLOW_DIR)/place/scan_chains.tsv CHECK_FLOORPLAN=$(FLOW_DIR)/floorplan/$(TOP).def \
  CHECK_SOURCE=$(ECO5_SRC) RTL_FILES="$(ECO5_RTL_FILES)" \
  CHECK_SYNTH_NETLIST="$(SYNTH_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v" CHECK_NETLIST_CHANGES=$(ECO_FLOW_DIR)/netlist/eco_changes.tsv \
  CHECK_SPEF_SLOW=$(ECO5_SIGNOFF_DIR)/parasitics/SS.spef CHECK_SPEF_FAST=$(ECO5_SIGNOFF_DIR)/parasitics/FF.spef

.PHONY: signoff-eco5 checks-eco5 release-eco5 ci-eco5 eco5-equiv eco5-netlist-runs
signoff-eco5: eco5
	@status=0; \
	signoff run signoff/$(TOP)-eco5.toml $(SIGNOFF_ARGS) -j $(CI_JOBS) --out $(ECO5_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory checks-eco5 || status=1; \
	$(MAKE) --no-print-directory eco5-netlist-runs || status=1; \
	exit $$status

checks-eco5:
	$(MAKE) --no-print-directory checks $(eco5_check_vars)

# the patched bench's overrun and closing runs on the routed ECO 5 netlist, beside the
# rate-switch run that the checks make
eco5-netlist-runs:
	@status=0; \
	$(MAKE) --no-print-directory check-close-timeout $(eco5_check_vars) || status=1; \
	$(MAKE) --no-print-directory check-overrun $(eco5_check_vars) || status=1; \
	exit $$status

.PHONY: check-overrun
check-overrun: $(CHECK_DIR)/vt_aliases.v
	@mkdir -p $(STAGE_DIR)/overrun
	@printf '%s\n' +incdir+$(abspath $(CHECK_SOURCE)/tb) $(abspath $(BENCH_PACKAGES)) $(netlist_files) $(abspath $(CHECK_SOURCE)/tb/u3a_tb.sv) \
	  > $(STAGE_DIR)/overrun/files.f
	@status=0; timeout 1200 $(call SIMULATE_NETLIST,$(STAGE_DIR)/overrun/files.f,u3a_tb) \
	  +test=overrun +seed=1 +period_ns=0.8 > $(STAGE_DIR)/overrun/sim.log 2>&1 || status=$$?; \
	grep "^FIGURE" $(STAGE_DIR)/overrun/sim.log || true; \
	$(call sim_verdict,$(STAGE_DIR)/overrun/sim.log,BENCH PASS)

# release 1.5: ECO 5 signed off with the release bars, the checks and netlist runs on its layout,
# then the hand-off from the ECO 5 database with the manifest naming every ECO
release-eco5:
	@status=0; \
	$(MAKE) --no-print-directory signoff-eco5 SIGNOFF_ARGS="$(RELEASE_SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_STAGE=$(ECO5_FLOW_DIR)/final SIGNOFF_DIR=$(ECO5_SIGNOFF_DIR) \
	  HANDOFF_DIR=$(ECO5_DIR)/handoff \
	  HANDOFF_CHANGE="ECO 5 ($(ECO5_PATCH), metal only) on ECO 4 ($(ECO4_PATCH), metal only) on ECO 3 (spare cells) on ECO 2 (hold cells and thresholds) on ECO 1 ($(ECO_PATCH)) on release 1.0" \
	  || status=1; \
	$(MAKE) --no-print-directory check-abstract HANDOFF_DIR=$(ECO5_DIR)/handoff || status=1; \
	$(MAKE) --no-print-directory check-views HANDOFF_STAGE=$(ECO5_FLOW_DIR)/final SIGNOFF_DIR=$(ECO5_SIGNOFF_DIR) \
	  HANDOFF_DIR=$(ECO5_DIR)/handoff || status=1; \
	exit $$status

# the ECO 5 configuration's lock, design and bench, as CI runs them
ci-eco5: $(ECO5_DIR)/design.json
	signoff run signoff/$(TOP)-eco5.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/signoff/ci-eco5

# the routed ECO 5 netlist proved equal to the three times patched RTL in functional operation
eco5-equiv: $(ECO5_FLOW_DIR)/final/$(TOP).v $(ECO5_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory equiv EQUIV_NEEDS= EQUIV_NETLIST=$(ECO5_FLOW_DIR)/final/$(TOP).v \
	  EQUIV_SYNTH_DIR=$(ECO5_SYNTH_DIR) EQUIV_DIR=$(ECO5_DIR)/equiv RTL_FILES="$(ECO5_RTL_FILES)"

# the spare clusters and distances on the ECO 3 layout, then the figures after ECO 4 has used two
# spares and ECO 5 four more
spare-cells: $(ECO3_FLOW_DIR)/final/$(TOP).def $(ECO4_FLOW_DIR)/final/$(TOP).def $(ECO5_FLOW_DIR)/final/$(TOP).def
	$(spare_report) --def $(ECO3_FLOW_DIR)/final/$(TOP).def
	$(spare_report) --def $(ECO4_FLOW_DIR)/final/$(TOP).def --figures-only
	$(spare_report) --def $(ECO5_FLOW_DIR)/final/$(TOP).def --figures-only

# layout picture of the ECO 5 layout, drawn as the release's
doc/figures/$(TOP)_eco5_routed.png: $(call eco5_stage_db,final) flow/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(ECO5_FLOW_DIR)/final/$(TOP).def PICTURE_PNG=$(ECO5_FLOW_DIR)/final/picture.png \
	PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	$(PICTURE_EXE) -no_splash -exit flow/picture.tcl > $(ECO5_FLOW_DIR)/final/picture.log 2>&1 \
	  || { tail -20 $(ECO5_FLOW_DIR)/final/picture.log; exit 1; }
	convert $(ECO5_FLOW_DIR)/final/picture.png -colors 16 PNG8:$@

# The bench's overrun run alone, on the ECO 5 copy; the same case also runs in the credits run.
.PHONY: overrun-run
overrun-run: $(ECO5_SRC)/applied
	BENCH_BUILD=$(abspath $(ECO5_DIR)/bench_overrun) bash $(ECO5_SRC)/tb/run.sh verilator overrun

# the east ready and credit inputs' worst setup and hold on the ECO 5 layout, with sign-off's
# parasitics
.PHONY: port-slack-eco5
port-slack-eco5:
	$(MAKE) --no-print-directory port-slack $(eco5_check_vars) SLACK_PORTS="sw0_tx_ready sw1_tx_ready sw0_tx_credit sw1_tx_credit"
