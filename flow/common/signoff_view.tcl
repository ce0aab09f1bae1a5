# ----------------------------------------------------------------------------
# signoff_view.tcl  Libraries and constraints as sign-off reads them
# ----------------------------------------------------------------------------

# One corner's libraries, with the run-time copies of the kit's sequential
# libraries in place of the originals. The kit's clock gates carry a 'when'
# condition on the CLK to GCLK arcs, so with ENA or SE held high OpenSTA
# passes no clock edge and leaves the gated registers untimed. The copies
# drop that condition from the arcs only, as sign-off does.
proc signoff_library {lib} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set copy $::env(ECO_LIB_DIR)/[file tail [string map {.gz ""} $lib]]
  if {![file exists $copy]} {
    error "no run-time copy $copy of the kit's sequential library"
  }
  return $copy
}

proc corner_libraries {corner} {
  set variable [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]
  return [lmap lib $::env($variable) {signoff_library $lib}]
}

# One mode's sign-off constraints, read on the routed database, so that the
# port budgets count from the same reference registers as in sign-off.
proc read_mode_constraints {level mode} {
  set ::clock_tree_built 1
  read_sdc constraints/$level/$mode.sdc
}

# Worst setup and hold slack and the worst slew against its limit, in ps
proc signoff_view_figures {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew_slack [sta::max_slew_check_slack]
  set slew_limit [sta::max_slew_check_limit]
  return [list setup $setup hold $hold slew [expr {$slew_limit - $slew_slack}] slew_limit $slew_limit]
}
