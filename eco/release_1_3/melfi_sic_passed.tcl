# ----------------------------------------------------------------------------
# melfi_sic_passed.tcl  BIST pass bit and revision tie, metal only
# ----------------------------------------------------------------------------
# Release 1.3 on release 1.2's routed top changes connections only: spare
# gates of three spine clusters build BIST_STATUS.passed into the read data
# of bit 2, and REVISION bit 0 moves to its high tie. No cell is added,
# removed, moved or resized, and no fill is touched.

source $::env(FLOW_LIBRARY)/signoff_view.tcl
source eco/release_1_3/wire_shapes.tcl

set input   $::env(ECO_INPUT)
set output  $::env(ECO_OUTPUT)
set reports $::env(REPORTS_DIR)
file mkdir [file dirname $output] $reports

# ----------------------------------------------------------------------------
# Fix
# ----------------------------------------------------------------------------
# Each line is a spare, the nets of its pins and its function. Pins not named stay on the cluster's tie net. A net is a start
# net named below or a new net passed_NAME. The decode of a target 4 access
# to 01h in the decode state reuses two product terms and five inputs of
# release 1.2's REVISION decode. Every flop of the kit has only QN, so the
# fail and done inputs are inverted.
set fix {
  spine5 nor2  {A address2 B address0_n Y passed_address}               "~addr[2] & addr[0]"
  spine5 nand2 {A target_state B address_low Y passed_decode_a_n}       "~(term 12 & term 05)"
  spine5 oai21 {A1 state1_n A2 state1_n B target0_n Y passed_decode_b_n} "~(~state[1] & ~target[0])"
  spine5 aoi21 {A1 passed_address A2 address6_n Y passed_decode_c_n}    "~(address & ~addr[6])"
  spine5 or2   {A passed_decode_a_n B passed_decode_b_n Y passed_decode_ab_n} "OR of the active-low terms"
  spine5 ao22  {A1 passed_decode_ab_n A2 passed_decode_ab_n B1 passed_decode_c_n B2 passed_decode_c_n Y passed_load_n} \
               "~(decode state & target 4 & address 01h)"
  spine7 aoi21 {A1 fail4_n A2 fail5_n Y passed_fail45}                   "fail[4] | fail[5]"
  spine7 oai21 {A1 fail6_n A2 fail6_n B fail7_n Y passed_fail67}        "fail[6] | fail[7]"
  spine7 nor2  {A passed_fail45 B passed_fail67 Y passed_clean_high}    "~|fail[7:4]"
  spine6 nand2 {A fail2_n B fail3_n Y passed_fail23}                     "fail[2] | fail[3]"
  spine6 oai21 {A1 fail0_n A2 fail0_n B fail1_n Y passed_fail01}        "fail[0] | fail[1]"
  spine6 aoi21 {A1 passed_fail23 A2 passed_fail23 B passed_fail01 Y passed_clean_low} "~|fail[3:0]"
  spine6 nor2  {A done_n B passed_load_n Y passed_done_load}            "done & load"
  spine6 and2  {A passed_clean_low B passed_clean_high Y passed_clean}  "~|fail[7:0]"
  spine6 ao22  {A1 passed_done_load A2 passed_clean B1 bit2_old B2 bit2_old Y passed_bit2} \
               "read data bit 2, passed ORed in on the load"
}

