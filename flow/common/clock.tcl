# ----------------------------------------------------------------------------
# clock.tcl  Macro clock pins around clock tree synthesis
# ----------------------------------------------------------------------------

# Take the clock pins of every instance of master off their net, so that the
# tree builder puts no macro tree beside the register tree. Returns a list
# of {instance root} for hang_clock_pins, root being the port that starts
# the clock.
proc detach_clock_pins {master pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no clock net"
    }
    lappend detached [list [$inst getName] [tree_root $net]]
    $iterm disconnect
  }
  if {![llength $detached]} {
    error "no instance of $master to detach"
  }
  puts "Clock: [llength $detached] $master clock pins detached"
  return $detached
}

# The port or instance pin that starts a clock net, followed back through
# the tree's buffers.
proc tree_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The leaf buffers of the tree that starts at port root: buffers whose
# output drives a register clock pin directly. Leaves below a clock gate
# start at the gate and are left out.
proc leaf_buffers {root} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        dict set leaves $driver 1
      }
    }
  }
  return [lmap leaf [dict keys $leaves] {
    if {[tree_root [[$leaf findITerm A] getNet]] ne $root} continue
    set leaf
  }]
}

# Hang each detached macro clock pin on the input of the nearest leaf buffer
# of the ungated register tree of its former net, so that the macro is
# clocked one buffer ahead of the registers around it.
proc hang_clock_pins {detached pin} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  foreach entry $detached {
    lassign $entry name root
    set leaves [leaf_buffers $root]
    if {![llength $leaves]} {
      error "the tree of $root has no leaf buffer"
    }
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best $leaf
        set nearest $distance
      }
    }
    set net [[$best findITerm A] getNet]
    $iterm connect $net
    puts [format "Clock: %s/%s on %s, ahead of %s at %.1f um" $name $pin \
      [$net getName] [$best getName] [expr {$nearest / double($dbu)}]]
  }
}
