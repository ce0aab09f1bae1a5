# ----------------------------------------------------------------------------
# slvt_share.tcl  Share of SLVT cells in a level or block
# ----------------------------------------------------------------------------
# Environment: ODB (database to read), LIMIT (largest share in percent), and
# PARTITION_ODB for the whole block (the top in ODB, the routed partition
# counted once for each of the top's instances of it).

read_db $::env(ODB)
set limit $::env(LIMIT)

# Standard cells count as in sign-off's placed cells, tie cells included.
# Fillers and decaps (both of class CORE SPACER in the kit), taps and the
# memories do not.
proc count_cells {block} {
    set cells 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        if {![$inst isPlaced]} {
            puts "SLVT FAIL [$inst getName] in [$block getName] is not placed"
            exit 1
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$cells == 0} {
        puts "SLVT FAIL no standard cells in [$block getName]"
        exit 1
    }
    return [list $cells $slvt]
}

proc print_cells {label cells slvt} {
    puts [format "CELLS %-22s %8d placed  %7d SLVT  %5.1f%%" $label $cells $slvt [expr {100.0 * $slvt / $cells}]]
}

set level [ord::get_db_block]
lassign [count_cells $level] counted slvt

# Partition copies
if {[info exists ::env(PARTITION_ODB)]} {
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $::env(PARTITION_ODB)
    set partition [[$partition_db getChip] getBlock]
    set name [$partition getName]

    set copies 0
    foreach inst [$level getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            incr copies
        }
    }
    if {$copies == 0} {
        puts "SLVT FAIL [$level getName] has no instance of $name"
        exit 1
    }

    lassign [count_cells $partition] partition_cells partition_slvt
    print_cells $name $partition_cells $partition_slvt
    print_cells "$name x $copies" [expr {$copies * $partition_cells}] [expr {$copies * $partition_slvt}]
    print_cells "[$level getName] own" $counted $slvt

    incr counted [expr {$copies * $partition_cells}]
    incr slvt    [expr {$copies * $partition_slvt}]
    print_cells block $counted $slvt
} else {
    print_cells [$level getName] $counted $slvt
}

set share [expr {100.0 * $slvt / $counted}]
if {$share > $limit} {
    puts [format "SLVT FAIL %.1f%% of %d cells (limit %s%%)" $share $counted $limit]
    exit 1
}
puts [format "SLVT PASS %.1f%% of %d cells (limit %s%%)" $share $counted $limit]
exit 0
