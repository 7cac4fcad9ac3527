# ----------------------------------------------------------------------
# checks.mk   Scan flush, SLVT share, spares, hand-off and power
# ----------------------------------------------------------------------

include tools/checks.mk

.PHONY: scan-flush slvt-share handoff-check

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

# The routed netlist shifts in the order that the tree stage set, through
# its hold buffers and lockup latches.
SCAN_FINAL_FILES := $(SCAN_CELL_MODELS) sim/fakeram_256x64.v sim/fakeram7_256x32.v $(BUILD)/pnr/14_final.v \
                    tb/scan_flush_tb.sv

.PHONY: scan-flush-final
scan-flush-final: $(SCAN_FINAL_FILES) $(BUILD)/pnr/14_final_chains.txt
	mkdir -p $(SCAN_DIR)
	$(call run_scan_flush,$(SCAN_FINAL_FILES),$(BUILD)/pnr/14_final_chains.txt,$(SCAN_DIR)/scan_flush_final.log)
	tail -1 $(SCAN_DIR)/scan_flush_final.log | grep -Eq '^scan flush: [0-9]+ passed, 0 failed$$'

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------

SLVT_DIR       := $(BUILD)/slvt
SLVT_NETLIST   ?= $(BUILD)/pnr/10_place_detail.v
SLVT_LIMIT_PCT := 35

slvt-share: $(SLVT_NETLIST) scripts/slvt_share.tcl
	mkdir -p $(SLVT_DIR)
	tclsh scripts/slvt_share.tcl $(SLVT_NETLIST) $(SLVT_LIMIT_PCT) | tee $(SLVT_DIR)/slvt_share.rpt

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

HANDOFF_REVISION ?= base
HANDOFF_STEM      = $(HANDOFF_DIR)/$(HANDOFF_REVISION)/$(TOP)_$(HANDOFF_REVISION)
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/check/$(HANDOFF_REVISION)
HANDOFF_CHECKS   := scripts/check_abstract.tcl scripts/check_handoff_sdc.py scripts/handoff_slack.tcl \
                    scripts/hold_by_class.tcl

# The abstract and the constraints are checked as the SoC reads them, and
# hold is reported by class from the revision's own database.
handoff-check: views-$(HANDOFF_REVISION) $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF_CHECK_DIR)
	LAYOUT_DEF=$(HANDOFF_DEF_$(HANDOFF_REVISION)) ABSTRACT_LEF=$(HANDOFF_STEM).lef \
	  OVERLAP_LEF=$(HANDOFF_STEM)_overlap.lef \
	  $(OPENROAD_EXE) -exit scripts/check_abstract.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/abstract.log
	python3 scripts/check_handoff_sdc.py --netlist $(HANDOFF_STEM).v --spef $(HANDOFF_STEM).spef \
	  $(foreach mode,$(HANDOFF_MODES),--mode $(mode) $(HANDOFF_STEM)_$(mode).sdc $(HANDOFF_SDC_$(mode))) \
	  --jobs $(THREADS) --log-dir $(HANDOFF_CHECK_DIR)/sdc 2>&1 | tee $(HANDOFF_CHECK_DIR)/sdc.log
	$(foreach mode,$(HANDOFF_MODES),\
	  TIMING_MODE=$(mode) SDC_FILE=$(HANDOFF_SDC_$(mode)) \
	  TIMING_DATABASE=$(HANDOFF_DATABASE_$(HANDOFF_REVISION)) TIMING_SPEF=$(HANDOFF_SPEF_$(HANDOFF_REVISION)) \
	  TIMING_REPORT=$(HANDOFF_CHECK_DIR)/hold_by_class_$(mode).rpt \
	  $(OPENROAD_EXE) -exit scripts/hold_by_class.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/hold_by_class_$(mode).log;)

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# The spare list of the integration notes is written from the base layout
# and committed. Leakage is read at the typical corner, where sign-off
# takes its power figure.
SPARE_DIR        := $(BUILD)/spares
SPARE_POWER_LIBS  = $(subst _SS_,_TT_,$(CELL_LIBS))

.PHONY: spare-list
spare-list: $(BUILD)/pnr/14_final.def scripts/spare_list.py doc/decap_cells.csv
	mkdir -p $(SPARE_DIR)
	python3 scripts/spare_list.py --def $< --lef $(CELL_LEFS) --liberty $(SPARE_POWER_LIBS) \
	  --decap-cells doc/decap_cells.csv --table doc/spare_cells.rst --report $(SPARE_DIR)/spares.rpt

# The kit has no Liberty for decap, so its leakage and capacitance come
# from a SPICE run of each cell, written to a committed table.
.PHONY: decap-cells
decap-cells: scripts/decap_cells.py
	python3 scripts/decap_cells.py

