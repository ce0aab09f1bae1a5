# ----------------------------------------------------------------------------
# clock_repair.tcl  Partition clock trunk and repair after the tree
# ----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/setup.tcl

set block    [ord::get_db_block]
set clk_net  [[$block findBTerm clk] getNet]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# A placed clock buffer on net input, driving a new net of the given name.
proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------
# clk enters at the west end of the spine, where a root buffer drives the
# trunk. The trunk splits into two equal branches, one to each pair, and
# each branch buffer sits midway between its pair's north and south clock
# pins. The trunk buffer sits midway between the two branch buffers, which
# the die's middle is not: there the east pair's pins were clocked 19 ps
# after the west pair's once routed.
set clk_pin   [[$block findBTerm clk] getBBox]
set spine_y   [um [expr {([$clk_pin yMin] + [$clk_pin yMax]) / 2}]]
set pair_x    [dict create]
foreach {name side row orientation} $::partitions {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  dict lappend pair_x $side [um $x]
}
puts "Clock: partition pins at x [dict get $pair_x west] (west) and [dict get $pair_x east] (east)"

foreach side {west east} {
  set xs [dict get $pair_x $side]
  set branch_x($side) [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
}
set head_x  [expr {[um [[$block getCoreArea] xMin]] + 2.0}]
set trunk_x [expr {($branch_x(west) + $branch_x(east)) / 2}]
set root    [clock_buffer $trunk_master clk_root $clk_net $head_x $spine_y]
set trunk   [clock_buffer $trunk_master clk_trunk $root $trunk_x $spine_y]
foreach side {west east} {
  set branch($side) [clock_buffer $trunk_master clk_branch_$side $trunk $branch_x($side) $spine_y]
}
foreach {name side row orientation} $::partitions {
  [[$block findInst $name] findITerm clk] connect $branch($side)
}

# ----------------------------------------------------------------------------
# Column register delay
# ----------------------------------------------------------------------------
# The column registers exchange the partitions' ports, and the partition
# budgets count from each copy's mean flop arrival: the pin's arrival plus
# the partition's mean insertion, which its views step writes beside the
# views. Buffers go in one at a time at the head of the register tree until
# the column registers' mean arrival at SS comes within a lead of that.
# Both sides are measured again after each buffer, because each one takes
# the tree's head loads off the clock input and so also speeds up the
# trunk.
#
# Input hold bounds how early the column registers may be clocked, and
# output hold how late. A routed pass with them 18 ps behind the copies'
# flops at SS kept 85 ps of input hold there and missed output hold by
# 12.9 ps, which leaves them a window from about 67 ps ahead to 5 ps
# behind at SS, and 36 ps ahead to 1 ps behind at FF. A lead of 40 ps at
# SS on these estimates routes near its middle.
set lead 40.0
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set insertion_file $::env(PARTITION_VIEWS)/$::partition_master\_insertion.txt
set text [read [set channel [open $insertion_file]]][close $channel]
if {![regexp {mean_flop_insertion_ps SS ([0-9.]+)} $text -> ::insertion]} {
  error "no mean flop insertion in $insertion_file"
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}
proc partition_flops {} {
  set arrivals [lmap {name side row orientation} $::partitions {pin_arrival $name/clk}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) + $::insertion}]
}
proc column_registers {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match u_column_* [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "no column register"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

set head_loads [lmap iterm [$clk_net getITerms] {
  if {[[$iterm getInst] getName] eq "clk_root"} continue
  set iterm
}]
set delays 0
set tree_input $clk_net
set gap [expr {[partition_flops] - $lead - [column_registers]}]
while {$gap > 0} {
  if {$delays == 20} {
    error "the column registers stay [format %.1f $gap] ps short of the partitions' flops after 20 delay buffers"
  }
  set tree_input [clock_buffer $delay_master clk_delay_$delays $tree_input $head_x $spine_y]
  foreach iterm $head_loads {
    $iterm disconnect
    $iterm connect $tree_input
  }
  incr delays
  estimate_parasitics -placement
  set gap [expr {[partition_flops] - $lead - [column_registers]}]
}
puts [format "Clock: partitions' flops at %.1f ps (mean insertion %.1f ps), column registers at %.1f ps after %d delay buffers, lead %.1f ps" \
  [partition_flops] $::insertion [column_registers] $delays $lead]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival, which exists only
# now. The flow has dropped SDC_FILE by this step.
set ::clock_tree_built 1
source $::sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The sample ports' hold, counted from the spine registers' mean arrival,
# takes a few buffers on each of about 600 inputs, more than the stock
# limit of a fifth of the top's instances.
repair_timing_helper -max_buffer_percent 60

# ----------------------------------------------------------------------------
# Test mode net
# ----------------------------------------------------------------------------
# The flow holds test_mode low, so no design repair has seen its long net
# from the south edge to the ring clock mux and the partitions. One more
# repair with the case analysis lifted buffers it.
unset_case_analysis [get_ports test_mode]
repair_design_helper

# ----------------------------------------------------------------------------
# Shift hold
# ----------------------------------------------------------------------------
# In test_mode the ring-domain flops run on clk through the clock mux, about
# 50 ps ahead of the spine registers. Their paths into clk flops are ring
# crossings without a hold check in the functional view, so they get their
# hold repair here, with test_mode high.
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
repair_timing_helper -hold -max_buffer_percent 60
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

# Results
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
