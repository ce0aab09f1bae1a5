# ----------------------------------------------------------------------------
# eco.tcl  Threshold swaps on the routed partition
# ----------------------------------------------------------------------------
# The last setup misses after routing are mended by swapping the cells of
# the worst path to the next faster threshold flavor, one cell at a time.
# The flavors share footprint and pins, so the routing stays as it is and
# only the GDS is written anew. The resizer's own swap move crashes on a
# routed database read without its global route, so the swaps are made
# here. They are judged on the routed parasitics and the functional mode's
# sign-off constraints, and every mode is timed afterwards one corner at a
# time, as sign-off times it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIBRARY)/signoff_view.tcl
define_corners slow fast
foreach lib [corner_libraries SS] {
  read_liberty -corner slow $lib
}
foreach lib [corner_libraries FF] {
  read_liberty -corner fast $lib
}
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
read_spef $source_dir/6_final.spef
read_mode_constraints sic_chain func

# Memory inputs
# As in the flow's constraints, the swaps see 40 ps more setup uncertainty
# at the memories' clock pins, so that the memory paths keep the
# specification's 40 ps on flat timing.
set_clock_uncertainty -setup 65 [get_pins {u_history.u_ram/clk u_taps.u_ram/clk}]

# The swaps go on until the worst path keeps 15 ps, so that sign-off's
# setup slack is not left at a few ps.
set margin      15.0
set hold_floor  2.0
set swap_limit  400
set faster      {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

set before      [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_limit  [expr {min($hold_before, $hold_floor)}]

proc faster_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match SDF* $name]} {
    return ""
  }
  foreach {from to} $::faster {
    if {[string match *$from $name]} {
      set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      return [expr {$twin eq "NULL" ? "" : $twin}]
    }
  }
  return ""
}

# Swaps
# One cell at a time, so that the worst path is found again after each
# swap. A faster cell also shortens the short paths through it, so a swap
# that takes hold under its limit is undone and the cell is left alone.
set swapped {}
set tried   {}
while {[set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]] < $margin} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set moved 0
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [$inst isBlock] || [$inst getName] in $tried} continue
    set twin [faster_twin $inst]
    if {$twin eq ""} continue
    set master [$inst getMaster]
    if {[$twin getWidth] != [$master getWidth]} {
      error "[$master getName] and [$twin getName] differ in width"
    }
    lappend tried [$inst getName]
    $inst swapMaster $twin
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_limit} {
      $inst swapMaster $master
      continue
    }
    lappend swapped [$inst getName]
    set moved 1
    break
  }
  if {!$moved} {
    puts [format "ECO: no cell left to swap on the worst path, %.2f ps" $slack]
    break
  }
  if {[llength $swapped] > $swap_limit} {
    error "more than $swap_limit swaps without reaching $margin ps"
  }
}

set after      [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: %d cells swapped, setup %.2f to %.2f ps, hold %.2f to %.2f ps" \
  [llength $swapped] $before $after $hold_before $hold_after]
if {$hold_after < $hold_limit} {
  error "the swaps broke hold"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
