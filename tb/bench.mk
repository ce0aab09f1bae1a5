# ----------------------------------------------------------------------------
# bench.mk  Testbench, vectors and own simulation targets
# ----------------------------------------------------------------------------

BENCH_DIR    := build/bench
BENCH_RUNS   := test=workload test=taps test=beams test=converge test=ring test=bist \
                test=rst test=ring_rst test=reset_min,seed=1 test=reset_min,seed=2 \
                test=reset_xfer test=delay_change
BENCH_PERIOD := 0.8138
BENCH_FILES  := tb/ring_host.sv tb/melfi_sic_tb.sv
KIT_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
VERILATOR    := verilator --binary --timing -Wno-fatal -j 4

.PHONY: cases bench bist-fault

cases:
	tclsh model/gen_cases.tcl 2 tests/cases 1.0
	tclsh model/gen_cases.tcl 2 tests/cases/release_1_1 1.1
	tclsh model/gen_cases.tcl 2 tests/cases/release_1_2 1.2
	tclsh model/gen_cases.tcl 2 tests/cases/release_1_3 1.3
	tclsh model/gen_cases.tcl 2 tests/cases/release_1_4 1.4

# The kit's cell models take their inputs through nets that only SDF drives,
# so the few kit cells in the RTL are simulated from renamed copies with those
# nets tied to the pins.
$(BENCH_DIR)/kit_cells.v: $(RTL_FILES)
	mkdir -p $(BENCH_DIR)
	awk '/^`ifdef _udp_def_altos_latch_/,/^`endif/' $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $@.tmp
	for cell in $$(grep -ho '[A-Za-z0-9]*_ASAP7_75t_L' $(RTL_FILES) | sort -u | sed 's/_L$$/_R/'); do \
	  awk -v head="module $$cell " 'index($$0, head) == 1 {keep = 1} keep {print} /^endmodule/ {keep = 0}' \
	    $(KIT_MODELS)/*.v >> $@.tmp; \
	done
	sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g; s/delayed_\([A-Z0-9]*\)/\1/g' $@.tmp > $@
	rm $@.tmp

$(BENCH_DIR)/melfi_sic_tb: $(RTL_FILES) $(BENCH_DIR)/kit_cells.v tests/fakeram_256x64.v $(BENCH_FILES)
	$(VERILATOR) --top-module melfi_sic_tb --Mdir $(BENCH_DIR)/top $^
	cp $(BENCH_DIR)/top/Vmelfi_sic_tb $@

# A run passes when its last line before Verilator's own report is BENCH PASS.
# Runs listed in tb/pending are reported and do not stop the target.
bench: $(BENCH_DIR)/melfi_sic_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $< $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-22s pass     %5.2f s\n' $$run $$seconds; \
	  elif grep -q "^melfi_sic:bench:$$run " tb/pending 2>/dev/null; then \
	    printf '%-22s pending  %5.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-22s FAIL     %5.2f s  %s\n' $$run $$seconds $$log; failed=1; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log | sort -u; \
	exit $$failed

# Memory BIST against one faulty memory at a time, outside the sign-off bench
$(BENCH_DIR)/bist_fault_tb: $(RTL_FILES) $(BENCH_DIR)/kit_cells.v tests/fakeram_fault.v tb/ring_host.sv tests/bist_fault_tb.sv
	$(VERILATOR) --top-module bist_fault_tb --Mdir $(BENCH_DIR)/fault $^
	cp $(BENCH_DIR)/fault/Vbist_fault_tb $@

BIST_FAULTS := "none" \
               "+fault_macro=u_chain0.u_history +fault_kind=1 +fault_addr=5 +fault_bit=1 +expect_fail=8" \
               "+fault_macro=u_chain0.u_taps +fault_kind=2 +fault_addr=42 +fault_bit=24 +expect_fail=9" \
               "+fault_macro=u_chain1.u_history +fault_kind=2 +fault_addr=79 +fault_bit=47 +expect_fail=10" \
               "+fault_macro=u_chain1.u_taps +fault_kind=1 +fault_addr=116 +fault_bit=6 +expect_fail=11" \
               "+fault_macro=u_chain2.u_history +fault_kind=1 +fault_addr=153 +fault_bit=63 +expect_fail=12" \
               "+fault_macro=u_chain2.u_taps +fault_kind=2 +fault_addr=190 +fault_bit=0 +expect_fail=13" \
               "+fault_macro=u_chain3.u_history +fault_kind=2 +fault_addr=255 +fault_bit=11 +expect_fail=14" \
               "+fault_macro=u_chain3.u_taps +fault_kind=1 +fault_addr=0 +fault_bit=34 +expect_fail=15" \
               "+fault_macro=u_chain1.u_history +fault_kind=3 +expect_fail=10"

# BIST_PASSED=1 adds the check of BIST_STATUS.passed, which came with
# release 1.3, to every run
BIST_PASSED ?= 0
BIST_FAULT_CHECKS := $(if $(filter 1,$(BIST_PASSED)),+check_passed)

bist-fault: $(BENCH_DIR)/bist_fault_tb
	@failed=0; \
	for args in $(BIST_FAULTS); do \
	  verdict=$$($< $$( [ "$$args" = none ] || echo $$args) $(BIST_FAULT_CHECKS) | grep -v '^- ' | tail -n 1); \
	  printf '%-8s %s\n' "$$verdict" "$$args$(if $(BIST_FAULT_CHECKS), $(BIST_FAULT_CHECKS))"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# Four-state reset check in Icarus, on the corrected memory model and, as
# the bad input it must reject, on the kit's model that ORs each write. Icarus
# cannot parse the kit model's timing block, so a run-time copy drops it.
RESET_X_SOURCES := $(RTL_FILES) $(BENCH_DIR)/kit_cells.v tests/reset_x_tb.v

.PHONY: reset-x
reset-x: $(BENCH_DIR)/kit_cells.v
	iverilog -g2012 -o $(BENCH_DIR)/reset_x $(RESET_X_SOURCES) tests/fakeram_256x64.v
	vvp -n $(BENCH_DIR)/reset_x | tee $(BENCH_DIR)/reset_x.log
	grep -q '^RESET-X PASS' $(BENCH_DIR)/reset_x.log
	sed '/^ *specify/,/endspecify/d' $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v > $(BENCH_DIR)/kit_fakeram.v
	iverilog -g2012 -o $(BENCH_DIR)/reset_x_kit $(RESET_X_SOURCES) $(BENCH_DIR)/kit_fakeram.v
	vvp -n $(BENCH_DIR)/reset_x_kit | tee $(BENCH_DIR)/reset_x_kit.log
	grep -q '^RESET-X FAIL' $(BENCH_DIR)/reset_x_kit.log
