# ----------------------------------------------------------------------
# checks.mk   Scan flush and SLVT share of a netlist
# ----------------------------------------------------------------------

include tools/checks.mk

.PHONY: scan-flush slvt-share

# The placed netlist and the chain file are written with the placed
# database. Later stages rewrite the chain file for their own netlists.
$(BUILD)/pnr/10_place_detail.v $(BUILD)/pnr/scan_chains.txt: $(BUILD)/pnr/10_place_detail.odb

# ----------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------

SCAN_DIR     := $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/pnr/10_place_detail.v
SCAN_CHAINS  ?= $(BUILD)/pnr/scan_chains.txt

# The kit models its cells in RVT only, so each flavour gets a renamed
# copy. Flop outputs get 50 ps, so that a clock tree of zero-delay cells
# can never race the shifted data in the simulator.
SCAN_KIT_MODELS  := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
                    $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_CELL_MODELS := $(SCAN_DIR)/cells/cells_R.v $(SCAN_DIR)/cells/cells_L.v $(SCAN_DIR)/cells/cells_SL.v

$(SCAN_DIR)/cells/cells_%.v: $(SCAN_KIT_MODELS)
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/buf (\(QN\?\), \(int_fwire_IQN\?\))/buf #0.05 (\1, \2)/' \
	  $(SCAN_KIT_MODELS) > $@

SCAN_FILES := $(SCAN_CELL_MODELS) sim/fakeram_256x64.v sim/fakeram7_256x32.v $(SCAN_NETLIST) \
              tb/scan_flush_tb.sv

scan-flush: $(SCAN_FILES) $(SCAN_CHAINS)
	mkdir -p $(SCAN_DIR)
	$(call run_scan_flush,$(SCAN_FILES),$(SCAN_CHAINS),$(SCAN_DIR)/scan_flush.log)
	tail -1 $(SCAN_DIR)/scan_flush.log | grep -Eq '^scan flush: [0-9]+ passed, 0 failed$$'

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------

SLVT_DIR       := $(BUILD)/slvt
SLVT_NETLIST   ?= $(BUILD)/pnr/10_place_detail.v
SLVT_LIMIT_PCT := 35

slvt-share: $(SLVT_NETLIST) scripts/slvt_share.tcl
	mkdir -p $(SLVT_DIR)
	tclsh scripts/slvt_share.tcl $(SLVT_NETLIST) $(SLVT_LIMIT_PCT) | tee $(SLVT_DIR)/slvt_share.rpt
