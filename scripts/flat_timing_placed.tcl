# ----------------------------------------------------------------------------
# flat_timing_placed.tcl  Netlist and estimated parasitics of a placed level
# ----------------------------------------------------------------------------
# Stands in for a level's sign-off layout export until that level is routed.
# The parasitics are placement estimates, written in SPEF so that the flat
# run reads them like extracted ones.

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(ODB)
source $::env(LAYER_RC)

# Physical cells
# Tap, fill and decap cells have no signal pin and no timing view.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals [lmap pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set pin
  }]
  if {![llength $signals] && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)

# Parasitics
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "Written $::env(NETLIST) and $::env(SPEF)"
