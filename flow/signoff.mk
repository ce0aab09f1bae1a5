# ----------------------------------------------------------------------------
# signoff.mk  Full rebuild of both levels and their sign-off
# ----------------------------------------------------------------------------

SIGNOFF_DIR := build/release

# Each step records pass or fail, so that one miss does not hide the rest.
# The levels are built in order, partition first, because the top reads the
# partition's routed views. A signoff run with open items on the pending
# list ends in SIGNOFF OPEN, which the step reports as open.
define signoff_step
	@mkdir -p $(SIGNOFF_DIR)
	@start=$$(date +%s); \
	if MAKEFLAGS= $(2) > $(SIGNOFF_DIR)/$(1).log 2>&1; then verdict=pass; else verdict=fail; fi; \
	if [ $$verdict = pass ] && grep -q '^SIGNOFF OPEN' $(SIGNOFF_DIR)/$(1).log; then verdict=open; fi; \
	echo "$$verdict $(1) $$(( $$(date +%s) - start )) s" | tee $(SIGNOFF_DIR)/$(1).result
endef

SIGNOFF_STEPS := sic_chain-final sic_chain-signoff sic_chain-checks melfi_sic-final melfi_sic-signoff \
                 melfi_sic-checks own-simulations handoff

.PHONY: signoff signoff-tally $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff-sic_chain-final:
	$(call signoff_step,sic_chain-final,$(MAKE) --no-print-directory sic_chain-final)

signoff-sic_chain-signoff: signoff-sic_chain-final
	$(call signoff_step,sic_chain-signoff,signoff run signoff/sic_chain.toml -j $(THREADS))

# Routed utilization, pin sides, macros and chains of the partition, and
# its SLVT share
signoff-sic_chain-checks: signoff-sic_chain-final
	$(call signoff_step,sic_chain-checks,$(MAKE) --no-print-directory sic_chain-routed-checks)

signoff-melfi_sic-final: signoff-sic_chain-signoff signoff-sic_chain-checks
	$(call signoff_step,melfi_sic-final,$(MAKE) --no-print-directory melfi_sic-final)

signoff-melfi_sic-signoff: signoff-melfi_sic-final
	$(call signoff_step,melfi_sic-signoff,signoff run signoff/melfi_sic.toml -j $(THREADS))

# Scan shift, flat timing with the SRAM paths, and the channel widths, on
# the routed levels and the parasitics of their signoff runs
signoff-melfi_sic-checks: signoff-melfi_sic-signoff
	$(call signoff_step,melfi_sic-checks,$(MAKE) --no-print-directory melfi_sic-routed-checks)

signoff-own-simulations: signoff-melfi_sic-checks
	$(call signoff_step,own-simulations,$(MAKE) --no-print-directory bist-fault reset-x)

signoff-handoff: signoff-own-simulations
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)

SIGNOFF_RESULTS = $(addprefix $(SIGNOFF_DIR)/,$(addsuffix .result,$(SIGNOFF_STEPS)))

signoff-tally: $(addprefix signoff-,$(SIGNOFF_STEPS))
	@cat $(SIGNOFF_RESULTS)
	@passed=$$(cat $(SIGNOFF_RESULTS) | grep -c '^pass' || true); \
	open=$$(cat $(SIGNOFF_RESULTS) | grep -c '^open' || true); \
	failed=$$(cat $(SIGNOFF_RESULTS) | grep -c '^fail' || true); \
	echo "$$passed passed, $$open open, $$failed failed"; \
	[ "$$failed" -eq 0 ] && [ "$$open" -eq 0 ]

signoff:
	rm -rf $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory signoff-tally
