# ECO 1 on the routed layout of release 1.0
# The released RTL, bench and flow stay as they are and rebuild the release 1.0 database under
# $(FLOW_DIR). The patch in eco/ is applied to a copy of rtl/, tb/ and model/ under $(ECO_DIR),
# which is synthesized as the release is, and the ECO stages change the release database into the
# ECO layout under $(ECO_FLOW_DIR), a database after each stage.
ECO ?= eco1
ECO_DIR ?= $(BUILD)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/$(ECO).patch
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_RELEASE_DEF_SHA256 := eco/release10_final_def.sha256
SCAN_SHIFT_SDC := constraints/scan_shift.sdc
ECO_FLOW_FILES := flow/common.tcl flow/settings.tcl flow/eco_settings.tcl $(FLOW_TOOL_FILES) $(ECO_TOOL_FILES) $(sort $(wildcard constraints/*.sdc))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/run.sh tb/*/*.sv tb/*/*.f tb/*/Makefile tb/*/*.mk tb/*/*.sh model/*.sv model/*/*))

# the patched copy, made again whenever the patch or a copied file changes
$(ECO_DIR)/src_inputs/inputs.sha1: $(ECO_PATCH) $(ECO_COPIED)
$(ECO_SRC)/applied: $(ECO_DIR)/src_inputs/inputs.sha1
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# The copy's design description names the copy's RTL, bench and model; the rest is the project's.
$(ECO_DIR)/design.json: $(ECO_SRC)/applied design.json
	$(PYTHON_EXE) -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; \
	  design = json.load(open("design.json")); \
	  moved = lambda path: prefix + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

ECO_RTL_FILES = $(ECO_SRC)/rtl/u3a_pkg.sv $(filter-out %_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))

# the patched netlist, synthesized as the release's, by make called again with the copy's RTL
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
endif

# The ECO starts from the release 1.0 database as make rebuilds it from this checkout, and only
# if its final DEF is the one of release 1.0.
.PHONY: eco-start
eco-start: $(FLOW_DIR)/final/$(TOP).odb
	@echo "$$(cat $(ECO_RELEASE_DEF_SHA256))  $(FLOW_DIR)/final/$(TOP).def" | sha256sum --check --status \
	  || { echo "eco: $(FLOW_DIR)/final/$(TOP).def is not the final DEF of release 1.0"; sha256sum $(FLOW_DIR)/final/$(TOP).def; exit 1; }
	@echo "eco: the start is the final DEF of release 1.0 ($$(cat $(ECO_RELEASE_DEF_SHA256)))"

eco_stage_db = $(ECO_FLOW_DIR)/$(1)/$(TOP).odb
eco_env = FLOW_OUT=$(ECO_FLOW_DIR)/$(1) SDC="$(SDC_MAIN)" ECO_CHAINS=$(FLOW_DIR)/cts/scan_chains.tsv

define run_eco_stage
	mkdir -p $(ECO_FLOW_DIR)/$(1)
	$(eco_env) FLOW_IN=$(2) $(3) $(OPENROAD_EXE) $(OPENROAD_ARGS) flow/$(4).tcl \
	  > $(ECO_FLOW_DIR)/$(1)/$(4).log 2>&1 || { tail -40 $(ECO_FLOW_DIR)/$(1)/$(4).log; exit 1; }
endef

# the patched netlist in the released scan form
$(ECO_FLOW_DIR)/target/inputs.sha1: $(call stage_db,final) $(FLOW_DIR)/cts/scan_chains.tsv $(ECO_SYNTH_DIR)/$(TOP).v \
  flow/eco_masters.tcl flow/eco_target.tcl $(ECO_FLOW_FILES)
$(call eco_stage_db,target): $(ECO_FLOW_DIR)/target/inputs.sha1
	$(MAKE) --no-print-directory eco-start
	$(call run_eco_stage,target,$(call stage_db,final),,eco_masters)
	$(call run_eco_stage,target,,ECO_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v ECO_MASTERS=$(ECO_FLOW_DIR)/target/released_masters.tsv,eco_target)
	mv $(ECO_FLOW_DIR)/target/target.odb $@

