# ----------------------------------------------------------------------------
# eco.mk  Release 1.1 functional ECO on release 1.0's databases
# ----------------------------------------------------------------------------

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RTL       = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# Copies of rtl/ and tb/ with every patch in eco/ applied. The frozen
# sources stay as they are, so that make signoff still rebuilds release 1.0.
.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same flow settings as release 1.0, in a work folder of its own. The
# result is the reference of the ECO's equivalence check.
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(ECO_DIR)/$(1) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	DESIGN_RTL="$(ECO_RTL)"

eco_synth = $(ECO_DIR)/$(1)/results/asap7/$(1)/base/1_2_yosys.v

.PHONY: eco-synth
eco-synth: $(call eco_synth,sic_chain) $(call eco_synth,melfi_sic)

$(call eco_synth,sic_chain): $(ECO_SRC)/patched
	$(call eco_orfs,sic_chain) $@

$(call eco_synth,melfi_sic): $(ECO_SRC)/patched
	$(call eco_orfs,melfi_sic) $@
