# ----------------------------------------------------------------------------
# flat.sdc  melfi_sic with its four partitions linked in
# ----------------------------------------------------------------------------
# The flat run sets ::mode to func, scan or bist before it reads this file.
# The partitions' own case analysis on test_mode and scan_en is not repeated,
# because their test pins are driven from the top's test ports, which the
# top's mode file holds at the same values.

# ----------------------------------------------------------------------------
# Partition internals
# ----------------------------------------------------------------------------
# Memory bypass registers
# The bypass registers' clock gate has its enable tied low and opens on
# test_mode alone. The timer would evaluate its output to a constant 0 from
# the tied enable in every mode, so the output is declared unknown, as in
# the partition's own constraints.
set_logic_dc [get_pins u_chain*/*.u_bypass_gate.u_icg/GCLK]

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
source constraints/melfi_sic/$::mode.sdc

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
