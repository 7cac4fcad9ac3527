# ----------------------------------------------------------------------
# eco.mk   Late changes on the frozen routed database
# ----------------------------------------------------------------------

# Each change is a variant with its own folder under the build folder. Its
# sources are a copy of the checkout with the variant's patches applied, in
# name order, on top of the previous variant's copy. The layout change
# starts from the previous revision's final database.

ECO_VARIANTS := eco1 eco2

macro_masters := fakeram_256x64 fakeram7_256x32

# A change is mapped to the spare cells' masters alone.
SPARE_CELLS := $(shell tclsh <<< 'source flow/settings.tcl; puts [dict keys $$spare_cluster_mix]')

# registers of each change's cone, those of its spare bank
eco_registers_eco1 := $(shell tclsh <<< 'source flow/settings.tcl; puts [lindex $$spare_banks 0 1]')
eco_registers_eco2 := $(shell tclsh <<< 'source flow/settings.tcl; puts [lindex $$spare_banks 1 1]')

eco_dir      = $(BUILD)/$(1)
eco_previous = $(if $(filter eco1,$(1)),base,eco1)

# Base revision: the frozen flow's own results
base_SRC_DIR := .
base_ODB     := $(PNR_DIR)/14_final.odb
base_NETLIST := $(PNR_DIR)/14_final.v

# Committed files of the checkout, by content
CHECKOUT_FILES := $(shell git ls-files 2>/dev/null | grep -v '^eco/')

$(eval $(call content_stamp,checkout,$(CHECKOUT_FILES)))

ECO_SCRIPTS        := flow/eco_settings.tcl
ECO_FINISH_SCRIPTS := flow/eco_finish.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_settings.tcl \
                      scripts/def_splice.py

# The final database of a change. When the change's own paths miss setup
# at SS or hold at FF, each pass repairs them on spares, routes the nets
# that it touched on the change's layers, splices them in and finishes
# again. A change that still misses after the last pass fails the stage,
# and its database is removed.
#
# layout folder, change, settings file of a trial
# A step's nets are routed in a session of their own. Held nets that the
# router left a violation against are routed with them in a second one.
#
# layout folder, step
define eco_route
rm -f $(1)/$(2)_neighbours.txt; \
for session in 1 2; do \
  ECO_ROUTE_STEP=$(2) PNR_DIR=$(1) \
    $(OPENROAD_EXE) -exit flow/eco_route.tcl 2>&1 | tee $(1)/logs/$(2)_route_$$session.log; \
  grep -q '^eco: route again' $(1)/logs/$(2)_route_$$session.log || break; \
done; \
cp $(1)/logs/$(2)_route_$$session.log $(1)/logs/$(2)_route.log
endef

