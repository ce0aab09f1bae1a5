# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing views of a routed level
# ----------------------------------------------------------------------------

set level   $::env(VIEW_LEVEL)
set corner  $::env(VIEW_CORNER)
set views   $::env(VIEWS_DIR)

# Libraries of one corner
# Each corner runs in a session of its own. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output,
# which would hide hold misses at the top.
set corner_libs [dict get {
  SS WC_NLDM_LIB_FILES
  TT TC_NLDM_LIB_FILES
  FF BC_NLDM_LIB_FILES
} $corner]
foreach lib [concat $::env($corner_libs) $::env(SRAM_LIB) $::env(VIEW_LIBS_$corner)] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Constraints
# The views are written from the level's flow constraints with the test
# pins free, so that the scan and clock-gate arcs are in the model. The
# set_driving_cell lines are skipped, because write_timing_model counts an
# input's driver into every arc (25 ps on the clock port), and the level
# above times its own drivers.
rename set_driving_cell level_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename level_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Routed parasitics
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# Timing model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level \
  $views/${level}_$corner.lib
puts "View: $views/${level}_$corner.lib"

# Abstract
# Every layer that the level uses is blocked over its whole outline, so the
# level above crosses it only on higher layers.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "View: $views/$level.lef"
}

# Supply pins in pieces
# The level above draws a block's supply current at the centre of each of
# its supply pin shapes in its static IR analysis. The partition's supply
# pins are M6 straps across its whole width, fed from its M5 straps every
# 5.4 um, so each is written as pieces of that pitch, and the current
# enters along the strap as it does in the partition's own grid. The metal
# is unchanged.
if {$corner eq "SS" && [info exists ::env(SUPPLY_PIECE_UM)]} {
  set piece $::env(SUPPLY_PIECE_UM)
  set file  [open $views/$level.lef]
  set lines [split [read $file] "\n"]
  close $file
  set written {}
  set supply  0
  set pieces  0
  foreach line $lines {
    if {[regexp {^\s*(PIN|OBS)\M} $line]} {
      set supply 0
    }
    if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set supply 1
    }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent left bottom right top]
        && $right - $left > $top - $bottom && $right - $left > $piece} {
      for {set x $left} {$x < $right - 0.0005} {set x [expr {$x + $piece}]} {
        lappend written [format "%sRECT  %.3f %s %.3f %s ;" $indent $x $bottom [expr {min($x + $piece, $right)}] $top]
        incr pieces
      }
      continue
    }
    lappend written $line
  }
  if {$pieces == 0} {
    error "no supply strap found in $views/$level.lef"
  }
  set file [open $views/$level.lef w]
  puts -nonewline $file [join $written "\n"]
  close $file
  puts "View: supply straps of $views/$level.lef in $pieces pieces"
}
