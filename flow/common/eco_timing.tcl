# ----------------------------------------------------------------------------
# eco_timing.tcl  One mode and corner of a routed level, as signed off
# ----------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/signoff_view.tcl

set level  $::env(DESIGN_NAME)
set mode   $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
read_mode_constraints $level $mode

set figures [signoff_view_figures]
set line [format "%-5s %-3s setup %9.1f hold %7.1f slew %6.1f of %6.1f" $mode $corner \
  [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] [dict get $figures slew_limit]]
puts "ECO timing: $line"
set file [open $::env(ECO_TIMING_REPORT) a]
puts $file $line
close $file
