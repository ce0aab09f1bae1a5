# ----------------------------------------------------------------------------
# function.mk  Release 1.4 bench bad input
# ----------------------------------------------------------------------------

R14_R13CHECK := $(R14_DIR)/r13check
R14_TB        = $(R14_SRC)/tb/ring_host.sv $(R14_SRC)/tb/melfi_sic_tb.sv

# ----------------------------------------------------------------------------
# CTRL sweep on release 1.3
# ----------------------------------------------------------------------------
# The beams run of the release 1.4 bench holds the CTRL sweep. On the
# release 1.3 RTL, whose sweep and update read CTRL a cycle after the bank
# logic, it must fail in both sweeps and with no error of another check. The
# run reads no REVISION, so the older minor number does not fail it. On the
# release 1.4 RTL it must pass.

.PHONY: r14-function-bad-inputs
r14-function-bad-inputs: $(R14_SRC)/patched $(R13_SRC)/patched
	mkdir -p $(R14_R13CHECK)
	! $(MAKE) --no-print-directory bench RTL_DIR=$(R13_SRC)/rtl BENCH_DIR=$(R14_R13CHECK) \
	  BENCH_FILES="$(R14_TB)" BENCH_RUNS=test=beams | tee $(R14_R13CHECK)/bench.txt
	grep -q "^test=beams  *FAIL" $(R14_R13CHECK)/bench.txt
	grep "^ERROR" $(R14_R13CHECK)/test=beams.log | tee $(R14_R13CHECK)/errors.txt
	grep -q "CTRL sweep disable with s .* ns after byte 6 of the write" $(R14_R13CHECK)/errors.txt
	grep -q "CTRL sweep enable with s .* ns after byte 6 of the write" $(R14_R13CHECK)/errors.txt
	! grep -v "CTRL sweep \(dis\|en\)able with s " $(R14_R13CHECK)/errors.txt
	$(MAKE) --no-print-directory bench $(R14_BENCH) BENCH_RUNS=test=beams
	@echo "r14-function-bad-inputs: every bad input rejected"
