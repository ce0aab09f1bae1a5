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

# Stop on any endpoint or register that the constraints leave untimed.
# Inputs in allowed may lack an input delay, since a set_max_delay bounds
# them.
proc check_timing_coverage {allowed} {
  set failures {}
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set title   [lindex $error 0]
    set objects [lrange $error 1 end]
    if {[string match "*no input delay*" $title]} {
      set objects [lmap object $objects {
        if {[lsearch -exact $allowed $object] >= 0} continue
        set object
      }]
    }
    if {[llength $objects]} {
      lappend failures "$title [lrange $objects 0 9]"
    }
  }
  if {[llength $failures]} {
    error "timing coverage:\n[join $failures \n]"
  }
  puts "Timing coverage: every endpoint constrained"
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
