# ----------------------------------------------------------------------------
# setup_repair.tcl  Setup repair of the routed top, func mode
# ----------------------------------------------------------------------------
# The func constraints time the scan outputs at the sample clock, and each
# scan output runs from the spine down a channel to the south edge, where
# no cell may stand. The step repairs setup in func on the routed
# parasitics, before the hold and slew repair of each mode, and legalizes
# only the new and resized cells. In run 37 it found scan_out[10] short
# and changed nothing, because every buffer on that path was at its largest
# SLVT size and the rest of the path is the partition's and the channel's.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIBRARY)/signoff_view.tcl

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_mode_constraints melfi_sic func
source $::env(LAYER_PARASITICS_FILE)

set block   [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
repair_timing -setup -setup_margin 10 -skip_pin_swap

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
puts "ECO setup: [llength $changed] cells added or resized"

foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
write_db $::env(ECO_OUTPUT)
