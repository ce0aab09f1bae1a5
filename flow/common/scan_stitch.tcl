# ----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan chains after global placement
# ----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/setup.tcl

scan_stitch $::scan_chains $::scan_in $::scan_out 2.0
estimate_parasitics -placement
check_timing_coverage $::asynchronous_inputs
