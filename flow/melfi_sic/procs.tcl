# ----------------------------------------------------------------------------
# procs.tcl  Pin, partition and scan procedures of the top level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Ports named by a list of patterns, in the order given. A pattern is a
# name, a bus with * for all its bits, or a bus with a bit range; a bus
# goes from its lowest bit up.
proc expand_ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus high low]} {
      set found {}
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend found "$bus\[$bit\]"
      }
    } elseif {[regexp {^(\w+)\[\*\]$} $pattern -> bus]} {
      set bits [lmap bterm [$block getBTerms] {
        if {![regexp "^$bus\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} continue
        set bit
      }]
      set found [lmap bit [lsort -integer $bits] {string cat $bus "\[$bit\]"}]
    } else {
      set found [list $pattern]
    }
    foreach name $found {
      if {[$block findBTerm $name] eq "NULL"} {
        error "no port $name for pattern $pattern"
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# The one instance of master with the given name.
proc find_partition {master name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "no instance $name of $master"
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Spread ports evenly along one edge of the die between from and to (um,
# along the edge), taking the layers in turn, each pin on a track of its
# layer. The pins are fixed, so that no later step moves them.
proc place_edge_pins {edge layers from to names} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set step  [expr {($to - $from) / double([llength $names])}]
  set along_y [expr {$edge in {west east}}]

  set tracks {}
  foreach layer $layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    lassign [expr {$along_y ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] offset count pitch
    if {$step * [llength $layers] < 2 * [um $pitch]} {
      error "[llength $names] pins do not fit on the $edge edge between $from and $to um"
    }
    lappend tracks [list $layer [um $offset] [um $pitch] [um [$tech_layer getWidth]]]
  }

  set index 0
  foreach name $names {
    lassign [lindex $tracks [expr {$index % [llength $tracks]}]] layer offset pitch width
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  {set location [list [um [$die xMin]] $along]}
      east  {set location [list [um [$die xMax]] $along]}
      south {set location [list $along [um [$die yMin]]]}
      north {set location [list $along [um [$die yMax]]]}
    }
    set length [expr {8 * $width}]
    set size [expr {$along_y ? [list $length $width] : [list $width $length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    foreach bpin [[$block findBTerm $name] getBPins] {
      $bpin setPlacementStatus FIRM
    }
    incr index
  }
  puts [format "Pins: %d on the %s edge, one per %.3f um on %s" [llength $names] $edge $step $layers]
}

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------
# A hard placement blockage over a rectangle (um).
proc block_placement {name x0 y0 x1 y1} {
  odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  puts [format "Blockage: %s from (%.2f, %.2f) to (%.2f, %.2f)" $name $x0 $y0 $x1 $y1]
}
