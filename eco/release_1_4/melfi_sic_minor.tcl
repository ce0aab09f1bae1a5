# ----------------------------------------------------------------------------
# melfi_sic_minor.tcl  REVISION minor number on its tie pairs, metal only
# ----------------------------------------------------------------------------
# Release 1.4 on release 1.3's routed top moves the value net of each
# REVISION minor bit that changes to the other tie cell of its pair. No
# cell is added, removed, moved or resized, and no fill is touched.

source $::env(FLOW_LIBRARY)/signoff_view.tcl
source eco/release_1_3/wire_shapes.tcl

set input      $::env(ECO_INPUT)
set output     $::env(ECO_OUTPUT)
set reports    $::env(REPORTS_DIR)
set eco_prefix minor
file mkdir [file dirname $output] $reports

source eco/metal_eco.tcl

set minor 0x04

# ----------------------------------------------------------------------------
# Timing step
# ----------------------------------------------------------------------------
# The tie nets carry no timing arc, so the step reports the register file's
# read data paths through the pairs' gates on the routed parasitics.
proc report_pairs {when} {
  set gates [get_cells {revision_bit*_gate}]
  set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner SS -through $gates] 0] slack]]
  set hold  [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner FF -through $gates] 0] slack]]
  puts [format "ECO through the revision gates %s: setup %.1f ps (SS), hold %.1f ps (FF)" $when $setup $hold]
}

if {$::env(ECO_STEP) eq "timing"} {
  read_corner_libraries
  read_db $input
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  read_mode_constraints melfi_sic func
  report_pairs "after routing"
  exit
}

# ----------------------------------------------------------------------------
# Edit step
# ----------------------------------------------------------------------------
read_corner_libraries
read_db $input
set block [ord::get_db_block]
source $::env(SET_RC_TCL)

set changed {}
set lines {}
for {set bit 0} {$bit < 8} {incr bit} {
  set value [start_net revision_bit${bit}_value]
  set low   [[start_inst revision_bit${bit}_low] findITerm L]
  set high  [[start_inst revision_bit${bit}_high] findITerm H]
  if {[$low getNet] eq $value && [$high getNet] eq "NULL"} {
    set now 0
  } elseif {[$high getNet] eq $value && [$low getNet] eq "NULL"} {
    set now 1
  } else {
    error "revision_bit${bit}_value is not on exactly one tie of its pair"
  }
  set wanted [expr {($minor >> $bit) & 1}]
  if {$now == $wanted} continue
  if {$wanted} {
    reconnect $low NULL
    reconnect $high $value
  } else {
    reconnect $high NULL
    reconnect $low $value
  }
  lappend changed $value
  lappend lines [format "bit %d: %d to %d, revision_bit%d_value on revision_bit%d_%s" $bit $now $wanted $bit $bit \
    [expr {$wanted ? "high" : "low"}]]
}

write_edit_lists $changed {}
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Timing before routing
# ----------------------------------------------------------------------------
read_start_parasitics $changed $output
read_mode_constraints melfi_sic func
report_pairs "before routing"

write_edited $changed $output
