# ----------------------------------------------------------------------
# flow.mk   Layout stages from the netlist to the streamed layout
# ----------------------------------------------------------------------

PNR_DIR := $(BUILD)/pnr

EQ_NETLIST  := $(PNR_DIR)/10_place_detail.v
EARLY_INPUT := $(PNR_DIR)/10_place_detail.def

# The open OpenROAD reads the layouts as DEF, for the picture and the
# floorplan check.
OPENROAD_DEF ?= openroad

FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl flow/spares.tcl flow/scan_reorder.tcl flow/clock_tree.tcl

export TOP PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS CELL_LIBS MACRO_LIBS WIRE_RC PNR_DIR

# Fast corner of the same flavours, for hold. The SRAMs have one view.
export FAST_CELL_LIBS := $(subst _SS_,_FF_,$(CELL_LIBS))

# options that the router's tree builder needs beyond OpenROAD's, if any
export CTS_ARGS

export NETLIST  := $(SYNTH_NETLIST)
export SDC_FILE := $(SDC_FUNC)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# stage, script, input
define layout_stage
$$(eval $$(call content_stamp,$(1),flow/$(2).tcl $(FLOW_SCRIPTS)))
$(PNR_DIR)/$(1).odb: $$(call stamp,$(1)) $(3)
	mkdir -p $(PNR_DIR)/logs
	$(OPENROAD_EXE) -exit flow/$(2).tcl 2>&1 | tee $(PNR_DIR)/logs/$(1).log
endef

$(eval $(call content_stamp,netlist,$(SYNTH_NETLIST) $(SDC_FILES)))
$(eval $(call layout_stage,1_floorplan,floorplan,$(call stamp,netlist)))
$(eval $(call layout_stage,2_scan_swap,scan_swap,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_macros,macros,$(PNR_DIR)/2_scan_swap.odb))
$(eval $(call layout_stage,4_taps,taps,$(PNR_DIR)/3_macros.odb))
$(eval $(call layout_stage,5_pdn,pdn,$(PNR_DIR)/4_taps.odb))
$(eval $(call layout_stage,6_pins,pins,$(PNR_DIR)/5_pdn.odb))
$(eval $(call layout_stage,7_place_initial,place_initial,$(PNR_DIR)/6_pins.odb))
$(eval $(call layout_stage,8_scan_stitch,scan_stitch,$(PNR_DIR)/7_place_initial.odb))
$(eval $(call layout_stage,9_place_global,place_global,$(PNR_DIR)/8_scan_stitch.odb))
$(eval $(call layout_stage,10_place_detail,place_detail,$(PNR_DIR)/9_place_global.odb))

$(eval $(call layout_stage,11_cts,cts,$(PNR_DIR)/10_place_detail.odb))
$(eval $(call layout_stage,12_route_global,route_global,$(PNR_DIR)/11_cts.odb))
$(eval $(call layout_stage,13_route_detail,route_detail,$(PNR_DIR)/12_route_global.odb))
$(eval $(call layout_stage,14_final,finish,$(PNR_DIR)/13_route_detail.odb))

# Files that a stage writes beside its database. Without these rules a
# build from an empty folder cannot plan the targets that read them.
$(PNR_DIR)/10_place_detail.v $(PNR_DIR)/10_place_detail.def: $(PNR_DIR)/10_place_detail.odb
	test -s $@

$(PNR_DIR)/14_final.v $(PNR_DIR)/14_final.def $(PNR_DIR)/14_final_chains.txt: $(PNR_DIR)/14_final.odb
	test -s $@

$(PNR_DIR)/final.png: $(PNR_DIR)/14_final.odb flow/draw.tcl
	LAYOUT_DEF=$(PNR_DIR)/14_final.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_DEF) -exit flow/draw.tcl 2>&1 | tee $(PNR_DIR)/logs/draw_final.log

$(PNR_DIR)/place.png: $(PNR_DIR)/10_place_detail.odb flow/draw.tcl
	LAYOUT_DEF=$(PNR_DIR)/10_place_detail.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_DEF) -exit flow/draw.tcl 2>&1 | tee $(PNR_DIR)/logs/draw.log

# ----------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------

# The kit has no layout for the SRAMs, which keep their LEF pins and are
# black boxes to the layout checks.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(eval $(call content_stamp,gds,flow/gds.py))
$(PNR_DIR)/$(TOP).gds: $(PNR_DIR)/14_final.odb $(call stamp,gds)
	LAYOUT_DEF=$(PNR_DIR)/14_final.def LAYOUT_GDS=$@ LAYOUT_TECH=$(LAYOUT_TECH) \
	  LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" CELL_GDS="$(CELL_GDS)" \
	  python3 flow/gds.py 2>&1 | tee $(PNR_DIR)/logs/gds.log

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

