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

include $(wildcard eco/bench.mk)

# ----------------------------------------------------------------------------
# Flag logic
# ----------------------------------------------------------------------------
# The cells that the partition ECO adds besides the two flops, mapped for
# delay to the kit's LVT cells at the slow corner, like the flops and the
# clock tree.
ECO_LOGIC     = $(ECO_DIR)/flags/sic_flags_eco.v
ECO_LOGIC_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(1)_LVT_SS_nldm_$(2).lib.gz

$(ECO_LOGIC): eco/sic_flags_eco.v
	mkdir -p $(@D)
	for group in AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122; do \
	  zcat $(call ECO_LOGIC_LIB,$${group%_*},$${group#*_}) > $(@D)/$${group%_*}.lib; \
	done
	yosys -q -l $(@D)/synth.log -p "read_verilog -sv $<; synth -top sic_flags_eco -flatten; \
	  abc -D 400 $(foreach group,AO OA SIMPLE INVBUF,-liberty $(@D)/$(group).lib) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*; \
	  opt_clean -purge; tee -o $(@D)/cells.txt stat; write_verilog -noattr $@"
	grep -E "cells$$" $(@D)/cells.txt

# ----------------------------------------------------------------------------
# Partition ECO
# ----------------------------------------------------------------------------
# The edit step adds the flags' cells to release 1.0's routed partition and
# places them, the route step routes the nets that changed, and the flow's
# report and GDS steps write the final database, parasitics, netlist and
# GDS of the flow variant flags. Each mode is then timed at SS and at FF on
# the routed parasitics, a session each.
ECO_START      = $(call final,sic_chain)
ECO_PARTITION  = $(ECO_DIR)/sic_chain/results/asap7/sic_chain/flags
ECO_PART_RPT   = $(ECO_DIR)/sic_chain/reports/asap7/sic_chain/flags

.PHONY: eco-sic_chain
eco-sic_chain: $(ECO_PARTITION)/6_final.odb

$(ECO_PARTITION)/6_final.odb: $(ECO_START)/6_final.odb eco/sic_chain_eco.tcl $(ECO_LOGIC) \
                              flow/common/signoff_view.tcl $(ECO_LIBS)
	rm -rf $(ECO_PARTITION)
	mkdir -p $(ECO_PARTITION)/steps $(ECO_PART_RPT)
	$(call eco_orfs,sic_chain) FLOW_VARIANT=flags ECO_STEP=edit ECO_LOGIC=$(ECO_LOGIC) \
	  ECO_INPUT=$(ECO_START)/6_final.odb ECO_SPEF=$(ECO_START)/6_final.spef ECO_OUTPUT=$(ECO_PARTITION)/steps/edit.odb \
	  RUN_SCRIPT=eco/sic_chain_eco.tcl RUN_LOG_NAME_STEM=eco_edit run > /dev/null
	grep -h "^ECO" $(ECO_DIR)/sic_chain/logs/asap7/sic_chain/flags/eco_edit.log | grep -v "^ECO cell"
	$(call eco_orfs,sic_chain) FLOW_VARIANT=flags ECO_STEP=route \
	  ECO_INPUT=$(ECO_PARTITION)/steps/edit.odb ECO_OUTPUT=$(ECO_PARTITION)/6_1_fill.odb \
	  RUN_SCRIPT=eco/sic_chain_eco.tcl RUN_LOG_NAME_STEM=eco_route run > /dev/null
	cp $(ECO_START)/6_1_fill.sdc $(ECO_PARTITION)/6_1_fill.sdc
	$(call eco_orfs,sic_chain) FLOW_VARIANT=flags do-6_report do-gds
	$(call eco_timing,sic_chain,$(ECO_PARTITION),$(ECO_PART_RPT),$(call eco_orfs,sic_chain),flags)

# ----------------------------------------------------------------------------
# Views of the ECO partition and the top's GDS
# ----------------------------------------------------------------------------
# The partition's abstract and one timing model a corner, each in a session
# of its own, as for release 1.0. The top keeps release 1.0's database, and
# only its GDS is merged again around the ECO partition's GDS.
ECO_VIEWS      = $(ECO_DIR)/views
eco_part_views = $(ECO_VIEWS)/sic_chain/sic_chain.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/sic_chain/sic_chain_$(corner).lib)
eco_top_views  = $(ECO_VIEWS)/melfi_sic/melfi_sic.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/melfi_sic/melfi_sic_$(corner).lib)
ECO_TOP        = $(ECO_DIR)/melfi_sic/results/asap7/melfi_sic/flags
ECO_TOP_ODB    = $(top_eco)/6_final.odb

