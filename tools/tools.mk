# ----------------------------------------------------------------------
# tools.mk   Command lines of synthesis, layout and equivalence
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------

SYNTH_EXE := gatesyn
PNR_EXE   := laypnr
EQUIV_EXE := eqcheck

# the layout flow runs OpenROAD scripts on this executable
OPENROAD_EXE := $(shell command -v $(PNR_EXE))

# The tree builder trades skew for slack unless it is bounded, and the
# ports' budgets need the registers within 30 ps of the mean.
CTS_ARGS ?= -max_skew 30

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

define run_synthesis
mkdir -p $(SYNTH_DIR)
TOP='$(TOP)' \
LANES='$(LANES)' \
RTL_FILES='$(RTL_FILES)' \
CELL_LIBS='$(CELL_LIBS)' \
MACRO_LIBS='$(MACRO_LIBS)' \
LEF_FILES='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
WIRE_RC='$(WIRE_RC)' \
SDC_FILE='$(SDC_FUNC)' \
SDC_HELPER_DIR='$(SDC_HELPER_DIR)' \
SYNTH_DIR='$(SYNTH_DIR)' \
THREADS='$(THREADS)' \
$(SYNTH_EXE) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder and reads from the one below it.
EQ_INPUT_DIR  = $(EQ_DIR)/in
EQ_LIBS       = $(CELL_LIBS) $(MACRO_LIBS)
EQ_WALL_S    ?= 1800

# Scan outputs are taken off both sides because stitched chains drive them
# in the netlist while the RTL ties them low.
define run_equivalence
rm -rf $(EQ_DIR)
mkdir -p $(EQ_INPUT_DIR)
$(SYNTH_EXE) ref --top $(TOP) $(if $(LANES),-G LANES=$(LANES)) \
  $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
  --remove-port scan_out --threads $(THREADS) \
  --findings $(EQ_INPUT_DIR)/reference.findings \
  -o $(EQ_INPUT_DIR)/reference.v $(RTL_FILES) 2>&1 | tee $(EQ_DIR)/reference.log
perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?)(?:,\s*scan_out\b|\bscan_out\s*,)/$$1/s;' \
  -e 's/\boutput\s*(\[16:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
  $(EQ_NETLIST) > $(EQ_INPUT_DIR)/netlist.v
cp -r $(SYNTH_DIR)/stages $(EQ_INPUT_DIR)/stages
sed -e 's|@TOP@|$(TOP)|g' \
  -e 's|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),"$(lib)"))|' \
  -e 's|@WALL_S@|$(EQ_WALL_S)|' \
  -e 's|@THREADS@|$(THREADS)|' \
  tools/eqcheck_job.yaml.in > $(EQ_DIR)/job.yaml
cd "$$(realpath $(EQ_DIR))" && $(EQUIV_EXE) --config job.yaml
endef

# list separators for the job file
empty :=
space := $(empty) $(empty)
comma := ,