# ----------------------------------------------------------------------
# Workload activity and power breakdown
# ----------------------------------------------------------------------

# The monitors are bound in from files of their own, so the testbench
# that sign-off runs stays as design.json lists it.
ACTIVITY_DIR   := $(BUILD)/activity
ACTIVITY_FILES := tb/sram_activity.sv tb/workload_phases.sv
ACTIVITY_BIN   := $(ACTIVITY_DIR)/obj/V$(TB_TOP)
ACTIVITY_LOG   := $(ACTIVITY_DIR)/workload.log

$(ACTIVITY_BIN): $(TB_MODELS) $(RTL_FILES) $(TB_FILES) $(ACTIVITY_FILES) design.json
	mkdir -p $(ACTIVITY_DIR)
	$(TB_VERILATOR) $(TB_VFLAGS) -Mdir $(ACTIVITY_DIR)/obj $(TB_MODELS) $(RTL_FILES) $(TB_FILES) \
	  $(ACTIVITY_FILES) > $(ACTIVITY_DIR)/build.log 2>&1 || { tail -40 $(ACTIVITY_DIR)/build.log; exit 1; }

.PHONY: workload-activity power-breakdown

workload-activity: $(ACTIVITY_BIN)
	$(ACTIVITY_BIN) +test=workload +period_ns=$(CLK_PERIOD_NS) > $(ACTIVITY_LOG) 2>&1
	grep -qx 'BENCH PASS' $(ACTIVITY_LOG)
	! grep -q -e 'BENCH FAIL' -e '%Error' $(ACTIVITY_LOG)
	grep -e '^SRAM' -e '^PHASE' $(ACTIVITY_LOG)

# Sign-off's power check is run beforehand into POWER_SIGNOFF, for example
# signoff run signoff/elster_prach.toml --only power --out build/so_power
# POWER_GATES=open where the layout holds every SRAM clock gate open.
POWER_SIGNOFF ?= $(BUILD)/so_power
POWER_NETLIST ?= $(BUILD)/pnr/14_final.v
POWER_GATES   ?= gated
POWER_DIR     ?= $(BUILD)/power_breakdown

power-breakdown: workload-activity scripts/power_breakdown.py
	mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py --report $(POWER_SIGNOFF)/report.json \
	  --instances $(POWER_SIGNOFF)/power/instances.tsv --netlist $(POWER_NETLIST) \
	  --activity $(ACTIVITY_LOG) --signoff-activity $(POWER_SIGNOFF)/activity/activity.tcl \
	  --gates $(POWER_GATES) --output $(POWER_DIR)/breakdown.rst

# ----------------------------------------------------------------------
# SRAM clock-gate offset
# ----------------------------------------------------------------------

# Each corner is timed in a session of its own, as sign-off times it.
GATE_DIR      := $(BUILD)/gate_offset
GATE_DATABASE ?= $(BUILD)/pnr/14_final.odb
GATE_SPEF     ?= $(BUILD)/pnr/14_final.spef

.PHONY: sram-gate-offset

sram-gate-offset: $(GATE_DATABASE) scripts/sram_gate_offset.tcl
	mkdir -p $(GATE_DIR)
	$(foreach corner,slow fast,GATE_CORNER=$(corner) GATE_DATABASE=$(GATE_DATABASE) GATE_SPEF=$(GATE_SPEF) \
	  GATE_REPORT=$(GATE_DIR)/gate_offset_$(corner).rpt \
	  $(OPENROAD_EXE) -no_init -exit scripts/sram_gate_offset.tcl > $(GATE_DIR)/gate_offset_$(corner).log 2>&1;)
	tail -n 1 $(GATE_DIR)/gate_offset_slow.rpt $(GATE_DIR)/gate_offset_fast.rpt

# Hold cost of a later clock on the registers of each unit that launch
# into SRAM inputs: the SRAM pins' hold buffers it would save against the
# data inputs it would leave short, LATENCY_FAST_PS at FF and
# LATENCY_SLOW_PS at SS
LATENCY_DATABASE ?= $(BUILD)/pnr/14_final.odb
LATENCY_SPEF     ?= $(BUILD)/pnr/14_final.spef
LATENCY_SPEF_fast ?= $(LATENCY_SPEF)
LATENCY_SPEF_slow ?= $(LATENCY_SPEF)
LATENCY_FAST_PS  ?= 45
LATENCY_SLOW_PS  ?= 90
LATENCY_NAME     ?= base

