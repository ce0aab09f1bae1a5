# ----------------------------------------------------------------------------
# eco.tcl  Hold and slew repair of the routed top, as signed off
# ----------------------------------------------------------------------------
# A repair step runs once for each mode with the slow and fast corners
# loaded, on the routed parasitics and the mode's sign-off constraints, so
# that the port budgets count from the same reference registers as in
# sign-off. It adds and resizes cells and legalizes them. The route step
# then routes the changed nets once for all modes and extracts the
# parasitics again.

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
read_mode_constraints melfi_sic $mode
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
