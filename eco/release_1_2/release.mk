# ----------------------------------------------------------------------------
# release.mk  Release 1.2 ECO on release 1.1's databases
# ----------------------------------------------------------------------------

R12_DIR     := build/release_1_2
R12_SRC     := $(R12_DIR)/src
R12_RTL      = $(addprefix $(R12_SRC)/,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# Release 1.1's patched sources, with release 1.2's patches applied in this
# order. Release 1.1's own list takes only eco/*.patch, so these change
# neither its sources nor its databases.
R12_PATCHES := eco/release_1_2/rtl.patch eco/release_1_2/tb.patch

.PHONY: r12-sources
r12-sources: $(R12_SRC)/patched

$(R12_SRC)/patched: $(ECO_SRC)/patched $(R12_PATCHES)
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(R12_SRC)/
	for patch in $(R12_PATCHES); do patch -p1 -s -d $(R12_SRC) < $$patch; done
	touch $@

# The twelve bench runs on the release 1.2 sources
R12_BENCH = RTL_DIR=$(R12_SRC)/rtl BENCH_DIR=$(R12_DIR)/bench \
	BENCH_FILES="$(R12_SRC)/tb/ring_host.sv $(R12_SRC)/tb/melfi_sic_tb.sv"

.PHONY: r12-bench
r12-bench: $(R12_SRC)/patched
	$(MAKE) --no-print-directory bench $(R12_BENCH)

# The top's function checks of release 1.2 (lock, design, bench, mutants and
# coverage), which CI ran until the derivative's coverage took its place
.PHONY: r12-function
r12-function: $(R12_SRC)/patched
	signoff run signoff/melfi_sic_1_2.toml --only lock,design,bench,mutants,coverage

# ----------------------------------------------------------------------------
# Flow calls
# ----------------------------------------------------------------------------
r12_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(R12_DIR)/$(1) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	DESIGN_RTL="$(R12_RTL)"

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The spare clusters go into release 1.1's routed partition as the flow
# variant spares. Only their tie nets and what the router moves around them
# are routed again. The function is release 1.1's.
R12_PART_START = $(ECO_PARTITION)
R12_PARTITION  = $(R12_DIR)/sic_chain/results/asap7/sic_chain/spares
R12_PART_RPT   = $(R12_DIR)/sic_chain/reports/asap7/sic_chain/spares
R12_PART_LOG   = $(R12_DIR)/sic_chain/logs/asap7/sic_chain/spares

.PHONY: r12-sic_chain
r12-sic_chain: $(R12_PARTITION)/6_final.odb

$(R12_PARTITION)/6_final.odb: $(R12_PART_START)/6_final.odb eco/release_1_2/sic_chain_spares.tcl eco/release_1_2/spares.tcl \
                              flow/common/signoff_view.tcl $(ECO_LIBS)
	rm -rf $(R12_PARTITION)
	mkdir -p $(R12_PARTITION)/steps $(R12_PART_RPT)
	$(call r12_orfs,sic_chain) FLOW_VARIANT=spares ECO_STEP=edit \
	  ECO_INPUT=$(R12_PART_START)/6_final.odb ECO_OUTPUT=$(R12_PARTITION)/steps/edit.odb \
	  RUN_SCRIPT=eco/release_1_2/sic_chain_spares.tcl RUN_LOG_NAME_STEM=spares_edit run > /dev/null
	grep -h "^ECO" $(R12_PART_LOG)/spares_edit.log | grep -v "^ECO cell"
	$(call r12_orfs,sic_chain) FLOW_VARIANT=spares ECO_STEP=route \
	  ECO_INPUT=$(R12_PARTITION)/steps/edit.odb ECO_OUTPUT=$(R12_PARTITION)/6_1_fill.odb \
	  RUN_SCRIPT=eco/release_1_2/sic_chain_spares.tcl RUN_LOG_NAME_STEM=spares_route run > /dev/null
	cp $(R12_PART_START)/6_1_fill.sdc $(R12_PARTITION)/6_1_fill.sdc
	$(call r12_orfs,sic_chain) FLOW_VARIANT=spares do-6_report do-gds
	$(call eco_timing,sic_chain,$(R12_PARTITION),$(R12_PART_RPT),$(call r12_orfs,sic_chain),spares)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The abstract and one timing model a corner, each in a session of its own.
R12_VIEWS      = $(R12_DIR)/views
r12_part_views = $(R12_VIEWS)/sic_chain/sic_chain.lef $(foreach corner,$(VIEW_CORNERS),$(R12_VIEWS)/sic_chain/sic_chain_$(corner).lib)
r12_top_views  = $(R12_VIEWS)/melfi_sic/melfi_sic.lef $(foreach corner,$(VIEW_CORNERS),$(R12_VIEWS)/melfi_sic/melfi_sic_$(corner).lib)

# r12_views LEVEL,FINAL_DIR,LIBS,MORE writes one level's views into
# build/release_1_2/views/LEVEL.
r12_views = for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(R12_VIEWS)/$(1)/work \
	    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" DESIGN_RTL="$(R12_RTL)" \
	    VIEW_LEVEL=$(1) VIEW_CORNER=$$corner VIEWS_DIR=$(R12_VIEWS)/$(1) \
	    VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef \
	    VIEW_SDC=constraints/$(1)/flow.sdc VIEW_LIBS_$$corner="$(3)" $(4) \
	    RUN_SCRIPT=flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner run > /dev/null; \
	done

$(r12_part_views) &: $(R12_PARTITION)/6_final.odb flow/common/views.tcl
	mkdir -p $(R12_VIEWS)/sic_chain
	$(call r12_views,sic_chain,$(R12_PARTITION),,)
	ls -l $(r12_part_views)
	if cmp -s $(R12_VIEWS)/sic_chain/sic_chain.lef $(ECO_VIEWS)/sic_chain/sic_chain.lef; then \
	  echo "The release 1.2 partition's abstract equals release 1.1's"; \
	else \
	  diff $(ECO_VIEWS)/sic_chain/sic_chain.lef $(R12_VIEWS)/sic_chain/sic_chain.lef | head -n 20; \
	fi

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The REVISION logic, mapped for delay to the kit's LVT cells at the slow
# corner like release 1.1's flag logic, goes into release 1.1's top with
# the revision pairs and the spine's spare clusters, as the flow variant
# revision. The top reads the release 1.2 partition's views and GDS. Its
# start is release 1.1's top, which release 1.1's GDS rule copies from
# release 1.0.
R12_LOGIC      = $(R12_DIR)/revision/sic_revision_eco.v
R12_TOP_START  = $(ECO_TOP)
R12_TOP        = $(R12_DIR)/melfi_sic/results/asap7/melfi_sic/revision
R12_TOP_RPT    = $(R12_DIR)/melfi_sic/reports/asap7/melfi_sic/revision
R12_TOP_LOG    = $(R12_DIR)/melfi_sic/logs/asap7/melfi_sic/revision
R12_VALUE      = 0x051C0102
r12_top_orfs   = $(call r12_orfs,melfi_sic) PARTITION_VIEWS=$(abspath $(R12_VIEWS)/sic_chain) \
	ADDITIONAL_GDS=$(abspath $(R12_PARTITION)/6_final.gds)

$(R12_LOGIC): eco/release_1_2/sic_revision_eco.v
	mkdir -p $(@D)
	for group in AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122; do \
	  zcat $(call ECO_LOGIC_LIB,$${group%_*},$${group#*_}) > $(@D)/$${group%_*}.lib; \
	done
	yosys -q -l $(@D)/synth.log -p "read_verilog -sv $<; synth -top sic_revision_eco -flatten; \
	  abc -D 400 $(foreach group,AO OA SIMPLE INVBUF,-liberty $(@D)/$(group).lib) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*; \
	  opt_clean -purge; tee -o $(@D)/cells.txt stat; write_verilog -noattr $@"
	grep -E "cells$$" $(@D)/cells.txt

.PHONY: r12-melfi_sic
r12-melfi_sic: $(R12_TOP)/6_final.odb

$(R12_TOP)/6_final.odb: $(R12_TOP_START)/6_final.gds $(r12_part_views) $(R12_PARTITION)/6_final.odb $(R12_LOGIC) \
                        eco/release_1_2/melfi_sic_revision.tcl eco/release_1_2/spares.tcl flow/common/signoff_view.tcl $(ECO_LIBS)
	rm -rf $(R12_TOP)
	mkdir -p $(R12_TOP)/steps $(R12_TOP_RPT)
	$(r12_top_orfs) FLOW_VARIANT=revision ECO_STEP=edit ECO_LOGIC=$(R12_LOGIC) REVISION_VALUE=$(R12_VALUE) \
	  ECO_INPUT=$(R12_TOP_START)/6_final.odb ECO_SPEF=$(top_eco)/6_final.spef ECO_OUTPUT=$(R12_TOP)/steps/edit.odb \
	  RUN_SCRIPT=eco/release_1_2/melfi_sic_revision.tcl RUN_LOG_NAME_STEM=revision_edit run > /dev/null
	grep -h "^ECO" $(R12_TOP_LOG)/revision_edit.log | grep -v "^ECO cell"
	$(r12_top_orfs) FLOW_VARIANT=revision ECO_STEP=route \
	  ECO_INPUT=$(R12_TOP)/steps/edit.odb ECO_OUTPUT=$(R12_TOP)/6_1_fill.odb \
	  RUN_SCRIPT=eco/release_1_2/melfi_sic_revision.tcl RUN_LOG_NAME_STEM=revision_route run > /dev/null
	cp $(top_eco)/6_1_fill.sdc $(R12_TOP)/6_1_fill.sdc
	$(r12_top_orfs) FLOW_VARIANT=revision do-6_report do-gds
	$(call eco_timing,melfi_sic,$(R12_TOP),$(R12_TOP_RPT),$(r12_top_orfs),revision)

# The top's release 1.2 RTL synthesized with release 1.0's settings, the
# reference of its equivalence check. The partition's function is release
# 1.1's, whose synthesized netlist stays its reference.
r12_synth = $(R12_DIR)/melfi_sic/results/asap7/melfi_sic/base/1_2_yosys.v

.PHONY: r12-synth
r12-synth: $(r12_synth)

$(r12_synth): $(R12_SRC)/patched
	$(call r12_orfs,melfi_sic) $@

# ----------------------------------------------------------------------------
# Top views and GDS
# ----------------------------------------------------------------------------
$(r12_top_views) &: $(R12_TOP)/6_final.odb $(r12_part_views) flow/common/views.tcl
	mkdir -p $(R12_VIEWS)/melfi_sic
	$(call r12_views,melfi_sic,$(R12_TOP),$(R12_VIEWS)/sic_chain/sic_chain_$$corner.lib,PARTITION_VIEWS=$(abspath $(R12_VIEWS)/sic_chain))
	ls -l $(r12_top_views)

.PHONY: r12-views
r12-views: $(r12_part_views) $(r12_top_views)

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------
R12_HANDOFF     = $(R12_DIR)/handoff
r12_handoff_sdc = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(R12_HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))

define r12_write_sdc
	mkdir -p $(R12_HANDOFF)/$(1)
	for mode in $(MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call r12_orfs,$(1)) MODE=$$mode CORNER=$$corner FINAL_DIR=$(2) SDC_LIBS_$$corner="$(3)" $(4) \
	      HANDOFF_SDC=$(R12_HANDOFF)/$(1)/$(1)_$${mode}_$$corner.sdc \
	      RUN_SCRIPT=flow/common/mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner run > /dev/null; \
	  done; \
	done
endef

$(call r12_handoff_sdc,sic_chain) &: $(R12_PARTITION)/6_final.odb flow/common/mode_sdc.tcl flow/common/signoff_view.tcl \
                                     $(ECO_LIBS) $(wildcard constraints/sic_chain/*.sdc)
	$(call r12_write_sdc,sic_chain,$(R12_PARTITION),,)

$(call r12_handoff_sdc,melfi_sic) &: $(R12_TOP)/6_final.odb $(r12_part_views) flow/common/mode_sdc.tcl flow/common/signoff_view.tcl \
                                     $(ECO_LIBS) $(wildcard constraints/melfi_sic/*.sdc)
	$(call r12_write_sdc,melfi_sic,$(R12_TOP),$(R12_VIEWS)/sic_chain/sic_chain_$$corner.lib,PARTITION_VIEWS=$(abspath $(R12_VIEWS)/sic_chain))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The release 1.1 checks on the release 1.2 databases and the signoff runs
# of the release 1.2 configurations, and the spare clusters of each level.
# The partition's largest distance to a cluster is derived in the
# specification, section 11.1.
R12_SPARES_PARTITION = LIMIT_UM=42 HALO_UM=2.0 CHANNEL_UM=12
R12_SPARES_TOP       = LIMIT_UM=25 HALO_UM=0.0 CHANNEL_UM=12

.PHONY: r12-sic_chain-checks r12-melfi_sic-checks r12-bad-inputs
r12-sic_chain-checks: $(R12_PARTITION)/6_final.odb
	LEVEL=sic_chain ODB=$< CONFIG=flow/sic_chain/config.mk $(openroad) scripts/check_floorplan.tcl
	ODB=$< LIMIT=25 $(openroad) scripts/slvt_share.tcl
	ODB=$< $(R12_SPARES_PARTITION) $(openroad) scripts/spare_report.tcl

R12_FLAT = FLAT_DIR=$(R12_DIR)/flat_timing FLAT_HANDOFF_DIR=$(R12_HANDOFF)/melfi_sic/flat \
	FLAT_TOP_NETLIST=build/signoff/melfi_sic_1_2/layout/final.v \
	FLAT_PARTITION_NETLIST=build/signoff/sic_chain_1_2/layout/final.v \
	FLAT_TOP_PARASITICS=build/signoff/melfi_sic_1_2/parasitics \
	FLAT_PARTITION_PARASITICS=build/signoff/sic_chain_1_2/parasitics \
	FLAT_TOP_SDC_DIR=$(R12_HANDOFF)/melfi_sic \
	BUDGET_DIR=$(R12_HANDOFF)/sic_chain BUDGET_ABSTRACT=$(R12_VIEWS)/sic_chain/sic_chain.lef \
	BUDGET_SIGNOFF_REPORT=build/signoff/sic_chain_1_2/report.json

r12-melfi_sic-checks: $(R12_TOP)/6_final.odb $(call r12_handoff_sdc,sic_chain) $(call r12_handoff_sdc,melfi_sic)
	ODB=$(R12_TOP)/6_final.odb $(R12_SPARES_TOP) $(openroad) scripts/spare_report.tcl
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_DIR=$(R12_DIR)/scan_shift \
	  TOP_NETLIST=$(R12_TOP)/6_final.v PARTITION_NETLIST=$(R12_PARTITION)/6_final.v
	$(MAKE) --no-print-directory flat-timing $(R12_FLAT)
	$(MAKE) --no-print-directory flat-budgets $(R12_FLAT)
	$(MAKE) --no-print-directory channel-widths CHANNEL_ODB=$(R12_TOP)/6_final.odb
	$(MAKE) --no-print-directory block-slvt-share SLVT_TOP_ODB=$(R12_TOP)/6_final.odb SLVT_PARTITION_ODB=$(R12_PARTITION)/6_final.odb

# The spare check on bad inputs: release 1.1's partition, which has no
# spares, the release 1.2 partition held to 20 um and with a 40 um halo,
# which it must fail. The endpoint comparison on an empty list.
r12-bad-inputs: $(R12_PARTITION)/6_final.odb
	mkdir -p $(R12_DIR)/cases
	! ODB=$(ECO_PARTITION)/6_final.odb $(R12_SPARES_PARTITION) $(openroad) scripts/spare_report.tcl \
	  | tee $(R12_DIR)/cases/spares_none.log
	grep -q "^SPARES FAIL: no spare cluster" $(R12_DIR)/cases/spares_none.log
	! ODB=$< LIMIT_UM=20 HALO_UM=2.0 CHANNEL_UM=12 $(openroad) scripts/spare_report.tcl \
	  | tee $(R12_DIR)/cases/spares_far.log
	grep -q "^FAIL distance " $(R12_DIR)/cases/spares_far.log
	! ODB=$< LIMIT_UM=42 HALO_UM=40.0 CHANNEL_UM=12 $(openroad) scripts/spare_report.tcl \
	  | tee $(R12_DIR)/cases/spares_halo.log
	grep -q "^FAIL keepouts " $(R12_DIR)/cases/spares_halo.log
	! tclsh scripts/endpoint_compare.tcl /dev/null /dev/null 2 | tee $(R12_DIR)/cases/compare_empty.log
	grep -q "^COMPARE FAIL: no endpoint" $(R12_DIR)/cases/compare_empty.log
	@echo "r12-bad-inputs: every bad input rejected"

# ----------------------------------------------------------------------------
# Endpoint slack against release 1.1
# ----------------------------------------------------------------------------
# The spares load no functional net, so their effect on timing comes from
# the wires that the router moved. Every endpoint's worst setup and hold
# slack in each mode at SS and FF, on each level's routed parasitics, is
# listed for release 1.1 and release 1.2, and every endpoint that lost more
# than 2 ps is printed for reading. Three sessions of two threads run at a
# time.
R12_ENDPOINTS = $(R12_DIR)/endpoints

# r12_slack LEVEL,ODB,SPEF,RELEASE,PARTITION_VIEWS. Old lists go first, so
# that a session that fails leaves none behind.
define r12_slack
	rm -rf $(R12_ENDPOINTS)/$(1)/$(4)
	mkdir -p $(R12_ENDPOINTS)/$(1)/$(4)
	for corner in SS FF; do \
	  for mode in $(MODES); do \
	    $(call r12_orfs,$(1)) NUM_CORES=2 PARTITION_VIEWS=$(abspath $(5)) FLOW_VARIANT=slack_$(4) \
	      ECO_MODE=$$mode ECO_CORNER=$$corner ECO_ODB=$(2) ECO_SPEF=$(3) \
	      SLACK_PREFIX=$(abspath $(R12_ENDPOINTS)/$(1)/$(4))/$${mode}_$$corner \
	      RUN_SCRIPT=flow/common/endpoint_slack.tcl RUN_LOG_NAME_STEM=slack_$${mode}_$$corner run > /dev/null & \
	  done; \
	  wait; \
	done
endef

# r12_compare LEVEL writes the level's comparison, all modes and corners,
# and fails when any list cannot be read.
define r12_compare
	status=0; \
	for mode in $(MODES); do \
	  for corner in SS FF; do \
	    for check in setup hold; do \
	      echo "$(1) $$mode $$corner $$check"; \
	      tclsh scripts/endpoint_compare.tcl $(R12_ENDPOINTS)/$(1)/1_1/$${mode}_$${corner}_$$check.txt \
	        $(R12_ENDPOINTS)/$(1)/1_2/$${mode}_$${corner}_$$check.txt 2 2>&1 || status=1; \
	    done; \
	  done; \
	done > $(R12_ENDPOINTS)/$(1).rpt; \
	cat $(R12_ENDPOINTS)/$(1).rpt; \
	exit $$status
endef

.PHONY: r12-endpoints
r12-endpoints: $(R12_PARTITION)/6_final.odb $(R12_TOP)/6_final.odb | $(eco_part_views)
	$(call r12_slack,sic_chain,$(ECO_PARTITION)/6_final.odb,$(ECO_PARTITION)/6_final.spef,1_1,$(ECO_VIEWS)/sic_chain)
	$(call r12_slack,sic_chain,$(R12_PARTITION)/6_final.odb,$(R12_PARTITION)/6_final.spef,1_2,$(R12_VIEWS)/sic_chain)
	$(call r12_slack,melfi_sic,$(R12_TOP_START)/6_final.odb,$(top_eco)/6_final.spef,1_1,$(ECO_VIEWS)/sic_chain)
	$(call r12_slack,melfi_sic,$(R12_TOP)/6_final.odb,$(R12_TOP)/6_final.spef,1_2,$(R12_VIEWS)/sic_chain)
	$(call r12_compare,sic_chain)
	$(call r12_compare,melfi_sic)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
.PHONY: r12-handoff
r12-handoff: $(r12_part_views) $(r12_top_views) $(call r12_handoff_sdc,sic_chain) $(call r12_handoff_sdc,melfi_sic)
	mkdir -p $(R12_HANDOFF)/sic_chain $(R12_HANDOFF)/melfi_sic
	cp $(R12_PARTITION)/6_final.gds $(R12_HANDOFF)/sic_chain/sic_chain.gds
	cp $(R12_PARTITION)/6_final.v $(R12_HANDOFF)/sic_chain/sic_chain.v
	cp $(R12_PARTITION)/6_final.spef $(R12_HANDOFF)/sic_chain/sic_chain.spef
	cp $(r12_part_views) $(R12_HANDOFF)/sic_chain/
	cp $(R12_TOP)/6_final.gds $(R12_HANDOFF)/melfi_sic/melfi_sic.gds
	cp $(R12_TOP)/6_final.v $(R12_HANDOFF)/melfi_sic/melfi_sic.v
	cp $(R12_TOP)/6_final.spef $(R12_HANDOFF)/melfi_sic/melfi_sic.spef
	cp $(r12_top_views) $(R12_HANDOFF)/melfi_sic/
	ls -l $(R12_HANDOFF)/sic_chain $(R12_HANDOFF)/melfi_sic

# ----------------------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------------------
# make release-1.2, after make eco, builds release 1.2 on release 1.1's
# databases, runs both release 1.2 configurations with and without the
# release bars, the checks and the own simulations on the release 1.2 RTL,
# and writes the hand-off views.
# Two steps run at a time, so that each run with the release bars, on half
# the threads, goes beside the next level's build or the top's checks.
R12_RESULT_DIR := $(R12_DIR)/release
R12_HALF       := $(shell echo $$(( $(THREADS) / 2 )))
R12_STEPS      := r12-sic_chain r12-sic_chain-signoff r12-sic_chain-release r12-sic_chain-checks \
                  r12-melfi_sic r12-melfi_sic-signoff r12-melfi_sic-release r12-melfi_sic-checks \
                  r12-bad-inputs r12-endpoints r12-handoff r12-own-simulations

.PHONY: release-1.2 r12-tally $(addprefix step-,$(R12_STEPS))

step-r12-sic_chain:
	$(call step,$(R12_RESULT_DIR),r12-sic_chain,$(MAKE) --no-print-directory r12-sic_chain)

step-r12-sic_chain-signoff: step-r12-sic_chain
	$(call step,$(R12_RESULT_DIR),r12-sic_chain-signoff,signoff run signoff/sic_chain_1_2.toml -j $(THREADS))

step-r12-sic_chain-release: step-r12-sic_chain-signoff
	$(call step,$(R12_RESULT_DIR),r12-sic_chain-release,signoff run signoff/sic_chain_1_2.toml --release \
	  -j $(R12_HALF) --out $(R12_DIR)/release_bars/sic_chain_1_2)

step-r12-sic_chain-checks: step-r12-sic_chain
	$(call step,$(R12_RESULT_DIR),r12-sic_chain-checks,$(MAKE) --no-print-directory r12-sic_chain-checks)

step-r12-melfi_sic: step-r12-sic_chain-signoff
	$(call step,$(R12_RESULT_DIR),r12-melfi_sic,$(MAKE) --no-print-directory r12-melfi_sic r12-views $(r12_synth))

step-r12-melfi_sic-signoff: step-r12-melfi_sic
	$(call step,$(R12_RESULT_DIR),r12-melfi_sic-signoff,signoff run signoff/melfi_sic_1_2.toml -j $(THREADS))

step-r12-melfi_sic-release: step-r12-melfi_sic-signoff step-r12-sic_chain-release
	$(call step,$(R12_RESULT_DIR),r12-melfi_sic-release,signoff run signoff/melfi_sic_1_2.toml --release \
	  -j $(R12_HALF) --out $(R12_DIR)/release_bars/melfi_sic_1_2)

step-r12-melfi_sic-checks: step-r12-melfi_sic-signoff step-r12-sic_chain-checks
	$(call step,$(R12_RESULT_DIR),r12-melfi_sic-checks,$(MAKE) --no-print-directory r12-melfi_sic-checks)

step-r12-bad-inputs: step-r12-sic_chain
	$(call step,$(R12_RESULT_DIR),r12-bad-inputs,$(MAKE) --no-print-directory r12-bad-inputs)

step-r12-endpoints: step-r12-melfi_sic
	$(call step,$(R12_RESULT_DIR),r12-endpoints,$(MAKE) --no-print-directory r12-endpoints)

step-r12-handoff: step-r12-melfi_sic-checks
	$(call step,$(R12_RESULT_DIR),r12-handoff,$(MAKE) --no-print-directory r12-handoff)

# The four-state reset check and BIST against faulty memories, on the
# release 1.2 RTL
step-r12-own-simulations: step-r12-handoff
	$(call step,$(R12_RESULT_DIR),r12-own-simulations,$(MAKE) --no-print-directory bist-fault reset-x \
	  RTL_DIR=$(R12_SRC)/rtl BENCH_DIR=$(R12_DIR)/own_simulations)

r12-tally: $(addprefix step-,$(R12_STEPS))
	$(call tally,$(addprefix $(R12_RESULT_DIR)/,$(addsuffix .result,$(R12_STEPS))))

release-1.2: $(call eco_synth,sic_chain) $(R12_SRC)/patched
	rm -rf $(R12_RESULT_DIR)
	$(MAKE) --no-print-directory -j 2 r12-tally

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# Each level with its spare clusters ringed in yellow and, at the top, the
# revision pairs in magenta, for the documents (doc/images/LEVEL_spares.png).
.PHONY: r12-images
r12-images: $(R12_PARTITION)/6_final.odb $(R12_TOP)/6_final.odb
	mkdir -p $(R12_DIR)/images
	$(foreach level,sic_chain melfi_sic,\
	  QT_QPA_PLATFORM=offscreen ODB=$(if $(filter sic_chain,$(level)),$(R12_PARTITION),$(R12_TOP))/6_final.odb \
	    IMAGE=$(R12_DIR)/images/$(level)_full.png MARKS=$(R12_DIR)/images/$(level).marks \
	    $(openroad) flow/common/image_marked.tcl; \
	  rings=(); \
	  while read colour shape centre edge; do rings+=(-stroke $$colour -draw "$$shape $$centre $$edge"); done \
	    < $(R12_DIR)/images/$(level).marks; \
	  convert $(R12_DIR)/images/$(level)_full.png -fill none -strokewidth 5 "$${rings[@]}" -resize 900x \
	    $(R12_DIR)/images/$(level)_spares.png;)
