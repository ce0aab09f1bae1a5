# ----------------------------------------------------------------------------
# function.mk  Release 1.3 bench bad inputs and passed mutants
# ----------------------------------------------------------------------------

R13_R12CHECK := $(R13_DIR)/r12check
R13_MUTANT   := $(R13_DIR)/mutants
R13_TB        = $(R13_SRC)/tb/ring_host.sv $(R13_SRC)/tb/melfi_sic_tb.sv

# ----------------------------------------------------------------------------
# Bench on release 1.2
# ----------------------------------------------------------------------------
# The release 1.3 bench and the passed check of the fault runs on the
# release 1.2 RTL, which reads passed as 0 and REVISION as 051C0102h. Both
# must fail, the fault runs on the clean run only.
.PHONY: r13-function-bad-inputs
r13-function-bad-inputs: $(R13_SRC)/patched $(R12_SRC)/patched
	mkdir -p $(R13_R12CHECK)
	! $(MAKE) --no-print-directory bench RTL_DIR=$(R12_SRC)/rtl BENCH_DIR=$(R13_R12CHECK) \
	  BENCH_FILES="$(R13_TB)" | tee $(R13_R12CHECK)/bench.txt
	grep -q "^test=bist  *FAIL" $(R13_R12CHECK)/bench.txt
	! $(MAKE) --no-print-directory bist-fault BIST_PASSED=1 RTL_DIR=$(R12_SRC)/rtl BENCH_DIR=$(R13_R12CHECK) \
	  | tee $(R13_R12CHECK)/bist_fault.txt
	test $$(grep -c "^BENCH FAIL" $(R13_R12CHECK)/bist_fault.txt) -eq 1
	grep -q "^BENCH FAIL none" $(R13_R12CHECK)/bist_fault.txt
	@echo "r13-function-bad-inputs: every bad input rejected"

# ----------------------------------------------------------------------------
# Mutants of passed
# ----------------------------------------------------------------------------
# Each mutant is one sed edit of release 1.3's sic_reg_file.v in a copy of
# its own, built once and run on the bench that must catch it. A fail bit
# is set only by a faulty memory, so those mutants go to the fault runs.
# The address mutants move passed to another global register, the leak
# mutants show it there as well. The mutants defined below but left out of
# the list run with R13_MUTANTS=NAME. Of these, target_any and leak_cycles
# are equivalent at the block's pins (Melfi-SIC Verification, section 11).
R13_MUTANTS := fail_0 fail_1 fail_2 fail_3 fail_4 fail_5 fail_6 fail_7 done \
               address_ctrl address_revision leak_ctrl leak_seq leak_revision \
               target_five chain_targets

