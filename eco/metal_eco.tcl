# ----------------------------------------------------------------------------
# metal_eco.tcl  Steps shared by the metal-only ECOs
# ----------------------------------------------------------------------------
# Sourced by an ECO script after it sets input, output, reports and
# eco_prefix, the stem of its report files. The route and splice steps run
# here and end the session. The edit and timing steps are the script's own.

# The nets whose connections change, as the edit step lists them
proc changed_names {} {
  set file  [open $::reports/${::eco_prefix}_nets.txt]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

# Both corners' libraries as sign-off reads them
proc read_corner_libraries {} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# A register by its RTL name, as synthesis named its flop (name$_TYPE_)
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] flops"
  }
  return [lindex $found 0]
}

proc inverted {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc start_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the start database"
  }
  return $net
}

proc start_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

# reconnect ITERM NET moves a pin, also on a dont_touch spare or net, whose
# flags stay as they were.
proc reconnect {iterm net} {
  set inst  [$iterm getInst]
  set old   [$iterm getNet]
  set flags [list $inst [$inst isDoNotTouch]]
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      lappend flags $other [$other isDoNotTouch]
    }
  }
  foreach {object flag} $flags {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach {object flag} $flags {
    $object setDoNotTouch $flag
  }
}

# The changed nets' list, which the route and splice steps read, and the
# map of the used spares
proc write_edit_lists {changed map} {
  set file [open $::reports/${::eco_prefix}_nets.txt w]
  puts $file [join [lsort [lmap net $changed {$net getName}]] \n]
  close $file
  if {[llength $map]} {
    set file [open $::reports/${::eco_prefix}_spares.map w]
    puts $file [format "# %-20s %-22s %s" instance master pins]
    puts $file [join $map \n]
    close $file
  }
  puts "ECO: [llength $changed] nets change connections"
  if {[llength $map]} {
    puts [join $map \n]
  }
}

# The edited design with the changed nets' wires taken off, as a database
# and as DEF for the route step
proc write_edited {changed output} {
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $output
  write_def [file rootname $output].def
}

# read_start_parasitics CHANGED OUTPUT reads the start SPEF for every net
# but the changed ones, whose entries are cut from a run-time copy beside
# OUTPUT, so that they are estimated from placement.
proc read_start_parasitics {changed output} {
  set spef [read [open $::env(ECO_SPEF)]]
  set index {}
  foreach {whole number name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $spef] {
    dict set index $name $number
  }
  set cut {}
  foreach net $changed {
    if {[dict exists $index [$net getName]]} {
      lappend cut [dict get $index [$net getName]]
    }
  }
  set kept {}
  set skip 0
  foreach line [split $spef \n] {
    if {[regexp {^\*D_NET \*(\d+) } $line -> number]} {
      set skip [expr {$number in $cut}]
    }
    if {!$skip} {
      lappend kept $line
    }
    if {$skip && $line eq "*END"} {
      set skip 0
    }
  }
  set copy [file dirname $output]/start_without_changed.spef
  set file [open $copy w]
  puts $file [join $kept \n]
  close $file
  puts "ECO: [llength $cut] nets estimated, the rest from [file tail $::env(ECO_SPEF)]"

  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $copy
  }
}