# The nets whose connections change, as the edit step lists them
proc changed_names {} {
  set file  [open $::reports/passed_nets.txt]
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

# apply_fix makes every connection of the fix and of REVISION bit 0, and
# returns the nets whose connections changed.
proc apply_fix {} {
  global block fix

  set inputs {}
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set inputs fail${bit}_n [inverted "u_bist_ctrl.fail\[$bit\]"]
  }
  dict set inputs done_n       [inverted u_bist_ctrl.done]
  dict set inputs target_state [start_net revision_12_net]
  dict set inputs address_low  [start_net revision_05_net]
  dict set inputs address2     [start_net revision_02_net]
  dict set inputs address0_n   [start_net revision_tap_address_n_0_out]
  dict set inputs address6_n   [start_net revision_tap_address_n_6_out]
  dict set inputs state1_n     [start_net revision_tap_state_n_1_out]
  dict set inputs target0_n    [start_net revision_tap_target_n_0_out]

  # The AO21 of bit 2 takes the fix's output in place of its old D logic
  set bit2_pin [[start_inst revision_bit2_gate] findITerm B]
  set bit2_old [$bit2_pin getNet]
  dict set inputs bit2_old $bit2_old
  set changed [list $bit2_old]

  set ::map {}
  foreach {cluster kind pins function} $fix {
    set inst [start_inst spare_${cluster}_$kind]
    set tie  [start_net spare_${cluster}_low]
    if {$tie ni $changed} {
      lappend changed $tie
    }
    set line [format "%-22s %-22s" [$inst getName] [[$inst getMaster] getName]]
    foreach {pin name} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
      }
      if {[dict exists $inputs $name]} {
        set net [dict get $inputs $name]
      } else {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $name]
        }
      }
      set old [$iterm getNet]
      if {$old ne "NULL" && $old ne $tie} {
        error "[$inst getName]/$pin is on [$old getName], not on its tie net"
      }
      reconnect $iterm $net
      if {$net ni $changed} {
        lappend changed $net
      }
      append line " $pin=[$net getName]"
    }
    lappend ::map "# $function" $line
  }

  reconnect $bit2_pin [$block findNet passed_bit2]

  # REVISION bit 0 reads 1: its value net moves to the pair's high tie
  set value [start_net revision_bit0_value]
  set low   [[start_inst revision_bit0_low] findITerm L]
  set high  [[start_inst revision_bit0_high] findITerm H]
  if {[$low getNet] ne $value || [$high getNet] ne "NULL"} {
    error "revision_bit0_value is not on the low tie with the high tie open"
  }
  reconnect $low NULL
  reconnect $high $value
  lappend changed $value

  # Every input of a used spare is connected
  foreach {cluster kind pins function} $fix {
    foreach iterm [[start_inst spare_${cluster}_$kind] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" && [$mterm getIoType] eq "INPUT"} {
        error "spare_${cluster}_$kind/[$mterm getName] is open"
      }
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# New paths
# ----------------------------------------------------------------------------
# Worst setup at SS and hold at FF through every pin of the used spares,
# through the passed term (A1 and A2 of the OR) and through the old D logic
# of bit 2 (B1 and B2). A search frees the paths of the one before, so each
# slack is read at once.
proc worst {through} {
  set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner SS -through $through] 0] slack]]
  set hold  [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner FF -through $through] 0] slack]]
  return [format "setup %.1f ps (SS), hold %.1f ps (FF)" $setup $hold]
}

proc report_new_paths {when} {
  set pins {}
  foreach {cluster kind pins_nets function} $::fix {
    lappend pins {*}[get_pins -of_objects [get_cells spare_${cluster}_$kind]]
  }
  puts "ECO new paths $when: [worst $pins]"
  puts "ECO passed term $when: [worst [get_pins {spare_spine6_ao22/A1 spare_spine6_ao22/A2}]]"
  puts "ECO old bit 2 logic $when: [worst [get_pins {spare_spine6_ao22/B1 spare_spine6_ao22/B2}]]"
  report_checks -path_delay max -corner SS -through $pins -group_path_count 10 -format end
  report_checks -path_delay min -corner FF -through $pins -group_path_count 10 -format end
  report_checks -path_delay max -corner SS -through [get_pins {spare_spine6_ao22/A1 spare_spine6_ao22/A2}] -fields {slew cap fanout}
  report_checks -path_delay min -corner FF -through [get_pins {spare_spine6_ao22/A1 spare_spine6_ao22/A2}]
}

# ----------------------------------------------------------------------------
# Timing step
# ----------------------------------------------------------------------------
# The new paths on the routed database and its extracted parasitics
if {$::env(ECO_STEP) eq "timing"} {
  read_corner_libraries
  read_db $input
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  read_mode_constraints melfi_sic func
  report_new_paths "after routing"
  exit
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
  detailed_route -output_drc $reports/passed_route_drc.rpt -verbose 1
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
  set report $reports/passed_splice_drc.rpt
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

# ----------------------------------------------------------------------------
# Edit step
# ----------------------------------------------------------------------------
read_corner_libraries
read_db $input
set block [ord::get_db_block]
source $::env(SET_RC_TCL)

set changed [apply_fix]
set file [open $reports/passed_nets.txt w]
puts $file [join [lsort [lmap net $changed {$net getName}]] \n]
close $file

set file [open $reports/passed_spares.map w]
puts $file [format "# %-20s %-22s %s" instance master pins]
puts $file [join $::map \n]
close $file
puts "ECO: [llength $changed] nets change connections"
puts [join $::map \n]

# ----------------------------------------------------------------------------
# Timing before routing
# ----------------------------------------------------------------------------
# Every net keeps its routed parasitics but the changed ones, whose entries
# are cut from a run-time copy of the start SPEF, so that they are estimated
# from placement.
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
read_mode_constraints melfi_sic func

report_new_paths "before routing"

foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $output
write_def [file rootname $output].def
