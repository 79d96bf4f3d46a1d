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
%/inputs.sha1: FORCE
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

# hand-off views: GDS, LEF, Liberty of each corner, netlist, SPEF, constraints and pin order
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SDC_DIR := $(HANDOFF_DIR)/constraints_for_views

.PHONY: handoff
handoff: $(FLOW_DIR)/final/$(TOP).gds
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_SDC_DIR)
	for sdc in constraints/*.sdc; do grep -v '^set_driving_cell' $$sdc > $(HANDOFF_SDC_DIR)/$$(basename $$sdc); done
	first=1; for mode in $(MODES); do for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(LIBS_SLOW)"; else libs="$(LIBS_FAST)"; fi; \
	  FLOW_IN=$(FLOW_DIR)/final/$(TOP).odb FLOW_OUT=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" \
	  HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$$mode.sdc HANDOFF_FIRST=$$first \
	  $(OPENROAD_EXE) $(OPENROAD_ARGS) flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$${mode}_$$corner.log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/handoff_$${mode}_$$corner.log; exit 1; }; \
	  first=0; \
	done; done
	cp $(FLOW_DIR)/final/$(TOP).gds $(FLOW_DIR)/final/$(TOP).v $(FLOW_DIR)/final/$(TOP).def $(HANDOFF_DIR)/
	mkdir -p $(HANDOFF_DIR)/constraints && cp constraints/*.sdc $(HANDOFF_DIR)/constraints/
	ls -l $(HANDOFF_DIR)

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
