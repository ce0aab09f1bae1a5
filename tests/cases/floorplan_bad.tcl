# ----------------------------------------------------------------------------
# floorplan_bad.tcl  Builds a partition that misses every floorplan target
# ----------------------------------------------------------------------------
# openroad -exit -no_init tests/cases/floorplan_bad.tcl, from the repository
# root with PLATFORM_DIR and ODB (the database to write) set. The memory
# sits low at the left with its pins facing the core's left edge instead of
# its middle, a flop sits in its halo, the core is over 54% full, one pin is
# on the wrong edge and the others are unplaced, and a single chain of 1,601
# flops stands for four. The flow settings in floorplan_bad.mk route up to
# M7.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog tests/cases/tiny_block.v
link_design tiny_block
initialize_floorplan -die_area {0 0 50 46} -core_area {1.08 1.08 48.924 44.82} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set memory [$block findInst memory]
$memory setOrient R0
$memory setLocation 2080 2080
$memory setPlacementStatus FIRM

# One chain of 1,601 scan flops
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set width  [$master getWidth]
set net    [odb::dbNet_create $block chain_head]
odb::dbBTerm_create $net {scan_in[0]}
for {set index 0} {$index < 1601} {incr index} {
  set flop [odb::dbInst_create $block $master flop_$index]
  [$flop findITerm SI] connect $net
  set net [odb::dbNet_create $block chain_$index]
  [$flop findITerm QN] connect $net
  set column [expr {$index % 20}]
  set row    [expr {$index / 20}]
  $flop setLocation [expr {22000 + $column * $width}] [expr {1080 + $row * 270}]
  $flop setPlacementStatus PLACED
}
odb::dbBTerm_create $net {scan_out[0]}

# A flop inside the memory's halo
[$block findInst flop_0] setLocation 19500 10000

# A scan pin on the left edge
set pin [odb::dbBPin_create [$block findBTerm {scan_in[0]}]]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] 0 20000 96 20024
$pin setPlacementStatus PLACED

write_db $::env(ODB)
