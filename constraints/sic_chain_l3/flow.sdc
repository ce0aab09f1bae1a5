# ----------------------------------------------------------------------------
# flow.sdc  sic_chain_l3 implementation constraints
# ----------------------------------------------------------------------------
# The three-lane level has the ports and instance pins of sic_chain.

source constraints/sic_chain/flow.sdc

# Memory hold
# An uncertainty set on a pin replaces the clock's for that pin, so the
# setup margin above left the memories' clock pins with no hold
# uncertainty. Repair restores the 8 ps there.
set_clock_uncertainty -hold 8 [get_pins {u_history.u_ram/clk u_taps.u_ram/clk}]