# eco_views LEVEL,FINAL_DIR,LIBS,MORE writes one level's views into
# build/eco/views/LEVEL.
eco_views = for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(ECO_VIEWS)/$(1)/work \
	    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" DESIGN_RTL="$(ECO_RTL)" \
	    VIEW_LEVEL=$(1) VIEW_CORNER=$$corner VIEWS_DIR=$(ECO_VIEWS)/$(1) \
	    VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef \
	    VIEW_SDC=constraints/$(1)/flow.sdc VIEW_LIBS_$$corner="$(3)" $(4) \
	    RUN_SCRIPT=flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner run > /dev/null; \
	done

$(eco_part_views) &: $(ECO_PARTITION)/6_final.odb flow/common/views.tcl
	mkdir -p $(ECO_VIEWS)/sic_chain
	$(call eco_views,sic_chain,$(ECO_PARTITION),,)
	ls -l $(eco_part_views)
	if cmp -s $(ECO_VIEWS)/sic_chain/sic_chain.lef build/views/sic_chain/sic_chain.lef; then \
	  echo "The ECO partition's abstract equals release 1.0's"; \
	else \
	  diff build/views/sic_chain/sic_chain.lef $(ECO_VIEWS)/sic_chain/sic_chain.lef | head -n 20; \
	fi

$(eco_top_views) &: $(ECO_TOP_ODB) $(eco_part_views) flow/common/views.tcl
	mkdir -p $(ECO_VIEWS)/melfi_sic
	$(call eco_views,melfi_sic,$(top_eco),$(ECO_VIEWS)/sic_chain/sic_chain_$$corner.lib,PARTITION_VIEWS=$(abspath $(ECO_VIEWS)/sic_chain))
	ls -l $(eco_top_views)

$(ECO_TOP)/6_final.gds: $(ECO_TOP_ODB) $(ECO_PARTITION)/6_final.odb | $(eco_part_views)
	rm -rf $(ECO_TOP)
	mkdir -p $(ECO_TOP) $(ECO_DIR)/melfi_sic/logs/asap7/melfi_sic/flags
	cp $(top_eco)/6_final.odb $(top_eco)/6_final.def $(ECO_TOP)/
	$(call eco_orfs,melfi_sic) FLOW_VARIANT=flags PARTITION_VIEWS=$(abspath $(ECO_VIEWS)/sic_chain) \
	  ADDITIONAL_GDS=$(abspath $(ECO_PARTITION)/6_final.gds) do-gds

.PHONY: eco-views
eco-views: $(eco_part_views) $(eco_top_views) $(ECO_TOP)/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off constraints of release 1.1
# ----------------------------------------------------------------------------
# One SDC a mode and corner of each level, written as for release 1.0, the
# top's with the ECO partition's views.
ECO_HANDOFF     = $(ECO_DIR)/handoff
eco_handoff_sdc = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))

define eco_write_sdc
	mkdir -p $(ECO_HANDOFF)/$(1)
	for mode in $(MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call eco_orfs,$(1)) MODE=$$mode CORNER=$$corner FINAL_DIR=$(2) SDC_LIBS_$$corner="$(3)" $(4) \
	      HANDOFF_SDC=$(ECO_HANDOFF)/$(1)/$(1)_$${mode}_$$corner.sdc \
	      RUN_SCRIPT=flow/common/mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner run > /dev/null; \
	  done; \
	done
endef

