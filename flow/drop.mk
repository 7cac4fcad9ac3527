# ----------------------------------------------------------------------
# drop.mk   IR drop with every SRAM clocked on each cycle
# ----------------------------------------------------------------------

# The drop limit assumes that every SRAM draws its specified power, while
# the gated base clocks each one only when it is enabled. A copy of the
# base layout, in which spares hold the 22 SRAM clock gates open, is
# routed in metal like a late change and given sign-off's power and drop
# checks alone. It is never handed off.
DROP_DIR           := $(BUILD)/drop
DROP_START         ?= $(PNR_DIR)/14_final.odb
DROP_SIGNOFF       := $(BUILD)/so_drop
DROP_BASE_SIGNOFF  ?= $(BUILD)/signoff/$(TOP)-base
DROP_GATE_PATTERNS := g_pair*.u_bank.u_clock_gate.u_icg g_lane*.u_table.u_clock_gate.u_icg

$(DROP_DIR)/drop_edit.def: $(DROP_START) flow/drop.tcl $(FLOW_SCRIPTS)
	mkdir -p $(DROP_DIR)/logs
	DROP_START=$(DROP_START) PNR_DIR=$(DROP_DIR) \
	  $(OPENROAD_EXE) -exit flow/drop.tcl 2>&1 | tee $(DROP_DIR)/logs/drop.log

$(DROP_DIR)/drop_route.def: $(DROP_DIR)/drop_edit.def flow/eco_route.tcl
	ECO_ROUTE_STEP=drop PNR_DIR=$(DROP_DIR) \
	  $(OPENROAD_EXE) -exit flow/eco_route.tcl 2>&1 | tee $(DROP_DIR)/logs/drop_route.log

$(DROP_DIR)/drop_spliced.def: $(DROP_DIR)/drop_route.def scripts/def_splice.py
	python3 scripts/def_splice.py --layout $(DROP_DIR)/drop_edit.def --routed $< \
	  --nets $(DROP_DIR)/drop_nets.txt --out $@

$(DROP_DIR)/drop.odb: $(DROP_DIR)/drop_spliced.def flow/drop_finish.tcl
	PNR_DIR=$(DROP_DIR) $(OPENROAD_EXE) -exit flow/drop_finish.tcl 2>&1 | tee $(DROP_DIR)/logs/drop_finish.log

$(DROP_DIR)/drop.def $(DROP_DIR)/drop.v: $(DROP_DIR)/drop.odb
	test -s $@

# no cell added, moved or resized, and the grid as it was
.PHONY: drop-layout drop-compare drop-assumption
drop-compare: $(DROP_DIR)/drop.def scripts/eco_compare.py
	python3 scripts/eco_compare.py --start $(basename $(DROP_START)).def --final $(DROP_DIR)/drop.def \
	  --macros $(macro_masters) --registers $(foreach pattern,$(DROP_GATE_PATTERNS),'$(pattern)') --report $(DROP_DIR)/reports/compare.rpt

drop-layout: $(DROP_DIR)/drop.def $(DROP_DIR)/drop.v drop-compare

# The copy's breakdown fails unless sign-off's run clocks every SRAM on
# each cycle.
drop-assumption: drop-layout scripts/power_breakdown.py scripts/drop_figures.py
	signoff run $(SIGNOFF_CONFIG) -D variant=drop --only power,ir -j $(SIGNOFF_JOBS) --out $(DROP_SIGNOFF)
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(DROP_SIGNOFF) POWER_NETLIST=$(DROP_DIR)/drop.v \
	  POWER_DIR=$(DROP_DIR)/power_breakdown POWER_GATES=open
	python3 scripts/drop_figures.py --limits signoff/$(TOP).limits.toml \
	  --run base=$(DROP_BASE_SIGNOFF)/report.json --run drop=$(DROP_SIGNOFF)/report.json \
	  | tee $(DROP_DIR)/figures.txt
