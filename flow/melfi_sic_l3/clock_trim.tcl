# ----------------------------------------------------------------------------
# clock_trim.tcl  Delay chain of the routed top, set on its parasitics
# ----------------------------------------------------------------------------
# The trunk's long runs route on M4 in one pass and higher in another, which
# moved the partition pins by 20 ps either way from the tree stage's
# estimate. On the routed parasitics, delay buffers go in or come out at the
# head of the register tree's delay chain, where every net is short, until
# the column registers stand nearest the copies' mean flop arrival at SS.
# A buffer moves them about 24 ps at SS and 14 ps at FF, and the routed
# column registers stand about 16 ps further ahead at FF than at SS, so
# this puts them near the middle of the window that the partition budgets
# leave them at FF, the narrower one (Melfi-SIC Specification, section
# 13.10). Aimed 10 ps further ahead, they stood 27 ps ahead at SS and 34
# ps ahead at FF, 2 ps inside that window.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIBRARY)/signoff_view.tcl

set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
file mkdir [file dirname $output]

foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_db $input
read_spef $::env(ECO_SPEF)
read_mode_constraints melfi_sic_l3 func
set_propagated_clock [all_clocks]

set file [open $::env(PARTITION_VIEWS)/sic_chain_l3_insertion.txt]
set text [read $file]
close $file
if {![regexp {mean_flop_insertion_ps SS ([0-9.]+)} $text -> insertion]} {
  error "no mean flop insertion at SS for the clock step"
}
set pins    [get_pins {u_chain0/clk u_chain1/clk u_chain2/clk u_chain3/clk}]
set flops   [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / 4.0 + $insertion}]
set columns {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match u_column_* [get_full_name $pin]]} {
    lappend columns [get_property $pin arrival_max_rise]
  }
}
set column [expr {[tcl::mathop::+ {*}$columns] / double([llength $columns])}]
set step [expr {[get_property [get_pins clk_delay_1/A] arrival_max_rise] - [get_property [get_pins clk_delay_0/A] arrival_max_rise]}]
set count [expr {int(round(($flops - $column) / $step))}]
puts [format "ECO clock: column registers %.1f ps, copies' flops %.1f ps, %.1f ps a delay buffer, %+d buffers" \
  $column $flops $step $count]
if {abs($count) > 5} {
  error "the clock step would move the column registers by $count delay buffers"
}

set block  [ord::get_db_block]
set master [[$block findInst clk_delay_0] getMaster]
set head   [[$block findInst clk_delay_0] findITerm A]
set clk    [$head getNet]
lassign [[$block findInst clk_delay_0] getLocation] x y
for {set index 0} {$index < $count} {incr index} {
  set inst   [odb::dbInst_create $block $master clk_trim_$index]
  set trim_net [odb::dbNet_create $block clk_trim_${index}_net]
  $trim_net setSigType CLOCK
  $head disconnect
  [$inst findITerm A] connect $clk
  [$inst findITerm Y] connect $trim_net
  $head connect $trim_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set head [$inst findITerm A]
}
for {set index 0} {$index > $count} {incr index -1} {
  set first [$head getInst]
  set net   [[$first findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  odb::dbInst_destroy $first
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $clk
  }
  odb::dbNet_destroy $net
  set head [lindex $loads 0]
}

# Only the new buffers move in legalization. The clock input's net and
# the new nets lose their wires for the route step.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clk_trim_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net [$block getNets] {
  if {($net eq $clk || [string match clk_trim_* [$net getName]]) && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $output
