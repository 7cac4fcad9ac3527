# ----------------------------------------------------------------------
# checks.mk   Simulator command line of the scan flush
# ----------------------------------------------------------------------

SCAN_SIM       := poppy
SCAN_THREADS   ?= 4
SCAN_RUN_LIMIT ?= 600

# The netlist runs without its specify blocks, so the kit's models take
# no delays and no timing checks.
#
# files, chain file, log
define run_scan_flush
timeout $(SCAN_RUN_LIMIT) $(SCAN_SIM) sim -nospecify --threads $(SCAN_THREADS) --top scan_flush_tb \
  $(1) +chains=$(2) 2>&1 | tee $(3)
endef
