# ----------------------------------------------------------------------------
# flat_timing.mk  Flat timing, partition budgets and channels of melfi_sic
# ----------------------------------------------------------------------------

FLAT_DIR                  ?= build/flat_timing
FLAT_HANDOFF_DIR          ?= build/handoff/melfi_sic/flat
FLAT_TOP_NETLIST          ?= build/signoff/melfi_sic/layout/final.v
FLAT_PARTITION_NETLIST    ?= build/signoff/sic_chain/layout/final.v
FLAT_TOP_PARASITICS       ?= build/signoff/melfi_sic/parasitics
FLAT_PARTITION_PARASITICS ?= build/signoff/sic_chain/parasitics
FLAT_TOP_SDC_DIR          ?= build/handoff/melfi_sic
BUDGET_ABSTRACT           ?= build/views/sic_chain/sic_chain.lef
BUDGET_SIGNOFF_REPORT     ?= build/signoff/sic_chain/report.json
FLAT_SESSIONS              = $(foreach corner,SS TT FF,$(foreach mode,$(MODES),$(mode)_$(corner)))
BUDGET_SESSIONS            = $(filter-out %_TT,$(FLAT_SESSIONS))
MEMORY_MARGIN_PS           = 40

CHANNEL_ODB               ?= build/melfi_sic/results/asap7/melfi_sic/eco/6_final.odb
CHANNEL_LIMIT_UM           = 12

.PHONY: flat-timing flat-timing-bad flat-budgets flat-budgets-bad flat-budgets-hold-bad flat-excerpts flat-against-liberty
.PHONY: partition-budgets channel-widths channel-widths-bad

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One sta session for each mode and corner, two at a time on one thread
# each, on the top's hand-off constraints of that mode and corner. A session
# that stops leaves an unfinished result file, which the summary rejects,
# so the sessions' own exit codes are not used here.
flat_session_targets = $(addprefix flat-session-,$(FLAT_SESSIONS))
flat_mode            = $(word 1,$(subst _, ,$(1)))
flat_corner          = $(word 2,$(subst _, ,$(1)))

flat_env = FLOW_HOME=$(FLOW_HOME) OUTPUT_DIR=$(1) MODE=$(call flat_mode,$(2)) CORNER=$(call flat_corner,$(2)) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(call flat_corner,$(2)).spef \
	PARTITION_SPEF=$(FLAT_PARTITION_PARASITICS)/$(call flat_corner,$(2)).spef \
	TOP_SDC=$(FLAT_TOP_SDC_DIR)/melfi_sic_$(2).sdc $(3)

flat_sta = $(flat_env) sta -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl > $(1)/$(2).log 2>&1 || true

flat_summary = OUTPUT_DIR=$(1) SESSIONS="$(2)" MEMORY_MARGIN_PS=$(3) REPORT=$(4) $(5) \
	tclsh scripts/flat_timing_summary.tcl

.PHONY: $(flat_session_targets)
$(flat_session_targets): flat-session-%:
	mkdir -p $(FLAT_DIR)
	$(call flat_sta,$(FLAT_DIR),$*)

