# ----------------------------------------------------------------------
# sim.mk   Simulator command lines of the testbench
# ----------------------------------------------------------------------

TB_TOP     := elster_prach_tb
TB_DIR     ?= build/tb
TB_THREADS ?= 4

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

TB_MODELS := sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/ICGx1_ASAP7_75t_L.v
TB_FILES  := model/prach_model_pkg.sv \
             tb/tb_ring_master.sv \
             tb/tb_stream_source.sv \
             tb/tb_result_sink.sv \
             tb/elster_prach_tb.sv

# One word a run, as sign-off names it: test=basic,seed=1 runs with
# +test=basic +seed=1. The list is the bench's plusargs in design.json.
TB_RUNS ?= $(shell python3 -c 'import json; print(" ".join(a.replace(" +", ",").lstrip("+") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# ----------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------

TB_VERILATOR := verilator
TB_VFLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(TB_THREADS) \
                --top-module $(TB_TOP)
TB_LINT      := --lint-only -Wall --timing --timescale 1ns/1ps -Wno-DECLFILENAME \
                -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL -Wno-ZERODLY -Wno-SYNCASYNCNET

TB_BIN        := $(TB_DIR)/obj/V$(TB_TOP)
TB_RANDOM_BIN := $(TB_DIR)/obj_random/V$(TB_TOP)

$(TB_BIN): $(TB_MODELS) $(RTL_FILES) $(TB_FILES) design.json
	mkdir -p $(TB_DIR)
	$(TB_VERILATOR) $(TB_VFLAGS) -Mdir $(TB_DIR)/obj $(TB_MODELS) $(RTL_FILES) $(TB_FILES) \
	  > $(TB_DIR)/build.log 2>&1 || { tail -40 $(TB_DIR)/build.log; exit 1; }

# random start state, as the gate-level runs of sign-off have it
$(TB_RANDOM_BIN): $(TB_MODELS) $(RTL_FILES) $(TB_FILES) design.json
	mkdir -p $(TB_DIR)
	$(TB_VERILATOR) $(TB_VFLAGS) --x-initial unique --x-assign unique -Mdir $(TB_DIR)/obj_random \
	  $(TB_MODELS) $(RTL_FILES) $(TB_FILES) > $(TB_DIR)/build_random.log 2>&1 \
	  || { tail -40 $(TB_DIR)/build_random.log; exit 1; }

# A run passes when it exits with 0, its last line, Verilator's own report
# aside, is BENCH PASS and no line reports a failure. A run cut off by the
# time limit fails. Poppy reports a failed assertion and goes on, so only
# its exit status shows it.
TB_RUN_LIMIT ?= 300

define tb_run_all
mkdir -p $(TB_DIR); passed=0; failed=0; \
for run in $(TB_RUNS); do \
  log=$(TB_DIR)/$(3)$$run.log; \
  start=$$(date +%s.%N); \
  status=0; \
  timeout $(TB_RUN_LIMIT) $(1) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=1 $(2) > $$log 2>&1 || status=$$?; \
  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  if [ $$status -ne 0 ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log \
     || [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ]; then \
    failed=$$((failed + 1)); \
    echo "FAIL $$run ($$seconds s, exit $$status): $$(grep -m1 -e 'BENCH ERROR' -e '%Error' -e 'ERROR:' -e 'BENCH FAIL' $$log)"; \
  else \
    passed=$$((passed + 1)); \
    echo "PASS $$run ($$seconds s) $$(grep -m1 '^FIGURE' $$log)"; \
  fi; \
done; \
echo "$(4): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

.PHONY: bench bench-random bench-4state bench-lint xcheck

bench: $(TB_BIN)
	@$(call tb_run_all,$(TB_BIN),,,bench)

bench-random: $(TB_RANDOM_BIN)
	@$(call tb_run_all,$(TB_RANDOM_BIN),+verilator+rand+reset+2 +verilator+seed+7,random_,bench-random)

# ----------------------------------------------------------------------
# Four-state runs of the testbench
# ----------------------------------------------------------------------

# Every run of the testbench in Poppy, from unknown register contents.
# Poppy compiles the sources again for each run.
TB_4STATE_SIM   := poppy
TB_4STATE_FILES  = $(TB_MODELS) $(RTL_FILES) $(TB_FILES)

bench-4state: $(TB_4STATE_FILES) design.json
	@$(call tb_run_all,$(TB_4STATE_SIM) sim --timescale 1ns/1ps --top $(TB_TOP) --seed 1 --threads $(TB_THREADS) $(TB_4STATE_FILES),,4state_,bench-4state)

bench-lint:
	$(TB_VERILATOR) $(TB_LINT) --top-module $(TB_TOP) $(TB_MODELS) $(RTL_FILES) $(TB_FILES)

# ----------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------

XCHECK_SIM   := poppy
XCHECK_RTL   ?= $(RTL_FILES)
XCHECK_FILES := $(TB_MODELS) $(XCHECK_RTL) tb/elster_prach_tb_xcheck.sv

xcheck:
	mkdir -p $(TB_DIR)
	$(XCHECK_SIM) sim --timescale 1ns/1ps --top elster_prach_tb_xcheck --seed 1 $(XCHECK_FILES) \
	  2>&1 | tee $(TB_DIR)/xcheck.log
	grep -qx 'BENCH PASS' $(TB_DIR)/xcheck.log
