# ----------------------------------------------------------------------------
# layout_checks.mk  Spare map and GDS layer checks on bad inputs
# ----------------------------------------------------------------------------

R13_LAYOUT      := build/release_1_3/layout_checks
R13_LAYOUT_CASES = tests/cases/release_1_3_layout
r13_openroad     = openroad -exit -no_init -threads 2
r13_python       = $(or $(PYTHON_EXE),$(error PYTHON_EXE names no Python with the klayout module))

# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------
# Release 1.2's top, where every spare is still on its tie, against maps
# that a release 1.3 fix must never pass: an input on a net it is not on, a
# line without PIN=NET pairs, a cluster that the top lacks, a cell that is
# no spare, a spare of another master and a map that is not there.
r13_spares = ODB=$(R12_TOP)/6_final.odb $(R12_SPARES_TOP) SPARE_MAP=$(1) $(r13_openroad) scripts/spare_report.tcl

.PHONY: r13-spare-bad-inputs
r13-spare-bad-inputs: $(R12_TOP)/6_final.odb
	mkdir -p $(R13_LAYOUT)
	rm -f $(R13_LAYOUT)/spare_*.log $(R13_LAYOUT)/absent.map
	! $(call r13_spares,$(R13_LAYOUT_CASES)/spare_wrong_net.map) | tee $(R13_LAYOUT)/spare_wrong_net.log
	grep "^FAIL used " $(R13_LAYOUT)/spare_wrong_net.log
	grep "spare_spine6_nand2/A is on spare_spine6_low, not revision_load$$" $(R13_LAYOUT)/spare_wrong_net.log
	! $(call r13_spares,$(R13_LAYOUT_CASES)/spare_unparsed.map) | tee $(R13_LAYOUT)/spare_unparsed.log
	grep "^FAIL map .*line 5 does not parse" $(R13_LAYOUT)/spare_unparsed.log
	grep "^SPARES FAIL: the spare map does not parse" $(R13_LAYOUT)/spare_unparsed.log
	! $(call r13_spares,$(R13_LAYOUT_CASES)/spare_absent_cell.map) | tee $(R13_LAYOUT)/spare_absent_cell.log
	grep "^FAIL used " $(R13_LAYOUT)/spare_absent_cell.log
	grep "spare_spine11_nand2 is not a cell of melfi_sic$$" $(R13_LAYOUT)/spare_absent_cell.log
	! $(call r13_spares,$(R13_LAYOUT_CASES)/spare_not_spare.map) | tee $(R13_LAYOUT)/spare_not_spare.log
	grep "revision_bit0_high is not a spare$$" $(R13_LAYOUT)/spare_not_spare.log
	! $(call r13_spares,$(R13_LAYOUT_CASES)/spare_wrong_master.map) | tee $(R13_LAYOUT)/spare_wrong_master.log
	grep "spare_spine6_nand2 is NAND2x1_ASAP7_75t_R, not NAND2x1_ASAP7_75t_L$$" $(R13_LAYOUT)/spare_wrong_master.log
	! $(call r13_spares,$(R13_LAYOUT)/absent.map) | tee $(R13_LAYOUT)/spare_absent_map.log
	grep "^FAIL map .* cannot read $(R13_LAYOUT)/absent.map" $(R13_LAYOUT)/spare_absent_map.log
	@echo "r13-spare-bad-inputs: every bad spare map rejected"

# ----------------------------------------------------------------------------
# GDS layers
# ----------------------------------------------------------------------------
# The flow's GDS step writes the DEF's soft placement blockages on a layer
# that the kit's technology file names PLACEMENT_BLK without a number, and
# KLayout gives it a free one (31/0 in both levels). It is named here,
# because the script fails on a layer that it cannot name.
R13_GDS_NAMES = --name 31/0=PLACEMENT_BLK
r13_layers    = FLOW_HOME=$(FLOW_HOME) $(r13_python) scripts/gds_layers.py

# Release 1.2's top against itself passes. Without the extra name, against
# release 1.1's top, whose base layers lack release 1.2's cells, and with a
# file that is not there, it fails.
.PHONY: r13-gds-bad-inputs
r13-gds-bad-inputs: $(R12_TOP)/6_final.gds $(ECO_TOP)/6_final.gds
	mkdir -p $(R13_LAYOUT)
	rm -f $(R13_LAYOUT)/gds_*.log $(R13_LAYOUT)/absent.gds
	$(r13_layers) $(R13_GDS_NAMES) $(R12_TOP)/6_final.gds $(R12_TOP)/6_final.gds | tee $(R13_LAYOUT)/gds_same.log
	grep "^GDS PASS" $(R13_LAYOUT)/gds_same.log
	! $(r13_layers) $(R12_TOP)/6_final.gds $(R12_TOP)/6_final.gds | tee $(R13_LAYOUT)/gds_unnamed.log
	grep "^GDS FAIL: 1 layers have no name in the kit's layer map: 31/0$$" $(R13_LAYOUT)/gds_unnamed.log
	! $(r13_layers) $(R13_GDS_NAMES) $(ECO_TOP)/6_final.gds $(R12_TOP)/6_final.gds | tee $(R13_LAYOUT)/gds_release_1_1.log
	grep "^GDS FAIL: .* base layers differ" $(R13_LAYOUT)/gds_release_1_1.log
	! $(r13_layers) $(R13_GDS_NAMES) $(R13_LAYOUT)/absent.gds $(R12_TOP)/6_final.gds | tee $(R13_LAYOUT)/gds_absent.log
	grep "^GDS FAIL: cannot read $(R13_LAYOUT)/absent.gds" $(R13_LAYOUT)/gds_absent.log
	@echo "r13-gds-bad-inputs: release 1.2's top matches itself and every bad input is rejected"
