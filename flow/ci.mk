# ----------------------------------------------------------------------------
# ci.mk  Continuous integration steps and their tally
# ----------------------------------------------------------------------------

CI_DIR   := build/ci
FUNCTION := lock,design,bench,mutants,coverage
CI_STEPS := function-melfi_sic function-sic_chain eco-sources function-melfi_sic_eco function-sic_chain_eco \
            r12-sources r13-sources r14-sources function-melfi_sic_1_4 bist-fault reset-x check-cases \
            sic_chain-flow melfi_sic-early l3-sources function-melfi_sic_l3 function-sic_chain_l3 \
            sic_chain_l3-flow melfi_sic_l3-early

.PHONY: ci ci-tally $(addprefix ci-,$(CI_STEPS))

ci-function-melfi_sic:
	$(call step,$(CI_DIR),function-melfi_sic,signoff run signoff/melfi_sic.toml --only $(FUNCTION))

# The partition's bench runs in the same top bench, so it waits for the top's
# to keep the cores free for the flow.
ci-function-sic_chain: ci-function-melfi_sic
	$(call step,$(CI_DIR),function-sic_chain,signoff run signoff/sic_chain.toml --only $(FUNCTION))

# Release 1.1: the same checks on the patched sources
ci-eco-sources:
	$(call step,$(CI_DIR),eco-sources,$(MAKE) --no-print-directory eco-sources)

ci-function-melfi_sic_eco: ci-eco-sources
	$(call step,$(CI_DIR),function-melfi_sic_eco,signoff run signoff/melfi_sic_eco.toml --only $(FUNCTION))

ci-function-sic_chain_eco: ci-function-melfi_sic_eco
	$(call step,$(CI_DIR),function-sic_chain_eco,signoff run signoff/sic_chain_eco.toml --only $(FUNCTION))

# Release 1.2's sources, on which release 1.3's patches apply. Release
# 1.2's top function checks run outside CI (make r12-function), since
# release 1.3 carries the same top with its own patches on top.
ci-r12-sources: ci-eco-sources
	$(call step,$(CI_DIR),r12-sources,$(MAKE) --no-print-directory r12-sources)

# Release 1.3's sources, on which release 1.4's patches apply. Release
# 1.3's top function checks run outside CI (make r13-function).
ci-r13-sources: ci-r12-sources
	$(call step,$(CI_DIR),r13-sources,$(MAKE) --no-print-directory r13-sources)

# Release 1.4: the top's checks on its patched sources
ci-r14-sources: ci-r13-sources
	$(call step,$(CI_DIR),r14-sources,$(MAKE) --no-print-directory r14-sources)

ci-function-melfi_sic_1_4: ci-r14-sources
	$(call step,$(CI_DIR),function-melfi_sic_1_4,signoff run signoff/melfi_sic_1_4.toml --only $(FUNCTION))

# Three-lane derivative: the function checks with coverage after release
# 1.4's, so that the benches do not build side by side, the partition
# through placement and the early sign-off of both levels
ci-l3-sources: ci-r14-sources
	$(call step,$(CI_DIR),l3-sources,$(MAKE) --no-print-directory l3-sources)

ci-function-melfi_sic_l3: ci-l3-sources ci-function-melfi_sic_1_4
	$(call step,$(CI_DIR),function-melfi_sic_l3,signoff run signoff/melfi_sic_l3.toml --only $(FUNCTION))

ci-function-sic_chain_l3: ci-function-melfi_sic_l3
	$(call step,$(CI_DIR),function-sic_chain_l3,signoff run signoff/sic_chain_l3.toml --only $(FUNCTION))

ci-sic_chain_l3-flow: ci-l3-sources
	$(call step,$(CI_DIR),sic_chain_l3-flow,$(MAKE) --no-print-directory sic_chain_l3-place \
	  sic_chain_l3-check-floorplan sic_chain_l3-check-floorplan-bad sic_chain_l3-early)

ci-melfi_sic_l3-early: ci-l3-sources ci-melfi_sic-early
	$(call step,$(CI_DIR),melfi_sic_l3-early,$(MAKE) --no-print-directory melfi_sic_l3-synth-early)

ci-bist-fault:
	$(call step,$(CI_DIR),bist-fault,$(MAKE) --no-print-directory bist-fault)

ci-reset-x: ci-bist-fault
	$(call step,$(CI_DIR),reset-x,$(MAKE) --no-print-directory reset-x)

ci-check-cases:
	$(call step,$(CI_DIR),check-cases,$(MAKE) --no-print-directory check-cases)

ci-sic_chain-flow:
	$(call step,$(CI_DIR),sic_chain-flow,$(MAKE) --no-print-directory sic_chain-place check-floorplan sic_chain-early slvt-share)

ci-melfi_sic-early: ci-check-cases
	$(call step,$(CI_DIR),melfi_sic-early,$(MAKE) --no-print-directory melfi_sic-early)

CI_RESULTS = $(addprefix $(CI_DIR)/,$(addsuffix .result,$(CI_STEPS)))

ci-tally: $(addprefix ci-,$(CI_STEPS))
	$(call tally,$(CI_RESULTS))

ci:
	rm -rf $(CI_DIR)
	$(MAKE) --no-print-directory -j 6 ci-tally
