# ----------------------------------------------------------------------------
# flat_timing.mk  Flat timing and partition channels of melfi_sic
# ----------------------------------------------------------------------------

FLAT_DIR                  ?= build/flat_timing
FLAT_TOP_NETLIST          ?= build/signoff/melfi_sic/layout/final.v
FLAT_PARTITION_NETLIST    ?= build/signoff/sic_chain/layout/final.v
FLAT_TOP_PARASITICS       ?= build/signoff/melfi_sic/parasitics
FLAT_PARTITION_PARASITICS ?= build/signoff/sic_chain/parasitics
FLAT_PARTITION_VIEWS      ?= build/views/sic_chain
FLAT_SESSIONS              = func_SS scan_SS bist_SS func_FF scan_FF bist_FF
MEMORY_MARGIN_PS           = 40

CHANNEL_ODB               ?= build/melfi_sic/results/asap7/melfi_sic/eco/6_final.odb
CHANNEL_LIMIT_UM           = 12

.PHONY: flat-timing flat-timing-bad channel-widths channel-widths-bad

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One sta session for each mode and corner, two at a time on one thread
# each, after an openroad session that writes the top's constraints from the
# top alone. A session that stops leaves an unfinished result file, which the
# summary rejects, so the sessions' own exit codes are not used here.
flat_session_targets = $(addprefix flat-session-,$(FLAT_SESSIONS))
flat_mode            = $(word 1,$(subst _, ,$(1)))
flat_corner          = $(word 2,$(subst _, ,$(1)))

flat_env = FLOW_HOME=$(FLOW_HOME) OUTPUT_DIR=$(1) MODE=$(call flat_mode,$(2)) CORNER=$(call flat_corner,$(2)) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(call flat_corner,$(2)).spef \
	PARTITION_SPEF=$(FLAT_PARTITION_PARASITICS)/$(call flat_corner,$(2)).spef \
	PARTITION_LIBERTY=$(FLAT_PARTITION_VIEWS)/sic_chain_$(call flat_corner,$(2)).lib \
	PARTITION_LEF=$(FLAT_PARTITION_VIEWS)/sic_chain.lef $(3)

flat_sta = rm -f $(1)/$(2)_top.sdc; \
	$(flat_env) LEVEL=top openroad -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl > $(1)/$(2)_top.log 2>&1 || true; \
	$(flat_env) sta -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl > $(1)/$(2).log 2>&1 || true

flat_summary = OUTPUT_DIR=$(1) SESSIONS="$(2)" MEMORY_MARGIN_PS=$(3) REPORT=$(4) \
	tclsh scripts/flat_timing_summary.tcl

.PHONY: $(flat_session_targets)
$(flat_session_targets): flat-session-%:
	mkdir -p $(FLAT_DIR)
	$(call flat_sta,$(FLAT_DIR),$*)

flat-timing:
	mkdir -p $(FLAT_DIR)
	rm -f $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).txt) $(FLAT_DIR)/summary.rpt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j2 $(flat_session_targets)
	$(call flat_summary,$(FLAT_DIR),$(FLAT_SESSIONS),$(MEMORY_MARGIN_PS),$(FLAT_DIR)/summary.rpt)

# Bad inputs
# Each run must be rejected for its own reason: one copy's parasitics
# missing, one copy's parasitics with every twentieth net left out, an
# empty abstract of the partition that leaves the top alone unlinked, and
# the finished runs held to a memory margin that no path meets.
BAD_DIR = $(FLAT_DIR)/bad

flat-timing-bad:
	rm -rf $(BAD_DIR)
	mkdir -p $(BAD_DIR)/missing $(BAD_DIR)/partial $(BAD_DIR)/top
	$(call flat_sta,$(BAD_DIR)/missing,func_SS,PARTITION_SPEF_u_chain2=$(BAD_DIR)/absent.spef)
	! $(call flat_summary,$(BAD_DIR)/missing,func_SS,$(MEMORY_MARGIN_PS),$(BAD_DIR)/missing.rpt) > /dev/null
	grep -q "^FAIL func_SS: missing input $(BAD_DIR)/absent.spef" $(BAD_DIR)/missing.rpt
	awk '/^\*D_NET/ { count++; skip = (count % 20 == 0) } !skip' \
	  $(FLAT_PARTITION_PARASITICS)/FF.spef > $(BAD_DIR)/partial.spef
	$(call flat_sta,$(BAD_DIR)/partial,func_FF,PARTITION_SPEF_u_chain3=$(BAD_DIR)/partial.spef)
	! $(call flat_summary,$(BAD_DIR)/partial,func_FF,$(MEMORY_MARGIN_PS),$(BAD_DIR)/partial.rpt) > /dev/null
	grep -q "^FAIL func_FF: unannotated_drivers [1-9]" $(BAD_DIR)/partial.rpt
	touch $(BAD_DIR)/empty.lef
	$(call flat_sta,$(BAD_DIR)/top,scan_FF,PARTITION_LEF=$(BAD_DIR)/empty.lef)
	! $(call flat_summary,$(BAD_DIR)/top,scan_FF,$(MEMORY_MARGIN_PS),$(BAD_DIR)/top.rpt) > /dev/null
	grep -q "^FAIL scan_FF: no constraints from the top alone" $(BAD_DIR)/top.rpt
	! $(call flat_summary,$(FLAT_DIR),$(FLAT_SESSIONS),10000,$(BAD_DIR)/margin.rpt) > /dev/null
	grep -q "^FAIL .*slack .* ps, under 10000 ps" $(BAD_DIR)/margin.rpt
	@echo "flat-timing-bad: every bad input rejected"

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
