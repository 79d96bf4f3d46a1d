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

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_TOOL_FILES)

$(FLOW_DIR)/floorplan/$(TOP).odb: $(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,floorplan,)

.PHONY: floorplan
floorplan: $(FLOW_DIR)/floorplan/$(TOP).odb

$(FLOW_DIR)/pins/$(TOP).odb: $(FLOW_DIR)/floorplan/$(TOP).odb flow/pins.tcl $(FLOW_COMMON)
	$(call run_stage,pins,$<)

$(FLOW_DIR)/pdn/$(TOP).odb: $(FLOW_DIR)/pins/$(TOP).odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,pdn,$<)

$(FLOW_DIR)/scan_swap/$(TOP).odb: $(FLOW_DIR)/pdn/$(TOP).odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_stage,scan_swap,$<)

$(FLOW_DIR)/seed_place/$(TOP).odb: $(FLOW_DIR)/scan_swap/$(TOP).odb flow/seed_place.tcl $(FLOW_COMMON)
	$(call run_stage,seed_place,$<)

$(FLOW_DIR)/scan_stitch/$(TOP).odb: $(FLOW_DIR)/seed_place/$(TOP).odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,scan_stitch,$<)

$(FLOW_DIR)/place/$(TOP).odb: $(FLOW_DIR)/scan_stitch/$(TOP).odb flow/place.tcl $(FLOW_COMMON)
	$(call run_stage,place,$<)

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

.PHONY: place reports
place: $(FLOW_DIR)/place/$(TOP).odb
reports: $(foreach mode,$(MODES),$(FLOW_DIR)/report/timing_$(mode).txt) $(FLOW_DIR)/route_estimate/congestion.log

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

.PHONY: picture
picture: doc/figures/$(TOP)_placed.png

print-%:
	@echo $($*)
include mk/project.mk
include mk/checks.mk
