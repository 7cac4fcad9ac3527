# ----------------------------------------------------------------------
# eco.mk   Command line of the late changes' cone synthesis
# ----------------------------------------------------------------------

# module, source, constraints, netlist
define run_cone_synthesis
mkdir -p $(dir $(4))
THREADS='$(THREADS)' \
CELL_LIBS='$(CELL_LIBS)' \
SPARE_CELLS='$(SPARE_CELLS)' \
LEF_FILES='$(TECH_LEF) $(CELL_LEFS)' \
CONE_TOP='$(1)' \
CONE_FILE='$(2)' \
CONE_SDC='$(3)' \
CONE_NETLIST='$(4)' \
$(SYNTH_EXE) tools/synth_cone.tcl 2>&1 | tee $(4).log
endef

# A late change's netlist is proved against the synthesized patched RTL,
# register by register. That netlist is proved against the RTL as the base
# is, by the recipe in tools.mk.
#
# golden netlist, changed netlist, folder
define run_paired_equivalence
rm -rf $(3)
mkdir -p $(3)/in
for side in golden:$(1) netlist:$(2); do \
  perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?)(?:,\s*scan_out\b|\bscan_out\s*,)/$$1/s;' \
    -e 's/\boutput\s*(\[16:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
    $${side#*:} > $(3)/in/$${side%%:*}.v; \
done
sed -e 's|@TOP@|$(TOP)|g' \
  -e 's|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),"$(lib)"))|' \
  -e 's|@WALL_S@|$(EQ_WALL_S)|' \
  -e 's|@THREADS@|$(THREADS)|' \
  tools/eqcheck_paired_job.yaml.in > $(3)/job.yaml
cd "$$(realpath $(3))" && $(EQUIV_EXE) --config job.yaml
endef
