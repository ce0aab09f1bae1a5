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
set core_top    [expr {[$core yMax] / double($dbu)}]
place_pin_plan $::pin_edge $::pin_layer $core_left $core_right $::pin_plan

# Memories
foreach {name pattern side} $::memories {
  set inst [find_macro $::memory_master $pattern]
  if {$side eq "left"} {
    set left $core_left
  } else {
    set width [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set left  [expr {$core_right - $width - 0.5}]
  }
  place_macro_below $inst $left $core_top $::memory_orientation $::memory_pin_layer
}

check_macro_legality $::memory_spacing