.PHONY: sram-feeder-read
sram-feeder-read: $(LATENCY_DATABASE) scripts/sram_group_latency.tcl
	mkdir -p $(GATE_DIR)
	$(foreach corner,fast slow,LATENCY_CORNER=$(corner) LATENCY_DATABASE=$(LATENCY_DATABASE) LATENCY_SPEF=$(LATENCY_SPEF_$(corner)) \
	  LATENCY_PS=$(if $(filter fast,$(corner)),$(LATENCY_FAST_PS),$(LATENCY_SLOW_PS)) \
	  LATENCY_REPORT=$(GATE_DIR)/feeders_$(LATENCY_NAME)_$(corner).rpt \
	  $(OPENROAD_EXE) -no_init -exit scripts/sram_group_latency.tcl > $(GATE_DIR)/feeders_$(LATENCY_NAME)_$(corner).log 2>&1 &&) true
	cat $(GATE_DIR)/feeders_$(LATENCY_NAME)_fast.rpt $(GATE_DIR)/feeders_$(LATENCY_NAME)_slow.rpt

# ----------------------------------------------------------------------
# One path, both clock paths expanded
# ----------------------------------------------------------------------

# Sets a path of this layout beside the same path of another: give
# PATH_DATABASE and PATH_SPEF of the other build (a release's checkout).
# The parasitics default to sign-off's slow-corner extraction.
PATH_DIR      := $(BUILD)/path_report
PATH_DATABASE ?= $(BUILD)/pnr/14_final.odb
PATH_SPEF     ?= $(BUILD)/signoff/$(TOP)-base/parasitics/SS.spef
PATH_FROM     ?= u_ring_node.u_regs.cfg_root1[3]$$_DFF_P_/CLK
PATH_TO       ?= u_ingest.root_product1[14]$$_DFF_P_/D
PATH_NAME     ?= base

.PHONY: path-report
path-report: scripts/path_report.tcl
	mkdir -p $(PATH_DIR)
	PATH_DATABASE=$(PATH_DATABASE) PATH_SPEF=$(PATH_SPEF) PATH_FROM='$(PATH_FROM)' PATH_TO='$(PATH_TO)' \
	  PATH_REPORT=$(PATH_DIR)/$(PATH_NAME).rpt \
	  $(OPENROAD_EXE) -no_init -exit scripts/path_report.tcl > $(PATH_DIR)/$(PATH_NAME).log 2>&1
	grep -E 'slack|data arrival' $(PATH_DIR)/$(PATH_NAME).rpt

# ----------------------------------------------------------------------
# Traces for a new clock grade
# ----------------------------------------------------------------------

# Threshold-voltage flavours that each layout stage adds, from the
# stages' DEFs
TRACE_DIR    := $(BUILD)/trace
TRACE_STAGES ?= 2_scan_swap 8_scan_stitch 9_place_global 10_place_detail 11_cts 12_route_global 14_final
TRACE_PNR    ?= $(PNR_DIR)

.PHONY: slvt-by-stage hold-buffers slack-by-unit
slvt-by-stage: scripts/slvt_by_stage.py
	mkdir -p $(TRACE_DIR)
	python3 scripts/slvt_by_stage.py $(addprefix $(TRACE_PNR)/,$(addsuffix .def,$(TRACE_STAGES))) \
	  | tee $(TRACE_DIR)/slvt_by_stage.rpt

# Hold buffers by endpoint class, and those on paths with less setup slack
# than HOLD_CRITICAL_PS at the constraints' period. Another release's
# database and parasitics can be given.
HOLD_DATABASE    ?= $(BUILD)/pnr/14_final.odb
HOLD_SPEF        ?= $(BUILD)/signoff/$(TOP)-base/parasitics/SS.spef
HOLD_CRITICAL_PS ?= 50
HOLD_NAME        ?= base

hold-buffers: scripts/hold_buffers.tcl
	mkdir -p $(TRACE_DIR)
	HOLD_DATABASE=$(HOLD_DATABASE) HOLD_SPEF=$(HOLD_SPEF) HOLD_CRITICAL_PS=$(HOLD_CRITICAL_PS) \
	  HOLD_REPORT=$(TRACE_DIR)/hold_buffers_$(HOLD_NAME).rpt \
	  $(OPENROAD_EXE) -exit scripts/hold_buffers.tcl > $(TRACE_DIR)/hold_buffers_$(HOLD_NAME).log 2>&1
	head -n 30 $(TRACE_DIR)/hold_buffers_$(HOLD_NAME).rpt

# Worst setup path of each unit and class, from sign-off's timer
SLACK_TSV  ?= $(BUILD)/signoff/$(TOP)-base/timing/func/SS/sta.tsv
SLACK_NAME ?= base

