# ----------------------------------------------------------------------------
# signoff.mk  Full rebuild of both levels and their sign-off
# ----------------------------------------------------------------------------

SIGNOFF_DIR := build/release

# The levels are built in order, partition first, because the top reads the
# partition's routed views. Each signoff run holds its figures to those
# recorded in runs/signoff.csv, so a rebuild must repeat the recorded run.
SIGNOFF_STEPS := sic_chain-final sic_chain-signoff sic_chain-checks melfi_sic-final melfi_sic-signoff \
                 melfi_sic-checks own-simulations handoff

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
# channel widths and the top's IR drop, on the routed levels and the
# parasitics of their signoff runs
signoff-melfi_sic-checks: signoff-melfi_sic-signoff
	$(call step,$(SIGNOFF_DIR),melfi_sic-checks,$(MAKE) --no-print-directory melfi_sic-routed-checks)

signoff-own-simulations: signoff-melfi_sic-checks
	$(call step,$(SIGNOFF_DIR),own-simulations,$(MAKE) --no-print-directory bist-fault reset-x)

signoff-handoff: signoff-own-simulations
	$(call step,$(SIGNOFF_DIR),handoff,$(MAKE) --no-print-directory handoff)

SIGNOFF_RESULTS = $(addprefix $(SIGNOFF_DIR)/,$(addsuffix .result,$(SIGNOFF_STEPS)))

signoff-tally: $(addprefix signoff-,$(SIGNOFF_STEPS))
	$(call tally,$(SIGNOFF_RESULTS))

signoff:
	rm -rf $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory signoff-tally
