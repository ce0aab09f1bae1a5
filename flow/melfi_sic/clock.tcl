# ----------------------------------------------------------------------------
# clock.tcl  Clock tree settings of the melfi_sic top level
# ----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/setup.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree's wires
# run on M5 at about 19.
set_wire_rc -clock -layer M5

# The partitions' clock pins come off the net, so that the tree builder
# balances the spine registers among themselves. Its own balancing against
# the views' insertion delay put the partition pins 470 ps down a macro
# tree, 330 ps behind the spine registers. clock_repair.tcl feeds the pins
# from a trunk of their own and delays the register tree to match.
set ::detached_partitions [detach_clock_pins $::partition_master clk]
