# ----------------------------------------------------------------------------
# signoff.mk  Full rebuild of both levels and their sign-off
# ----------------------------------------------------------------------------

SIGNOFF_DIR := build/release

# The levels are built in order, partition first, because the top reads the
# partition's routed views. Each signoff run holds its figures to those
# recorded in runs/signoff.csv, so a rebuild must repeat the recorded run.
SIGNOFF_STEPS := sic_chain-final sic_chain-signoff sic_chain-checks melfi_sic-final melfi_sic-signoff \
                 melfi_sic-checks handoff own-simulations

.PHONY: signoff signoff-tally $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff-sic_chain-final:
	$(call step,$(SIGNOFF_DIR),sic_chain-final,$(MAKE) --no-print-directory sic_chain-final)

signoff-sic_chain-signoff: signoff-sic_chain-final
	$(call step,$(SIGNOFF_DIR),sic_chain-signoff,signoff run signoff/sic_chain.toml -j $(THREADS))

# Routed utilization, pin sides, macros and chains of the partition, and
# its SLVT share
signoff-sic_chain-checks: signoff-sic_chain-final
	$(call step,$(SIGNOFF_DIR),sic_chain-checks,$(MAKE) --no-print-directory sic_chain-routed-checks)

signoff-melfi_sic-final: signoff-sic_chain-signoff signoff-sic_chain-checks
	$(call step,$(SIGNOFF_DIR),melfi_sic-final,$(MAKE) --no-print-directory melfi_sic-final)

signoff-melfi_sic-signoff: signoff-melfi_sic-final
	$(call step,$(SIGNOFF_DIR),melfi_sic-signoff,signoff run signoff/melfi_sic.toml -j $(THREADS))

# Scan shift, flat timing with the SRAM paths, the partition budgets, the
# channel widths and the block's SLVT share, on the routed levels and the
# parasitics of their signoff runs. Flat timing writes the hand-off
# constraints that it reads.
signoff-melfi_sic-checks: signoff-melfi_sic-signoff
	$(call step,$(SIGNOFF_DIR),melfi_sic-checks,$(MAKE) --no-print-directory melfi_sic-routed-checks)

# The hand-off views of both levels and the partition's budgets, which
# take the clock arrival at the partition pins from flat timing
signoff-handoff: signoff-melfi_sic-checks
	$(call step,$(SIGNOFF_DIR),handoff,$(MAKE) --no-print-directory handoff)

signoff-own-simulations: signoff-handoff
	$(call step,$(SIGNOFF_DIR),own-simulations,$(MAKE) --no-print-directory bist-fault reset-x)

SIGNOFF_RESULTS = $(addprefix $(SIGNOFF_DIR)/,$(addsuffix .result,$(SIGNOFF_STEPS)))

signoff-tally: $(addprefix signoff-,$(SIGNOFF_STEPS))
	$(call tally,$(SIGNOFF_RESULTS))

signoff:
	rm -rf $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory signoff-tally

# ----------------------------------------------------------------------------
# Release bars
# ----------------------------------------------------------------------------
# Each level is judged again with the release bars, on what make signoff
# built, in a folder of its own. Nothing may be open. The two runs share
# the cores.
RELEASE_DIR     := build/release_bars
RELEASE_LEVELS  := sic_chain melfi_sic
RELEASE_RESULTS  = $(addprefix $(RELEASE_DIR)/,$(addsuffix .result,$(RELEASE_LEVELS)))

.PHONY: release release-tally $(addprefix release-,$(RELEASE_LEVELS))

$(addprefix release-,$(RELEASE_LEVELS)): release-%:
	$(call step,$(RELEASE_DIR),$*,signoff run signoff/$*.toml --release -j $(shell echo $$(( $(THREADS) / 2 ))) --out $(RELEASE_DIR)/$*)

release-tally: $(addprefix release-,$(RELEASE_LEVELS))
	$(call tally,$(RELEASE_RESULTS))

release:
	rm -rf $(RELEASE_DIR)
	$(MAKE) --no-print-directory -j 2 release-tally
