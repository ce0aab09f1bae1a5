# ----------------------------------------------------------------------------
# flat_timing.mk  Flat timing and partition channels of melfi_sic
# ----------------------------------------------------------------------------

FLAT_DIR                  ?= build/flat_timing
FLAT_TOP_NETLIST          ?= build/signoff/melfi_sic/layout/final.v
FLAT_PARTITION_NETLIST    ?= build/signoff/sic_chain/layout/final.v
FLAT_TOP_PARASITICS       ?= build/signoff/melfi_sic/parasitics
FLAT_PARTITION_PARASITICS ?= build/signoff/sic_chain/parasitics
FLAT_SESSIONS              = func_SS scan_SS bist_SS func_FF scan_FF bist_FF
MEMORY_MARGIN_PS           = 40
FLAT_NOTE                 ?=

CHANNEL_ODB               ?= build/melfi_sic/results/asap7/melfi_sic/base/6_final.odb
CHANNEL_LIMIT_UM           = 12

.PHONY: flat-timing flat-timing-placed flat-timing-bad channel-widths channel-widths-bad

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One sta session for each mode and corner, two at a time on one thread
# each. A session that stops leaves an unfinished result file, which the
# summary rejects, so the sessions' own exit codes are not used here.
flat_session_targets = $(addprefix flat-session-,$(FLAT_SESSIONS))
flat_mode            = $(word 1,$(subst _, ,$(1)))
flat_corner          = $(word 2,$(subst _, ,$(1)))

flat_sta = FLOW_HOME=$(FLOW_HOME) OUTPUT_DIR=$(1) MODE=$(call flat_mode,$(2)) CORNER=$(call flat_corner,$(2)) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(call flat_corner,$(2)).spef \
	PARTITION_SPEF=$(FLAT_PARTITION_PARASITICS)/$(call flat_corner,$(2)).spef $(3) \
	sta -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl > $(1)/$(2).log 2>&1 || true

flat_summary = OUTPUT_DIR=$(1) SESSIONS="$(2)" MEMORY_MARGIN_PS=$(3) REPORT=$(4) NOTE="$(FLAT_NOTE)" \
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

# Placed top
# Until the top is routed, its netlist and placement-estimated parasitics
# are written from the placed database. The routed partition is copied from
# the flow's results first, so that a rebuild of the partition during the
# run cannot change it. Both corners read the same parasitics.
PLACED_DIR               = $(FLAT_DIR)/placed
PLACED_TOP_ODB          ?= build/melfi_sic/results/asap7/melfi_sic/base/3_place.odb
PLACED_PARTITION_RESULTS ?= build/sic_chain/results/asap7/sic_chain/eco
PLACED_LIBERTY           = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib build/views/sic_chain/sic_chain_SS.lib

PLACED_NOTE = The top is placed, without its clock tree, and its parasitics are placement \
	estimates. The partition is routed and extracted by the flow, once for both corners.

flat-timing-placed:
	mkdir -p $(PLACED_DIR)/melfi_sic $(PLACED_DIR)/sic_chain
	cp $(PLACED_PARTITION_RESULTS)/6_final.v $(PLACED_DIR)/sic_chain.v
	cp $(PLACED_PARTITION_RESULTS)/6_final.spef $(PLACED_DIR)/sic_chain/SS.spef
	ln -sf $(abspath $(PLACED_DIR))/sic_chain/SS.spef $(PLACED_DIR)/sic_chain/FF.spef
	PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(PLACED_TOP_ODB) LAYER_RC=flow/melfi_sic/layer_rc.tcl \
	  LIBERTY="$(PLACED_LIBERTY)" NETLIST=$(PLACED_DIR)/melfi_sic.v SPEF=$(PLACED_DIR)/melfi_sic/SS.spef \
	  openroad -exit -no_init -threads 1 scripts/flat_timing_placed.tcl > $(PLACED_DIR)/melfi_sic.log 2>&1
	ln -sf $(abspath $(PLACED_DIR))/melfi_sic/SS.spef $(PLACED_DIR)/melfi_sic/FF.spef
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing \
	  FLAT_TOP_NETLIST=$(PLACED_DIR)/melfi_sic.v FLAT_TOP_PARASITICS=$(PLACED_DIR)/melfi_sic \
	  FLAT_PARTITION_NETLIST=$(PLACED_DIR)/sic_chain.v FLAT_PARTITION_PARASITICS=$(PLACED_DIR)/sic_chain \
	  FLAT_NOTE="$(PLACED_NOTE)"

# Bad inputs
# Each run must be rejected for its own reason: one copy's parasitics
# missing, one copy's parasitics with every twentieth net left out, and the
# finished runs held to a memory margin that no path meets.
BAD_DIR = $(FLAT_DIR)/bad

flat-timing-bad:
	rm -rf $(BAD_DIR)
	mkdir -p $(BAD_DIR)/missing $(BAD_DIR)/partial
	$(call flat_sta,$(BAD_DIR)/missing,func_SS,PARTITION_SPEF_u_chain2=$(BAD_DIR)/absent.spef)
	! $(call flat_summary,$(BAD_DIR)/missing,func_SS,$(MEMORY_MARGIN_PS),$(BAD_DIR)/missing.rpt) > /dev/null
	grep -q "^FAIL func_SS: missing input $(BAD_DIR)/absent.spef" $(BAD_DIR)/missing.rpt
	awk '/^\*D_NET/ { count++; skip = (count % 20 == 0) } !skip' \
	  $(FLAT_PARTITION_PARASITICS)/FF.spef > $(BAD_DIR)/partial.spef
	$(call flat_sta,$(BAD_DIR)/partial,func_FF,PARTITION_SPEF_u_chain3=$(BAD_DIR)/partial.spef)
	! $(call flat_summary,$(BAD_DIR)/partial,func_FF,$(MEMORY_MARGIN_PS),$(BAD_DIR)/partial.rpt) > /dev/null
	grep -q "^FAIL func_FF: unannotated_drivers [1-9]" $(BAD_DIR)/partial.rpt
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