# ----------------------------------------------------------------------------
# Route step
# ----------------------------------------------------------------------------
# A scratch session reads the edited design from DEF, since the detailed
# router crashes on writing pin access back to a database read from .odb.
# Every signal net whose connections did not change is held: its wires
# become special wiring, which both routers take as fixed, so the global
# route and the detailed route see only the changed nets. The scratch
# design is written as DEF, and only the changed nets' wiring is taken from
# it.
if {$::env(ECO_STEP) eq "route"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $input
  set block [ord::get_db_block]
  set changing {}
  foreach name [changed_names] {
    dict set changing $name 1
  }

  set held   0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changing [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item [wire_shapes $wire] {
      odb::dbSBox_create $swire {*}[lrange $item 1 end] NONE
      incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "ECO: $held nets held as $shapes fixed shapes"

  # The detailed router does not judge corner spacing against special
  # wiring, so a corner that the check after the splice finds too close to
  # a held wire is blocked on its layer for the next round.
  set blocked 0
  if {[file exists $::env(ECO_OBSTACLES)]} {
    set tech [[ord::get_db] getTech]
    foreach line [split [string trim [read [open $::env(ECO_OBSTACLES)]]] \n] {
      lassign $line layer x1 y1 x2 y2
      odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
      incr blocked
    }
  }
  puts "ECO: $blocked corners blocked"

  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  detailed_route -output_drc $reports/${eco_prefix}_route_drc.rpt -verbose 1
  write_def $output
  exit
}

# ----------------------------------------------------------------------------
# Splice step
# ----------------------------------------------------------------------------
# The changed nets' wiring is copied from the scratch DEF into the edited
# database, path by path as the DEF gives it. Every other net keeps the
# wires of the start database.
if {$::env(ECO_STEP) eq "splice"} {
  read_db $input
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set text  [read [open $::env(ECO_ROUTED)]]
  set nets_at [string first "\nNETS " $text]
  if {$nets_at < 0} {
    error "no NETS section in $::env(ECO_ROUTED)"
  }

  # wiring NAME returns the tokens of a net's routed wiring in the DEF
  proc wiring {name} {
    set at [string first "\n    - $name " $::text $::nets_at]
    if {$at < 0} {
      error "net $name is not in $::env(ECO_ROUTED)"
    }
    set statement [string range $::text $at [string first " ;" $::text $at]]
    set routed [string first "+ ROUTED " $statement]
    if {$routed < 0} {
      return {}
    }
    set tokens [regexp -all -inline {\S+} [string range $statement [expr {$routed + 9}] end]]
    set plus [lsearch -exact $tokens +]
    if {$plus >= 0} {
      set tokens [lrange $tokens 0 [expr {$plus - 1}]]
    }
    return [lsearch -all -inline -not -exact $tokens \;]
  }

  proc find_via {name} {
    set via [$::tech findVia $name]
    if {$via ne "NULL"} {
      return [list tech $via]
    }
    set via [$::block findVia $name]
    if {$via ne "NULL"} {
      return [list block $via]
    }
    error "via $name is in neither the technology nor the start database"
  }

  set encoder [odb::dbWireEncoder]
  set spliced 0
  foreach name [changed_names] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      error "$name still has wires in [file tail $input]"
    }
    set tokens [wiring $name]
    if {![llength $tokens]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "$name has no routed wiring in $::env(ECO_ROUTED)"
      }
      continue
    }
    $encoder begin [odb::dbWire_create $net]
    set index 0
    set count [llength $tokens]
    while {$index < $count} {
      set token [lindex $tokens $index]
      if {$token eq "NEW"} {
        incr index
        continue
      }
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        error "$name: unread token $token in its wiring"
      }
      $encoder newPath $layer ROUTED
      incr index
      set x ""
      set y ""
      while {$index < $count && [lindex $tokens $index] ne "NEW"} {
        set token [lindex $tokens $index]
        if {$token eq "("} {
          set close [lsearch -exact -start $index $tokens ")"]
          set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
          lassign $values next_x next_y extension
          if {$next_x ne "*"} {
            set x $next_x
          }
          if {$next_y ne "*"} {
            set y $next_y
          }
          if {[llength $values] == 3} {
            $encoder addPoint $x $y $extension
          } elseif {[llength $values] == 2} {
            $encoder addPoint $x $y
          } else {
            error "$name: unread point $values"
          }
          set index [expr {$close + 1}]
        } elseif {$token eq "RECT"} {
          lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
          if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
            error "$name: unread RECT"
          }
          $encoder addRect $x1 $y1 $x2 $y2
          incr index 7
        } else {
          lassign [find_via $token] kind via
          if {$kind eq "tech"} {
            $encoder addTechVia $via
          } else {
            $encoder addVia $via
          }
          incr index
        }
      }
    }
    $encoder end
    incr spliced
  }
  puts "ECO: wiring of $spliced nets taken from [file tail $::env(ECO_ROUTED)]"
  write_db $output

  # Design rules around the changed nets' cells, with every held wire in
  # place.
  # Each marker on a changed net adds its box, grown by 0.1 um, to the
  # corners that the next round blocks.
  set area ""
  foreach name [changed_names] {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      if {$area eq ""} {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $area x1 y1 x2 y2
        set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
    }
  }
  lassign $area x1 y1 x2 y2
  set margin 3000
  set report $reports/${eco_prefix}_splice_drc.rpt
  drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -output_file $report
  set changing {}
  foreach name [changed_names] {
    dict set changing $name 1
  }
  set markers 0
  set obstacles [open $::env(ECO_OBSTACLES) a]
  set text [read [open $report]]
  foreach {whole sources bx1 by1 bx2 by2 layer} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $text] {
    set ours 0
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $changing $name]} {
        set ours 1
      }
    }
    if {!$ours} continue
    incr markers
    puts "ECO DRC marker on a changed net: $sources at $bx1 $by1 on $layer"
    set grow 0.1
    puts $obstacles [list $layer {*}[lmap value [list [expr {$bx1 - $grow}] [expr {$by1 - $grow}] \
      [expr {$bx2 + $grow}] [expr {$by2 + $grow}]] {expr {round($value * 1000)}}]]
  }
  close $obstacles
  if {[llength [regexp -all -inline {violation type:} $text]] != [llength [regexp -all -inline {srcs:} $text]]} {
    error "unread marker in $report"
  }
  puts "ECO DRC: $markers markers on changed nets"
  exit
}
