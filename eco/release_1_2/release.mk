# ----------------------------------------------------------------------------
# release.mk  Release 1.2 ECO on release 1.1's databases
# ----------------------------------------------------------------------------

R12_DIR     := build/release_1_2
R12_SRC     := $(R12_DIR)/src
R12_RTL      = $(addprefix $(R12_SRC)/,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# Release 1.1's patched sources, with release 1.2's patches applied in this
# order. Release 1.1's own list takes only eco/*.patch, so these change
# neither its sources nor its databases.
R12_PATCHES := eco/release_1_2/rtl.patch eco/release_1_2/tb.patch

.PHONY: r12-sources
r12-sources: $(R12_SRC)/patched

$(R12_SRC)/patched: $(ECO_SRC)/patched $(R12_PATCHES)
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(R12_SRC)/
	for patch in $(R12_PATCHES); do patch -p1 -s -d $(R12_SRC) < $$patch; done
	touch $@

# The twelve bench runs on the release 1.2 sources
R12_BENCH = RTL_DIR=$(R12_SRC)/rtl BENCH_DIR=$(R12_DIR)/bench \
	BENCH_FILES="$(R12_SRC)/tb/ring_host.sv $(R12_SRC)/tb/melfi_sic_tb.sv"

.PHONY: r12-bench
r12-bench: $(R12_SRC)/patched
	$(MAKE) --no-print-directory bench $(R12_BENCH)
