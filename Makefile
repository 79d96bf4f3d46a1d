TOP := u3a
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_UNIT_DIR ?= $(SYNTH_DIR)_by_unit
FLOW_DIR ?= $(BUILD)/flow
THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SDC_FUNC ?= constraints/func_gen2x2.sdc constraints/func_gen2x1.sdc

comma := ,

.DEFAULT_GOAL := ci-flow

# kit views
VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACROS := fakeram_256x64 fakeram7_64x28
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
LIBS_SLOW := $(call corner_libs,SS) $(MACRO_LIBS)
LIBS_FAST := $(call corner_libs,FF) $(MACRO_LIBS)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
SC_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

# the kit's flow bars the smallest cells to ease routing
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7*
PICTURE_WIDTH ?= 1000

include tools/tools.mk

.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

.PHONY: cells-by-unit
cells-by-unit: $(SYNTH_UNIT_DIR)/cells_by_unit.txt $(SYNTH_DIR)/$(TOP).v
	cp $< $(SYNTH_DIR)/cells_by_unit.txt
	cat $(SYNTH_DIR)/cells_by_unit.txt

# layout
SDC_MAIN ?= $(firstword $(SDC_FUNC))
DONT_USE := $(DONT_USE_CELLS) DFFHQx4_*
export TOP TECH_LEF SC_LEFS MACRO_LEFS LIBS_SLOW LIBS_FAST PLATFORM_DIR THREADS DONT_USE

define run_stage
	mkdir -p $(FLOW_DIR)/$(1)
	FLOW_IN=$(2) FLOW_OUT=$(FLOW_DIR)/$(1) NETLIST=$(SYNTH_DIR)/$(TOP).v SDC="$(SDC_MAIN)" \
	$(OPENROAD_EXE) $(OPENROAD_ARGS) flow/$(1).tcl > $(FLOW_DIR)/$(1)/$(1).log 2>&1 \
	  || { tail -40 $(FLOW_DIR)/$(1)/$(1).log; exit 1; }
endef

# A stage reruns when the content of its inputs changes, not their dates. Each stage depends on
# a stamp that holds the hashes of its inputs, and the stamp is rewritten only when one differs.
# Its recipe also runs under make -n, so that a dry run lists only the stages that would run.
%/inputs.sha1: FORCE
	+@sha1sum $(filter-out FORCE,$^) | cmp -s - $@ || { mkdir -p $(@D) && sha1sum $(filter-out FORCE,$^) > $@; }