HANDOFF_DIR   ?= $(BUILD)/handoff
HANDOFF_MODES := func shift

# the project's constraints of each mode, as sign-off reads them
HANDOFF_SDC_func  := $(SDC_FUNC)
HANDOFF_SDC_shift := constraints/$(TOP)_shift.sdc

# The open timer writes the hand-off constraints (see flow/views_sdc.tcl).
HANDOFF_TIMER ?= sta

HANDOFF_SUFFIXES := .gds .lef _overlap.lef .v .spef $(HANDOFF_MODES:%=_%.sdc) _slow.lib _fast.lib

$(eval $(call content_stamp,views,flow/views.tcl flow/views_sdc.tcl $(SDC_FILES) $(FLOW_SCRIPTS)))

# revision, final database, DEF, netlist, GDS
define handoff_views
HANDOFF_DATABASE_$(1) := $(2)
HANDOFF_SPEF_$(1)     := $(basename $(2)).spef
HANDOFF_DEF_$(1)      := $(3)
HANDOFF_FILES_$(1)    := $(addprefix $(HANDOFF_DIR)/$(1)/$(TOP)_$(1),$(HANDOFF_SUFFIXES))

# One session a corner, so that each model holds its own corner's delays.
$(HANDOFF_DIR)/$(1)/$(TOP)_$(1)_%.lib: $(2) $(call stamp,views)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)
	VIEW_CORNER=$$* VIEW_DATABASE=$(2) VIEW_NAME=$(TOP)_$(1) \
	  VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW_WORK_DIR=$(HANDOFF_DIR)/work/$(1) \
	  $(OPENROAD_EXE) -exit flow/views.tcl 2>&1 | tee $(HANDOFF_DIR)/work/$(1)/views_$$*.log

# The slow session extracts and writes the abstract too.
$(HANDOFF_DIR)/$(1)/$(TOP)_$(1)_fast.lib: $(HANDOFF_DIR)/$(1)/$(TOP)_$(1)_slow.lib

$(HANDOFF_DIR)/$(1)/$(TOP)_$(1).lef $(HANDOFF_DIR)/$(1)/$(TOP)_$(1)_overlap.lef \
$(HANDOFF_DIR)/$(1)/$(TOP)_$(1).spef: $(HANDOFF_DIR)/$(1)/$(TOP)_$(1)_slow.lib
	test -s $$@

# One session a mode, on the hand-off netlist and SPEF
$(HANDOFF_DIR)/$(1)/$(TOP)_$(1)_%.sdc: $(HANDOFF_DIR)/$(1)/$(TOP)_$(1).v $(HANDOFF_DIR)/$(1)/$(TOP)_$(1).spef \
                                       $(call stamp,views)
	mkdir -p $(HANDOFF_DIR)/work/$(1)
	VIEW_MODE=$$* SDC_FILE=$$(HANDOFF_SDC_$$*) VIEW_NAME=$(TOP)_$(1) \
	  VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW_WORK_DIR=$(HANDOFF_DIR)/work/$(1) \
	  $(HANDOFF_TIMER) -no_init -no_splash -threads $(THREADS) -exit flow/views_sdc.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/work/$(1)/views_$$*.log
	test -s $$@

$(HANDOFF_DIR)/$(1)/$(TOP)_$(1).v: $(4)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(TOP)_$(1).gds: $(5)
	mkdir -p $$(@D)
	cp $$< $$@

.PHONY: views-$(1)
views-$(1): $$(HANDOFF_FILES_$(1))
endef

$(eval $(call handoff_views,base,$(PNR_DIR)/14_final.odb,$(PNR_DIR)/14_final.def,$(PNR_DIR)/14_final.v,$(PNR_DIR)/$(TOP).gds))

# what make views builds
VIEW_FILES := $(HANDOFF_FILES_base)

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: floorplan place check-floorplan cts route final views gds

floorplan: $(PNR_DIR)/6_pins.odb

place: $(PNR_DIR)/10_place_detail.odb $(PNR_DIR)/place.png

check-floorplan: $(PNR_DIR)/10_place_detail.odb scripts/check_floorplan.tcl
	$(OPENROAD_DEF) -exit scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/check_floorplan.log

cts: $(PNR_DIR)/11_cts.odb

route: $(PNR_DIR)/13_route_detail.odb

final: $(PNR_DIR)/14_final.odb $(PNR_DIR)/$(TOP).gds $(PNR_DIR)/final.png

views: $(VIEW_FILES)

gds: $(PNR_DIR)/$(TOP).gds
