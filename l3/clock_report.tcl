# ----------------------------------------------------------------------------
# clock_report.tcl  Clock arrival at partition pins and port registers
# ----------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/signoff_view.tcl

set corner $::env(ECO_CORNER)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
read_mode_constraints $::env(DESIGN_NAME) func

# Partition clock pins, and the latest arrival inside each copy, which the
# view's insertion delay adds
set file [open $::env(CLOCK_REPORT) a]
set arrivals {}
foreach chain {u_chain0 u_chain1 u_chain2 u_chain3} {
  set arrival [get_property [get_pins $chain/clk] arrival_max_rise]
  lappend arrivals $arrival
  puts $file [format "%-2s %-24s %8.2f ps" $corner "$chain/clk" $arrival]
}
puts $file [format "%-2s %-24s %8.2f ps" $corner "partition pin skew" \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# Column registers against each copy's mean flop arrival: the pin's
# arrival and the partition's mean insertion at this corner, from which the
# partition budgets count
set insertion_file $::env(PARTITION_VIEWS)/sic_chain_l3_insertion.txt
set text [read [set channel [open $insertion_file]]][close $channel]
if {![regexp "mean_flop_insertion_ps $corner (\\S+)" $text -> insertion]} {
  close $file
  error "no mean flop insertion at $corner in $insertion_file"
}
set flops {}
foreach chain {u_chain0 u_chain1 u_chain2 u_chain3} arrival $arrivals {
  lappend flops [expr {$arrival + $insertion}]
  puts $file [format "%-2s %-24s %8.2f ps" $corner "$chain flops (mean)" [lindex $flops end]]
}
set flop_mean [expr {[tcl::mathop::+ {*}$flops] / 4.0}]
foreach column {u_column_near u_column_far} {
  set values {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match $column/* [get_full_name $pin]]} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $values]} {
    close $file
    error "no $column register found"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts $file [format "%-2s %-24s %8.2f to %8.2f ps, mean %8.2f ps, %+.2f ps from the copies' flops, %d flops" \
    $corner "$column registers" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    $mean [expr {$mean - $flop_mean}] [llength $values]]
}

# Port registers: the west input registers and the east output registers
foreach {name pattern} {west u_spine_west.* east u_spine_east.*} {
  set values {}
  foreach cell [get_cells $pattern] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $clock_pin]} continue
    lappend values [get_property $clock_pin arrival_max_rise]
  }
  if {![llength $values]} {
    error "no $name port register found"
  }
  puts $file [format "%-2s %-24s %8.2f to %8.2f ps, %d flops" $corner "$name port registers" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
close $file
