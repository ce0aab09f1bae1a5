# ----------------------------------------------------------------------------
# scan_replace.tcl  Swap the level's flops for scan flops
# ----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/setup.tcl

scan_replace $::scan_enable