.PHONY: FORCE
FORCE:

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_TOOL_FILES) $(sort $(wildcard constraints/*.sdc))
stage_db = $(FLOW_DIR)/$(1)/$(TOP).odb

$(FLOW_DIR)/floorplan/inputs.sha1: $(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl $(FLOW_COMMON)
$(call stage_db,floorplan): $(FLOW_DIR)/floorplan/inputs.sha1
	$(call run_stage,floorplan,)

# each later stage starts from the database of the one before
define next_stage
$(FLOW_DIR)/$(2)/inputs.sha1: $(call stage_db,$(1)) flow/$(2).tcl $(FLOW_COMMON)
$(call stage_db,$(2)): $(FLOW_DIR)/$(2)/inputs.sha1
	$$(call run_stage,$(2),$(call stage_db,$(1)))
endef
$(eval $(call next_stage,floorplan,pins))
$(eval $(call next_stage,pins,pdn))
$(eval $(call next_stage,pdn,scan_swap))
$(eval $(call next_stage,scan_swap,seed_place))
$(eval $(call next_stage,seed_place,scan_stitch))
$(eval $(call next_stage,scan_stitch,place))
$(eval $(call next_stage,place,cts))
$(eval $(call next_stage,cts,scan_hold))
$(eval $(call next_stage,scan_hold,global_route))
$(eval $(call next_stage,global_route,detailed_route))
$(eval $(call next_stage,detailed_route,final))
$(eval $(call next_stage,final,eco))

# every stage writes its DEF beside its database
$(FLOW_DIR)/%/$(TOP).def: $(FLOW_DIR)/%/$(TOP).odb ;

.PHONY: floorplan place cts scan_hold global_route detailed_route final eco
floorplan place cts scan_hold global_route detailed_route final eco: %: $(FLOW_DIR)/%/$(TOP).odb

# timing of each functional mode and a quick global route of the placed design
MODES := $(basename $(notdir $(SDC_FUNC)))

$(FLOW_DIR)/report/timing_%.txt: $(FLOW_DIR)/place/$(TOP).odb flow/place_report.tcl $(SDC_FUNC) $(FLOW_COMMON)
	mkdir -p $(FLOW_DIR)/report
	FLOW_IN=$< FLOW_OUT=$(FLOW_DIR)/report SDC="$(filter %/$*.sdc,$(SDC_FUNC))" \
	$(OPENROAD_EXE) $(OPENROAD_ARGS) flow/place_report.tcl > $(FLOW_DIR)/report/timing_$*.log 2>&1 \
	  || { tail -40 $(FLOW_DIR)/report/timing_$*.log; exit 1; }
	cat $@

$(FLOW_DIR)/route_estimate/congestion.log: $(FLOW_DIR)/place/$(TOP).odb flow/route_estimate.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_DIR)/route_estimate
	FLOW_IN=$< FLOW_OUT=$(FLOW_DIR)/route_estimate \
	$(OPENROAD_EXE) $(OPENROAD_ARGS) flow/route_estimate.tcl > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: reports
reports: $(foreach mode,$(MODES),$(FLOW_DIR)/report/timing_$(mode).txt) $(FLOW_DIR)/route_estimate/congestion.log

# GDS of a routed stage (final or eco): the cells' own layout merged into its DEF
$(FLOW_DIR)/%/$(TOP).gds: $(FLOW_DIR)/%/$(TOP).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/$*/$(TOP).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) --allow-empty $(MACROS) \
	  --out $@.tmp > $(FLOW_DIR)/$*/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/$*/gds.log; exit 1; }
	mv $@.tmp $@

.PHONY: gds
gds: $(FLOW_DIR)/final/$(TOP).gds

# hand-off views of the signed-off layout: database, GDS, DEF, LEF, Liberty of each mode and
# corner, netlist, SPEF, stand-alone constraints of each mode and corner, pin order and manifest
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_SPEF = $(SIGNOFF_DIR)/parasitics/$(1).spef
HANDOFF_MODES := func_gen2x2 func_gen2x1 scan_shift
HANDOFF_CORNERS := slow fast
HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
case_mode = $(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1))
case_corner = $(lastword $(subst _, ,$(1)))
corner_spef_of = $(call SIGNOFF_SPEF,$(if $(filter slow,$(1)),SS,FF))

# OpenSTA passes no clock edge through an ICG whose fall arc keeps the kit's condition on ENA and
# SE once SE is held at 1, as in scan_shift, and sign-off times the gate without that condition.
# The hand-off sessions read copies of the sequential libraries without it.
HANDOFF_LIB_DIR ?= $(patsubst %/,%,$(dir $(HANDOFF_DIR)))/handoff_libs
corner_libs_of = $(foreach lib,$(if $(filter slow,$(1)),$(LIBS_SLOW),$(LIBS_FAST)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIB_DIR)/$(notdir $(lib)),$(lib)))
HANDOFF_SEQ_LIBS := $(filter $(HANDOFF_LIB_DIR)/%,$(call corner_libs_of,slow) $(call corner_libs_of,fast))

$(HANDOFF_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@.tmp
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@.tmp) -lt $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $<) \
	  || { echo "$<: no ICG condition found"; exit 1; }
	mv $@.tmp $@

.PHONY: handoff-libs
handoff-libs: $(HANDOFF_SEQ_LIBS)

# the open timer that sign-off runs, for the figures that must equal sign-off's, and plain OpenSTA
TIMER_EXE ?= openroad
TIMER_ARGS ?= -no_splash -exit -threads $(THREADS)
STA_EXE ?= sta
STA_ARGS ?= -no_splash -exit

