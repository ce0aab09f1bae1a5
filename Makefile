# ----------------------------------------------------------------------------
# Makefile  Melfi-SIC build, flow and check targets
# ----------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
RTL_DIR       ?= rtl
THREADS       ?= 8
RTL_FILES      = $(sort $(wildcard $(RTL_DIR)/*.v))

# The platform assigns DONT_USE_CELLS itself, so the list goes on the flow's
# command line. DFFHQx4 has no scan twin.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS runs from the repository root, so that the SDC files find the files
# they source by relative path.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=build/$(1) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	DESIGN_RTL="$(RTL_FILES)"

results  = build/$(1)/results/asap7/$(1)/base
# Each level's final database is that of its ECO variant.
final    = build/$(1)/results/asap7/$(1)/eco
openroad = openroad -exit -no_init -threads $(THREADS)

.PHONY: help
help:
	@echo "Flow     sic_chain-synth sic_chain-floorplan sic_chain-place sic_chain-grt sic_chain-timing"
	@echo "         sic_chain-cts sic_chain-route sic_chain-final"
	@echo "         melfi_sic-views melfi_sic-synth melfi_sic-place melfi_sic-cts melfi_sic-final"
	@echo "Hand-off handoff (GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode and corner of each level)"
	@echo "Sign-off signoff (rebuilds both levels, runs signoff on each and the own checks)"
	@echo "Checks   check-floorplan check-cases sic_chain-early melfi_sic-early"
	@echo "CI       ci"
	@echo "Clean    sic_chain-clean melfi_sic-clean"

# ----------------------------------------------------------------------------
# Sign-off view of a routed level
# ----------------------------------------------------------------------------
# Run-time copies of the kit's sequential libraries, whose clock gates'
# CLK to GCLK arcs lose their 'when' condition. With it, OpenSTA passes no
# clock edge through a gate whose enable or test enable is held high.
ECO_LIB_DIR = build/eco_libs
ECO_LIBS    = $(ECO_LIB_DIR)/libraries.done

$(ECO_LIBS):
	mkdir -p $(ECO_LIB_DIR)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib*; do \
	  zcat -f $$lib | awk 'previous ~ /timing_type : combinational_(rise|fall);/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ \
	    { print "        "; previous = $$0; next } { print; previous = $$0 }' \
	    > $(ECO_LIB_DIR)/$$(basename $$lib .gz); \
	done
	touch $@

# eco_timing LEVEL,RESULTS,REPORTS[,FLOW,VARIANT] times each mode at SS and
# at FF in an openroad session of its own, on the routed parasitics and the
# mode's sign-off constraints, and fails on a negative slack or a slew over
# its limit. The flow's own constraints are timed the same way for
# comparison. The six sessions run side by side on two threads each. FLOW
# and VARIANT name another work folder's flow call and flow variant.
MODES = func scan bist

define eco_timing
	rm -f $(3)/eco_timing.rpt $(3)/flow_timing.rpt
	for mode in $(MODES) flow; do \
	  for corner in SS FF; do \
	    report=$(abspath $(3))/$$([ $$mode = flow ] && echo flow || echo eco)_timing.rpt; \
	    $(if $(4),$(4),$(call orfs,$(1))) NUM_CORES=2 FLOW_VARIANT=$(if $(5),$(5),eco) ECO_MODE=$$mode ECO_CORNER=$$corner \
	      ECO_ODB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef ECO_TIMING_REPORT=$$report \
	      RUN_SCRIPT=flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_$${mode}_$$corner run > /dev/null & \
	  done; \
	done; \
	wait
	cat $(3)/flow_timing.rpt $(3)/eco_timing.rpt
	awk 'NF != 10 || $$4 < 0 || $$6 < 0 || $$8 > $$10 { print "ECO timing fails: " $$0; bad = 1 } \
	  END { exit bad || NR != 6 }' $(3)/eco_timing.rpt
endef

# ----------------------------------------------------------------------------
# sic_chain partition
# ----------------------------------------------------------------------------
# Each ORFS stage stops the run on a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply.
.PHONY: sic_chain-synth sic_chain-floorplan sic_chain-place sic_chain-grt sic_chain-timing
.PHONY: sic_chain-cts sic_chain-route sic_chain-final sic_chain-clean

sic_chain-synth:
	$(call orfs,sic_chain) synth

sic_chain-floorplan:
	$(call orfs,sic_chain) floorplan

sic_chain-place:
	$(call orfs,sic_chain) place

# One trial global route of the placed partition, with the router's pin
# access to every memory pin. Results in the level's reports folder.
# GRT_STAGE=4_cts takes the partition after the tree instead.
GRT_STAGE ?= 3_place

sic_chain-grt: sic_chain-place
	$(call orfs,sic_chain) GRT_STAGE=$(GRT_STAGE) RUN_SCRIPT=flow/common/global_route.tcl RUN_LOG_NAME_STEM=global_route run
	grep -hE "^#macro|^Total |GRT-0018" build/sic_chain/logs/asap7/sic_chain/base/global_route.log
	cat build/sic_chain/reports/asap7/sic_chain/base/global_route_check.rpt

# Setup slack of the placed partition at SS in each sign-off mode.
sic_chain-timing: sic_chain-place
	rm -f build/sic_chain/reports/asap7/sic_chain/base/mode_timing.rpt
	for mode in func scan bist; do \
	  $(call orfs,sic_chain) MODE=$$mode RUN_SCRIPT=flow/common/mode_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode run > /dev/null; \
	done
	cat build/sic_chain/reports/asap7/sic_chain/base/mode_timing.rpt

# The tree, with the memories' clock pins hung on it, and the repair after
# it, then global and detailed routing, the final database, its parasitics
# and the GDS.
sic_chain-cts: sic_chain-place
	$(call orfs,sic_chain) cts

sic_chain-route: sic_chain-cts
	$(call orfs,sic_chain) route

sic_chain-final: sic_chain-route
	$(call orfs,sic_chain) finish
	$(MAKE) --no-print-directory sic_chain-eco

$(call results,sic_chain)/6_final.odb:
	$(call orfs,sic_chain) finish

# Threshold swaps on the routed database for the last setup misses, as the
# flow variant eco, whose final database, parasitics and GDS serve the
# views, the top and sign-off.
eco_results = build/sic_chain/results/asap7/sic_chain/eco

.PHONY: sic_chain-eco
sic_chain-eco: $(eco_results)/6_final.odb

$(eco_results)/6_final.odb: $(call results,sic_chain)/6_final.odb flow/sic_chain/eco.tcl \
                             flow/common/signoff_view.tcl flow/common/eco_timing.tcl $(ECO_LIBS)
	mkdir -p $(eco_results)
	$(call orfs,sic_chain) FLOW_VARIANT=eco ECO_SOURCE=$(call results,sic_chain) \
	  RUN_SCRIPT=flow/sic_chain/eco.tcl RUN_LOG_NAME_STEM=eco run
	$(call orfs,sic_chain) FLOW_VARIANT=eco do-6_report do-gds
	$(call eco_timing,sic_chain,$(eco_results),build/sic_chain/reports/asap7/sic_chain/eco)

sic_chain-clean:
	rm -rf build/sic_chain

# ----------------------------------------------------------------------------
# melfi_sic top level
# ----------------------------------------------------------------------------
.PHONY: melfi_sic-views melfi_sic-synth melfi_sic-place melfi_sic-timing melfi_sic-place-early
.PHONY: melfi_sic-grt melfi_sic-clean melfi_sic-cts melfi_sic-final

top_results = $(call results,melfi_sic)
top_reports = build/melfi_sic/reports/asap7/melfi_sic/base

# Views of a routed level
# An abstract and one timing model a corner, each written in a session of
# its own from the level's final database and parasitics.
VIEW_CORNERS    = SS TT FF
views_of        = build/views/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/views/$(1)/$(1)_$(corner).lib)
write_views     = for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/views/$(1)/work \
	    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" DESIGN_RTL="$(RTL_FILES)" \
	    VIEW_LEVEL=$(1) VIEW_CORNER=$$corner VIEWS_DIR=build/views/$(1) \
	    VIEW_ODB=$(call final,$(1))/6_final.odb VIEW_SPEF=$(call final,$(1))/6_final.spef \
	    VIEW_SDC=constraints/$(1)/flow.sdc VIEW_LIBS_$$corner="$(2)" \
	    RUN_SCRIPT=flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner run > /dev/null; \
	done

partition_views = $(call views_of,sic_chain)

melfi_sic-views: $(partition_views)

$(partition_views) &: $(call final,sic_chain)/6_final.odb flow/common/views.tcl $(wildcard constraints/sic_chain/*.sdc)
	mkdir -p build/views/sic_chain
	$(call write_views,sic_chain,)
	ls -l $(partition_views)

melfi_sic-synth:
	$(call orfs,melfi_sic) $(call results,melfi_sic)/1_2_yosys.v

# The flow does not know the views, so newer views restart it at the
# floorplan.
melfi_sic-place: $(partition_views)
	if [ -n "$$(find $(partition_views) -newer $(top_results)/2_1_floorplan.odb 2>/dev/null)" ]; then \
	  $(call orfs,melfi_sic) clean_floorplan clean_place; \
	fi
	$(call orfs,melfi_sic) place

# The top's trees, balanced to the partitions' insertion delay, the repair
# after them, routing, the final database and the GDS.
melfi_sic-cts: melfi_sic-place
	$(call orfs,melfi_sic) cts

melfi_sic-final: melfi_sic-cts
	$(call orfs,melfi_sic) finish
	$(MAKE) --no-print-directory melfi_sic-eco

$(top_results)/6_final.odb: $(partition_views)
	$(call orfs,melfi_sic) finish

# Hold and slew repair on the routed top, a session for each mode with
# the mode's sign-off constraints, then one route of the changed nets, as
# the flow variant eco, whose final database, parasitics and GDS serve the
# views, the checks and sign-off.
top_eco = $(call final,melfi_sic)

.PHONY: melfi_sic-eco
melfi_sic-eco: $(top_eco)/6_final.odb

$(top_eco)/6_final.odb: $(top_results)/6_final.odb flow/melfi_sic/eco.tcl flow/common/signoff_view.tcl \
                        flow/common/eco_timing.tcl $(ECO_LIBS) $(wildcard constraints/melfi_sic/*.sdc)
	rm -rf $(top_eco)
	mkdir -p $(top_eco)/steps
	input=$(top_results)/6_final.odb; \
	for mode in $(MODES); do \
	  $(call orfs,melfi_sic) FLOW_VARIANT=eco ECO_STEP=repair ECO_MODE=$$mode \
	    ECO_INPUT=$$input ECO_SPEF=$(top_results)/6_final.spef ECO_OUTPUT=$(top_eco)/steps/$$mode.odb \
	    RUN_SCRIPT=flow/melfi_sic/eco.tcl RUN_LOG_NAME_STEM=eco_$$mode run > /dev/null; \
	  input=$(top_eco)/steps/$$mode.odb; \
	done; \
	$(call orfs,melfi_sic) FLOW_VARIANT=eco ECO_STEP=route ECO_INPUT=$$input ECO_OUTPUT=$(top_eco)/6_1_fill.odb \
	  RUN_SCRIPT=flow/melfi_sic/eco.tcl RUN_LOG_NAME_STEM=eco_route run > /dev/null
	cp $(top_results)/6_final.sdc $(top_eco)/6_1_fill.sdc
	grep -h "^ECO " build/melfi_sic/logs/asap7/melfi_sic/eco/eco_*.log
	$(call orfs,melfi_sic) FLOW_VARIANT=eco do-6_report do-gds
	$(call eco_timing,melfi_sic,$(top_eco),build/melfi_sic/reports/asap7/melfi_sic/eco)

# Setup slack of the placed top at SS in each sign-off mode, on the
# partition views. Paths inside the partitions are not in these figures.
melfi_sic-timing: melfi_sic-place
	rm -f $(top_reports)/mode_timing.rpt
	for mode in func scan bist; do \
	  $(call orfs,melfi_sic) MODE=$$mode RUN_SCRIPT=flow/common/mode_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode run > /dev/null; \
	done
	cat $(top_reports)/mode_timing.rpt

melfi_sic-place-early: melfi_sic-place
	signoff run signoff/melfi_sic.toml --early $(top_results)/3_place.odb

# One trial global route of the placed top.
melfi_sic-grt: melfi_sic-place
	$(call orfs,melfi_sic) RUN_SCRIPT=flow/common/global_route.tcl RUN_LOG_NAME_STEM=global_route run
	cat $(top_reports)/global_route_check.rpt

# Pictures of both routed levels for the documents
.PHONY: images
images: $(call final,sic_chain)/6_final.odb $(top_eco)/6_final.odb
	mkdir -p build/images
	$(foreach level,sic_chain melfi_sic,\
	  QT_QPA_PLATFORM=offscreen ODB=$(call final,$(level))/6_final.odb IMAGE=build/images/$(level)_full.png \
	    $(openroad) flow/common/image.tcl; \
	  convert build/images/$(level)_full.png -resize 900x build/images/$(level).png;)

melfi_sic-clean:
	rm -rf build/melfi_sic

# ----------------------------------------------------------------------------
# Routed checks
# ----------------------------------------------------------------------------
# The floorplan and scan targets and the SLVT share on the routed partition,
# whose utilization sets the outline at freeze.
.PHONY: sic_chain-routed-checks melfi_sic-routed-checks

sic_chain-routed-checks: $(call final,sic_chain)/6_final.odb
	LEVEL=sic_chain ODB=$< CONFIG=flow/sic_chain/config.mk $(openroad) scripts/check_floorplan.tcl
	ODB=$< LIMIT=25 $(openroad) scripts/slvt_share.tcl

# The scan shift through every chain on both routed netlists, flat timing
# with the memory paths on the parasitics of both signoff runs, the
# partition budgets on it, the channels between the partitions and the SLVT
# share of the whole block
melfi_sic-routed-checks: $(top_eco)/6_final.odb
	$(MAKE) --no-print-directory scan-shift
	$(MAKE) --no-print-directory flat-timing
	$(MAKE) --no-print-directory flat-budgets
	$(MAKE) --no-print-directory channel-widths
	$(MAKE) --no-print-directory block-slvt-share

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract, Liberty a corner, netlist, parasitics and one SDC a mode
# and corner of each level, in build/handoff/LEVEL. The partition's folder
# also holds its budgets, and the top's the flat timing reports.
.PHONY: handoff handoff-sic_chain handoff-melfi_sic
HANDOFF_CORNERS = SS TT FF

handoff: handoff-sic_chain handoff-melfi_sic

define handoff_level
	mkdir -p build/handoff/$(1)
	cp $(call final,$(1))/6_final.gds build/handoff/$(1)/$(1).gds
	cp $(call final,$(1))/6_final.v build/handoff/$(1)/$(1).v
	cp $(call final,$(1))/6_final.spef build/handoff/$(1)/$(1).spef
	cp build/views/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/views/$(1)/$(1)_$(corner).lib) build/handoff/$(1)/
	ls -l build/handoff/$(1)
endef

# Constraints
# One SDC a mode and corner, each written in a session of its own on the
# level's final database and parasitics, with the views of the level below
# as the second argument. Flat timing reads the top's files.
handoff_sdc        = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),build/handoff/$(1)/$(1)_$(mode)_$(corner).sdc))
handoff_sdc_inputs = $(call final,$(1))/6_final.odb flow/common/mode_sdc.tcl flow/common/signoff_view.tcl $(ECO_LIBS) \
                     $(wildcard constraints/$(1)/*.sdc)

define write_handoff_sdc
	mkdir -p build/handoff/$(1)
	for mode in $(MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call orfs,$(1)) MODE=$$mode CORNER=$$corner FINAL_DIR=$(call final,$(1)) SDC_LIBS_$$corner="$(2)" \
	      HANDOFF_SDC=build/handoff/$(1)/$(1)_$${mode}_$$corner.sdc \
	      RUN_SCRIPT=flow/common/mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner run > /dev/null; \
	  done; \
	done
endef

.PHONY: handoff-sdc
handoff-sdc: $(call handoff_sdc,sic_chain) $(call handoff_sdc,melfi_sic)

$(call handoff_sdc,sic_chain) &: $(call handoff_sdc_inputs,sic_chain)
	$(call write_handoff_sdc,sic_chain,)

$(call handoff_sdc,melfi_sic) &: $(call handoff_sdc_inputs,melfi_sic) $(partition_views)
	$(call write_handoff_sdc,melfi_sic,build/views/sic_chain/sic_chain_$$corner.lib)

# The partition's budgets, written by make partition-budgets, read the
# clock arrival at the partition pins on flat timing, so make flat-timing
# runs first.
BUDGET_DIR   = build/handoff/sic_chain
budget_files = $(foreach mode,$(MODES),$(BUDGET_DIR)/sic_chain_$(mode)_budget.sdc) $(BUDGET_DIR)/sic_chain_budgets.rst

handoff-sic_chain: $(partition_views) $(call handoff_sdc,sic_chain) $(budget_files)
	$(call handoff_level,sic_chain)

top_views = $(call views_of,melfi_sic)

$(top_views) &: $(top_eco)/6_final.odb $(partition_views) flow/common/views.tcl $(wildcard constraints/melfi_sic/*.sdc)
	mkdir -p build/views/melfi_sic
	$(call write_views,melfi_sic,build/views/sic_chain/sic_chain_$$corner.lib)
	ls -l $(top_views)

handoff-melfi_sic: $(top_views) $(call handoff_sdc,melfi_sic)
	$(call handoff_level,melfi_sic)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-cases sic_chain-early melfi_sic-early

check-floorplan:
	LEVEL=sic_chain ODB=$(call results,sic_chain)/3_place.odb CONFIG=flow/sic_chain/config.mk \
	  $(openroad) scripts/check_floorplan.tcl

# The flow's own checks and the floorplan check, each on a bad input that
# it must reject.
check-cases:
	mkdir -p build/flow_work/cases
	PLATFORM_DIR=$(PLATFORM_DIR) $(openroad) tests/cases/flow_checks.tcl \
	  | tee build/flow_work/cases/flow_checks.log
	PLATFORM_DIR=$(PLATFORM_DIR) ODB=build/flow_work/cases/floorplan_bad.odb \
	  $(openroad) tests/cases/floorplan_bad.tcl > build/flow_work/cases/floorplan_bad_build.log
	! LEVEL=sic_chain ODB=build/flow_work/cases/floorplan_bad.odb CONFIG=tests/cases/floorplan_bad.mk \
	  $(openroad) scripts/check_floorplan.tcl | tee build/flow_work/cases/floorplan_bad.log
	for check in utilization halos pin_sides memories scan_chains routing_layers; do \
	  grep -q "^FAIL $$check " build/flow_work/cases/floorplan_bad.log || { echo "missed: $$check"; exit 1; }; \
	done
	@echo "check-cases: every bad input rejected"

sic_chain-early: sic_chain-place
	signoff run signoff/sic_chain.toml --early $(call results,sic_chain)/3_place.odb

melfi_sic-early: melfi_sic-synth
	signoff run signoff/melfi_sic.toml --early $(call results,melfi_sic)/1_2_yosys.v

# SLVT share of the placed partition against the specification's 25%, and
# the same database against a 1% limit, which the check must reject.
.PHONY: slvt-share
slvt-share: sic_chain-place
	ODB=$(call results,sic_chain)/3_place.odb LIMIT=25 $(openroad) scripts/slvt_share.tcl
	! ODB=$(call results,sic_chain)/3_place.odb LIMIT=1 $(openroad) scripts/slvt_share.tcl

# SLVT share of the whole block, the top's own cells and each partition copy
# counted from the routed partition, against the specification's 25%. The
# bad input holds the same databases to 10%, which they must fail.
.PHONY: block-slvt-share block-slvt-share-bad
SLVT_PARTITION_ODB ?= $(call final,sic_chain)/6_final.odb
SLVT_TOP_ODB       ?= $(top_eco)/6_final.odb
block_slvt = ODB=$(SLVT_TOP_ODB) PARTITION_ODB=$(SLVT_PARTITION_ODB) \
	LIMIT=$(1) $(openroad) scripts/slvt_share.tcl

block-slvt-share:
	$(call block_slvt,25)

block-slvt-share-bad:
	mkdir -p build/flow_work/cases
	! $(call block_slvt,10) | tee build/flow_work/cases/block_slvt_bad.log
	grep -q "^SLVT FAIL .* (limit 10%)" build/flow_work/cases/block_slvt_bad.log
	@echo "block-slvt-share-bad: the 10% limit rejected"

include tb/bench.mk
include tests/scan_shift.mk
include scripts/flat_timing.mk

include flow/steps.mk
include flow/ci.mk
include flow/signoff.mk
include eco/eco.mk
include eco/release_1_2/release.mk
include eco/release_1_3/release.mk
include eco/release_1_4/release.mk
include l3/l3.mk
