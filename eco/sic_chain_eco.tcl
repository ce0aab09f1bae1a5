# ----------------------------------------------------------------------------
# sic_chain_eco.tcl  Saturation flags added to the routed partition
# ----------------------------------------------------------------------------
# Release 1.1 adds STATUS bits 9 (overflow) and 10 (clipped) to release
# 1.0's signed-off partition. The edit step adds the two flag flops and
# the cells of their logic, which reads only start registers, places the
# new cells in free sites beside what they connect with every start cell
# locked, and times the result before routing. The route step routes the
# new and touched nets. The flops take the names that synthesis gives the
# patched RTL, so that equivalence pairs them.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIBRARY)/signoff_view.tcl

set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
file mkdir [file dirname $output]

# ----------------------------------------------------------------------------
# Route step
# ----------------------------------------------------------------------------
# Global routing guides every net, and the detailed router keeps the wires
# that the database already holds, so it routes the new nets and those whose
# wires the edit step took off, and mends what they disturb.
if {$::env(ECO_STEP) eq "route"} {
  read_db $input
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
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
set start_cells [llength [$block getInsts]]
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
set start_nets [$block getNets]
source $::env(SET_RC_TCL)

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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# The sample-domain reset, true, from the branch of its buffer tree whose
# driver lies nearest the given point
proc reset_net {near} {
  set root [inverted reset_n]
  set polarity($root) 0
  set queue [list $root]
  set best ""
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$polarity($net)} {
      lassign [[[driver $net] getInst] getLocation] x y
      set distance [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach sink [$net getITerms] {
      set master [[[$sink getInst] getMaster] getName]
      if {![$sink isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} continue
      set next [[[$sink getInst] findITerm Y] getNet]
      set polarity($next) [expr {[string match INV* $master] ? !$polarity($net) : $polarity($net)}]
      lappend queue $next
    }
  }
  if {$best eq ""} {
    error "no true copy of reset_n"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Flag flops
# ----------------------------------------------------------------------------
set late_flop   [register u_regs.late]
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set added {}
foreach flag {overflow clipped} {
  set flop($flag) [odb::dbInst_create $block $flop_master "u_regs.$flag\$_SDFFE_PN0P_"]
  set flag_net($flag) [odb::dbNet_create $block eco_${flag}_n]
  [$flop($flag) findITerm QN] connect $flag_net($flag)
  lappend added $flop($flag)
}

# ----------------------------------------------------------------------------
# Flag logic
# ----------------------------------------------------------------------------
# The logic is synthesized from sic_flags_eco.v. Its inputs are start nets
# and its outputs drive the flops' D pins and the D pins of the read data
# register's bits 9 and 10.
set ports {}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set ports "accumulator_i_n\[$bit\]" [inverted "u_residual.accumulator_i\[[expr {30 + $bit}]\]"]
  dict set ports "accumulator_q_n\[$bit\]" [inverted "u_residual.accumulator_q\[[expr {30 + $bit}]\]"]
  dict set ports "address_n\[$bit\]"       [inverted "request_addr\[$bit\]"]
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set ports "residual_i_n\[$bit\]" [inverted "u_residual.residual\[[expr {16 + $bit}]\]"]
  dict set ports "residual_q_n\[$bit\]" [inverted "u_residual.residual\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set ports "cut_n\[$bit\]" [inverted "u_residual.cut_i\[$bit\]"]
}
dict set ports done_n         [inverted u_residual.accumulate_done]
dict set ports valid_n        [inverted u_residual.residual_valid]
dict set ports enable_n       [inverted u_regs.ctrl_enable]
dict set ports request_n      [inverted request_valid]
dict set ports write_n        [inverted request_write]
dict set ports wdata9_n       [inverted {request_wdata[9]}]
dict set ports wdata10_n      [inverted {request_wdata[10]}]
dict set ports tap_open_n     [inverted u_regs.tap_open]
dict set ports command_open_n [inverted u_regs.command_open]
dict set ports ready_n        [inverted u_bank_ctrl.ready]
dict set ports reset_n        [set reset [reset_net [$late_flop getLocation]]]
dict set ports overflow_n     $flag_net(overflow)
dict set ports clipped_n      $flag_net(clipped)
puts "ECO: reset_n is net [$reset getName]"

set rdata(9)  [register {reg_rdata[9]}]
set rdata(10) [register {reg_rdata[10]}]
foreach bit {9 10} {
  set d_pin [$rdata($bit) findITerm D]
  dict set ports rdata${bit}_in [$d_pin getNet]
  $d_pin disconnect
  dict set ports rdata${bit}_next [odb::dbNet_create $block eco_rdata${bit}_next]
  $d_pin connect [dict get $ports rdata${bit}_next]
}
foreach flag {overflow clipped} {
  dict set ports ${flag}_next [odb::dbNet_create $block eco_${flag}_next]
  [$flop($flag) findITerm D] connect [dict get $ports ${flag}_next]
}

# A start net that the logic reads more than once is tapped by one new
# buffer, so that it carries a single extra load whatever the logic's
# fan-out. Nets that the logic drives are its own.
set fanout {}
foreach {whole pin signal} [regexp -all -inline {\.(\w+)\(([^)]*)\)} [read [open $::env(ECO_LOGIC)]]] {
  dict incr fanout [string trim $signal]
}
set taps {}
proc tap {net signal} {
  if {[string match *_next $signal] || $signal in {overflow_n clipped_n} || [dict get $::fanout $signal] == 1} {
    return $net
  }
  if {![dict exists $::taps $signal]} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
      "eco_tap_[string map {[ _ ] {}} $signal]"]
    set out [odb::dbNet_create $::block "[$buffer getName]_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lappend ::added $buffer
    dict set ::taps $signal $out
  }
  return [dict get $::taps $signal]
}

# Cells of the netlist, each named eco_ and its number there
set text [read [open $::env(ECO_LOGIC)]]
set cells [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text]
if {[regexp {\massign\M} $text] || [llength $cells] == 0} {
  error "$::env(ECO_LOGIC) is not a plain cell netlist"
}
foreach {whole master_name name pins} $cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master "eco_[string trim $name _]"]
  lappend added $inst
  foreach {whole pin signal} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    set signal [string trim $signal]
    if {[dict exists $ports $signal]} {
      set net [tap [dict get $ports $signal] $signal]
    } elseif {[regexp {^_\d+_$} $signal]} {
      set net [$block findNet "eco_[string trim $signal _]_net"]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[string trim $signal _]_net"]
      }
    } else {
      error "unknown signal $signal in $::env(ECO_LOGIC)"
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "ECO: [expr {[llength $cells] / 4}] logic cells from [file tail $::env(ECO_LOGIC)]"

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------
# The flags take the clock leaf and scan enable of the late flag, and join
# its scan chain just ahead of it. Two inverting flops keep the chain's
# polarity, and the chain grows by two.
set late_si [$late_flop findITerm SI]
set chain_in [$late_si getNet]
foreach pin {CLK SE} {
  set net [[$late_flop findITerm $pin] getNet]
  foreach flag {overflow clipped} {
    [$flop($flag) findITerm $pin] connect $net
  }
}
[$flop(overflow) findITerm SI] connect $chain_in
[$flop(clipped) findITerm SI] connect $flag_net(overflow)
$late_si disconnect
$late_si connect $flag_net(clipped)

global_connect
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Fill cells around each new cell's start point are taken out, the start
# cells are locked, and legalization puts the new cells in the free sites.
# Fill goes back into what is left.
# Cells with start pins go to the mean of those pins, and the others to the
# mean of the new cells they connect, in as many rounds as it takes.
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
  set points {}
  foreach other [neighbours $inst] {
    if {$other ni $added} {
      lappend points [$other getLocation]
    }
  }
  if {[llength $points] > 0} {
    dict set start_points $inst [mean $points]
  } else {
    lappend waiting $inst
  }
}
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set points {}
    foreach other [neighbours $inst] {
      if {[dict exists $start_points $other]} {
        lappend points [dict get $start_points $other]
      }
    }
    if {[llength $points] > 0} {
      dict set start_points $inst [mean $points]
    } else {
      lappend still $inst
    }
  }
  if {[llength $still] == [llength $waiting]} {
    error "[llength $still] new cells connect to nothing placed"
  }
  set waiting $still
}

