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

# ----------------------------------------------------------------------------
# Timing coverage
# ----------------------------------------------------------------------------
# Stop on any endpoint or register that the constraints leave untimed. The
# ports in allowed are bounded by set_max_delay alone, so they may lack an
# input delay, and so may the synchronizer stages that they feed.
# check_timing finds both clocks at the ring flops, through the clock mux
# arc that the case analysis on test_mode disables, so a register counts as
# clocked twice only when its pin's own clock list holds two clocks.
proc check_top_timing_coverage {allowed} {
  set block    [ord::get_db_block]
  set failures {}
  set excused  0
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set title   [lindex $error 0]
    set objects {}
    foreach object [lrange $error 1 end] {
      set escaped [string map {[ \\[ ] \\]} $object]
      if {[string match "*input*delay*" $title] && $object in $allowed} {
        incr excused
        continue
      }
      if {[string match "*multiple clocks*" $title] &&
          [llength [get_property [get_pins $escaped] clocks]] == 1} {
        incr excused
        continue
      }
      if {[string match "*unconstrained endpoints*" $title] && [regexp {^(.*)/D$} $object -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
          lassign [net_source [net_of $inst D]] source port
          if {$source eq "port" && $port in $allowed} {
            incr excused
            continue
          }
        }
      }
      lappend objects $object
    }
    if {[llength $objects]} {
      lappend failures "$title [lrange $objects 0 9]"
    }
  }
  if {[llength $failures]} {
    error "timing coverage:\n[join $failures \n]"
  }
  puts "Timing coverage: every endpoint constrained, $excused warnings settled as above"
}

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------
# Keep every synchronizer's first stage directly ahead of its second stage,
# so that no chain ends on a first stage or takes its output elsewhere. The
# stages are found by the names that the synchronizer wrappers give them,
# since a synchronous reset puts a gate between them.
proc keep_synchronizer_order {chains} {
  set block [ord::get_db_block]
  set pairs {}
  foreach chain $chains {
    foreach inst $chain {
      set name [$inst getName]
      if {![string match *first_stage* $name]} continue
      set second [$block findInst [string map {first_stage second_stage} $name]]
      if {$second eq "NULL" || ![is_scan_flop $second]} {
        error "synchronizer $name has no second stage"
      }
      if {[clock_root $inst] ne [clock_root $second]} {
        error "synchronizer $name has its stages on different clock trees"
      }
      lappend pairs $inst $second
    }
  }
  foreach {first second} $pairs {
    set chains [lmap chain $chains {
      set at [lsearch -exact $chain $second]
      if {$at >= 0} {
        set chain [lreplace $chain $at $at]
      }
      set at [lsearch -exact $chain $first]
      if {$at >= 0} {
        set chain [linsert $chain [expr {$at + 1}] $second]
      }
      set chain
    }]
  }
  puts "Scan: [expr {[llength $pairs] / 2}] synchronizers kept in order"
  return $chains
}
