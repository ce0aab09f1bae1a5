# ----------------------------------------------------------------------------
# floorplan.tcl  Pin and macro placement procedures
# ----------------------------------------------------------------------------

# Ports whose names match any of the patterns, in bit order within each bus.
# Brackets in a pattern are literal, and * is the only wildcard.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set found [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Spread the ports of the plan evenly along the bottom or top edge between
# x_from and x_to (um), group after group and bus bit after bus bit, on the
# tracks of a vertical layer.
proc place_pin_plan {edge layer x_from x_to plan} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set die   [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid   [$block findTrackGrid $tech_layer]
  set pitch  [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
  set offset [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
  set width  [expr {[$tech_layer getWidth] / double($dbu)}]

  set names {}
  foreach group $plan {
    lappend names {*}[ports_matching $group]
  }
  set unplanned [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $names} continue
    $bterm getName
  }]
  if {[llength $unplanned]} {
    error "ports outside the pin plan: $unplanned"
  }

  set step [expr {($x_to - $x_from) / double([llength $names])}]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit between $x_from and $x_to um on $layer"
  }
  set y [expr {($edge eq "bottom" ? [$die yMin] : [$die yMax]) / double($dbu)}]
  set length [expr {4 * $width}]
  set index 0
  foreach name $names {
    set x [expr {$x_from + ($index + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $width $length] -force_to_die_boundary -placed_status
    incr index
  }
  puts "Pins: [llength $names] on the $edge edge, one per [format %.3f $step] um"
}

# The one instance of master whose full name matches pattern.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# Place a macro with its top edge at top_y and its left edge at or just
# right of left_x (um), on a site column where its signal pins sit on the
# tracks of pin_layer, and fix it there.
proc place_macro_below {inst left_x top_y orientation pin_layer} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set site   [[lindex [$block getRows] 0] getSite]
  set column [$site getWidth]
  set master [$inst getMaster]
  set height [expr {$orientation in {R90 R270 MXR90 MYR90} ? [$master getWidth] : [$master getHeight]}]
  set y [expr {round($top_y * $dbu) - $height}]
  set x [expr {int(ceil($left_x * $dbu / double($column))) * $column}]

  set tech_layer [[ord::get_db_tech] findLayer $pin_layer]
  set grid   [$block findTrackGrid $tech_layer]
  lassign [$grid getGridPatternX 0] offset count pitch
  set probe  [lindex [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set iterm
  }] 0]
  for {set step 0} {$step < $pitch} {incr step} {
    $inst setOrient $orientation
    $inst setLocation $x $y
    set box [$probe getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($center - $offset) % $pitch == 0} break
    incr x $column
  }
  if {$step == $pitch} {
    error "[$inst getName]: no site column puts its pins on $pin_layer tracks"
  }
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at (%.3f, %.3f) %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation]
}
