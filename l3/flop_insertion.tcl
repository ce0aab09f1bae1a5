# ----------------------------------------------------------------------------
# flop_insertion.tcl  Mean clock insertion at a partition's flops
# ----------------------------------------------------------------------------

set level  $::env(VIEW_LEVEL)
set views  $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# One corner a session, as for the views
set corner_libs [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($corner_libs) $::env(SRAM_LIB)] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Constraints as the views read them, without input drivers
rename set_driving_cell level_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename level_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

if {$::env(VIEW_SPEF) eq "none"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEW_SPEF)
}

# Flops
# The views give only the earliest and latest flop, while the top balances
# its column registers to the flops' mean arrival, from which the partition
# budgets count. Memories are left out, as in flat timing.
set count 0
set total 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] eq [file rootname [file tail $::env(SRAM_LIB)]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) > 1e6} {
    continue
  }
  incr count
  set total [expr {$total + $arrival}]
}
if {!$count} {
  error "no clocked flop in $level"
}
set mean [expr {$total / $count}]

set file [open $views/${level}_insertion.txt a]
puts $file [format "mean_flop_insertion_ps %s %.1f %d" $corner $mean $count]
close $file
puts [format "Insertion: %d flops of %s, mean %.1f ps at %s" $count $level $mean $corner]
