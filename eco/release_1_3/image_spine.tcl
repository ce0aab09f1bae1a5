# ----------------------------------------------------------------------------
# image_spine.tcl  Spine around the register file, release 1.3 changes
# ----------------------------------------------------------------------------
# The nets whose connections changed are highlighted. MARKS gets a ring
# and a label for each cluster with used spares (yellow) and for the
# revision pair of bit 0 (magenta), in ImageMagick's draw primitives.

read_db $::env(ODB)
set block [ord::get_db_block]

set nets [split [string trim [read [open $::env(CHANGED_NETS)]]] \n]
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} {
    error "no net $name in $::env(ODB)"
  }
  select -type Net -name $name -highlight 0
}

# Other nets are hidden, so that the changed wires stand out
save_image -width 1600 -area $::env(AREA_UM) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)

# Pixel of a point in um
lassign $::env(AREA_UM) left bottom right top
set scale [expr {1600.0 / ($right - $left)}]
proc pixel {x y} {
  return [list [expr {round(($x - $::left) * $::scale)}] [expr {round(($::top - $y) * $::scale)}]]
}

set groups {}
set dbu [$block getDefUnits]
foreach line [split [read [open $::env(SPARE_MAP)]] \n] {
  if {[regexp {^spare_([A-Za-z0-9]+)_\S+} $line name cluster]} {
    dict lappend groups $cluster [$block findInst $name]
  }
}
dict set groups "revision bit 0" [list [$block findInst revision_bit0_high] [$block findInst revision_bit0_low]]
set marks [open $::env(MARKS) w]
dict for {group insts} $groups {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  lassign [pixel [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]] column row
  set colour [expr {[string match revision* $group] ? "magenta" : "yellow"}]
  set label  [expr {[string match revision* $group] ? "bit 0 pair" : "$group ([llength $insts])"}]
  puts $marks "$colour $column $row {$label}"
}
close $marks
