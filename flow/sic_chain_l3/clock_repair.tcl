# ----------------------------------------------------------------------------
# clock_repair.tcl  Memory clocks and timing repair after the tree
# ----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/setup.tcl

hang_clock_pins $::detached_clocks clk

# The port budgets count from the tree's mean arrival, which exists only
# now. The flow has dropped SDC_FILE by this step.
set ::clock_tree_built 1
source $::sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup
repair_timing_helper -setup

# Hold
# Most hold repair is on the shift paths, where a chain of two or three
# BUFx2 stands for one delay cell. The platform bars the HB delay cells
# with every other *xp* cell, so they are freed for the hold repair alone.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose

# Results
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns
