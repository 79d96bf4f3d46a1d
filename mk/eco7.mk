# ECO 7: at merge depths of two and three the outbound aligner takes a chunk that writes no beat
# without the room rule, so the chunk that follows a close is taken when it arrives. The patch in
# eco/ is applied after those of ECO 1, ECO 4, ECO 5 and ECO 6 to a copy of rtl/, tb/ and model/
# under $(ECO7_DIR), which is synthesized as the release is. At the release's depth of six the
# aligner is that of ECO 6: the copy's synthesized netlist must equal ECO 6's, and the layout is
# ECO 6's final database as it stands, checked by its checksum and copied under $(ECO7_FLOW_DIR).
ECO7_DIR ?= $(BUILD)/eco7
ECO7_SRC := $(ECO7_DIR)/src
ECO7_PATCH := eco/eco7.patch
ECO7_SYNTH_DIR := $(ECO7_DIR)/synth
ECO7_FLOW_DIR := $(ECO7_DIR)/flow
ECO6_FINAL_DEF_SHA256 := eco/eco6_final_def.sha256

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

# The layout needs no change only while synthesis gives the copy exactly ECO 6's netlist, and the
# database is ECO 6's final one only while its DEF has the recorded checksum.
.PHONY: eco7-netlist eco7-layout
eco7-netlist: $(ECO7_SYNTH_DIR)/$(TOP).v $(ECO6_SYNTH_DIR)/$(TOP).v
	@cmp -s $(ECO7_SYNTH_DIR)/$(TOP).v $(ECO6_SYNTH_DIR)/$(TOP).v \
	  || { echo "eco7: the synthesized netlist differs from ECO 6's, so the layout needs a change"; \
	       diff $(ECO6_SYNTH_DIR)/$(TOP).v $(ECO7_SYNTH_DIR)/$(TOP).v | head -20; exit 1; }
	@echo "eco7: the synthesized netlist equals ECO 6's (sha256 $$(sha256sum < $(ECO7_SYNTH_DIR)/$(TOP).v | cut -c1-16)), so the layout is unchanged"

eco7-layout: eco7-netlist $(call eco6_stage_db,final) $(ECO6_FLOW_DIR)/final/$(TOP).gds
	@echo "$$(cat $(ECO6_FINAL_DEF_SHA256))  $(ECO6_FLOW_DIR)/final/$(TOP).def" | sha256sum --check --status \
	  || { echo "eco7: $(ECO6_FLOW_DIR)/final/$(TOP).def is not the final DEF of ECO 6"; sha256sum $(ECO6_FLOW_DIR)/final/$(TOP).def; exit 1; }
	@echo "eco7: the layout is the final DEF of ECO 6 ($$(cat $(ECO6_FINAL_DEF_SHA256)))"
	mkdir -p $(ECO7_FLOW_DIR)/final
	cp -p $(foreach file,$(TOP).odb $(TOP).def $(TOP).v $(TOP).gds hold_buffers.tsv,$(ECO6_FLOW_DIR)/final/$(file)) \
	  $(ECO7_FLOW_DIR)/final/

.PHONY: eco7 eco7-src eco7-synth eco7-bench
eco7: eco7-layout $(ECO7_DIR)/design.json
eco7-src: $(ECO7_DIR)/design.json
eco7-synth: $(ECO7_SYNTH_DIR)/$(TOP).v

# the copy's bench, in the simulator that sign-off uses
eco7-bench: $(ECO7_SRC)/applied
	BENCH_BUILD=$(abspath $(ECO7_DIR)/bench) bash $(ECO7_SRC)/tb/run.sh verilator

