# ----------------------------------------------------------------------------
# mode_sdc.tcl  One mode's constraints written out for hand-off
# ----------------------------------------------------------------------------
# The mode files source shared files and compute the port references from
# the built tree, so the hand-off carries the constraints as OpenSTA holds
# them on the final database.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIBRARY)/signoff_view.tcl

# Libraries of one corner
# The port references depend on the corner, so each mode gets one file at
# each corner, each from a session of its own. The flow keeps no typical
# library list, so every corner takes the kit's list of that corner, the
# memory and any views of the level below (SDC_LIBS_CORNER), with the
# sequential libraries that sign-off reads.
set corner_libs [dict get {
  SS WC_NLDM_LIB_FILES
  TT TC_NLDM_LIB_FILES
  FF BC_NLDM_LIB_FILES
} $::env(CORNER)]
set view_libs [expr {[info exists ::env(SDC_LIBS_$::env(CORNER))] ? $::env(SDC_LIBS_$::env(CORNER)) : ""}]
foreach lib [concat $::env($corner_libs) $::env(SRAM_LIB) $view_libs] {
  read_liberty [signoff_library $lib]
}
read_db $::env(FINAL_DIR)/6_final.odb
read_spef $::env(FINAL_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)/$::env(MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "View: $::env(HANDOFF_SDC)"
