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
# tracks of a vertical layer. The pins are fixed, because the flow's pin
# placer would otherwise move them again after global placement.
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
      -pin_size [list $width $length] -force_to_die_boundary
    foreach bpin [[$block findBTerm $name] getBPins] {
      $bpin setPlacementStatus FIRM
    }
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

# Place a macro flush with the top edge of the core, against its left or
# right edge, and fix it there. The core's top must put the macro's signal
# pins on the tracks of pin_layer, a horizontal layer, since the router
# reaches those pins from the side.
proc place_macro_flush {inst side orientation pin_layer} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set core   [$block getCoreArea]
  set master [$inst getMaster]
  set y [expr {[$core yMax] - [$master getHeight]}]
  set x [expr {$side eq "left" ? [$core xMin] : [$core xMax] - [$master getWidth]}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
  lassign [$grid getGridPatternY 0] offset count pitch
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($center - $offset) % $pitch} {
      error "[$inst getName]/[[$iterm getMTerm] getName] lies off the $pin_layer tracks"
    }
  }
  puts [format "Macro %s at (%.3f, %.3f) %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation]
}

# Keep global placement out of a band beside a macro's pin edge, so that
# the hold buffers on its inputs find room close to the pins later. The
# blockage is soft, so that the detailed placer can still put cells there.
proc reserve_pin_band {inst side halo width} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set box   [$inst getBBox]
  set gap   [expr {round($halo * $dbu)}]
  set span  [expr {round($width * $dbu)}]
  if {$side eq "right"} {
    set x_from [expr {[$box xMax] + $gap}]
  } else {
    set x_from [expr {[$box xMin] - $gap - $span}]
  }
  set band [odb::dbBlockage_create $block $x_from [expr {[$box yMin] - $gap}] \
    [expr {$x_from + $span}] [$box yMax]]
  $band setSoft
  puts [format "Band of %.2f um beside the pins of %s" $width [$inst getName]]
}