$(call eco_handoff_sdc,sic_chain) &: $(ECO_PARTITION)/6_final.odb flow/common/mode_sdc.tcl flow/common/signoff_view.tcl \
                                     $(ECO_LIBS) $(wildcard constraints/sic_chain/*.sdc)
	$(call eco_write_sdc,sic_chain,$(ECO_PARTITION),,)

$(call eco_handoff_sdc,melfi_sic) &: $(ECO_TOP_ODB) $(eco_part_views) flow/common/mode_sdc.tcl flow/common/signoff_view.tcl \
                                     $(ECO_LIBS) $(wildcard constraints/melfi_sic/*.sdc)
	$(call eco_write_sdc,melfi_sic,$(top_eco),$(ECO_VIEWS)/sic_chain/sic_chain_$$corner.lib,PARTITION_VIEWS=$(abspath $(ECO_VIEWS)/sic_chain))

# ----------------------------------------------------------------------------
# Checks of release 1.1
# ----------------------------------------------------------------------------
# The release 1.0 checks, on the ECO partition and the signoff runs of the
# ECO configurations: the partition's floorplan and scan targets and SLVT
# share, the scan shift through every chain, flat timing in every mode at
# SS, TT and FF with the memory paths, the partition budgets, the channels
# and the block's SLVT share.
.PHONY: eco-sic_chain-checks eco-melfi_sic-checks
eco-sic_chain-checks: $(ECO_PARTITION)/6_final.odb
	LEVEL=sic_chain ODB=$< CONFIG=flow/sic_chain/config.mk $(openroad) scripts/check_floorplan.tcl
	ODB=$< LIMIT=25 $(openroad) scripts/slvt_share.tcl

ECO_FLAT = FLAT_DIR=$(ECO_DIR)/flat_timing FLAT_HANDOFF_DIR=$(ECO_HANDOFF)/melfi_sic/flat \
	FLAT_TOP_NETLIST=build/signoff/melfi_sic_eco/layout/final.v \
	FLAT_PARTITION_NETLIST=build/signoff/sic_chain_eco/layout/final.v \
	FLAT_TOP_PARASITICS=build/signoff/melfi_sic_eco/parasitics \
	FLAT_PARTITION_PARASITICS=build/signoff/sic_chain_eco/parasitics \
	FLAT_TOP_SDC_DIR=$(ECO_HANDOFF)/melfi_sic \
	BUDGET_DIR=$(ECO_HANDOFF)/sic_chain BUDGET_ABSTRACT=$(ECO_VIEWS)/sic_chain/sic_chain.lef \
	BUDGET_SIGNOFF_REPORT=build/signoff/sic_chain_eco/report.json

eco-melfi_sic-checks: $(ECO_PARTITION)/6_final.odb $(call eco_handoff_sdc,sic_chain) $(call eco_handoff_sdc,melfi_sic)
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_DIR=$(ECO_DIR)/scan_shift \
	  TOP_NETLIST=$(top_eco)/6_final.v PARTITION_NETLIST=$(ECO_PARTITION)/6_final.v
	$(MAKE) --no-print-directory flat-timing $(ECO_FLAT)
	$(MAKE) --no-print-directory flat-budgets $(ECO_FLAT)
	$(MAKE) --no-print-directory channel-widths
	$(MAKE) --no-print-directory block-slvt-share SLVT_PARTITION_ODB=$(ECO_PARTITION)/6_final.odb

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------
.PHONY: eco-handoff
eco-handoff: $(eco_part_views) $(eco_top_views) $(ECO_TOP)/6_final.gds \
             $(call eco_handoff_sdc,sic_chain) $(call eco_handoff_sdc,melfi_sic)
	mkdir -p $(ECO_HANDOFF)/sic_chain $(ECO_HANDOFF)/melfi_sic
	cp $(ECO_PARTITION)/6_final.gds $(ECO_HANDOFF)/sic_chain/sic_chain.gds
	cp $(ECO_PARTITION)/6_final.v $(ECO_HANDOFF)/sic_chain/sic_chain.v
	cp $(ECO_PARTITION)/6_final.spef $(ECO_HANDOFF)/sic_chain/sic_chain.spef
	cp $(eco_part_views) $(ECO_HANDOFF)/sic_chain/
	cp $(ECO_TOP)/6_final.gds $(ECO_HANDOFF)/melfi_sic/melfi_sic.gds
	cp $(top_eco)/6_final.v $(ECO_HANDOFF)/melfi_sic/melfi_sic.v
	cp $(top_eco)/6_final.spef $(ECO_HANDOFF)/melfi_sic/melfi_sic.spef
	cp $(eco_top_views) $(ECO_HANDOFF)/melfi_sic/
	ls -l $(ECO_HANDOFF)/sic_chain $(ECO_HANDOFF)/melfi_sic

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------
# make eco builds the ECO of both levels on release 1.0's databases, which
# make builds first where they are missing, runs both ECO sign-off
# configurations and the checks, and writes the hand-off views. make
# eco-release then judges both ECO configurations with the release bars.
ECO_RESULT_DIR := $(ECO_DIR)/release
ECO_STEPS      := eco-sic_chain eco-sic_chain-signoff eco-sic_chain-checks eco-melfi_sic \
                  eco-melfi_sic-signoff eco-melfi_sic-checks eco-handoff eco-own-simulations

.PHONY: eco eco-tally $(addprefix step-,$(ECO_STEPS))

step-eco-sic_chain:
	$(call step,$(ECO_RESULT_DIR),eco-sic_chain,$(MAKE) --no-print-directory eco-sic_chain)

step-eco-sic_chain-signoff: step-eco-sic_chain
	$(call step,$(ECO_RESULT_DIR),eco-sic_chain-signoff,signoff run signoff/sic_chain_eco.toml -j $(THREADS))

step-eco-sic_chain-checks: step-eco-sic_chain
	$(call step,$(ECO_RESULT_DIR),eco-sic_chain-checks,$(MAKE) --no-print-directory eco-sic_chain-checks)

step-eco-melfi_sic: step-eco-sic_chain-signoff
	$(call step,$(ECO_RESULT_DIR),eco-melfi_sic,$(MAKE) --no-print-directory eco-views $(call eco_synth,melfi_sic))

step-eco-melfi_sic-signoff: step-eco-melfi_sic
	$(call step,$(ECO_RESULT_DIR),eco-melfi_sic-signoff,signoff run signoff/melfi_sic_eco.toml -j $(THREADS))

step-eco-melfi_sic-checks: step-eco-melfi_sic-signoff step-eco-sic_chain-checks
	$(call step,$(ECO_RESULT_DIR),eco-melfi_sic-checks,$(MAKE) --no-print-directory eco-melfi_sic-checks)

step-eco-handoff: step-eco-melfi_sic-checks
	$(call step,$(ECO_RESULT_DIR),eco-handoff,$(MAKE) --no-print-directory eco-handoff)

# The four-state reset check and BIST against faulty memories, on the
# patched RTL
step-eco-own-simulations: step-eco-handoff
	$(call step,$(ECO_RESULT_DIR),eco-own-simulations,$(MAKE) --no-print-directory bist-fault reset-x \
	  RTL_DIR=$(ECO_SRC)/rtl BENCH_DIR=$(ECO_DIR)/own_simulations)

eco-tally: $(addprefix step-,$(ECO_STEPS))
	$(call tally,$(addprefix $(ECO_RESULT_DIR)/,$(addsuffix .result,$(ECO_STEPS))))

eco: $(call eco_synth,sic_chain)
	rm -rf $(ECO_RESULT_DIR)
	$(MAKE) --no-print-directory eco-tally

ECO_RELEASE_DIR := $(ECO_DIR)/release_bars
ECO_LEVELS      := sic_chain_eco melfi_sic_eco

.PHONY: eco-release eco-release-tally $(addprefix release-,$(ECO_LEVELS))

eco-release-tally: $(addprefix release-,$(ECO_LEVELS))
	$(call tally,$(addprefix $(ECO_RELEASE_DIR)/,$(addsuffix .result,$(ECO_LEVELS))))

$(addprefix release-,$(ECO_LEVELS)): release-%:
	$(call step,$(ECO_RELEASE_DIR),$*,signoff run signoff/$*.toml --release -j $(shell echo $$(( $(THREADS) / 2 ))) --out $(ECO_RELEASE_DIR)/$*)

eco-release:
	rm -rf $(ECO_RELEASE_DIR)
	$(MAKE) --no-print-directory -j 2 eco-release-tally

# The ECO partition's routed timing again, without the ECO
.PHONY: eco-sic_chain-timing
eco-sic_chain-timing:
	$(call eco_timing,sic_chain,$(ECO_PARTITION),$(ECO_PART_RPT),$(call eco_orfs,sic_chain),flags)

# Flat timing excerpts of release 1.1 for runs/
.PHONY: eco-flat-excerpts
eco-flat-excerpts:
	FLAT_DIR=$(ECO_HANDOFF)/melfi_sic/flat SESSIONS="$(FLAT_SESSIONS)" OUTPUT=runs/flat_timing_excerpts_1_1.txt \
	  tclsh scripts/flat_excerpts.tcl