# the release database takes on the patched netlist
$(ECO_FLOW_DIR)/netlist/inputs.sha1: $(call stage_db,final) $(call eco_stage_db,target) flow/eco_netlist.tcl $(ECO_FLOW_FILES)
$(call eco_stage_db,netlist): $(ECO_FLOW_DIR)/netlist/inputs.sha1
	$(call run_eco_stage,netlist,$(call stage_db,final),ECO_TARGET=$(call eco_stage_db,target),eco_netlist)

$(ECO_FLOW_DIR)/place/inputs.sha1: $(call eco_stage_db,netlist) flow/eco_place.tcl $(ECO_FLOW_FILES)
$(call eco_stage_db,place): $(ECO_FLOW_DIR)/place/inputs.sha1
	$(call run_eco_stage,place,$(call eco_stage_db,netlist),,eco_place)

# limits of the new nets before routing
$(ECO_FLOW_DIR)/repair/inputs.sha1: $(call eco_stage_db,place) flow/eco_repair.tcl $(ECO_FLOW_FILES)
$(call eco_stage_db,repair): $(ECO_FLOW_DIR)/repair/inputs.sha1
	$(call run_eco_stage,repair,$(call eco_stage_db,place),ECO_REPAIR=design,eco_repair)

# the changed nets routed again
ECO_TOUCHED := $(foreach stage,place repair,$(ECO_FLOW_DIR)/$(stage)/eco_touched_nets.txt)
$(ECO_FLOW_DIR)/route/inputs.sha1: $(call eco_stage_db,repair) flow/eco_route.tcl $(ECO_FLOW_FILES)
$(call eco_stage_db,route): $(ECO_FLOW_DIR)/route/inputs.sha1
	$(call run_eco_stage,route,$(call eco_stage_db,repair),ECO_TOUCHED="$(ECO_TOUCHED)",eco_route)

# setup and hold on the routed layout, then hold in scan shift, each in a session of its own
$(ECO_FLOW_DIR)/repair_routed/inputs.sha1: $(call eco_stage_db,route) flow/eco_repair.tcl $(ECO_FLOW_FILES)
$(call eco_stage_db,repair_routed): $(ECO_FLOW_DIR)/repair_routed/inputs.sha1
	$(call run_eco_stage,repair_routed,$(call eco_stage_db,route),ECO_REPAIR=routed,eco_repair)

$(ECO_FLOW_DIR)/repair_scan/inputs.sha1: $(call eco_stage_db,repair_routed) flow/eco_repair.tcl $(ECO_FLOW_FILES)
$(call eco_stage_db,repair_scan): $(ECO_FLOW_DIR)/repair_scan/inputs.sha1
	$(call run_eco_stage,repair_scan,$(call eco_stage_db,repair_routed),ECO_REPAIR=scan SDC=$(SCAN_SHIFT_SDC),eco_repair)

# fill and the final checks, by the release's own final stage
$(ECO_FLOW_DIR)/final/inputs.sha1: $(call eco_stage_db,repair_scan) flow/final.tcl $(ECO_FLOW_FILES)
$(call eco_stage_db,final): $(ECO_FLOW_DIR)/final/inputs.sha1
	$(call run_eco_stage,final,$(call eco_stage_db,repair_scan),,final)

$(ECO_FLOW_DIR)/final/$(TOP).def $(ECO_FLOW_DIR)/final/$(TOP).v: $(call eco_stage_db,final) ;

$(ECO_FLOW_DIR)/final/$(TOP).gds: $(call eco_stage_db,final) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_FLOW_DIR)/final/$(TOP).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) --allow-empty $(MACROS) \
	  --out $@.tmp > $(ECO_FLOW_DIR)/final/gds.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/final/gds.log; exit 1; }
	mv $@.tmp $@

.PHONY: $(ECO) eco-src eco-synth
$(ECO): $(ECO_FLOW_DIR)/final/$(TOP).gds $(ECO_DIR)/design.json
eco-src: $(ECO_DIR)/design.json
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# the copy's bench, in the simulator that sign-off uses
.PHONY: eco-bench
eco-bench: $(ECO_SRC)/applied
	BENCH_BUILD=$(abspath $(ECO_DIR)/bench) bash $(ECO_SRC)/tb/run.sh verilator