slack-by-unit: scripts/slack_by_unit.py
	mkdir -p $(TRACE_DIR)
	python3 scripts/slack_by_unit.py $(SLACK_TSV) --label $(SLACK_NAME) | tee $(TRACE_DIR)/slack_by_unit_$(SLACK_NAME).rpt

# Cells, wire and chain hops that layout added, from the stage DEFs and
# chain file of COUNT_PNR (another release's pnr folder can be given)
COUNT_PNR  ?= $(BUILD)/pnr
COUNT_NAME ?= base

.PHONY: cell-count
cell-count: scripts/cell_count.py
	mkdir -p $(TRACE_DIR)
	python3 scripts/cell_count.py $(COUNT_PNR) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --report $(TRACE_DIR)/cell_count_$(COUNT_NAME).rpt
	cat $(TRACE_DIR)/cell_count_$(COUNT_NAME).rpt

# Register-data and logic hold buffers, each taken to the clock leaves of
# the worst hold path through its chain's end, at the fast corner where
# hold binds. Another release's database and parasitics can be given, and
# LEAF_CORNER=slow with slow-corner parasitics times the other corner.
LEAF_DATABASE ?= $(BUILD)/pnr/14_final.odb
LEAF_SPEF     ?= $(BUILD)/signoff/$(TOP)-base/parasitics/FF.spef
LEAF_CORNER   ?= fast
LEAF_NAME     ?= base
LEAF_LOG       = $(TRACE_DIR)/hold_leaf_pairs_$(LEAF_NAME).log

.PHONY: hold-leaf-pairs
hold-leaf-pairs: scripts/hold_leaf_pairs.tcl
	mkdir -p $(TRACE_DIR)
	LEAF_DATABASE=$(LEAF_DATABASE) LEAF_SPEF=$(LEAF_SPEF) LEAF_CORNER=$(LEAF_CORNER) \
	  LEAF_REPORT=$(TRACE_DIR)/hold_leaf_pairs_$(LEAF_NAME).rpt \
	  $(OPENROAD_EXE) -no_init -exit scripts/hold_leaf_pairs.tcl > $(LEAF_LOG) 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(LEAF_LOG); exit 1; }
	tail -n 1 $(LEAF_LOG)
	sed -n '/^hold buffers /,/^same and different/p' $(TRACE_DIR)/hold_leaf_pairs_$(LEAF_NAME).rpt

# ----------------------------------------------------------------------
# Clock groups and their power
# ----------------------------------------------------------------------

# Arrivals by group of the clock plan, one corner a session, and the clock
# cells' power by group from sign-off's power check. Another release's
# database, parasitics and sign-off folder can be given.
CLOCK_DIR       := $(BUILD)/clock_groups
CLOCK_DATABASE  ?= $(BUILD)/pnr/14_final.odb
CLOCK_SPEF      ?= $(BUILD)/pnr/14_final.spef
CLOCK_SPEF_fast ?= $(CLOCK_SPEF)
CLOCK_SPEF_slow ?= $(CLOCK_SPEF)
CLOCK_CORNERS   ?= fast slow
CLOCK_SIGNOFF   ?= $(BUILD)/signoff/$(TOP)-base
CLOCK_NAME      ?= base
CLOCK_STEM       = $(CLOCK_DIR)/$(CLOCK_NAME)

.PHONY: clock-groups clock-power

clock-groups: $(CLOCK_DATABASE) scripts/clock_groups.tcl
	mkdir -p $(CLOCK_DIR)
	$(foreach corner,$(CLOCK_CORNERS),CLOCK_CORNER=$(corner) CLOCK_DATABASE=$(CLOCK_DATABASE) \
	  CLOCK_SPEF=$(or $(CLOCK_SPEF_$(corner)),$(CLOCK_SPEF)) \
	  CLOCK_REPORT=$(CLOCK_STEM)_$(corner).rpt CLOCK_CELLS=$(CLOCK_STEM)_cells.tsv \
	  $(OPENROAD_EXE) -no_init -exit scripts/clock_groups.tcl > $(CLOCK_STEM)_$(corner).log 2>&1 \
	  || { grep -E '^(clock groups|Error)' $(CLOCK_STEM)_$(corner).log; exit 1; };)
	tail -n 2 $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_STEM)_$(corner).rpt)

clock-power: scripts/clock_power.py
	mkdir -p $(CLOCK_DIR)
	python3 scripts/clock_power.py $(CLOCK_SIGNOFF) --cells $(CLOCK_STEM)_cells.tsv > $(CLOCK_STEM)_power.partial
	mv $(CLOCK_STEM)_power.partial $(CLOCK_STEM)_power.rpt
	cat $(CLOCK_STEM)_power.rpt