r13_status_read = status_read  = target_global & (access_addr ==

$(foreach bit,0 1 2 3 4 5 6 7,\
  $(eval r13_edit_fail_$(bit) := s/~(|bist_fail)/~(|(bist_fail \& ~(8'd1 << $(bit))))/)\
  $(eval r13_check_fail_$(bit) := bist-fault BIST_PASSED=1))

r13_edit_done             := s/= bist_done & ~(|bist_fail)/= ~(|bist_fail)/
r13_edit_address_ctrl     := s/\($(r13_status_read) \)BIST_STATUS/\1BIST_CTRL/
r13_edit_address_seq      := s/\($(r13_status_read) \)BIST_STATUS/\1SEQ_STATUS/
r13_edit_address_revision := s/\($(r13_status_read) \)BIST_STATUS/\1REVISION/
r13_edit_address_cycles   := s/\($(r13_status_read) \)BIST_STATUS/\1BIST_CYCLES/
r13_edit_leak_ctrl        := s/\($(r13_status_read) BIST_STATUS\)/\1 | access_addr == BIST_CTRL/
r13_edit_leak_seq         := s/\($(r13_status_read) BIST_STATUS\)/\1 | access_addr == SEQ_STATUS/
r13_edit_leak_revision    := s/\($(r13_status_read) BIST_STATUS\)/\1 | access_addr == REVISION/
r13_edit_leak_cycles      := s/\($(r13_status_read) BIST_STATUS\)/\1 | access_addr == BIST_CYCLES/
r13_edit_target_five      := s/status_read  = target_global &/status_read  = (access_target == 3'd5) \&/
r13_edit_target_any       := s/status_read  = target_global & /status_read  = /
r13_edit_chain_targets    := s/in_chain ? chain_rdata :/in_chain ? (chain_rdata | {29'd0, bist_passed \& (access_addr == BIST_STATUS), 2'd0}) :/

$(foreach mutant,done $(addprefix address_,ctrl seq revision cycles) $(addprefix leak_,ctrl seq revision cycles) \
                target_five target_any chain_targets,\
  $(eval r13_check_$(mutant) := bench BENCH_RUNS="test=ring test=bist"))

# Names of the failed fault runs
r13_fault_runs = -e 's/^BENCH FAIL none.*/clean run/p' \
	-e 's/^BENCH FAIL +fault_macro=\([^ ]*\) +fault_kind=1 .*/\1 stuck at 0/p' \
	-e 's/^BENCH FAIL +fault_macro=\([^ ]*\) +fault_kind=2 .*/\1 stuck at 1/p' \
	-e 's/^BENCH FAIL +fault_macro=\([^ ]*\) +fault_kind=3 .*/\1 short/p'

# r13_mutant NAME adds one line to the table: the runs that failed, or
# none. A bench that fails without a failing run, such as a build error, or
# an edit that leaves the file as it was, counts as not caught.
define r13_mutant
	@folder=$(R13_MUTANT)/$(1); \
	rm -rf $$folder; \
	mkdir -p $$folder; \
	cp -r $(R13_SRC)/rtl $$folder/; \
	sed -i "$(r13_edit_$(1))" $$folder/rtl/sic_reg_file.v; \
	if cmp -s $(R13_SRC)/rtl/sic_reg_file.v $$folder/rtl/sic_reg_file.v; then \
	  caught=-; verdict="NOT CAUGHT, edit changed nothing"; \
	else \
	  diff $(R13_SRC)/rtl/sic_reg_file.v $$folder/rtl/sic_reg_file.v > $$folder/edit.diff || true; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(r13_check_$(1)) RTL_DIR=$$folder/rtl BENCH_DIR=$$folder \
	       BENCH_FILES="$(R13_TB)" > $$folder/check.log 2>&1; then status=0; else status=$$?; fi; \
	  echo "$(1) checked in $$(( $$(date +%s) - start )) s" > $$folder/time.txt; \
	  caught=$$( { sed -n 's/^\(test=[^ ]*\)  *FAIL .*/\1/p' $$folder/check.log; \
	               sed -n $(r13_fault_runs) $$folder/check.log; } | paste -s -d ';' - | sed 's/;/, /g'); \
	  if [ $$status -ne 0 ] && [ -n "$$caught" ]; then \
	    verdict=caught; \
	  elif [ $$status -ne 0 ]; then \
	    caught=-; verdict="NOT CAUGHT, bench did not run, see $$folder/check.log"; \
	  else \
	    caught=-; verdict="NOT CAUGHT, survived"; \
	  fi; \
	fi; \
	printf '%-18s %-44s %s\n' $(1) "$$caught" "$$verdict" | tee -a $(R13_MUTANT)/table.txt
endef

define r13_newline


endef

.PHONY: r13-mutants
r13-mutants: $(R13_SRC)/patched
	mkdir -p $(R13_MUTANT)
	rm -f $(R13_MUTANT)/table.txt
	$(foreach mutant,$(R13_MUTANTS),$(call r13_mutant,$(mutant))$(r13_newline))
	@echo
	@printf '%-18s %-44s %s\n' Mutant "Caught by" Verdict
	@cat $(R13_MUTANT)/table.txt
	@caught=$$(grep -c ' caught$$' $(R13_MUTANT)/table.txt || true); \
	echo "r13-mutants: $$caught of $(words $(R13_MUTANTS)) caught"; \
	[ $$caught -eq $(words $(R13_MUTANTS)) ]