# sign-off of the ECO layout with its own configuration, then the project's checks on it with
# sign-off's parasitics, the patched copy's bench and the ECO's scan chains
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-$(ECO)
eco_check_vars = FLOW_DIR=$(ECO_FLOW_DIR) CHECK_STAGE=final CHECK_DIR=$(ECO_DIR)/checks \
  CHECK_CHAINS=$(ECO_FLOW_DIR)/place/scan_chains.tsv CHECK_FLOORPLAN=$(FLOW_DIR)/floorplan/$(TOP).def \
  CHECK_SOURCE=$(ECO_SRC) RTL_FILES="$(ECO_RTL_FILES)" \
  CHECK_SYNTH_NETLIST="$(SYNTH_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v" CHECK_NETLIST_CHANGES=$(ECO_FLOW_DIR)/netlist/eco_changes.tsv \
  CHECK_SPEF_SLOW=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef CHECK_SPEF_FAST=$(ECO_SIGNOFF_DIR)/parasitics/FF.spef

.PHONY: signoff-eco release-eco checks-eco
signoff-eco: $(ECO)
	@status=0; \
	signoff run signoff/$(TOP)-$(ECO).toml $(SIGNOFF_ARGS) -j $(CI_JOBS) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	exit $$status

checks-eco:
	$(MAKE) --no-print-directory checks $(eco_check_vars)

# release 1.1: the ECO signed off with the release bars, its checks, then the hand-off from the
# ECO database with the manifest naming the ECO. While items are open the release bars cannot
# pass, and RELEASE_SIGNOFF_ARGS=--record runs sign-off without them and records its figures.
RELEASE_SIGNOFF_ARGS ?= --release
release-eco:
	@status=0; \
	$(MAKE) --no-print-directory signoff-eco SIGNOFF_ARGS="$(RELEASE_SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_STAGE=$(ECO_FLOW_DIR)/final SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
	  HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_CHANGE="ECO 1 ($(ECO_PATCH)) on release 1.0" || status=1; \
	$(MAKE) --no-print-directory check-abstract HANDOFF_DIR=$(ECO_DIR)/handoff || status=1; \
	$(MAKE) --no-print-directory check-views HANDOFF_STAGE=$(ECO_FLOW_DIR)/final SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
	  HANDOFF_DIR=$(ECO_DIR)/handoff || status=1; \
	exit $$status

# the ECO configuration's lock, design and bench, as CI runs them
.PHONY: ci-eco
ci-eco: $(ECO_DIR)/design.json
	signoff run signoff/$(TOP)-$(ECO).toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/signoff/ci-$(ECO)

# the routed ECO netlist proved equal to the patched RTL in functional operation, as CI proves
# the released flow's placed netlist
.PHONY: eco-equiv
eco-equiv: $(ECO_FLOW_DIR)/final/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory equiv EQUIV_NEEDS= EQUIV_NETLIST=$(ECO_FLOW_DIR)/final/$(TOP).v \
	  EQUIV_SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(ECO_DIR)/equiv RTL_FILES="$(ECO_RTL_FILES)"

# layout picture of the ECO layout, drawn as the release's
doc/figures/$(TOP)_$(ECO)_routed.png: $(call eco_stage_db,final) flow/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(ECO_FLOW_DIR)/final/$(TOP).def PICTURE_PNG=$(ECO_FLOW_DIR)/final/picture.png \
	PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	$(PICTURE_EXE) -no_splash -exit flow/picture.tcl > $(ECO_FLOW_DIR)/final/picture.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/final/picture.log; exit 1; }
	convert $(ECO_FLOW_DIR)/final/picture.png -colors 16 PNG8:$@

# clock arrivals by leaf on the ECO layout, with sign-off's parasitics, or estimates from a stage
.PHONY: clock-leaves-eco port-slack-eco
clock-leaves-eco:
	$(MAKE) --no-print-directory clock-leaves $(eco_check_vars)

# the ready pins' worst setup and hold on the ECO layout
port-slack-eco:
	$(MAKE) --no-print-directory port-slack $(eco_check_vars)
