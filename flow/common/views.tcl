# ----------------------------------------------------------------------------
# partition_views.tcl  Abstract and timing views of the placed partition
# ----------------------------------------------------------------------------

set corner  $::env(VIEW_CORNER)
set views   $::env(VIEWS_DIR)
set partition sic_chain

# Libraries of one corner
# Each corner runs in a session of its own. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output,
# which would hide hold misses at the top.
set corner_libs [dict get {
  SS WC_NLDM_LIB_FILES
  TT TC_NLDM_LIB_FILES
  FF BC_NLDM_LIB_FILES
} $corner]
foreach lib [concat $::env($corner_libs) $::env(SRAM_LIB)] {
  read_liberty $lib
}
read_db $::env(PARTITION_ODB)

# Partition constraints
# The views are written from the partition's flow constraints with the test
# pins free, so that the scan and clock-gate arcs are in the model. The
# partition's set_driving_cell lines are skipped, because write_timing_model
# counts an input's driver into every arc (25 ps on the clock port), and the
# top times its own drivers.
rename set_driving_cell partition_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$partition/flow.sdc
rename set_driving_cell {}
rename partition_set_driving_cell set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Timing model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${partition}_$corner -cell_name $partition \
  $views/${partition}_$corner.lib
puts "View: $views/${partition}_$corner.lib"

# Abstract
# Every layer that the partition uses is blocked over its whole outline, so
# the top crosses it only on M7 and above.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$partition.lef
  puts "View: $views/$partition.lef"
}
