# ----------------------------------------------------------------------------
# melfi_sic_revision.tcl  REVISION register and spares added to the routed top
# ----------------------------------------------------------------------------
# Release 1.2 adds the REVISION register at global address 04h and ten
# spare clusters along the spine to release 1.1's signed-off top. The edit
# step adds the cells in free sites with every start cell locked, and times
# the read path before routing. The route step routes the new and touched
# nets.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIBRARY)/signoff_view.tcl
source eco/release_1_2/spares.tcl

set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
file mkdir [file dirname $output]

# ----------------------------------------------------------------------------
# Route step
# ----------------------------------------------------------------------------
if {$::env(ECO_STEP) eq "route"} {
  read_db $input
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/revision_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $output
  exit
}

# ----------------------------------------------------------------------------
# Edit step
# ----------------------------------------------------------------------------
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $input
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
set start_nets [$block getNets]
source $::env(SET_RC_TCL)
puts "ECO: [dict size $start_names] instances in the start database"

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

# The inverted output of a register (the kit's scan flop has QN only)
proc inverted {name} {
  return [[[register $name] findITerm QN] getNet]
}

# rewire REGISTER takes the net off the register's D pin, puts a new net
# there and returns both, old first.
proc rewire {name} {
  set d_pin [[register $name] findITerm D]
  set old [$d_pin getNet]
  $d_pin disconnect
  set new [odb::dbNet_create $::block "revision_[string map {. _ [ _ ] {}} $name]_next"]
  $d_pin connect $new
  lappend ::touched $old
  return [list $old $new]
}

set added   {}
set touched {}

# ----------------------------------------------------------------------------
# Decode and status
# ----------------------------------------------------------------------------
# The logic is synthesized from sic_revision_eco.v. Its inputs are start
# nets. It drives the D pins of answer_error and answer_done and the load
# signal of the read data bits.
set ports {}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set ports "state_n\[$bit\]" [inverted "u_reg_file.state\[$bit\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set ports "target_n\[$bit\]" [inverted "u_reg_file.access_target\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set ports "address_n\[$bit\]" [inverted "u_reg_file.access_addr\[$bit\]"]
}
dict set ports reserved_n   [inverted u_reg_file.access_reserved]
dict set ports write_n      [inverted u_reg_file.access_write]
dict set ports adopted_n    [inverted "u_reg_file.adopt_count\[2\]"]
dict set ports running_n    [inverted u_bist_ctrl.running]
dict set ports "ready_n\[0\]" [inverted u_column_near/chain_ready_north]
dict set ports "ready_n\[1\]" [inverted u_column_near/chain_ready_south]
dict set ports "ready_n\[2\]" [inverted u_column_far/chain_ready_north]
dict set ports "ready_n\[3\]" [inverted u_column_far/chain_ready_south]
lassign [rewire u_reg_file.answer_error] old new
dict set ports error_in   $old
dict set ports error_next $new
lassign [rewire u_reg_file.answer_done] old new
dict set ports done_in   $old
dict set ports done_next $new
dict set ports revision_load [odb::dbNet_create $block revision_load]

# A start net that the logic reads more than once is tapped by one new
# buffer, so that it carries a single extra load whatever the logic's
# fan-out.
set text [read [open $::env(ECO_LOGIC)]]
set fanout {}
foreach {whole pin signal} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $text] {
  dict incr fanout [string trim $signal]
}
set taps {}
proc tap {net signal} {
  if {[regexp {_(next|in)$|^revision_load$} $signal] || [dict get $::fanout $signal] == 1} {
    return $net
  }
  if {![dict exists $::taps $signal]} {
    set buffer [odb::dbInst_create $::block [master BUFx2_ASAP7_75t_L] \
      "revision_tap_[string map {[ _ ] {}} $signal]"]
    set out [odb::dbNet_create $::block "[$buffer getName]_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lappend ::added $buffer
    lappend ::touched $net
    dict set ::taps $signal $out
  }
  return [dict get $::taps $signal]
}

set cells [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text]
if {[regexp {\massign\M} $text] || [llength $cells] == 0} {
  error "$::env(ECO_LOGIC) is not a plain cell netlist"
}
foreach {whole master_name name pins} $cells {
  set inst [odb::dbInst_create $block [master $master_name] "revision_logic_[string trim $name _]"]
  lappend added $inst
  foreach {whole pin signal} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    set signal [string trim $signal]
    if {[dict exists $ports $signal]} {
      set net [tap [dict get $ports $signal] $signal]
    } elseif {[regexp {^_\d+_$} $signal]} {
      set net [$block findNet "revision_[string trim $signal _]_net"]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "revision_[string trim $signal _]_net"]
      }
    } else {
      error "unknown signal $signal in $::env(ECO_LOGIC)"
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "ECO: [expr {[llength $cells] / 4}] logic cells from [file tail $::env(ECO_LOGIC)]"

# ----------------------------------------------------------------------------
# Read data
# ----------------------------------------------------------------------------
# A bit that reads 1 in bits 31:8 gets an OR of revision_load into its D
# logic. Bits 7:0 are built so that a metal change can set each one: the
# gate (AO21) takes the bit's value from its own tie cell, and a tie cell of
# the other value sits beside it, unconnected.
set value [expr {$::env(REVISION_VALUE)}]
set load  [dict get $ports revision_load]
for {set bit 31} {$bit >= 8} {incr bit -1} {
  if {!(($value >> $bit) & 1)} continue
  lassign [rewire "u_reg_file.answer_rdata\[$bit\]"] old new
  set gate [odb::dbInst_create $block [master OR2x2_ASAP7_75t_L] "revision_set$bit"]
  [$gate findITerm A] connect $old
  [$gate findITerm B] connect $load
  [$gate findITerm Y] connect $new
  lappend added $gate
}

set pairs {}
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lassign [rewire "u_reg_file.answer_rdata\[$bit\]"] old new
  set gate [odb::dbInst_create $block [master AO21x1_ASAP7_75t_L] "revision_bit${bit}_gate"]
  set high [odb::dbInst_create $block [master TIEHIx1_ASAP7_75t_L] "revision_bit${bit}_high"]
  set low  [odb::dbInst_create $block [master TIELOx1_ASAP7_75t_L] "revision_bit${bit}_low"]
  set tie  [odb::dbNet_create $block "revision_bit${bit}_value"]
  if {($value >> $bit) & 1} {
    [$high findITerm H] connect $tie
  } else {
    [$low findITerm L] connect $tie
  }
  [$gate findITerm A1] connect $tie
  [$gate findITerm A2] connect $load
  [$gate findITerm B] connect $old
  [$gate findITerm Y] connect $new
  lappend added $gate $high $low
  lappend pairs $gate $high $low
}
global_connect

