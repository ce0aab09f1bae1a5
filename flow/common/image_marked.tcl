# ----------------------------------------------------------------------------
# image_marked.tcl  Picture of a level with its spares and revision pairs
# ----------------------------------------------------------------------------
# Writes the picture of the whole die and, in MARKS, one line a ring
# (colour, then an ImageMagick circle primitive) around each spare cluster
# (yellow) and the revision pairs (magenta) at their place in it.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set width 1800
set scale [expr {double($width) / [$die dx]}]
save_image -width $width -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)

# Pixel of a database point
proc pixel {x y} {
  return [list [expr {round(($x - [$::die xMin]) * $::scale)}] [expr {round(([$::die yMax] - $y) * $::scale)}]]
}

# Groups of cells, each ringed at the mean of its cells' centres
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([A-Za-z0-9]+)_} $name -> cluster]} {
    dict lappend groups "spare $cluster" $inst
  } elseif {[string match revision_bit* $name]} {
    dict lappend groups "revision pairs" $inst
  }
}
if {![dict size $groups]} {
  error "no spare or revision cell in $::env(ODB)"
}
set marks [open $::env(MARKS) w]
dict for {group insts} $groups {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lassign [pixel [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]] column row
  set colour [expr {[string match spare* $group] ? "yellow" : "magenta"}]
  puts $marks "$colour circle $column,$row [expr {$column + 22}],$row"
  puts "marked $group ([llength $insts] cells) at pixel $column $row"
}
close $marks
