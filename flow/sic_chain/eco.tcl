# ----------------------------------------------------------------------------
# eco.tcl  Threshold swaps on the routed partition
# ----------------------------------------------------------------------------
# The last setup misses after routing are mended by swapping the cells of
# the worst path to the next faster threshold flavor, one path at a time.
# The flavors share footprint and pins, so the routing stays as it is and
# only the GDS is written anew. The resizer's own swap move crashes on a
# routed database read without its global route, so the swaps are made
# here.

source $::env(SCRIPTS_DIR)/util.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
read_spef $source_dir/6_final.spef
set_propagated_clock [all_clocks]

set margin      5.0
set swap_limit  400
set faster      {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

set before      [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Swaps
set swapped {}
while {[set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]] < $margin} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set moved 0
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [$inst isBlock] || [lsearch $swapped [$inst getName]] >= 0} continue
    set name [[$inst getMaster] getName]
    set twin ""
    foreach {from to} $faster {
      if {[string match *$from $name]} {
        set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
        break
      }
    }
    if {$twin eq "" || $twin eq "NULL" || [string match DFF* $name] || [string match SDF* $name]} continue
    if {[$twin getWidth] != [[$inst getMaster] getWidth]} {
      error "$name and [$twin getName] differ in width"
    }
    $inst swapMaster $twin
    lappend swapped [$inst getName]
    incr moved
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
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "the swaps broke hold"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
