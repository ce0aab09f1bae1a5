# ----------------------------------------------------------------------------
# endpoint_slack.tcl  Worst slack of every endpoint, one mode and corner
# ----------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/signoff_view.tcl

set level  $::env(DESIGN_NAME)
set mode   $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
read_mode_constraints $level $mode

# One line an endpoint and check, as report_checks -format end prints it
set prefix $::env(SLACK_PREFIX)
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end > ${prefix}_hold.txt
