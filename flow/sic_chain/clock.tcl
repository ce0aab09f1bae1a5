# ----------------------------------------------------------------------------
# clock.tcl  Clock tree settings of the sic_chain partition
# ----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/setup.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree's wires
# run on M5 at about 19.
set_wire_rc -clock -layer M5

# The memories need 50 ps of hold on every input, and the tree builder would
# give them a macro tree of their own, clocked well before the registers
# that feed them. Their clock pins come off the net until the register tree
# stands, and are hung on it by clock_repair.tcl.
set ::detached_clocks [detach_clock_pins $::memory_master clk]