define eco_finish_passes
pass=0; layout=eco_spliced.def; spares=eco_spares.txt; nets=eco_routed_nets.txt; log=eco_finish; \
rm -f $(1)/repair* $(1)/reports/repair* $(1)/logs/*repair*; \
while true; do \
  ECO_CHANGE=$(2) ECO_SETTINGS='$(3)' ECO_REPAIR_PASS=$$pass ECO_LAYOUT=$(1)/$$layout \
    ECO_SPARES=$(1)/$$spares ECO_NETS=$(1)/$$nets PNR_DIR=$(1) \
    $(OPENROAD_EXE) -exit flow/eco_finish.tcl 2>&1 | tee $(1)/logs/$$log.log; \
  if grep -q '^result *met' $(1)/reports/eco_timing.rpt; then break; fi; \
  pass=$$((pass + 1)); step=repair$$pass; \
  ECO_CHANGE=$(2) ECO_SETTINGS='$(3)' ECO_REPAIR_PASS=$$pass ECO_LAYOUT=$(1)/$$layout \
    ECO_SPARES=$(1)/$$spares ECO_NETS=$(1)/$$nets PNR_DIR=$(1) \
    $(OPENROAD_EXE) -exit flow/eco_repair.tcl 2>&1 | tee $(1)/logs/$$step.log \
    || { rm -f $(1)/eco.odb; exit 1; }; \
  $(call eco_route,$(1),$${step}); \
  python3 scripts/def_splice.py --layout $(1)/$${step}_edit.def --routed $(1)/$${step}_route.def \
    --nets $(1)/$${step}_routed_nets.txt --out $(1)/$$step.def; \
  sort -u $(1)/$${step}_all_nets.txt $(1)/$${step}_routed_nets.txt > $(1)/$${step}_finish_nets.txt; \
  layout=$$step.def; spares=$${step}_spares.txt; nets=$${step}_finish_nets.txt; log=eco_finish_$$step; \
done
endef

# variant
define eco_variant
$(1)_SRC_DIR := $(call eco_dir,$(1))/src
$(1)_ODB     := $(call eco_dir,$(1))/pnr/eco.odb
$(1)_NETLIST := $(call eco_dir,$(1))/pnr/eco.v
$(1)_PATCHES := $$(sort $$(wildcard eco/$(1)/*.patch))
$(1)_RTL     := $$(addprefix $(call eco_dir,$(1))/src/,$$(RTL_FILES))

$$(eval $$(call content_stamp,$(1)_patches,$$($(1)_PATCHES) /dev/null))

# patched sources
$(call eco_dir,$(1))/src/.applied: $$(call stamp,checkout) $$(call stamp,$(1)_patches) \
    $(if $(filter eco1,$(1)),,$(call eco_dir,$(call eco_previous,$(1)))/src/.applied)
	rm -rf $(call eco_dir,$(1))/src
	mkdir -p $(call eco_dir,$(1))/src
	$(if $(filter eco1,$(1)), \
	  git ls-files -z | grep -zv '^eco/' | xargs -0 cp --parents -t $(call eco_dir,$(1))/src, \
	  cp -r $(call eco_dir,$(call eco_previous,$(1)))/src/. $(call eco_dir,$(1))/src && rm $(call eco_dir,$(1))/src/.applied)
	set -e; for patch in $$($(1)_PATCHES); do \
	  patch -d $(call eco_dir,$(1))/src -p1 --no-backup-if-mismatch -F0 < $$$$patch; \
	done
	touch $$@

# sign-off's design description, with paths into the copy
$(call eco_dir,$(1))/design.json: $(call eco_dir,$(1))/src/.applied scripts/eco_design.py
	python3 scripts/eco_design.py $(call eco_dir,$(1))/src/design.json $(call eco_dir,$(1))/src > $$@

# synthesis of the patched RTL, which equivalence and sign-off compare with.
# The copy's files are private to these targets, so that the base stages
# that make builds on the way keep the frozen RTL.
$(call eco_dir,$(1))/synth/$(TOP).v: $(call eco_dir,$(1))/src/.applied $(call stamp,synth)
	$$(run_synthesis)

$(call eco_dir,$(1))/synth/$(TOP).v: private RTL_FILES = $$($(1)_RTL)
$(call eco_dir,$(1))/synth/$(TOP).v: private SYNTH_DIR = $(call eco_dir,$(1))/synth

# The change's cones, each mapped alone from its own file, so that one
# cone's mapping does not move with another's logic. The first is cone.sv.
$(1)_CONES := $(call eco_dir,$(1))/cone/cone.v \
              $$(patsubst eco/$(1)/%.sv,$(call eco_dir,$(1))/cone/%.v,$$(filter-out eco/$(1)/cone.sv,$$(wildcard eco/$(1)/*.sv)))

$(call eco_dir,$(1))/cone/%.v: eco/$(1)/%.sv eco/$(1)/%.sdc tools/synth_cone.tcl
	$$(call run_cone_synthesis,$(1)_$$*,$$<,eco/$(1)/$$*.sdc,$$@)

# database edits that insert the cones
$(call eco_dir,$(1))/pnr/edits.tcl: $$($(1)_CONES) $$($(call eco_previous,$(1))_ODB) scripts/eco_patch.py
	mkdir -p $(call eco_dir,$(1))/pnr/logs
	python3 scripts/eco_patch.py --change $(1) --netlist $$($(call eco_previous,$(1))_NETLIST) \
	  --liberty $$(CELL_LIBS) --cone $$($(1)_CONES) --edits $$@ --out $(call eco_dir,$(1))/pnr/attach.json \
	  2>&1 | tee $(call eco_dir,$(1))/pnr/logs/edits.log

# Each cone cell takes a free spare, and only the touched nets are routed,
# in a session of their own, and spliced back into the layout.
$(call eco_dir,$(1))/pnr/eco_edit.def: $(call eco_dir,$(1))/pnr/edits.tcl flow/eco.tcl $(ECO_SCRIPTS) $(FLOW_SCRIPTS)
	ECO_CHANGE=$(1) ECO_START=$$($(call eco_previous,$(1))_ODB) ECO_EDITS=$$< PNR_DIR=$(call eco_dir,$(1))/pnr \
	  $(OPENROAD_EXE) -exit flow/eco.tcl 2>&1 | tee $(call eco_dir,$(1))/pnr/logs/eco.log

$(call eco_dir,$(1))/pnr/eco_route.def: $(call eco_dir,$(1))/pnr/eco_edit.def flow/eco_route.tcl
	$$(call eco_route,$(call eco_dir,$(1))/pnr,eco)

$(call eco_dir,$(1))/pnr/eco_spliced.def: $(call eco_dir,$(1))/pnr/eco_route.def scripts/def_splice.py
	python3 scripts/def_splice.py --layout $(call eco_dir,$(1))/pnr/eco_edit.def --routed $$< \
	  --nets $(call eco_dir,$(1))/pnr/eco_routed_nets.txt --out $$@

$(call eco_dir,$(1))/pnr/eco.odb: $(call eco_dir,$(1))/pnr/eco_spliced.def $(ECO_FINISH_SCRIPTS)
	$$(call eco_finish_passes,$(call eco_dir,$(1))/pnr,$(1),)

# written beside the database
$(call eco_dir,$(1))/pnr/eco.v $(call eco_dir,$(1))/pnr/eco.def: $(call eco_dir,$(1))/pnr/eco.odb
	test -s $$@

$(call eco_dir,$(1))/pnr/$(TOP).gds: $(call eco_dir,$(1))/pnr/eco.odb $(call stamp,gds)
	LAYOUT_DEF=$(call eco_dir,$(1))/pnr/eco.def LAYOUT_GDS=$$@ LAYOUT_TECH=$(LAYOUT_TECH) \
	  LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" CELL_GDS="$(CELL_GDS)" \
	  python3 flow/gds.py 2>&1 | tee $(call eco_dir,$(1))/pnr/logs/gds.log

$(call eco_dir,$(1))/pnr/final.png: $(call eco_dir,$(1))/pnr/eco.odb flow/draw.tcl
	LAYOUT_DEF=$(call eco_dir,$(1))/pnr/eco.def LAYOUT_IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_DEF) -exit flow/draw.tcl 2>&1 | tee $(call eco_dir,$(1))/pnr/logs/draw.log

# Equivalence with the patched RTL, in two proofs: the changed layout's
# netlist against the synthesized patched RTL, register by register, and
# that netlist against the RTL.
.PHONY: $(1)-equivalence
$(1)-equivalence: $(call eco_dir,$(1))/pnr/eco.odb $(call eco_dir,$(1))/synth/$(TOP).v
	$$(call run_paired_equivalence,$(call eco_dir,$(1))/synth/$(TOP).v,$(call eco_dir,$(1))/pnr/eco.v,$(call eco_dir,$(1))/eq_layout)
	$$(run_equivalence)

$(1)-equivalence: private EQ_NETLIST = $(call eco_dir,$(1))/synth/$(TOP).v
$(1)-equivalence: private EQ_DIR = $(call eco_dir,$(1))/eq_synth
$(1)-equivalence: private RTL_FILES = $$($(1)_RTL)
$(1)-equivalence: private SYNTH_DIR = $(call eco_dir,$(1))/synth

# the change's size, macros and power grid against its start
.PHONY: $(1)-compare $(1)-scan-flush $(1)-checks
$(1)-compare: $(call eco_dir,$(1))/pnr/eco.odb scripts/eco_compare.py
	python3 scripts/eco_compare.py --start $$(basename $$($(call eco_previous,$(1))_ODB)).def \
	  --final $(call eco_dir,$(1))/pnr/eco.def --macros $(macro_masters) \
	  --registers $$(eco_registers_$(1)) --report $(call eco_dir,$(1))/pnr/reports/compare.rpt

# every chain shifts through the changed netlist
$(1)-scan-flush: $(call eco_dir,$(1))/pnr/eco.odb
	$$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(call eco_dir,$(1))/pnr/eco.v \
	  SCAN_CHAINS=$(call eco_dir,$(1))/pnr/scan_chains.txt SCAN_DIR=$(call eco_dir,$(1))/scan

# no control output unknown after reset, on the patched RTL
.PHONY: $(1)-xcheck
$(1)-xcheck: $(call eco_dir,$(1))/src/.applied
	$$(MAKE) --no-print-directory xcheck XCHECK_RTL="$$($(1)_RTL)" TB_DIR=$(call eco_dir,$(1))/tb

$(1)-checks: $(1)-compare $(1)-scan-flush $(1)-equivalence $(1)-xcheck $(1)-handoff-check

.PHONY: $(1) $(1)-sources $(1)-layout
$(1)-sources: $(call eco_dir,$(1))/design.json
$(1)-layout: $(call eco_dir,$(1))/pnr/eco.odb $(call eco_dir,$(1))/pnr/$(TOP).gds $(call eco_dir,$(1))/pnr/final.png
$(1): $(1)-sources $(call eco_dir,$(1))/synth/$(TOP).v $(1)-layout
endef

$(foreach variant,$(ECO_VARIANTS),$(eval $(call eco_variant,$(variant))))

# ----------------------------------------------------------------------
# Repair case
# ----------------------------------------------------------------------

# The first change again on the base, with two cells of its deepest path
# sent to a distant cluster by the case's settings, so that its timing
# must be repaired. Nothing of it is handed off.
ECO_CASE_DIR      := $(BUILD)/eco_repair_case/pnr
ECO_CASE_SETTINGS := tests/cases/eco_repair/settings.tcl

$(ECO_CASE_DIR)/eco_edit.def: $(call eco_dir,eco1)/pnr/edits.tcl $(ECO_CASE_SETTINGS) flow/eco.tcl \
    $(ECO_SCRIPTS) $(FLOW_SCRIPTS)
	mkdir -p $(ECO_CASE_DIR)/logs
	ECO_CHANGE=eco1 ECO_SETTINGS=$(ECO_CASE_SETTINGS) ECO_START=$(base_ODB) ECO_EDITS=$< \
	  PNR_DIR=$(ECO_CASE_DIR) $(OPENROAD_EXE) -exit flow/eco.tcl 2>&1 | tee $(ECO_CASE_DIR)/logs/eco.log

$(ECO_CASE_DIR)/eco_route.def: $(ECO_CASE_DIR)/eco_edit.def flow/eco_route.tcl
	PNR_DIR=$(ECO_CASE_DIR) $(OPENROAD_EXE) -exit flow/eco_route.tcl 2>&1 | tee $(ECO_CASE_DIR)/logs/eco_route.log

$(ECO_CASE_DIR)/eco_spliced.def: $(ECO_CASE_DIR)/eco_route.def scripts/def_splice.py
	python3 scripts/def_splice.py --layout $(ECO_CASE_DIR)/eco_edit.def --routed $< \
	  --nets $(ECO_CASE_DIR)/eco_nets.txt --out $@

$(ECO_CASE_DIR)/eco.odb: $(ECO_CASE_DIR)/eco_spliced.def $(ECO_FINISH_SCRIPTS) $(ECO_CASE_SETTINGS)
	$(call eco_finish_passes,$(ECO_CASE_DIR),eco1,$(ECO_CASE_SETTINGS))

# The case fails if its first pass already meets timing, since it then
# no longer exercises the repair.
.PHONY: eco-repair-case
eco-repair-case: $(ECO_CASE_DIR)/eco.odb scripts/eco_compare.py
	python3 scripts/eco_compare.py --start $(basename $(base_ODB)).def --final $(ECO_CASE_DIR)/eco.def \
	  --macros $(macro_masters) --registers $(eco_registers_eco1) \
	  --report $(ECO_CASE_DIR)/reports/compare.rpt
	cat $(ECO_CASE_DIR)/reports/eco_repair.rpt
	awk 'NR == 2 && $$2 >= 0 && $$3 >= 0 { print "the case met timing before repair"; exit 1 }' \
	  $(ECO_CASE_DIR)/reports/eco_repair.rpt

# hand-off views of each revision
$(foreach variant,$(ECO_VARIANTS),$(eval $(call handoff_views,$(variant),$(call eco_dir,$(variant))/pnr/eco.odb,$(call eco_dir,$(variant))/pnr/eco.def,$(call eco_dir,$(variant))/pnr/eco.v,$(call eco_dir,$(variant))/pnr/$(TOP).gds)))

# revision
define handoff_check
.PHONY: $(1)-handoff-check
$(1)-handoff-check: views-$(1)
	$$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=$(1)
endef

$(foreach revision,base $(ECO_VARIANTS),$(eval $(call handoff_check,$(revision))))
