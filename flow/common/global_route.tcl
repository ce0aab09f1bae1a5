# ----------------------------------------------------------------------------
# global_route.tcl  Trial global route of a placed level
# ----------------------------------------------------------------------------
# Run by make through the flow's run target. It checks that the router can
# reach every pin, the memories' M4 pins in particular, and writes the
# overflow and the slack at global route.

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(GRT_STAGE)] ? $::env(GRT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

source $::env(FASTROUTE_TCL)
set report_dir $::env(REPORTS_DIR)

# Pin access
# A pin without an access point stops pin_access with DRT-0073, and its
# summary counts the macro pins with and without one (#macroNoAp). The
# message is kept and the global route still runs, so that its overflow is
# known as well.
set access_error ""
if {[catch {pin_access} message]} {
  set access_error $message
}
puts "Pin access: [expr {$access_error eq "" ? "every pin reached" : $access_error}]"

# Global route
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing

# Results
set results [open $report_dir/global_route_check.rpt w]
puts $results "pin_access [expr {$access_error eq "" ? "clean" : [list $access_error]}]"
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  foreach {figure value} [list \
      setup_wns [sta::worst_slack_scene $scene max] \
      setup_tns [sta::total_negative_slack_scene_cmd $scene max] \
      hold_wns  [sta::worst_slack_scene $scene min]] {
    puts $results [format "%s_%s %.1f" $figure $name [sta::time_sta_ui $value]]
  }
}
close $results
report_wns
report_tns
if {$access_error ne ""} {
  error "pin access failed: $access_error"
}
