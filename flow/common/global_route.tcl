# ----------------------------------------------------------------------------
# global_route.tcl  Trial global route of a placed level
# ----------------------------------------------------------------------------
# Run by make through the flow's run target. It checks that the router can
# reach every pin, the memories' M4 pins in particular, and writes the
# overflow and the slack at global route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source $::env(FASTROUTE_TCL)
set report_dir $::env(REPORTS_DIR)

# Pin access
pin_access
set block [ord::get_db_block]
set unreachable {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {![llength [$iterm getPrefAccessPoints]] && ![llength [$iterm getAccessPoints]]} {
      lappend unreachable "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "Memory pins without an access point: [llength $unreachable] [lrange $unreachable 0 9]"

# Global route
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Results
set results [open $report_dir/global_route_check.rpt w]
puts $results "memory_pins_unreachable [llength $unreachable]"
foreach scene [sta::scenes] {
  set name [$scene name]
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
if {[llength $unreachable]} {
  error "[llength $unreachable] memory pins cannot be reached"
}
