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
  timeout $(TB_RUN_LIMIT) $(1) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(CLK_PERIOD_NS) $(2) > $$log 2>&1 || status=$$?; \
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

# ----------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------

# Every bench in tb/unit has a top of its own, named after its file. Each
# is built with the whole RTL, the SRAM models and the top-level bench's
# drivers and model, of which Verilator keeps only what the top uses.
UNIT_DIR       ?= build/unit
UNIT_BENCHES   := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_DRIVERS   := model/prach_model_pkg.sv tb/tb_ring_master.sv tb/tb_stream_source.sv tb/tb_result_sink.sv
UNIT_VFLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(TB_THREADS)
UNIT_RUN_LIMIT ?= 120

$(UNIT_DIR)/%/obj/sim: tb/unit/%.sv $(TB_MODELS) $(RTL_FILES) $(UNIT_DRIVERS) design.json
	mkdir -p $(UNIT_DIR)/$*
	$(TB_VERILATOR) $(UNIT_VFLAGS) --top-module $* -Mdir $(UNIT_DIR)/$*/obj -o sim \
	  $(TB_MODELS) $(RTL_FILES) $(UNIT_DRIVERS) $< > $(UNIT_DIR)/$*/build.log 2>&1 \
	  || { tail -40 $(UNIT_DIR)/$*/build.log; exit 1; }

# SRAM clock-gate bench: one run for each case
UNIT_GATES_CASES := last_words round_gap result_stall ring_table core_reset scan_shift
UNIT_GATES_RUNS  := $(foreach case,$(UNIT_GATES_CASES),test=$(case),seed=1)
UNIT_GATES_BIN   := $(UNIT_DIR)/sram_gates_tb/obj/sim
UNIT_GATES_FILES := $(TB_MODELS) $(RTL_FILES) $(UNIT_DRIVERS) tb/unit/sram_gates_tb.sv

.PHONY: unit unit-gates unit-gates-4state gate-cases

unit-gates: TB_RUNS = $(UNIT_GATES_RUNS)
unit-gates: TB_DIR = $(UNIT_DIR)/sram_gates_tb
unit-gates: $(UNIT_GATES_BIN)
	@$(call tb_run_all,$(UNIT_GATES_BIN),,,unit-gates)

unit-gates-4state: TB_RUNS = $(UNIT_GATES_RUNS)
unit-gates-4state: TB_DIR = $(UNIT_DIR)/sram_gates_tb
unit-gates-4state: $(UNIT_GATES_FILES)
	@$(call tb_run_all,$(TB_4STATE_SIM) sim --timescale 1ns/1ps --top sram_gates_tb --seed 1 \
	  --threads $(TB_THREADS) $(UNIT_GATES_FILES),,4state_,unit-gates-4state)

# Every unit bench once, the gate bench once for each case. A bench passes
# when it exits with 0, prints its pass line (PASS, or "passed, 0 failed")
# and reports no error. A bench that does not build fails, and the others
# still run.
UNIT_RUNS = $(if $(filter sram_gates_tb,$(1)),$(UNIT_GATES_RUNS),seed=1)

unit:
	@passed=0; failed=0; \
	$(foreach bench,$(UNIT_BENCHES), \
	if $(MAKE) --no-print-directory -s $(UNIT_DIR)/$(bench)/obj/sim; then \
	  for run in $(call UNIT_RUNS,$(bench)); do \
	    log=$(UNIT_DIR)/$(bench)/$$run.log; \
	    start=$$(date +%s.%N); \
	    status=0; \
	    timeout $(UNIT_RUN_LIMIT) $(UNIT_DIR)/$(bench)/obj/sim $$(echo "+$$run" | sed 's/,/ +/g') > $$log 2>&1 \
	      || status=$$?; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	    if [ $$status -ne 0 ] || grep -q -e '%Error' -e 'Assertion failed' -e 'FAIL' $$log \
	       || ! grep -q -E 'PASS|passed, 0 failed' $$log; then \
	      failed=$$((failed + 1)); \
	      echo "FAIL $(bench) $$run ($$seconds s, exit $$status): $$(grep -m1 -e '%Error' -e 'FAIL' $$log)"; \
	    else \
	      passed=$$((passed + 1)); \
	      echo "PASS $(bench) $$run ($$seconds s)"; \
	    fi; \
	  done; \
	else \
	  failed=$$((failed + 1)); \
	  echo "FAIL $(bench): does not build, see $(UNIT_DIR)/$(bench)/build.log"; \
	fi;) \
	echo "unit: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------
# Deliberate enable faults
# ----------------------------------------------------------------------

# Each patch in tests/cases/sram_gates breaks one SRAM enable on a scratch
# copy of the RTL, and the gate bench must fail on it in the case that its
# first lines name. The error limit is raised so that the RTL's own
# assertions do not end a run before the bench's checks give their verdict.
# The table of cases that caught each patch goes to cases.txt.
GATE_CASES_DIR := $(UNIT_DIR)/gate_cases
GATE_PATCHES   := $(sort $(wildcard tests/cases/sram_gates/*.patch))

gate-cases: unit-gates
	@rm -rf $(GATE_CASES_DIR); mkdir -p $(GATE_CASES_DIR); missed=0; \
	printf '%-28s %-13s %-64s %s\n' patch required "caught by" "RTL assertion in" > $(GATE_CASES_DIR)/cases.txt; \
	for patch in $(GATE_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(GATE_CASES_DIR)/$$name; \
	  mkdir -p $$dir; \
	  cp -r rtl $$dir/; \
	  required=$$(head -1 $$patch | sed -n 's/^deliberate test bug: case \([a-z_]*\) must catch it\.$$/\1/p'); \
	  if [ -z "$$required" ]; then \
	    echo "FAIL $$name: first line does not name the case that must catch it"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if ! patch -p1 -s -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	    echo "FAIL $$name: does not apply"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if ! $(TB_VERILATOR) $(UNIT_VFLAGS) --top-module sram_gates_tb -Mdir $$dir/obj -o sim \
	       $(TB_MODELS) $(addprefix $$dir/,$(RTL_FILES)) $(UNIT_DRIVERS) tb/unit/sram_gates_tb.sv \
	       > $$dir/build.log 2>&1; then \
	    echo "FAIL $$name: does not build"; missed=$$((missed + 1)); continue; \
	  fi; \
	  caught=""; \
	  asserted=""; \
	  for case in $(UNIT_GATES_CASES); do \
	    timeout $(UNIT_RUN_LIMIT) $$dir/obj/sim +test=$$case +seed=1 +verilator+error+limit+100000 \
	      > $$dir/$$case.log 2>&1 || true; \
	    if grep -q '^BENCH FAIL' $$dir/$$case.log; then caught="$$caught $$case"; fi; \
	    if grep -q 'Assertion failed in sram_gates_tb.dut' $$dir/$$case.log; then asserted="$$asserted $$case"; fi; \
	  done; \
	  printf '%-28s %-13s %-64s %s\n' $$name $$required "$${caught:- none}" "$${asserted:- none}" \
	    >> $(GATE_CASES_DIR)/cases.txt; \
	  if echo "$$caught " | grep -q " $$required "; then \
	    echo "CAUGHT $$name by$$caught"; \
	  else \
	    echo "FAIL $$name: case $$required passed (caught by:$${caught:- none})"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	cat $(GATE_CASES_DIR)/cases.txt; \
	echo "gate-cases: $$missed of $(words $(GATE_PATCHES)) patches missed"; \
	test $$missed -eq 0 && test $(words $(GATE_PATCHES)) -gt 0
