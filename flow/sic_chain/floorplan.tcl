# ----------------------------------------------------------------------------
# floorplan.tcl  Pins and memories of the sic_chain partition
# ----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/setup.tcl

check_constraints $::sdc_file
check_timing_coverage $::asynchronous_inputs

# Pins
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
place_pin_plan $::pin_edge $::pin_layer $core_left $core_right $::pin_plan

# Memories
foreach {name pattern side orientation} $::memories {
  set inst [find_macro $::memory_master $pattern]
  place_macro_flush $inst $side $orientation $::memory_pin_layer
  reserve_pin_band $inst [expr {$side eq "left" ? "right" : "left"}] $::env(MACRO_ROWS_HALO_X) $::memory_buffer_band
}

check_macro_legality $::memory_spacing
