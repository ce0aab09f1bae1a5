# ----------------------------------------------------------------------------
# eco.tcl  Clock trim, hold and slew repair of the routed top
# ----------------------------------------------------------------------------
# A clock step first sets the column registers' delay on the routed
# parasitics. A repair step then runs once for each mode with the slow and
# fast corners loaded, on the routed parasitics and the mode's sign-off
# constraints. The route step routes the changed nets once for all modes.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIBRARY)/signoff_view.tcl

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
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $output
  exit
}

# ----------------------------------------------------------------------------
# Clock step
# ----------------------------------------------------------------------------
# The trunk's long runs route on M4 in one pass and higher in another, which
# moved the partition pins by 20 ps either way from the tree stage's
# estimate. On the routed parasitics, delay buffers go in or come out at the
# head of the register tree's delay chain, where every net is short, until
# the column registers stand nearest the copies' mean flop arrival at SS.
# A buffer moves them about 24 ps at SS and 14 ps at FF, and the routed
# column registers stand about 16 ps further ahead at FF than at SS, so
# this puts them near the middle of the window that the partition budgets
# leave them at FF, the narrower one (Melfi-SIC Specification, section
# 13.10). With 10 ps of lead at SS they stood 27 ps ahead at SS and 34 ps
# ahead at FF, 2 ps inside that window.
if {$::env(ECO_STEP) eq "clock"} {
  foreach lib [corner_libraries SS] {
    read_liberty $lib
  }
  read_db $input
  read_spef $::env(ECO_SPEF)
  read_mode_constraints melfi_sic_l3 func
  set_propagated_clock [all_clocks]

  set file [open $::env(PARTITION_VIEWS)/sic_chain_l3_insertion.txt]
  set text [read $file]
  close $file
  if {![regexp {mean_flop_insertion_ps SS ([0-9.]+)} $text -> insertion]} {
    error "no mean flop insertion at SS for the clock step"
  }
  set pins    [get_pins {u_chain0/clk u_chain1/clk u_chain2/clk u_chain3/clk}]
  set flops   [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / 4.0 + $insertion}]
  set columns {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match u_column_* [get_full_name $pin]]} {
      lappend columns [get_property $pin arrival_max_rise]
    }
  }
  set column [expr {[tcl::mathop::+ {*}$columns] / double([llength $columns])}]
  set step [expr {[get_property [get_pins clk_delay_1/A] arrival_max_rise] - [get_property [get_pins clk_delay_0/A] arrival_max_rise]}]
  set lead 0.0
  set count [expr {int(round(($flops - $lead - $column) / $step))}]
  puts [format "ECO clock: column registers %.1f ps, copies' flops %.1f ps, %.1f ps a delay buffer, %+d buffers" \
    $column $flops $step $count]
  if {abs($count) > 5} {
    error "the clock step would move the column registers by $count delay buffers"
  }

  set block  [ord::get_db_block]
  set master [[$block findInst clk_delay_0] getMaster]
  set head   [[$block findInst clk_delay_0] findITerm A]
  set clk    [$head getNet]
  lassign [[$block findInst clk_delay_0] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set inst   [odb::dbInst_create $block $master clk_trim_$index]
    set trim_net [odb::dbNet_create $block clk_trim_${index}_net]
    $trim_net setSigType CLOCK
    $head disconnect
    [$inst findITerm A] connect $clk
    [$inst findITerm Y] connect $trim_net
    $head connect $trim_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set head [$inst findITerm A]
  }
  for {set index 0} {$index > $count} {incr index -1} {
    set first [$head getInst]
    set net   [[$first findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    odb::dbInst_destroy $first
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $clk
    }
    odb::dbNet_destroy $net
    set head [lindex $loads 0]
  }

  # Only the new buffers move in legalization. The clock input's net and
  # the new nets lose their wires for the route step.
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clk_trim_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [$block getNets] {
    if {($net eq $clk || [string match clk_trim_* [$net getName]]) && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $output
  exit
}

# ----------------------------------------------------------------------------
# Repair step
# ----------------------------------------------------------------------------
set mode $::env(ECO_MODE)
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $input
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_mode_constraints melfi_sic_l3 $mode
source $::env(LAYER_PARASITICS_FILE)

# Margins
# Hold is repaired to 5 ps and slew to 10% under its limit, the flow's own
# margin, so that neither is left at a few ps in sign-off.
set hold_margin 5.0
set slew_margin 10

set block   [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0

# Cells already placed are locked, so that only the new and resized cells
# move in legalization.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO $mode: [llength $changed] cells added or resized"

# The wires of every net on a changed cell are taken off for the route step.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
write_db $output
