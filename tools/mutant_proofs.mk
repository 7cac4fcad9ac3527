# ----------------------------------------------------------------------
# mutant_proofs.mk   Equivalence proofs of surviving mutants
# ----------------------------------------------------------------------

MUTANT_DIR    := $(BUILD)/mutant_proofs
MUTANT_LIST   ?= tests/mutants/proved.txt
MUTANT_LIBS   := $(filter %SEQ_LVT_SS_nldm_220123.lib,$(CELL_LIBS)) $(MACRO_LIBS)
MUTANT_WALL_S ?= 600

# Sixteen ticks of both clocks set every register that a reset reaches.
# Forty, the core reset's minimum in core cycles, leaves a margin.
MUTANT_RESET_CYCLES ?= 40

export TOP RTL_FILES MUTANT_LIBS THREADS MUTANT_WALL_S MUTANT_RESET_CYCLES

# Each line of the list names a patch of tests/mutants and, for a proof of
# one module, that module. One line is printed for each, and the rule fails
# unless every one is proved. MUTANT=NAME proves one patch alone.
.PHONY: mutant-proofs
mutant-proofs:
	@rm -rf $(MUTANT_DIR)
	@mkdir -p $(MUTANT_DIR)
	@$(if $(MUTANT),echo '$(MUTANT)',grep -v '^#' $(MUTANT_LIST)) | \
	while read -r name unit; do \
	  [ -n "$$name" ] || continue; \
	  tools/mutant_proof.sh tests/mutants/$$name.patch $(MUTANT_DIR) $$unit < /dev/null || true; \
	done | tee $(MUTANT_DIR)/summary.txt
	@test -s $(MUTANT_DIR)/summary.txt
	@! grep -qv ' proved ' $(MUTANT_DIR)/summary.txt
