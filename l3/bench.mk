# ----------------------------------------------------------------------------
# bench.mk  Three-lane derivative: vectors, bench and own simulations
# ----------------------------------------------------------------------------

L3_BENCH_DIR := $(L3_DIR)/bench
L3_FAULT_DIR := $(L3_DIR)/bench_fault
L3_RESET_DIR := $(L3_DIR)/bench_reset_x
L3_TB         = $(L3_SRC)/tb/ring_host.sv $(L3_SRC)/tb/melfi_sic_tb.sv
L3_OWN        = RTL_DIR=$(L3_SRC)/rtl

.PHONY: l3-cases l3-bench l3-bist-fault l3-reset-x

# Vectors at three lanes with release 1.4's function and the derivative's
# REVISION
l3-cases:
	tclsh model/gen_cases.tcl 3 tests/cases/l3 l3

cases: l3-cases

# The twelve bench runs on the derivative's sources
l3-bench: $(L3_SRC)/patched
	$(MAKE) --no-print-directory bench $(L3_OWN) BENCH_DIR=$(L3_BENCH_DIR) BENCH_FILES="$(L3_TB)"

# ----------------------------------------------------------------------------
# Own tests on the derivative
# ----------------------------------------------------------------------------
# The fault bench and the reset check instantiate the top by name, so they
# run from copies that l3/tests.patch turns to melfi_sic_l3.
L3_TESTS := $(L3_SRC)/tests

$(L3_TESTS)/patched: $(L3_SRC)/patched l3/tests.patch tests/bist_fault_tb.sv tests/reset_x_tb.v
	rm -rf $(L3_TESTS)
	mkdir -p $(L3_TESTS)
	cp tests/bist_fault_tb.sv tests/reset_x_tb.v $(L3_TESTS)/
	patch -p1 -s -d $(L3_SRC) < l3/tests.patch
	touch $@

# The fault bench is built here from the copy. bist-fault then finds it
# newer than its own list of sources, so it only runs the fault list with
# the passed check of release 1.3.
l3-bist-fault: $(L3_TESTS)/patched
	$(MAKE) --no-print-directory $(L3_FAULT_DIR)/kit_cells.v $(L3_OWN) BENCH_DIR=$(L3_FAULT_DIR)
	$(VERILATOR) --top-module bist_fault_tb --Mdir $(L3_FAULT_DIR)/fault $(L3_RTL) $(L3_FAULT_DIR)/kit_cells.v \
	  tests/fakeram_fault.v $(L3_SRC)/tb/ring_host.sv $(L3_TESTS)/bist_fault_tb.sv
	cp $(L3_FAULT_DIR)/fault/Vbist_fault_tb $(L3_FAULT_DIR)/bist_fault_tb
	$(MAKE) --no-print-directory bist-fault $(L3_OWN) BENCH_DIR=$(L3_FAULT_DIR) BIST_PASSED=1

# Four-state reset check, which must also reject the kit's memory model
l3-reset-x: $(L3_TESTS)/patched
	$(MAKE) --no-print-directory reset-x $(L3_OWN) BENCH_DIR=$(L3_RESET_DIR) \
	  RESET_X_SOURCES="$(L3_RTL) $(L3_RESET_DIR)/kit_cells.v $(L3_TESTS)/reset_x_tb.v"

# ----------------------------------------------------------------------------
# Mutants of the lane product, the lane merge and the third lane
# ----------------------------------------------------------------------------
# Sign-off draws a few bits of these at random. Each mutant below is one sed
# edit of a copy of the derivative's sources that removes a whole term of
# the new product and merge, built once and run on all twelve bench runs.
# The lane2 mutants leave lanes 0 and 1 as they are and give the third lane
# another lane's slots, update, update tap or clock gate. The last two move
# the minor number's tie pair of bit 0 and let TAP_INDEX 30 reach a tap.
L3_MUTANT_DIR := $(L3_DIR)/bench_mutants
L3_MUTANTS    := merge_third_lane merge_carry_shift merge_majority_q merge_sign \
                 product_negation_one product_level_one product_imag_sign product_cross_sign product_majority \
                 lane2_sweep lane2_update lane2_tap_write lane2_ring_gate revision_minor tap_range

