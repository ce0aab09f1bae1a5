# ----------------------------------------------------------------------------
# bench.mk  Release 1.1 testbench on the patched sources
# ----------------------------------------------------------------------------

# Release 1.0's bench targets, with the patched RTL and bench in a folder of
# their own: the same twelve runs, kit cells taken from the patched RTL.
ECO_BENCH = RTL_DIR=$(ECO_SRC)/rtl BENCH_DIR=$(ECO_DIR)/bench \
	BENCH_FILES="$(ECO_SRC)/tb/ring_host.sv $(ECO_SRC)/tb/melfi_sic_tb.sv"

.PHONY: eco-bench
eco-bench: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory bench $(ECO_BENCH)
