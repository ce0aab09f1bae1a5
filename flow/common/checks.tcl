# ----------------------------------------------------------------------------
# checks.tcl  Flow checks that stop a run
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Read an SDC again with every object query made strict, so that a name
# that matches nothing stops the run instead of a warning.
proc check_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {![llength $found]} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {uplevel #0 [list source $sdc]} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error $message
  }
  puts "Constraints of $sdc: every query matches"
}

# Stop on any endpoint or register that the constraints leave untimed. The
# ports in allowed are bounded by set_max_delay alone, so they may lack an
# input delay, and so may the synchronizer stages that they feed.
# check_timing finds both clocks at the ring flops, through the clock mux
# arc that the case analysis on test_mode disables, so a register counts as
# clocked twice only when its pin's own clock list holds two clocks.
proc check_timing_coverage {allowed} {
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
      if {[llength $allowed] && [string match "*unconstrained endpoints*" $title] &&
          [regexp {^(.*)/D$} $object -> name]} {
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
# Macros
# ----------------------------------------------------------------------------
# Every macro is fixed inside the core on the manufacturing grid, and
# macros keep at least spacing (um) from each other.
proc check_macro_legality {spacing} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set core   [$block getCoreArea]
  set gap    [expr {round($spacing * $dbu)}]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  set failures {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {[$other getName] <= $name} continue
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] + $gap && [$near xMin] < [$box xMax] + $gap &&
          [$box yMin] < [$near yMax] + $gap && [$near yMin] < [$box yMax] + $gap} {
        lappend failures "$name and [$other getName] are closer than $spacing um"
      }
    }
  }
  if {![llength $macros]} {
    lappend failures "no macro found"
  }
  if {[llength $failures]} {
    error "macro placement:\n[join $failures \n]"
  }
  puts "Macro placement: [llength $macros] macros legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on a supply net of its kind, and
# each supply net forms one grid.
proc check_supplies {nets} {
  set failures {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "$net: $message"
    }
  }
  if {[llength $failures]} {
    error "supplies:\n[join [lrange $failures 0 19] \n]"
  }
  puts "Supplies: every supply pin connected, grids of $nets whole"
}
