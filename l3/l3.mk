# ----------------------------------------------------------------------------
# l3.mk  Three-lane derivative: sources, flow and checks
# ----------------------------------------------------------------------------

L3_DIR      := build/l3
L3_SRC      := $(L3_DIR)/src
L3_RTL       = $(sort $(wildcard $(L3_SRC)/rtl/*.v))

# Release 1.4's patched sources, with the derivative's patches applied in
# the order of their numbers. Release 1.1's list takes only eco/*.patch, so
# these change no earlier release.
L3_PATCHES  := $(sort $(wildcard l3/[0-9]*.patch)) $(wildcard l3/tb.patch)

.PHONY: l3-sources
l3-sources: $(L3_SRC)/patched

$(L3_SRC)/patched: $(R14_SRC)/patched $(L3_PATCHES)
	rm -rf $(L3_SRC)
	mkdir -p $(L3_SRC)
	cp -r $(R14_SRC)/rtl $(R14_SRC)/tb $(L3_SRC)/
	for patch in $(L3_PATCHES); do patch -p1 -s -d $(L3_SRC) < $$patch; done
	touch $@

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
l3_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(L3_DIR)/$(1) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	DESIGN_RTL="$(L3_RTL)"

l3_results = $(L3_DIR)/$(1)/results/asap7/$(1)/base
l3_reports = $(L3_DIR)/$(1)/reports/asap7/$(1)/base

.PHONY: sic_chain_l3-synth sic_chain_l3-floorplan sic_chain_l3-place sic_chain_l3-cts

sic_chain_l3-synth: $(L3_SRC)/patched
	$(call l3_orfs,sic_chain_l3) synth

sic_chain_l3-floorplan: sic_chain_l3-synth
	$(call l3_orfs,sic_chain_l3) floorplan

sic_chain_l3-place: sic_chain_l3-synth
	$(call l3_orfs,sic_chain_l3) place

# The tree, with the memories' clock pins hung on it, and the repair after
# it, for the partition's views
sic_chain_l3-cts: sic_chain_l3-place
	$(call l3_orfs,sic_chain_l3) cts

$(call l3_results,sic_chain_l3)/4_cts.odb:
	$(call l3_orfs,sic_chain_l3) cts

# Global and detailed routing, the final database, its parasitics and the GDS
.PHONY: sic_chain_l3-route sic_chain_l3-final
sic_chain_l3-route: sic_chain_l3-cts
	$(call l3_orfs,sic_chain_l3) route

sic_chain_l3-final: sic_chain_l3-route
	$(call l3_orfs,sic_chain_l3) finish

# ----------------------------------------------------------------------------
# Placed partition views
# ----------------------------------------------------------------------------
# An abstract and one timing model a corner of the placed partition with
# its clock tree, each written in a session of its own, for the top's
# placement. Their figures rest on estimated parasitics. Without the tree
# the model counts the unbuffered clock net into every arc (2.4 ns).
L3_VIEWS        := $(L3_DIR)/views/sic_chain_l3
l3_partition_views = $(L3_VIEWS)/sic_chain_l3.lef $(foreach corner,$(VIEW_CORNERS),$(L3_VIEWS)/sic_chain_l3_$(corner).lib) \
                     $(L3_VIEWS)/sic_chain_l3_insertion.txt

.PHONY: sic_chain_l3-views
sic_chain_l3-views: $(l3_partition_views)

$(l3_partition_views) &: $(call l3_results,sic_chain_l3)/4_cts.odb l3/placed_views.tcl flow/common/views.tcl l3/flop_insertion.tcl
	mkdir -p $(L3_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(call l3_orfs,sic_chain_l3) WORK_HOME=$(L3_DIR)/views/work \
	    VIEW_LEVEL=sic_chain_l3 VIEW_CORNER=$$corner VIEWS_DIR=$(L3_VIEWS) \
	    VIEW_ODB=$(call l3_results,sic_chain_l3)/4_cts.odb VIEW_SPEF=none \
	    VIEW_SDC=constraints/sic_chain/flow.sdc VIEW_LIBS_$$corner= \
	    RUN_SCRIPT=l3/placed_views.tcl RUN_LOG_NAME_STEM=views_$$corner run > /dev/null; \
	done
	rm -f $(L3_VIEWS)/sic_chain_l3_insertion.txt
	for corner in SS FF; do \
	  $(call l3_orfs,sic_chain_l3) WORK_HOME=$(L3_DIR)/views/work \
	    VIEW_LEVEL=sic_chain_l3 VIEW_CORNER=$$corner VIEWS_DIR=$(L3_VIEWS) \
	    VIEW_ODB=$(call l3_results,sic_chain_l3)/4_cts.odb VIEW_SPEF=none \
	    VIEW_SDC=constraints/sic_chain/flow.sdc RUN_SCRIPT=l3/flop_insertion.tcl RUN_LOG_NAME_STEM=insertion_$$corner run > /dev/null; \
	done
	ls -l $(l3_partition_views)
	cat $(L3_VIEWS)/sic_chain_l3_insertion.txt

include l3/bench.mk

# ----------------------------------------------------------------------------
# Placed partition checks
# ----------------------------------------------------------------------------
.PHONY: sic_chain_l3-timing sic_chain_l3-early sic_chain_l3-check-floorplan sic_chain_l3-check-floorplan-bad

# Setup slack at SS in each sign-off mode
sic_chain_l3-timing: sic_chain_l3-place
	rm -f $(call l3_reports,sic_chain_l3)/mode_timing.rpt
	for mode in $(MODES); do \
	  $(call l3_orfs,sic_chain_l3) MODE=$$mode RUN_SCRIPT=flow/common/mode_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_$$mode run > /dev/null; \
	done
	cat $(call l3_reports,sic_chain_l3)/mode_timing.rpt

sic_chain_l3-early: sic_chain_l3-place
	signoff run signoff/sic_chain_l3.toml --early $(call l3_results,sic_chain_l3)/3_place.odb

sic_chain_l3-check-floorplan: sic_chain_l3-place
	LEVEL=sic_chain_l3 ODB=$(call l3_results,sic_chain_l3)/3_place.odb CONFIG=flow/sic_chain_l3/config.mk \
	  $(openroad) scripts/check_floorplan.tcl

# The same database against a first chain limit one flop short, which the
# check must reject
sic_chain_l3-check-floorplan-bad: sic_chain_l3-place
	mkdir -p $(L3_DIR)/cases
	! SCAN_MAX_FLOPS="1383 1600" LEVEL=sic_chain_l3 ODB=$(call l3_results,sic_chain_l3)/3_place.odb \
	  CONFIG=flow/sic_chain_l3/config.mk $(openroad) scripts/check_floorplan.tcl | tee $(L3_DIR)/cases/floorplan_bad.log
	grep -q "^FAIL scan_chains .*chain 0 holds 1384 flops, over 1383" $(L3_DIR)/cases/floorplan_bad.log
	@echo "sic_chain_l3-check-floorplan-bad: the short first chain limit rejected"
include l3/top.mk
include l3/checks.mk

# Worst setup slack at SS by register group, one report a mode
.PHONY: sic_chain_l3-paths
sic_chain_l3-paths: sic_chain_l3-place
	for mode in func bist; do \
	  $(call l3_orfs,sic_chain_l3) MODE=$$mode PATHS_REPORT=$(abspath $(call l3_reports,sic_chain_l3))/placed_paths_$$mode.rpt \
	    NAMED_PATHS=$(abspath l3/partition_paths.tcl) RUN_SCRIPT=l3/placed_paths.tcl RUN_LOG_NAME_STEM=paths_$$mode run > /dev/null; \
	done
	head -n 20 $(call l3_reports,sic_chain_l3)/placed_paths_func.rpt
	sed -n '/^$$/,$$p' $(call l3_reports,sic_chain_l3)/placed_paths_func.rpt

# One trial global route of the placed partition, with the router's pin
# access to every memory pin
.PHONY: sic_chain_l3-grt
sic_chain_l3-grt: sic_chain_l3-place
	$(call l3_orfs,sic_chain_l3) GRT_STAGE=3_place RUN_SCRIPT=flow/common/global_route.tcl \
	  RUN_LOG_NAME_STEM=global_route run
	grep -hE "^#macro|^Total |GRT-0018" $(L3_DIR)/sic_chain_l3/logs/asap7/sic_chain_l3/base/global_route.log
	cat $(call l3_reports,sic_chain_l3)/global_route_check.rpt

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The shift through every chain on the placed netlists of both levels, and
# the same netlists with the base check's three faults, which it must
# reject on exactly the chains that carry them
L3_SCAN = SCAN_SHIFT_DIR=$(L3_DIR)/scan_shift SCAN_SHIFT_TOP=melfi_sic_l3 SCAN_SHIFT_PARTITION=sic_chain_l3 \
	TOP_NETLIST=$(call l3_results,melfi_sic_l3)/3_place.odb \
	PARTITION_NETLIST=$(call l3_results,sic_chain_l3)/3_place.odb

.PHONY: l3-scan-shift l3-scan-shift-bad
l3-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(L3_SCAN)
	grep -E '^[0-9]+ ' $(L3_DIR)/scan_shift/run/scan_shift.log

l3-scan-shift-bad:
	$(MAKE) --no-print-directory scan-shift-bad $(L3_SCAN)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# Pictures of both placed levels for the documents, in doc/images
.PHONY: l3-images
l3-images:
	mkdir -p $(L3_DIR)/images
	$(foreach level,sic_chain_l3 melfi_sic_l3,\
	  QT_QPA_PLATFORM=offscreen ODB=$(call l3_results,$(level))/3_place.odb IMAGE=$(L3_DIR)/images/$(level)_placed.png \
	    $(openroad) flow/common/image.tcl;)
	convert $(L3_DIR)/images/sic_chain_l3_placed.png -resize 700x -colors 32 doc/images/sic_chain_l3_placed.png
	convert $(L3_DIR)/images/melfi_sic_l3_placed.png -resize 900x -colors 32 doc/images/melfi_sic_l3_placed.png
include l3/full.mk
