# ----------------------------------------------------------------------------
# channel_widths_bad.tcl  Copy of the top with one partition moved east
# ----------------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]
set inst  [$block findInst u_chain2]
if {$inst eq "NULL"} {
  error "no u_chain2 in $::env(ODB)"
}

set shift [expr {round($::env(SHIFT_UM) * [$block getDbUnitsPerMicron])}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $shift}] $y
write_db $::env(BAD_ODB)
puts "u_chain2 moved east by $::env(SHIFT_UM) um into $::env(BAD_ODB)"
