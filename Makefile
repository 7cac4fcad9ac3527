# ----------------------------------------------------------------------
# Makefile   Build, checks and hand-off of Elster-PRACH
# ----------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c

TOP     := elster_prach
BUILD   := build
THREADS ?= 4

.DEFAULT_GOAL := all

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# core clock period in ns, which every testbench run takes as +period_ns
CLK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# empty keeps the default of the RTL, which is what sign-off reads
LANES ?=

SDC_FUNC       := constraints/$(TOP).sdc
SDC_FILES      := $(wildcard constraints/*.sdc)
SDC_HELPER_DIR := /opt/signoff

SIGNOFF_CONFIG := signoff/$(TOP).toml

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Slow corner, with LVT first and SLVT where timing needs it. The RVT
# buffers are read only to model the port drivers.
CELL_LIBS  := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*)) \
              $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*)) \
              $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib

TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_256x32.lef
WIRE_RC    := $(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------
# Tools and layout
# ----------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQ_DIR        := $(BUILD)/eq

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage depends on stamps rather than on its inputs, so it reruns when
# their content changes and not when only their dates do. A stamp is
# rewritten only when the checksum of its files differs.
STAMP_DIR := $(BUILD)/stamps

define content_stamp
$(STAMP_DIR)/$(1).sum: $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@sum=$$$$(sha256sum $(2) | sha256sum); \
	 if [ "$$$$sum" != "$$$$(cat $$@ 2>/dev/null)" ]; then echo "$$$$sum" > $$@; fi
endef

stamp = $(STAMP_DIR)/$(1).sum

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include tools/sim.mk

-include flow/flow.mk
-include tools/eco.mk
-include tools/mutant_proofs.mk
-include flow/eco.mk
-include flow/drop.mk
include scripts/checks.mk

# Hooks for the layout include: what continuous integration lays out, which
# netlist and database it proves and checks early, and what sign-off rebuilds.
CI_LAYOUT      ?= place
CI_CHECKS      ?= check-floorplan scan-flush slvt-share bench-lint bench-4state mutant-proofs unit-gates gate-cases
CI_SIGNOFF     ?= lock,design,bench,mutants,coverage
CI_ECO_SIGNOFF ?= design,bench
EQ_NETLIST     ?= $(SYNTH_NETLIST)
EARLY_INPUT    ?= $(SYNTH_NETLIST)
SIGNOFF_DEPS   ?= final gds views check-floorplan scan-flush scan-flush-final slvt-share xcheck bench-4state base-handoff-check

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: all lint lint-case synth equivalence early signoff signoff-base ci ci-signoff clean

all: synth

# ----------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------

LINT_FLAGS   := --lint-only -Wall -Wno-DECLFILENAME
LINT_WAIVERS := lint/waivers.vlt
LINT_CASE    := tests/cases/lint_waiver_limits.sv
LINT_DIR     := $(BUILD)/lint

# Every warning without a waiver fails.
lint: lint-case
	verilator $(LINT_FLAGS) --top-module $(TOP) $(LINT_WAIVERS) $(wildcard sim/*.v) $(RTL_FILES)

# The case repeats each waived warning in a file of its own. Both must
# still fail there, or a waiver has grown past its file.
lint-case:
	mkdir -p $(LINT_DIR)
	if verilator $(LINT_FLAGS) --top-module lint_waiver_limits $(LINT_WAIVERS) $(LINT_CASE) \
	  > $(LINT_DIR)/case.log 2>&1; then \
	  echo "lint passed $(LINT_CASE), which it must fail"; exit 1; \
	fi
	grep -q "%Warning-UNUSEDSIGNAL: .*'scan_in'" $(LINT_DIR)/case.log
	grep -q "%Warning-PROCASSINIT: .*'checks_armed'" $(LINT_DIR)/case.log
	grep -q "%Warning-UNUSEDSIGNAL: .*'root_product0'" $(LINT_DIR)/case.log

synth: $(SYNTH_NETLIST)

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC_FILES) design.json tools/synth.tcl tools/tools.mk))

$(SYNTH_NETLIST): $(call stamp,synth)
	$(run_synthesis)

equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(run_equivalence)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# Every revision is rebuilt and signed off in turn: the base, then each
# late change on the previous one's database. SIGNOFF_FLAGS takes
# --record or --release.
SIGNOFF_JOBS      ?= 4
SIGNOFF_FLAGS     ?=
SIGNOFF_REVISIONS ?= base eco1 eco2

signoff: $(addprefix signoff-,$(SIGNOFF_REVISIONS))

# At most two sign-offs run at once, whatever -j says, because one takes
# up to the memory given in the README and three side by side overran a
# 48 GB host. Each waits for a free slot lock and holds it while it runs.
# The builds before them still run in parallel.
SIGNOFF_SLOTS ?= 2

define signoff_in_slot
while :; do \
  for slot in $$(seq $(SIGNOFF_SLOTS)); do \
    exec 9> $(BUILD)/.signoff_slot_$$slot; \
    if flock -n 9; then $(1); exit $$?; fi; \
  done; \
  sleep 10; \
done
endef

signoff-base: $(SIGNOFF_DEPS)
	$(call signoff_in_slot,signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

signoff-eco%: eco% eco%-checks
	$(call signoff_in_slot,signoff run $(SIGNOFF_CONFIG) -D variant=eco$* -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF)

# each late change's bench runs on its patched RTL
ci-eco%: eco%-sources
	signoff run $(SIGNOFF_CONFIG) -D variant=eco$* --only $(CI_ECO_SIGNOFF)

ci: lint ci-signoff $(addprefix ci-,$(ECO_VARIANTS)) $(CI_LAYOUT) equivalence early $(CI_CHECKS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/eq
