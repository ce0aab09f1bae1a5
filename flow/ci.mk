# ----------------------------------------------------------------------------
# ci.mk  Continuous integration steps and their tally
# ----------------------------------------------------------------------------

CI_DIR   := build/ci
FUNCTION := lock,design,bench,mutants,coverage
CI_STEPS := function-melfi_sic function-sic_chain bist-fault reset-x check-cases \
            sic_chain-flow melfi_sic-early

# Each step records pass or fail and its time, so that one failure does not
# hide the others. The tally fails when any step failed. A step runs its own
# make without the job server, because the flow's stages are not safe to run
# in parallel.
define ci_step
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	if MAKEFLAGS= $(2) > $(CI_DIR)/$(1).log 2>&1; then verdict=pass; else verdict=fail; fi; \
	echo "$$verdict $(1) $$(( $$(date +%s) - start )) s" | tee $(CI_DIR)/$(1).result
endef

.PHONY: ci ci-tally $(addprefix ci-,$(CI_STEPS))

ci-function-melfi_sic:
	$(call ci_step,function-melfi_sic,signoff run signoff/melfi_sic.toml --only $(FUNCTION))

# The partition's bench runs in the same top bench, so it waits for the top's
# to keep the cores free for the flow.
ci-function-sic_chain: ci-function-melfi_sic
	$(call ci_step,function-sic_chain,signoff run signoff/sic_chain.toml --only $(FUNCTION))

ci-bist-fault:
	$(call ci_step,bist-fault,$(MAKE) --no-print-directory bist-fault)

ci-reset-x: ci-bist-fault
	$(call ci_step,reset-x,$(MAKE) --no-print-directory reset-x)

ci-check-cases:
	$(call ci_step,check-cases,$(MAKE) --no-print-directory check-cases)

ci-sic_chain-flow:
	$(call ci_step,sic_chain-flow,$(MAKE) --no-print-directory sic_chain-place check-floorplan sic_chain-early slvt-share)

ci-melfi_sic-early: ci-check-cases
	$(call ci_step,melfi_sic-early,$(MAKE) --no-print-directory melfi_sic-early)

CI_RESULTS = $(addprefix $(CI_DIR)/,$(addsuffix .result,$(CI_STEPS)))

ci-tally: $(addprefix ci-,$(CI_STEPS))
	@cat $(CI_RESULTS)
	@for step in $$(grep -l '^fail' $(CI_RESULTS) | xargs -r -n1 basename | sed 's/\.result$$//'); do \
	  echo "---- last lines of $(CI_DIR)/$$step.log"; tail -n 30 $(CI_DIR)/$$step.log; \
	done
	@passed=$$(cat $(CI_RESULTS) | grep -c '^pass' || true); \
	failed=$$(cat $(CI_RESULTS) | grep -c '^fail' || true); \
	echo "$$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]

ci:
	rm -rf $(CI_DIR)
	$(MAKE) --no-print-directory -j 4 ci-tally