# sign-off of ECO 7 on ECO 6's layout, then the project's checks on it with sign-off's parasitics,
# the five times patched copy and ECO 1's scan chains, then the netlist runs of the copy's bench
ECO7_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-eco7
eco7_check_vars = FLOW_DIR=$(ECO7_FLOW_DIR) CHECK_STAGE=final CHECK_DIR=$(ECO7_DIR)/checks \
  CHECK_CHAINS=$(ECO_FLOW_DIR)/place/scan_chains.tsv CHECK_FLOORPLAN=$(FLOW_DIR)/floorplan/$(TOP).def \
  CHECK_SOURCE=$(ECO7_SRC) RTL_FILES="$(ECO7_RTL_FILES)" \
  CHECK_SYNTH_NETLIST="$(SYNTH_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v" CHECK_NETLIST_CHANGES=$(ECO_FLOW_DIR)/netlist/eco_changes.tsv \
  CHECK_SPEF_SLOW=$(ECO7_SIGNOFF_DIR)/parasitics/SS.spef CHECK_SPEF_FAST=$(ECO7_SIGNOFF_DIR)/parasitics/FF.spef

.PHONY: signoff-eco7 checks-eco7 release-eco7 ci-eco7 eco7-equiv eco7-netlist-runs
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
# then the hand-off from the copy of the ECO 6 database with the manifest naming every ECO
release-eco7:
	@status=0; \
	$(MAKE) --no-print-directory signoff-eco7 SIGNOFF_ARGS="$(RELEASE_SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_STAGE=$(ECO7_FLOW_DIR)/final SIGNOFF_DIR=$(ECO7_SIGNOFF_DIR) \
	  HANDOFF_DIR=$(ECO7_DIR)/handoff \
	  HANDOFF_CHANGE="ECO 7 ($(ECO7_PATCH), RTL at merge depths 2 and 3, layout unchanged) on ECO 6 ($(ECO6_PATCH), metal only) on ECO 5 ($(ECO5_PATCH), metal only) on ECO 4 ($(ECO4_PATCH), metal only) on ECO 3 (spare cells) on ECO 2 (hold cells and thresholds) on ECO 1 ($(ECO_PATCH)) on release 1.0" \
	  || status=1; \
	$(MAKE) --no-print-directory check-abstract HANDOFF_DIR=$(ECO7_DIR)/handoff || status=1; \
	$(MAKE) --no-print-directory check-views HANDOFF_STAGE=$(ECO7_FLOW_DIR)/final SIGNOFF_DIR=$(ECO7_SIGNOFF_DIR) \
	  HANDOFF_DIR=$(ECO7_DIR)/handoff || status=1; \
	exit $$status

# the ECO 7 configuration's lock, design and bench, as CI runs them
ci-eco7: $(ECO7_DIR)/design.json
	signoff run signoff/$(TOP)-eco7.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/signoff/ci-eco7

# the routed netlist, ECO 6's, proved equal to the five times patched RTL in functional operation
eco7-equiv: eco7-layout $(ECO7_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory equiv EQUIV_NEEDS= EQUIV_NETLIST=$(ECO7_FLOW_DIR)/final/$(TOP).v \
	  EQUIV_SYNTH_DIR=$(ECO7_SYNTH_DIR) EQUIV_DIR=$(ECO7_DIR)/equiv RTL_FILES="$(ECO7_RTL_FILES)"

# the outbound path's bench at merge depths of two, three and six, and the outbound aligner's own
# bench at two, three and six entries, on the ECO 7 copy, in the simulator that sign-off uses
.PHONY: eco7-depths eco7-follow-depth6
eco7-depths: $(ECO7_SRC)/applied
	$(MAKE) --no-print-directory -f $(ECO7_SRC)/tb/unit/ob_path.mk ob-path-depth2-verilator ob-path-close-verilator \
	  ob-aligner-verilator BUILD=$(abspath $(ECO7_DIR)/unit)

# A one-word packet one cycle behind a spilling fourth end that is the tail of a full chunk still
# waits a cycle at the layout's depth of six, so this run fails there (a miss of the pending list).
eco7-follow-depth6: $(ECO7_SRC)/applied
	$(MAKE) --no-print-directory -f $(ECO7_SRC)/tb/unit/ob_path.mk ob-path-follow-verilator OB_PATH_FOLLOW_ALONE=6 \
	  BUILD=$(abspath $(ECO7_DIR)/unit)