l3_file_merge_third_lane     := sic_residual.v
l3_edit_merge_third_lane     := s/t < LANES; t = t + 1/t < 2; t = t + 1/
l3_file_merge_carry_shift    := sic_residual.v
l3_edit_merge_carry_shift    := s/carry_i = {majority_i\[SUM_WIDTH-2:0\], 1'b0};/carry_i = majority_i;/
l3_file_merge_majority_q     := sic_residual.v
l3_edit_merge_majority_q     := s/ | (carry_q \& wide_q\[t\]);/;/
l3_file_merge_sign           := sic_residual.v
l3_edit_merge_sign           := s/assign wide_i\[l\] = {{2{product_real\[33\*l+32\]}}/assign wide_i[l] = {{2{1'b0}}/
l3_file_product_negation_one := sic_lane.v
l3_edit_product_negation_one := s/compress(real_term_0, real_term_1, real_term_2, 1'b1)/compress(real_term_0, real_term_1, real_term_2, 1'b0)/
l3_file_product_level_one    := sic_lane.v
l3_edit_product_level_one    := s/real_level_b\[32:0\], 1'b1)/real_level_b[32:0], 1'b0)/
l3_file_product_imag_sign    := sic_lane.v
l3_edit_product_imag_sign    := s/imag_term_3 = {qi_high_high\[15\]/imag_term_3 = {1'b0/
l3_file_product_cross_sign   := sic_lane.v
l3_edit_product_cross_sign   := s/imag_term_4 = {{8{qi_high_low\[16\]}}/imag_term_4 = {{8{1'b0}}/
l3_file_product_majority     := sic_lane.v
l3_edit_product_majority     := s/ | (second\[31:0\] \& third\[31:0\]), low}/, low}/
l3_file_lane2_sweep          := sic_lane.v
l3_edit_lane2_sweep          := s/localparam SLOT  = LANES \* c + LANE;/localparam SLOT  = LANES * c + LANE % 2;/
l3_file_lane2_update         := sic_update.v
l3_edit_lane2_update         := s/localparam SLOT  = LANES \* c + LANE;/localparam SLOT  = LANES * c + LANE % 2;/
l3_file_lane2_tap_write      := sic_taps.v
l3_edit_lane2_tap_write      := s/value <= update_tap\[32\*LANE +: 32\];/value <= update_tap[32*(LANE % 2) +: 32];/
l3_file_lane2_ring_gate      := sic_taps.v
l3_edit_lane2_ring_gate      := s/(SLOT % LANES == l)/(SLOT % LANES == l % 2)/
l3_file_revision_minor       := sic_reg_file.v
l3_edit_revision_minor       := s/32'h051D_0100;/32'h051D_0101;/
l3_file_tap_range            := sic_chain_regs.v
l3_edit_tap_range            := s/(tap_index < TAP_COUNT\[4:0\])/(tap_index <= TAP_COUNT[4:0])/

# l3_mutant NAME adds one line to the table: the runs that failed, or none.
# A bench that fails without a failing run, such as a build error, or an
# edit that leaves the file as it was, counts as not caught.
define l3_mutant
	@folder=$(L3_MUTANT_DIR)/$(1); \
	file=$(l3_file_$(1)); \
	rm -rf $$folder; \
	mkdir -p $$folder; \
	cp -r $(L3_SRC)/rtl $$folder/; \
	sed -i "$(l3_edit_$(1))" $$folder/rtl/$$file; \
	if cmp -s $(L3_SRC)/rtl/$$file $$folder/rtl/$$file; then \
	  caught=-; verdict="NOT CAUGHT, edit changed nothing"; \
	else \
	  diff $(L3_SRC)/rtl/$$file $$folder/rtl/$$file > $$folder/edit.diff || true; \
	  if $(MAKE) --no-print-directory bench RTL_DIR=$$folder/rtl BENCH_DIR=$$folder BENCH_FILES="$(L3_TB)" \
	       > $$folder/check.log 2>&1; then status=0; else status=$$?; fi; \
	  caught=$$(sed -n 's/^\(test=[^ ]*\)  *FAIL .*/\1/p' $$folder/check.log | paste -s -d ' ' -); \
	  if [ $$status -ne 0 ] && [ -n "$$caught" ]; then \
	    verdict=caught; \
	  elif [ $$status -ne 0 ]; then \
	    caught=-; verdict="NOT CAUGHT, bench did not run, see $$folder/check.log"; \
	  else \
	    caught=-; verdict="NOT CAUGHT, survived"; \
	  fi; \
	fi; \
	printf '%-22s %-14s %-60s %s\n' $(1) $$file "$$caught" "$$verdict" | tee -a $(L3_MUTANT_DIR)/table.txt
endef

define l3_newline


endef

.PHONY: l3-mutants
l3-mutants: $(L3_SRC)/patched
	mkdir -p $(L3_MUTANT_DIR)
	rm -f $(L3_MUTANT_DIR)/table.txt
	$(foreach mutant,$(L3_MUTANTS),$(call l3_mutant,$(mutant))$(l3_newline))
	@caught=$$(grep -c ' caught$$' $(L3_MUTANT_DIR)/table.txt || true); \
	echo "l3-mutants: $$caught of $(words $(L3_MUTANTS)) caught"; \
	[ $$caught -eq $(words $(L3_MUTANTS)) ]