# The reports go to the top's hand-off folder, passed or not.
flat-timing: $(call handoff_sdc,melfi_sic)
	mkdir -p $(FLAT_DIR)
	rm -f $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).txt) $(FLAT_DIR)/summary.rpt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j2 $(flat_session_targets)
	status=0; \
	$(call flat_summary,$(FLAT_DIR),$(FLAT_SESSIONS),$(MEMORY_MARGIN_PS),$(FLAT_DIR)/summary.rpt) || status=$$?; \
	rm -rf $(FLAT_HANDOFF_DIR); \
	mkdir -p $(FLAT_HANDOFF_DIR); \
	cp $(FLAT_DIR)/summary.rpt $(FLAT_DIR)/*.paths $(FLAT_HANDOFF_DIR)/; \
	exit $$status

$(FLAT_DIR)/summary.rpt:
	@echo "no flat timing in $(FLAT_DIR): run make flat-timing first"
	@exit 1

# Bad inputs
# Each run must be rejected for its own reason: one copy's parasitics
# missing, one copy's parasitics with every twentieth net left out, the
# top's hand-off constraints missing, the finished runs held to a memory
# margin that no path meets, and the finished runs judged with one class of
# unconstrained endpoints left out of the list.
BAD_DIR = $(FLAT_DIR)/bad

flat-timing-bad:
	rm -rf $(BAD_DIR)
	mkdir -p $(BAD_DIR)/missing $(BAD_DIR)/partial $(BAD_DIR)/constraints
	$(call flat_sta,$(BAD_DIR)/missing,func_SS,PARTITION_SPEF_u_chain2=$(BAD_DIR)/absent.spef)
	! $(call flat_summary,$(BAD_DIR)/missing,func_SS,$(MEMORY_MARGIN_PS),$(BAD_DIR)/missing.rpt) > /dev/null
	grep -q "^FAIL func_SS: missing input $(BAD_DIR)/absent.spef" $(BAD_DIR)/missing.rpt
	awk '/^\*D_NET/ { count++; skip = (count % 20 == 0) } !skip' \
	  $(FLAT_PARTITION_PARASITICS)/FF.spef > $(BAD_DIR)/partial.spef
	$(call flat_sta,$(BAD_DIR)/partial,func_FF,PARTITION_SPEF_u_chain3=$(BAD_DIR)/partial.spef)
	! $(call flat_summary,$(BAD_DIR)/partial,func_FF,$(MEMORY_MARGIN_PS),$(BAD_DIR)/partial.rpt) > /dev/null
	grep -q "^FAIL func_FF: unannotated_drivers [1-9]" $(BAD_DIR)/partial.rpt
	$(call flat_sta,$(BAD_DIR)/constraints,scan_TT,TOP_SDC=$(BAD_DIR)/absent.sdc)
	! $(call flat_summary,$(BAD_DIR)/constraints,scan_TT,$(MEMORY_MARGIN_PS),$(BAD_DIR)/constraints.rpt) > /dev/null
	grep -q "^FAIL scan_TT: missing input $(BAD_DIR)/absent.sdc" $(BAD_DIR)/constraints.rpt
	! $(call flat_summary,$(FLAT_DIR),$(FLAT_SESSIONS),10000,$(BAD_DIR)/margin.rpt) > /dev/null
	grep -q "^FAIL .*slack .* ps, under 10000 ps" $(BAD_DIR)/margin.rpt
	sed '/^unconstrained_class memory_bypass /,/^}/d' scripts/flat_unconstrained.tcl > $(BAD_DIR)/classes.tcl
	! $(call flat_summary,$(FLAT_DIR),$(FLAT_SESSIONS),$(MEMORY_MARGIN_PS),$(BAD_DIR)/classes.rpt,CLASSES=$(BAD_DIR)/classes.tcl) > /dev/null
	grep -q "^FAIL func_SS: 512 unconstrained endpoints in no class" $(BAD_DIR)/classes.rpt
	@echo "flat-timing-bad: every bad input rejected"

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------
# The budget SDC of each mode and the table for the integration notes, from
# the partition's hand-off constraints, abstract, sign-off report and
# limits, and the clock arrival at each copy's pin on flat timing.
partition-budgets: $(budget_files)

$(budget_files) &: $(call handoff_sdc,sic_chain) $(partition_views) $(FLAT_DIR)/summary.rpt \
	  $(BUDGET_SIGNOFF_REPORT) signoff/sic_chain.limits.toml scripts/partition_budgets.tcl \
	  scripts/text_file.tcl
	HANDOFF_DIR=$(BUDGET_DIR) FLAT_DIR=$(FLAT_DIR) ABSTRACT=$(BUDGET_ABSTRACT) \
	  SIGNOFF_REPORT=$(BUDGET_SIGNOFF_REPORT) LIMITS=signoff/sic_chain.limits.toml \
	  tclsh scripts/partition_budgets.tcl

flat_budget_check = FLAT_DIR=$(FLAT_DIR) BUDGET_DIR=$(1) SESSIONS="$(BUDGET_SESSIONS)" REPORT=$(2) \
	tclsh scripts/flat_budgets.tcl

# Each copy's boundary paths at SS and FF, split at the partition's port
# cells, against the setup and hold budgets. The report joins the flat
# reports.
flat-budgets: $(budget_files)
	status=0; \
	$(call flat_budget_check,$(BUDGET_DIR),$(FLAT_DIR)/budgets.rpt) || status=$$?; \
	mkdir -p $(FLAT_HANDOFF_DIR); \
	cp $(FLAT_DIR)/budgets.rpt $(FLAT_HANDOFF_DIR)/; \
	exit $$status

# Budgets scaled to 60%, which the spine's wires cannot meet.
flat-budgets-bad: $(budget_files)
	rm -rf $(BAD_DIR)/budgets
	mkdir -p $(BAD_DIR)/budgets
	for mode in $(MODES); do \
	  awk '/^set_(input|output)_delay .* -max / { $$4 = $$4 * 0.6 } { print }' \
	    $(BUDGET_DIR)/sic_chain_$${mode}_budget.sdc > $(BAD_DIR)/budgets/sic_chain_$${mode}_budget.sdc; \
	done
	! $(call flat_budget_check,$(BAD_DIR)/budgets,$(BAD_DIR)/budgets.rpt) > /dev/null
	grep -q "^FAIL func_SS: top's part .* over 244.14 ps" $(BAD_DIR)/budgets.rpt
	@echo "flat-budgets-bad: the scaled budgets rejected"

# Hold budgets that ask the top to hold every input 300 ps past the
# partition's clock and the partition every output 308 ps, which no
# boundary path keeps. Every failure must be one of these.
flat-budgets-hold-bad: $(budget_files)
	rm -rf $(BAD_DIR)/hold_budgets
	mkdir -p $(BAD_DIR)/hold_budgets
	for mode in $(MODES); do \
	  awk '/^set_input_delay .* -min / { $$4 = 300 } /^set_output_delay .* -min / { $$4 = -300 } { print }' \
	    $(BUDGET_DIR)/sic_chain_$${mode}_budget.sdc > $(BAD_DIR)/hold_budgets/sic_chain_$${mode}_budget.sdc; \
	done
	! $(call flat_budget_check,$(BAD_DIR)/hold_budgets,$(BAD_DIR)/hold_budgets.rpt) > /dev/null
	grep -q "^FAIL func_SS: top's part .* ps under 300.0 ps on u_chain" $(BAD_DIR)/hold_budgets.rpt
	grep -q "^FAIL func_FF: partition's part .* ps under 308.0 ps on u_chain" $(BAD_DIR)/hold_budgets.rpt
	! grep "^FAIL" $(BAD_DIR)/hold_budgets.rpt | grep -v " ps under 30[08].0 ps on u_chain"
	@echo "flat-budgets-hold-bad: the hold budgets rejected"

# The boundary slack of each partition pin on flat timing against the top's
# sign-off, which sees the partitions through their Liberty views.
flat-against-liberty:
	FLAT_DIR=$(FLAT_DIR) SIGNOFF_DIR=build/signoff/melfi_sic/timing SESSIONS="$(BUDGET_SESSIONS)" \
	  REPORT=$(FLAT_DIR)/against_liberty.rpt tclsh scripts/flat_against_liberty.tcl

# ----------------------------------------------------------------------------
# Excerpts
# ----------------------------------------------------------------------------
# The worst setup and hold path of each mode and corner, the memory paths
# and the budget use, cut from the hand-off reports for runs/.
flat-excerpts:
	FLAT_DIR=$(FLAT_HANDOFF_DIR) SESSIONS="$(FLAT_SESSIONS)" OUTPUT=runs/flat_timing_excerpts.txt \
	  tclsh scripts/flat_excerpts.tcl

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
channel-widths:
	ODB=$(CHANNEL_ODB) LIMIT_UM=$(CHANNEL_LIMIT_UM) openroad -exit -no_init -threads 1 scripts/channel_widths.tcl

# A copy of the top with u_chain2 moved 2 um east, which widens the north
# channel past the limit.
channel-widths-bad:
	mkdir -p $(FLAT_DIR)
	ODB=$(CHANNEL_ODB) SHIFT_UM=2 BAD_ODB=$(FLAT_DIR)/channel_bad.odb \
	  openroad -exit -no_init -threads 1 scripts/channel_widths_bad.tcl
	! ODB=$(FLAT_DIR)/channel_bad.odb LIMIT_UM=$(CHANNEL_LIMIT_UM) \
	  openroad -exit -no_init -threads 1 scripts/channel_widths.tcl | tee $(FLAT_DIR)/channel_bad.log
	grep -q "^CHANNEL FAIL u_chain0 u_chain2 " $(FLAT_DIR)/channel_bad.log
	@echo "channel-widths-bad: the moved partition rejected"
