# ----------------------------------------------------------------------------
# sic_chain_spares.tcl  Spare clusters added to the routed partition
# ----------------------------------------------------------------------------
# Release 1.2 adds seven spare clusters to release 1.1's signed-off
# partition, in free sites, without moving or removing a start cell. The
# edit step adds and places them, the route step routes their tie nets.

source $::env(SCRIPTS_DIR)/util.tcl
source eco/release_1_2/spares.tcl

set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
file mkdir [file dirname $output]

# ----------------------------------------------------------------------------
# Route step
# ----------------------------------------------------------------------------
if {$::env(ECO_STEP) eq "route"} {
  read_db $input
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $output
  exit
}

# ----------------------------------------------------------------------------
# Edit step
# ----------------------------------------------------------------------------
read_db $input
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
puts "ECO: [llength [$block getInsts]] instances in the start database"

# Cluster points in um: two in the band between the memories, three across
# the middle and two near the port edge (Melfi-SIC Specification, section 11.1)
set clusters {
  top0     40.0 100.0
  top1     82.0 100.0
  middle0  15.0  50.0
  middle1  61.0  55.0
  middle2 107.0  50.0
  bottom0  30.0  12.0
  bottom1  92.0  12.0
}

set added  {}
set points {}
foreach {name x y} $clusters {
  set point [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  lappend points $point
  lappend added {*}[add_spare_cluster $name {*}$point]
}
global_connect

set removed [free_sites $points 2]
puts "ECO: $removed fill cells taken out around the cluster points"
legalize_new $added
filler_placement $::env(FILL_CELLS)
check_placement

foreach inst $added {
  $inst setDoNotTouch 1
}
cell_list $added
puts "ECO: [llength $added] spare cells added"
write_db $output
