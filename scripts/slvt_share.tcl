# ----------------------------------------------------------------------------
# slvt_share.tcl  Share of SLVT cells in a placed level
# ----------------------------------------------------------------------------
# Environment: ODB (database to read), LIMIT (largest share in percent).

read_db $::env(ODB)
set limit $::env(LIMIT)

set counted 0
set slvt    0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

if {$counted == 0} {
    puts "SLVT FAIL no standard cells in $::env(ODB)"
    exit 1
}

set share [expr {100.0 * $slvt / $counted}]
if {$share > $limit} {
    puts [format "SLVT FAIL %.1f%% of %d cells (limit %s%%)" $share $counted $limit]
    exit 1
}
puts [format "SLVT PASS %.1f%% of %d cells (limit %s%%)" $share $counted $limit]
exit 0
