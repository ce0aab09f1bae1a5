# ----------------------------------------------------------------------------
# floorplan.tcl  Partitions, spine band, channel and pins of melfi_sic
# ----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/setup.tcl

check_constraints $::sdc_file
check_timing_coverage $::asynchronous_inputs

# Spine band between the rows, plain channel between the columns, and the
# keep-out that cuts the rows around each partition (um)
set spine_height   $::env(SPINE_UM)
set channel_width  $::env(CHANNEL_UM)
set partition_halo $::env(MACRO_ROWS_HALO_X)

# Core and partition outline
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster $::partition_master]
set width  [um [$master getWidth]]
set height [um [$master getHeight]]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
puts [format "Partition outline %.3f x %.3f um" $width $height]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# place_macro puts each copy, mirrored or not, with its pins on the tracks.
set column_x [dict create west $core_left  east [expr {$core_left + $width + $channel_width}]]
set row_y    [dict create south $core_bottom north [expr {$core_bottom + $height + $spine_height}]]
foreach {name column row orientation} $::partitions {
  set inst [find_partition $::partition_master $name]
  place_macro -macro_name $name -orientation $orientation \
    -location [list [dict get $column_x $column] [dict get $row_y $row]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  puts [format "Partition %s %s at (%.3f, %.3f)" $name $orientation [um [$box xMin]] [um [$box yMin]]]
}

# Spine band and channel as placed
set spine_bottom   [expr {max([lindex [dict get $boxes u_chain1] 3], [lindex [dict get $boxes u_chain3] 3])}]
set spine_top      [expr {min([lindex [dict get $boxes u_chain0] 1], [lindex [dict get $boxes u_chain2] 1])}]
set channel_left   [expr {max([lindex [dict get $boxes u_chain0] 2], [lindex [dict get $boxes u_chain1] 2])}]
set channel_right  [expr {min([lindex [dict get $boxes u_chain2] 0], [lindex [dict get $boxes u_chain3] 0])}]
puts [format "Spine band %.3f um high, from %.3f to %.3f" [expr {$spine_top - $spine_bottom}] $spine_bottom $spine_top]
puts [format "Channel %.3f um wide, from %.3f to %.3f" [expr {$channel_right - $channel_left}] $channel_left $channel_right]

check_macro_legality [expr {min($channel_width, $spine_height) - 0.5}]

# ----------------------------------------------------------------------------
# Rows and channel
# ----------------------------------------------------------------------------
# Cells go in the spine band alone. The channel carries the ring and scan
# wires only, so rows outside the band are removed and the channel is
# blocked for global placement.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] <= $spine_bottom || [um [$box yMin]] >= $spine_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Rows: $removed outside the spine band removed, [llength [$block getRows]] kept"
block_placement channel_north $channel_left $spine_top $channel_right $core_top
block_placement channel_south $channel_left $core_bottom $channel_right $spine_bottom

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# West and east pins stay within the spine band, north and south pins within
# the channel, both clear of the partitions' keep-out.
set spans [dict create \
  west  [list [expr {$spine_bottom + $partition_halo}] [expr {$spine_top - $partition_halo}]] \
  east  [list [expr {$spine_bottom + $partition_halo}] [expr {$spine_top - $partition_halo}]] \
  north [list [expr {$channel_left + $partition_halo}] [expr {$channel_right - $partition_halo}]] \
  south [list [expr {$channel_left + $partition_halo}] [expr {$channel_right - $partition_halo}]]]

set planned {}
foreach {edge layers patterns} $::pin_plan {
  set names [expand_ports $patterns]
  lappend planned {*}$names
  place_edge_pins $edge $layers {*}[dict get $spans $edge] $names
}

set unplanned [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $planned} continue
  $bterm getName
}]
if {[llength $unplanned]} {
  error "ports outside the pin plan: $unplanned"
}
