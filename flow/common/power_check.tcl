# ----------------------------------------------------------------------------
# power_check.tcl  Stop the run on an unconnected supply
# ----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/setup.tcl

check_supplies $::supply_nets