foreach inst $added {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[$mterm getName] is not connected"
    }
  }
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
# Ten clusters at equal pitch along the middle of the spine band, none in
# the channel between the west and east partitions (Melfi-SIC
# Specification, section 11.1)
set rows [$block getRows]
set band_low  [[[lindex $rows 0] getBBox] yMin]
set band_high $band_low
foreach row $rows {
  set band_low  [expr {min($band_low, [[$row getBBox] yMin])}]
  set band_high [expr {max($band_high, [[$row getBBox] yMax])}]
}
set core    [$block getCoreArea]
set count   10
set pitch   [expr {double([$core dx]) / $count}]
set middle  [expr {($band_low + $band_high) / 2}]
set spares  {}
set points  {}
for {set index 0} {$index < $count} {incr index} {
  set x [expr {round([$core xMin] + ($index + 0.5) * $pitch)}]
  lappend points [list $x $middle]
  lappend spares {*}[add_spare_cluster "spine$index" $x $middle]
}
global_connect

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# New logic goes to the mean of the start pins it connects, or of the new
# cells it connects, in as many rounds as it takes. A revision pair's
# unconnected tie goes beside its gate.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set start_points {}
set waiting {}
foreach inst $added {
  set near {}
  foreach other [neighbours $inst] {
    if {$other ni $added} {
      lappend near [$other getLocation]
    }
  }
  if {[llength $near]} {
    dict set start_points $inst [mean $near]
  } else {
    lappend waiting $inst
  }
}
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set near {}
    foreach other [neighbours $inst] {
      if {[dict exists $start_points $other]} {
        lappend near [dict get $start_points $other]
      }
    }
    if {[llength $near]} {
      dict set start_points $inst [mean $near]
    } else {
      lappend still $inst
    }
  }
  if {[llength $still] == [llength $waiting]} {
    foreach {gate high low} $pairs {
      foreach tie [list $high $low] {
        if {$tie in $still} {
          dict set start_points $tie [dict get $start_points $gate]
          set still [lsearch -all -inline -not -exact $still $tie]
        }
      }
    }
    if {[llength $still] == [llength $waiting]} {
      error "[llength $still] new cells connect to nothing placed"
    }
  }
  set waiting $still
}
dict for {inst point} $start_points {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

set removed [free_sites [concat [dict values $start_points] $points] 2]
puts "ECO: $removed fill cells taken out around the new cells"
legalize_new [concat $added $spares]

# ----------------------------------------------------------------------------
# Timing and repair before routing
# ----------------------------------------------------------------------------
# Start nets keep their routed parasitics and new nets are estimated from
# placement. Repair sizes and buffers only the new logic, since every start
# cell and net and every spare is dont_touch.
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] || $inst in $spares} {
    $inst setDoNotTouch 1
  }
}
foreach net $start_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_mode_constraints melfi_sic func

proc report_new_paths {when} {
  set pins {}
  foreach inst $::added {
    lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
  }
  puts [format "ECO func %s: setup %.2f ps (SS), hold %.2f ps (FF)" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_checks -path_delay max -corner SS -through $pins -group_path_count 10 -format end
  report_checks -path_delay min -corner FF -through $pins -group_path_count 10 -format end
  report_checks -path_delay max -corner SS -through $pins -fields {slew cap fanout}
  report_checks -path_delay min -corner FF -through $pins
}
report_new_paths "before repair"

set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 40 -hold_margin 5
repair_timing -hold -setup_margin 0 -hold_margin 5
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && $inst ni $added && $inst ni $spares} {
    lappend added $inst
  }
}
legalize_new $added
filler_placement $::env(FILL_CELLS)
check_placement
report_new_paths "after repair"

cell_list [concat $added $spares]
puts "ECO: [llength $added] cells of the revision logic and pairs and [llength $spares] spare cells added"

foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {$inst in $spares}]
}
foreach net $start_nets {
  $net setDoNotTouch 0
}

# The wires of every net with a new pin are taken off for the route step.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $output
