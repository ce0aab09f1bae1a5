# ----------------------------------------------------------------------------
# clock_repair.tcl  Timing repair after the top's clock trees
# ----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/setup.tcl

# The port budgets count from the tree's mean arrival, which exists only
# now. The flow has dropped SDC_FILE by this step.
set ::clock_tree_built 1
source $::sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# Results
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
