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
openroad = openroad -exit -no_init -threads $(THREADS)

.PHONY: help
help:
	@echo "Flow     sic_chain-synth sic_chain-floorplan sic_chain-place sic_chain-grt"
	@echo "         melfi_sic-synth"
	@echo "Checks   check-floorplan check-cases sic_chain-early melfi_sic-early"
	@echo "CI       ci"
	@echo "Clean    sic_chain-clean melfi_sic-clean"

# ----------------------------------------------------------------------------
# sic_chain partition
# ----------------------------------------------------------------------------
# Each ORFS stage stops the run on a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply.
.PHONY: sic_chain-synth sic_chain-floorplan sic_chain-place sic_chain-grt sic_chain-clean

sic_chain-synth:
	$(call orfs,sic_chain) synth

sic_chain-floorplan:
	$(call orfs,sic_chain) floorplan

sic_chain-place:
	$(call orfs,sic_chain) place

# One trial global route of the placed partition, with pin access to the
# turned memories. Results in the level's reports folder.
sic_chain-grt: sic_chain-place
	$(call orfs,sic_chain) RUN_SCRIPT=flow/common/global_route.tcl RUN_LOG_NAME_STEM=global_route run
	cat build/sic_chain/reports/asap7/sic_chain/base/global_route_check.rpt

sic_chain-clean:
	rm -rf build/sic_chain

# ----------------------------------------------------------------------------
# melfi_sic top level
# ----------------------------------------------------------------------------
.PHONY: melfi_sic-synth melfi_sic-clean

# The partition has no abstract yet, so the top stops at the netlist.
melfi_sic-synth:
	$(call orfs,melfi_sic) $(call results,melfi_sic)/1_2_yosys.v

melfi_sic-clean:
	rm -rf build/melfi_sic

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

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci

ci: check-cases sic_chain-place check-floorplan melfi_sic-early