# The hand-off takes the layout as it was signed off and rebuilds nothing: it needs the final
# stage up to date, its GDS and sign-off's parasitics. HANDOFF_STAGE names the stage, the
# release's own final stage or the ECO's.
HANDOFF_STAGE ?= $(FLOW_DIR)/final
HANDOFF_CHANGE ?= none
.PHONY: handoff handoff-views
handoff: $(HANDOFF_STAGE)/$(TOP).odb
	@test -s $(HANDOFF_STAGE)/$(TOP).gds -a ! $(HANDOFF_STAGE)/$(TOP).gds -ot $< \
	  || { echo "handoff: $(HANDOFF_STAGE)/$(TOP).gds is missing or older than the database; make gds first"; exit 1; }
	@for corner in SS TT FF; do test -s $(call SIGNOFF_SPEF,$$corner) \
	  || { echo "handoff: $(call SIGNOFF_SPEF,$$corner) is missing; make signoff first"; exit 1; }; done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/constraints
	$(MAKE) --no-print-directory handoff-libs
	$(MAKE) --no-print-directory -j2 handoff-views
	cp $(HANDOFF_STAGE)/$(TOP).odb $(HANDOFF_STAGE)/$(TOP).gds $(HANDOFF_STAGE)/$(TOP).v $(HANDOFF_STAGE)/$(TOP).def $(HANDOFF_DIR)/
	cp constraints/*.sdc $(HANDOFF_DIR)/constraints/
	@# ASAP7 has one set of extraction rules, so sign-off's corners carry the same parasitics
	@if cmp -s $(call SIGNOFF_SPEF,SS) $(call SIGNOFF_SPEF,TT) && cmp -s $(call SIGNOFF_SPEF,SS) $(call SIGNOFF_SPEF,FF); then \
	  echo "handoff: SS, TT and FF parasitics are identical, one SPEF serves every corner"; \
	  cp $(call SIGNOFF_SPEF,SS) $(HANDOFF_DIR)/$(TOP).spef; \
	else \
	  echo "handoff: the parasitics differ by corner, one SPEF each"; \
	  for corner in SS TT FF; do cp $(call SIGNOFF_SPEF,$$corner) $(HANDOFF_DIR)/$(TOP)_$$corner.spef; done; \
	fi
	$(PYTHON_EXE) flow/handoff_manifest.py --dir $(HANDOFF_DIR) --flow $(dir $(HANDOFF_STAGE)) \
	  --stage $(notdir $(HANDOFF_STAGE)) --top $(TOP) --report $(SIGNOFF_DIR)/report.json --change "$(HANDOFF_CHANGE)"
	ls -l $(HANDOFF_DIR)

handoff-views: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/$(TOP)_$(case).lib)
.PRECIOUS: $(HANDOFF_LOGS)/arrivals_%.tsv $(HANDOFF_DIR)/$(TOP)_%.sdc

# east port delays against the mean clock arrival, as sign-off places them on the DEF
$(HANDOFF_LOGS)/arrivals_%.tsv:
	@mkdir -p $(@D)
	FLOW_OUT=$(HANDOFF_LOGS) HANDOFF_DEF=$(HANDOFF_STAGE)/$(TOP).def HANDOFF_CORNER=$(call case_corner,$*) \
	HANDOFF_LIBS="$(call corner_libs_of,$(call case_corner,$*))" HANDOFF_SPEF=$(call corner_spef_of,$(call case_corner,$*)) \
	SDC=constraints/$(call case_mode,$*).sdc HANDOFF_ARRIVALS=$@.tmp \
	$(TIMER_EXE) $(TIMER_ARGS) flow/handoff_arrivals.tcl > $(HANDOFF_LOGS)/arrivals_$*.log 2>&1 \
	  || { tail -30 $(HANDOFF_LOGS)/arrivals_$*.log; exit 1; }
	mv $@.tmp $@

# stand-alone constraints, with those arrivals written as numbers
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_LOGS)/arrivals_%.tsv flow/handoff_sdc.tcl
	tclsh flow/handoff_sdc.tcl constraints/$(call case_mode,$*).sdc $< $@.tmp $(call case_corner,$*)
	mv $@.tmp $@

# one view a mode and corner, each in a session of its own
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.sdc flow/handoff.tcl
	grep -v '^set_driving_cell' $< > $(HANDOFF_LOGS)/views_$*.sdc
	FLOW_IN=$(HANDOFF_STAGE)/$(TOP).odb FLOW_OUT=$(HANDOFF_DIR) HANDOFF_MODE=$(call case_mode,$*) \
	HANDOFF_CORNER=$(call case_corner,$*) HANDOFF_LIBS="$(call corner_libs_of,$(call case_corner,$*))" \
	HANDOFF_SPEF=$(call corner_spef_of,$(call case_corner,$*)) HANDOFF_SDC=$(HANDOFF_LOGS)/views_$*.sdc \
	HANDOFF_FIRST=$(if $(filter $*,$(firstword $(HANDOFF_CASES))),1,0) \
	$(OPENROAD_EXE) $(OPENROAD_ARGS) flow/handoff.tcl > $(HANDOFF_LOGS)/views_$*.log 2>&1 \
	  || { tail -30 $(HANDOFF_LOGS)/views_$*.log; exit 1; }

# The hand-off constraints are timed against the project's in sessions of their own, at every
# mode and corner: the project's as sign-off reads them, the hand-off files in plain OpenSTA
# from the hand-off netlist and SPEF. Each view is then timed as one instance under the block's
# ports and compared with those flat figures. The checks read the hand-off folder as it is and
# never rebuild it, and every run starts from an empty check folder.
HANDOFF_CHECK_DIR ?= $(patsubst %/,%,$(dir $(HANDOFF_DIR)))/handoff_checks
HANDOFF_SPEF_FILE = $(firstword $(wildcard $(HANDOFF_DIR)/$(TOP).spef) $(HANDOFF_DIR)/$(TOP)_$(if $(filter slow,$(1)),SS,FF).spef)

.PHONY: check-handoff-sdc check-views handoff-check-files handoff-view-files
check-handoff-sdc:
	rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	$(MAKE) --no-print-directory handoff-libs
	$(MAKE) --no-print-directory -j2 handoff-check-files
	$(PYTHON_EXE) scripts/compare_handoff.py constraints $(HANDOFF_CHECK_DIR) $(HANDOFF_CASES)

check-views: check-handoff-sdc
	$(MAKE) --no-print-directory -j2 handoff-view-files
	$(PYTHON_EXE) scripts/compare_handoff.py views $(HANDOFF_CHECK_DIR) $(HANDOFF_CASES) --handoff $(HANDOFF_DIR)

handoff-check-files: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_CHECK_DIR)/project_$(case).tsv $(HANDOFF_CHECK_DIR)/handoff_$(case).tsv)
handoff-view-files: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_CHECK_DIR)/view_$(case).tsv)
.PRECIOUS: $(HANDOFF_CHECK_DIR)/handoff_%.tsv

check_env = CHECK_MODE=$(call case_mode,$(1)) CHECK_CORNER=$(call case_corner,$(1)) \
  CHECK_LIBS="$(call corner_libs_of,$(call case_corner,$(1)))" CHECK_TOP=$(TOP) CHECK_WORK=$(HANDOFF_CHECK_DIR)

$(HANDOFF_CHECK_DIR)/project_%.tsv:
	$(call check_env,$*) CHECK_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" CHECK_DEF=$(HANDOFF_STAGE)/$(TOP).def \
	CHECK_SPEF=$(call corner_spef_of,$(call case_corner,$*)) CHECK_SDC=constraints/$(call case_mode,$*).sdc \
	CHECK_OUT=$@.tmp CHECK_ENDPOINTS=$(@D)/project_$*.endpoints \
	$(TIMER_EXE) $(TIMER_ARGS) scripts/handoff_timing.tcl > $(@D)/project_$*.log 2>&1 \
	  || { tail -20 $(@D)/project_$*.log; exit 1; }
	mv $@.tmp $@

$(HANDOFF_CHECK_DIR)/handoff_%.tsv:
	$(call check_env,$*) CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	CHECK_SPEF=$(call HANDOFF_SPEF_FILE,$(call case_corner,$*)) CHECK_SDC=$(HANDOFF_DIR)/$(TOP)_$*.sdc \
	CHECK_OUT=$@.tmp CHECK_ENDPOINTS=$(@D)/handoff_$*.endpoints CHECK_PORTS=$(@D)/handoff_$*.ports \
	CHECK_VIEW_SDC=$(@D)/view_$*.sdc \
	$(STA_EXE) $(STA_ARGS) scripts/handoff_timing.tcl > $(@D)/handoff_$*.log 2>&1 \
	  || { tail -20 $(@D)/handoff_$*.log; exit 1; }
	mv $@.tmp $@

$(HANDOFF_CHECK_DIR)/view_%.tsv: $(HANDOFF_CHECK_DIR)/handoff_%.tsv
	$(call check_env,$*) CHECK_VIEW=$(HANDOFF_DIR)/$(TOP)_$*.lib CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v CHECK_SDC=$(@D)/view_$*.sdc \
	CHECK_OUT=$@.tmp CHECK_ENDPOINTS=$(@D)/view_$*.endpoints CHECK_PORTS=$(@D)/view_$*.ports \
	$(STA_EXE) $(STA_ARGS) scripts/handoff_timing.tcl > $(@D)/view_$*.log 2>&1 \
	  || { tail -20 $(@D)/view_$*.log; exit 1; }
	mv $@.tmp $@

# the abstract against the pin order file and the integration notes
.PHONY: check-abstract
check-abstract:
	python3 scripts/check_abstract.py --lef $(HANDOFF_DIR)/$(TOP).lef --pins $(HANDOFF_DIR)/$(TOP)_pins.tsv \
	  --notes doc/integration.rst --settings flow/settings.tcl

# floorplan and scan targets on the placed layout
.PHONY: check-floorplan
check-floorplan: $(FLOW_DIR)/place/$(TOP).odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_DIR)/floorplan/$(TOP).def --placed $(FLOW_DIR)/place/$(TOP).def \
	  --chains $(FLOW_DIR)/scan_stitch/scan_chains.tsv --lef $(SC_LEFS) $(MACRO_LEFS)

# synthesis through placement, as CI runs it
.PHONY: ci-flow
ci-flow: synth place reports check-floorplan

# layout picture, drawn by OpenROAD from the placed DEF and cut to 16 colours to stay small
doc/figures/$(TOP)_placed.png: $(FLOW_DIR)/place/$(TOP).odb flow/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(FLOW_DIR)/place/$(TOP).def PICTURE_PNG=$(FLOW_DIR)/place/picture.png \
	PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	$(PICTURE_EXE) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/place/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/place/picture.log; exit 1; }
	convert $(FLOW_DIR)/place/picture.png -colors 16 PNG8:$@

doc/figures/$(TOP)_routed.png: $(FLOW_DIR)/final/$(TOP).odb flow/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(FLOW_DIR)/final/$(TOP).def PICTURE_PNG=$(FLOW_DIR)/final/picture.png \
	PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	$(PICTURE_EXE) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/final/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/final/picture.log; exit 1; }
	convert $(FLOW_DIR)/final/picture.png -colors 16 PNG8:$@

# the congestion map of the design as the clock tree left it, routed again by the picture tool
doc/figures/$(TOP)_congestion.png: $(FLOW_DIR)/cts/$(TOP).odb flow/congestion_picture.tcl flow/settings.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(FLOW_DIR)/cts/$(TOP).def PICTURE_PNG=$(FLOW_DIR)/cts/congestion.png \
	PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	$(PICTURE_EXE) -no_splash -exit flow/congestion_picture.tcl > $(FLOW_DIR)/cts/congestion_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/cts/congestion_picture.log; exit 1; }
	convert $(FLOW_DIR)/cts/congestion.png -colors 16 PNG8:$@

.PHONY: picture
picture: doc/figures/$(TOP)_placed.png doc/figures/$(TOP)_routed.png doc/figures/$(TOP)_congestion.png

print-%:
	@echo $($*)
include mk/project.mk
include mk/checks.mk
include mk/eco.mk
include mk/eco2.mk
include mk/eco3.mk
include mk/eco4.mk
include mk/eco5.mk
include mk/eco6.mk
include mk/eco7.mk
