# ----------------------------------------------------------------------
# flow.mk   Layout stages from the netlist to the placed design
# ----------------------------------------------------------------------

PNR_DIR := $(BUILD)/pnr

EQ_NETLIST  := $(PNR_DIR)/10_place_detail.v
EARLY_INPUT := $(PNR_DIR)/10_place_detail.def

# The open OpenROAD reads the layouts as DEF, for the picture and the
# floorplan check.
OPENROAD_DEF ?= openroad

FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl

export TOP PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS CELL_LIBS MACRO_LIBS WIRE_RC PNR_DIR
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

$(PNR_DIR)/place.png: $(PNR_DIR)/10_place_detail.odb flow/draw.tcl
	LAYOUT_DEF=$(PNR_DIR)/10_place_detail.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_DEF) -exit flow/draw.tcl 2>&1 | tee $(PNR_DIR)/logs/draw.log

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: floorplan place check-floorplan

floorplan: $(PNR_DIR)/6_pins.odb

place: $(PNR_DIR)/10_place_detail.odb $(PNR_DIR)/place.png

check-floorplan: $(PNR_DIR)/10_place_detail.odb scripts/check_floorplan.tcl
	$(OPENROAD_DEF) -exit scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/check_floorplan.log

# The stages after placement are not written yet, and without a recipe
# make would report them as done.
cts route final views:
	@echo "$@: the layout flow ends at placement so far" >&2
	@exit 1