# Fill cells, in bins of one row and a few um, so that each start point
# frees the bins around it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin_width  [expr {12 * $row_height}]
set fill_bins  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fill_bins "[expr {$x / $bin_width}] [expr {$y / $row_height}]" $inst
  }
}
set removed 0
dict for {inst point} $start_points {
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set column [expr {$x / $bin_width}]
  set row    [expr {$y / $row_height}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set bin "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $fill_bins $bin]} continue
      foreach fill [dict get $fill_bins $bin] {
        odb::dbInst_destroy $fill
        incr removed
      }
      dict unset fill_bins $bin
    }
  }
}
puts "ECO: $removed fill cells taken out around the start points"

# Legalization with every start cell locked
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst ni $::added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# ----------------------------------------------------------------------------
# Timing and repair before routing
# ----------------------------------------------------------------------------
# Start nets keep their routed parasitics, and new nets are estimated from
# placement. Repair sizes and buffers only the new cells and nets, since
# every start cell and net is marked dont_touch, and legalization again
# moves only them. Routed timing follows after the route step.
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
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
read_mode_constraints sic_chain func

proc report_new_paths {when} {
  set pins {}
  foreach inst $::added {
    lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
  }
  puts [format "ECO func %s: setup %.2f ps (SS), hold %.2f ps (FF)" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_checks -path_delay max -corner SS -through $pins -group_path_count 5 -format end
  report_checks -path_delay min -corner FF -through $pins -group_path_count 5 -format end
  report_checks -path_delay max -corner SS -through $pins -fields {slew cap fanout}
  report_checks -path_delay min -corner FF -through $pins
}
report_new_paths "before repair"

set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 40 -hold_margin 5
repair_timing -hold -setup_margin 0 -hold_margin 5
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && $inst ni $added} {
    lappend added $inst
  }
}
legalize
filler_placement $::env(FILL_CELLS)
check_placement
report_new_paths "after repair"

foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "ECO cell %-36s %-22s at %7.3f %7.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "ECO: [llength $added] cells added to $start_cells"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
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
foreach net [list [$late_si getNet] [[$rdata(9) findITerm D] getNet] [[$rdata(10) findITerm D] getNet]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $output
