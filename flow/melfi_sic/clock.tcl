# ----------------------------------------------------------------------------
# clock.tcl  Clock tree settings of the melfi_sic top level
# ----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/setup.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree's wires
# run on M5 at about 19.
set_wire_rc -clock -layer M5

# Partition clock pins
# Each partition's timing view carries its own tree's insertion delay on
# its clk pin, and the tree builder balances the spine registers to it.
if {![llength [get_lib_pins -quiet */$::partition_master/clk]]} {
  error "no timing view of $::partition_master is loaded"
}
