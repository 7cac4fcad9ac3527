# ----------------------------------------------------------------------
# eco.mk   Command line of the late changes' cone synthesis
# ----------------------------------------------------------------------

# module, source, constraints, netlist
define run_cone_synthesis
mkdir -p $(dir $(4))
THREADS='$(THREADS)' \
CELL_LIBS='$(CELL_LIBS)' \
LEF_FILES='$(TECH_LEF) $(CELL_LEFS)' \
CONE_TOP='$(1)' \
CONE_FILE='$(2)' \
CONE_SDC='$(3)' \
CONE_NETLIST='$(4)' \
$(SYNTH_EXE) tools/synth_cone.tcl 2>&1 | tee $(4).log
endef
