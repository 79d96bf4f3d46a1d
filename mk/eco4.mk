# ECO 4: the close timeout by rate, in metal only, on the spare cells of ECO 3
# The patch in eco/ is applied after ECO 1's to a copy of rtl/, tb/ and model/ under $(ECO4_DIR),
# which is synthesized as the release is. The ECO stages change only connections and wires of
# ECO 3's final database, and write the layout under $(ECO4_FLOW_DIR), a database after each stage.
ECO4_DIR ?= $(BUILD)/eco4
ECO4_SRC := $(ECO4_DIR)/src
ECO4_PATCH := eco/eco4.patch
ECO4_SYNTH_DIR := $(ECO4_DIR)/synth
ECO4_FLOW_DIR := $(ECO4_DIR)/flow
ECO3_FINAL_DEF_SHA256 := eco/eco3_final_def.sha256
ECO4_FLOW_FILES := flow/common.tcl flow/settings.tcl $(sort $(wildcard constraints/*.sdc))
eco4_stage_db = $(ECO4_FLOW_DIR)/$(1)/$(TOP).odb

# the twice-patched copy
$(ECO4_DIR)/src_inputs/inputs.sha1: $(ECO_PATCH) $(ECO4_PATCH) $(ECO_COPIED)
$(ECO4_SRC)/applied: $(ECO4_DIR)/src_inputs/inputs.sha1
	rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)
	cp -r rtl tb model $(ECO4_SRC)/
	patch -s -d $(ECO4_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -s -d $(ECO4_SRC) -p1 --no-backup-if-mismatch < $(ECO4_PATCH)
	touch $@

# the copy's design description
$(ECO4_DIR)/design.json: $(ECO4_SRC)/applied design.json
	$(PYTHON_EXE) -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; \
	  design = json.load(open("design.json")); \
	  moved = lambda path: prefix + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO4_SRC) $@

ECO4_RTL_FILES = $(ECO4_SRC)/rtl/u3a_pkg.sv $(filter-out %_pkg.sv,$(patsubst rtl/%,$(ECO4_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))

ifneq ($(SYNTH_DIR),$(ECO4_SYNTH_DIR))
$(ECO4_SYNTH_DIR)/$(TOP).v: $(ECO4_SRC)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO4_SYNTH_DIR) RTL_FILES="$(ECO4_RTL_FILES)"
endif

define run_eco4_stage
	mkdir -p $(ECO4_FLOW_DIR)/$(1)
	FLOW_OUT=$(ECO4_FLOW_DIR)/$(1) SDC="$(SDC_MAIN)" FLOW_IN=$(2) $(3) $(OPENROAD_EXE) $(OPENROAD_ARGS) flow/$(4).tcl \
	  > $(ECO4_FLOW_DIR)/$(1)/$(4).log 2>&1 || { tail -40 $(ECO4_FLOW_DIR)/$(1)/$(4).log; exit 1; }
endef

# ECO 4 starts only from the final DEF of ECO 3
.PHONY: eco4-start
eco4-start: $(call eco3_stage_db,final)
	@echo "$$(cat $(ECO3_FINAL_DEF_SHA256))  $(ECO3_FLOW_DIR)/final/$(TOP).def" | sha256sum --check --status \
	  || { echo "eco4: $(ECO3_FLOW_DIR)/final/$(TOP).def is not the final DEF of ECO 3"; sha256sum $(ECO3_FLOW_DIR)/final/$(TOP).def; exit 1; }
	@echo "eco4: the start is the final DEF of ECO 3 ($$(cat $(ECO3_FINAL_DEF_SHA256)))"

# the spares connected
$(ECO4_FLOW_DIR)/connect/inputs.sha1: $(call eco3_stage_db,final) flow/eco4_connect.tcl $(ECO4_FLOW_FILES)
$(call eco4_stage_db,connect): $(ECO4_FLOW_DIR)/connect/inputs.sha1
	$(MAKE) --no-print-directory eco4-start
	$(call run_eco4_stage,connect,$(call eco3_stage_db,final),,eco4_connect)

# the changed nets routed, by ECO 1's routing stage
$(ECO4_FLOW_DIR)/route/inputs.sha1: $(call eco4_stage_db,connect) flow/eco_route.tcl $(ECO4_FLOW_FILES)
$(call eco4_stage_db,route): $(ECO4_FLOW_DIR)/route/inputs.sha1
	$(call run_eco4_stage,route,$(call eco4_stage_db,connect),ECO_TOUCHED=$(ECO4_FLOW_DIR)/connect/eco_touched_nets.txt,eco_route)

# the final checks and the netlist, by the release's own final stage, whose fill finds no free site
$(ECO4_FLOW_DIR)/final/inputs.sha1: $(call eco4_stage_db,route) flow/final.tcl $(ECO4_FLOW_FILES)
$(call eco4_stage_db,final): $(ECO4_FLOW_DIR)/final/inputs.sha1
	$(call run_eco4_stage,final,$(call eco4_stage_db,route),,final)

$(ECO4_FLOW_DIR)/final/$(TOP).def $(ECO4_FLOW_DIR)/final/$(TOP).v: $(call eco4_stage_db,final) ;

$(ECO4_FLOW_DIR)/final/$(TOP).gds: $(call eco4_stage_db,final) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO4_FLOW_DIR)/final/$(TOP).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) --allow-empty $(MACROS) \
	  --out $@.tmp > $(ECO4_FLOW_DIR)/final/gds.log 2>&1 || { tail -20 $(ECO4_FLOW_DIR)/final/gds.log; exit 1; }
	mv $@.tmp $@

$(ECO4_FLOW_DIR)/timing/inputs.sha1: $(call eco4_stage_db,final) flow/eco_timing.tcl $(FLOW_COMMON)
$(ECO4_FLOW_DIR)/timing/timing.rpt: $(ECO4_FLOW_DIR)/timing/inputs.sha1
	$(call eco_timing,$(ECO4_FLOW_DIR))

.PHONY: eco4 eco4-src eco4-synth eco4-bench
eco4: $(ECO4_FLOW_DIR)/final/$(TOP).gds $(ECO4_FLOW_DIR)/timing/timing.rpt $(ECO4_DIR)/design.json $(ECO4_SYNTH_DIR)/$(TOP).v
eco4-src: $(ECO4_DIR)/design.json
eco4-synth: $(ECO4_SYNTH_DIR)/$(TOP).v

# the copy's bench, in the simulator that sign-off uses
eco4-bench: $(ECO4_SRC)/applied
	BENCH_BUILD=$(abspath $(ECO4_DIR)/bench) bash $(ECO4_SRC)/tb/run.sh verilator

# sign-off of ECO 3 and of ECO 4, then the project's checks on the ECO 4 layout with sign-off's
# parasitics, the twice-patched copy and ECO 1's scan chains, which neither ECO changes
ECO3_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-eco3
ECO4_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-eco4
eco4_check_vars = FLOW_DIR=$(ECO4_FLOW_DIR) CHECK_STAGE=final CHECK_DIR=$(ECO4_DIR)/checks \
  CHECK_CHAINS=$(ECO_FLOW_DIR)/place/scan_chains.tsv CHECK_FLOORPLAN=$(FLOW_DIR)/floorplan/$(TOP).def \
  CHECK_SOURCE=$(ECO4_SRC) RTL_FILES="$(ECO4_RTL_FILES)" \
  CHECK_SYNTH_NETLIST="$(SYNTH_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v" CHECK_NETLIST_CHANGES=$(ECO_FLOW_DIR)/netlist/eco_changes.tsv \
  CHECK_SPEF_SLOW=$(ECO4_SIGNOFF_DIR)/parasitics/SS.spef CHECK_SPEF_FAST=$(ECO4_SIGNOFF_DIR)/parasitics/FF.spef

.PHONY: signoff-eco3 signoff-eco4 checks-eco4 release-eco4 ci-eco4 eco4-equiv spare-cells
signoff-eco3: eco3
	signoff run signoff/$(TOP)-eco3.toml $(SIGNOFF_ARGS) -j $(CI_JOBS) --out $(ECO3_SIGNOFF_DIR)

signoff-eco4: eco4
	@status=0; \
	signoff run signoff/$(TOP)-eco4.toml $(SIGNOFF_ARGS) -j $(CI_JOBS) --out $(ECO4_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory checks-eco4 || status=1; \
	$(MAKE) --no-print-directory eco4-timeout-netlist || status=1; \
	exit $$status

checks-eco4:
	$(MAKE) --no-print-directory checks $(eco4_check_vars)

# the patched bench's close-timeout run on the routed ECO 4 netlist, as the rate-switch check
.PHONY: eco4-timeout-netlist check-close-timeout
eco4-timeout-netlist:
	$(MAKE) --no-print-directory check-close-timeout $(eco4_check_vars)

check-close-timeout: $(CHECK_DIR)/vt_aliases.v
	@mkdir -p $(STAGE_DIR)/close_timeout
	@printf '%s\n' +incdir+$(abspath $(CHECK_SOURCE)/tb) $(abspath $(BENCH_PACKAGES)) $(netlist_files) $(abspath $(CHECK_SOURCE)/tb/u3a_tb.sv) \
	  > $(STAGE_DIR)/close_timeout/files.f
	@status=0; timeout 1200 $(call SIMULATE_NETLIST,$(STAGE_DIR)/close_timeout/files.f,u3a_tb) \
	  +test=close_timeout +seed=1 +period_ns=0.8 > $(STAGE_DIR)/close_timeout/sim.log 2>&1 || status=$$?; \
	grep "^FIGURE" $(STAGE_DIR)/close_timeout/sim.log || true; \
	$(call sim_verdict,$(STAGE_DIR)/close_timeout/sim.log,BENCH PASS)

# release 1.4: ECO 3 signed off, ECO 4 signed off with the release bars, the checks on the ECO 4
# layout, then the hand-off from the ECO 4 database with the manifest naming every ECO
release-eco4:
	@status=0; \
	$(MAKE) --no-print-directory signoff-eco3 || status=1; \
	$(MAKE) --no-print-directory signoff-eco4 SIGNOFF_ARGS="$(RELEASE_SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_STAGE=$(ECO4_FLOW_DIR)/final SIGNOFF_DIR=$(ECO4_SIGNOFF_DIR) \
	  HANDOFF_DIR=$(ECO4_DIR)/handoff \
	  HANDOFF_CHANGE="ECO 4 ($(ECO4_PATCH), metal only) on ECO 3 (spare cells) on ECO 2 (hold cells and thresholds) on ECO 1 ($(ECO_PATCH)) on release 1.0" \
	  || status=1; \
	$(MAKE) --no-print-directory check-abstract HANDOFF_DIR=$(ECO4_DIR)/handoff || status=1; \
	$(MAKE) --no-print-directory check-views HANDOFF_STAGE=$(ECO4_FLOW_DIR)/final SIGNOFF_DIR=$(ECO4_SIGNOFF_DIR) \
	  HANDOFF_DIR=$(ECO4_DIR)/handoff || status=1; \
	exit $$status

# the ECO 4 configuration's lock, design and bench, as CI runs them
ci-eco4: $(ECO4_DIR)/design.json
	signoff run signoff/$(TOP)-eco4.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/signoff/ci-eco4

# the routed ECO 4 netlist proved equal to the twice-patched RTL in functional operation
eco4-equiv: $(ECO4_FLOW_DIR)/final/$(TOP).v $(ECO4_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory equiv EQUIV_NEEDS= EQUIV_NETLIST=$(ECO4_FLOW_DIR)/final/$(TOP).v \
	  EQUIV_SYNTH_DIR=$(ECO4_SYNTH_DIR) EQUIV_DIR=$(ECO4_DIR)/equiv RTL_FILES="$(ECO4_RTL_FILES)"

# The clusters and the distance from the standard cells to the nearest free spare of each kind,
# judged on the ECO 3 layout, and the same figures after ECO 4 and ECO 5 (eco5.mk) have used spares.
SPARE_DISTANCE_UM ?= 60
SPARE_DISTANCE_BAND_UM ?= 25
SPARE_FLOP_DISTANCE_UM ?= 80
SPARE_FLOP_DISTANCE_BAND_UM ?= 45
spare_report = $(PYTHON_EXE) scripts/spare_cells.py --list $(ECO3_FLOW_DIR)/spares/spare_cells.tsv \
  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --row-macro fakeram_256x64 \
  --max-distance $(SPARE_DISTANCE_UM) --max-distance-band $(SPARE_DISTANCE_BAND_UM) \
  --flop-limits $(SPARE_FLOP_DISTANCE_BAND_UM) $(SPARE_FLOP_DISTANCE_UM)

# layout picture of the ECO 4 layout, drawn as the release's
doc/figures/$(TOP)_eco4_routed.png: $(call eco4_stage_db,final) flow/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(ECO4_FLOW_DIR)/final/$(TOP).def PICTURE_PNG=$(ECO4_FLOW_DIR)/final/picture.png \
	PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	$(PICTURE_EXE) -no_splash -exit flow/picture.tcl > $(ECO4_FLOW_DIR)/final/picture.log 2>&1 \
	  || { tail -20 $(ECO4_FLOW_DIR)/final/picture.log; exit 1; }
	convert $(ECO4_FLOW_DIR)/final/picture.png -colors 16 PNG8:$@

# The bench's overrun run on the ECO 4 copy, taken by name only: it fails there as on the released
# RTL, which ECO 5 corrects.
.PHONY: overrun-run-eco4
overrun-run-eco4: $(ECO4_SRC)/applied
	BENCH_BUILD=$(abspath $(ECO4_DIR)/bench_overrun) bash $(ECO4_SRC)/tb/run.sh verilator overrun

# the spare clusters over the ECO 4 layout, for the specification
doc/figures/$(TOP)_spare_clusters.png: $(ECO4_FLOW_DIR)/final/$(TOP).def flow/spare_figure.py
	mkdir -p doc/figures
	$(PYTHON_EXE) flow/spare_figure.py --def $< --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --width $(PICTURE_WIDTH) --out $(ECO4_FLOW_DIR)/final/spare_clusters.svg
	convert $(ECO4_FLOW_DIR)/final/spare_clusters.svg -colors 16 PNG8:$@
