# ----------------------------------------------------------------------------
# wire_signatures.tcl  One line of wiring digest per net
# ----------------------------------------------------------------------------
# Each net's line holds its signal type and an MD5 digest of its wire and
# special wire shapes, in the order the database keeps them, so that two
# databases can be compared net by net.

package require md5

read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set path_itr [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set step     [odb::dbWirePathShape]
set file     [open $::env(SIGNATURES) w]
set count    0
foreach net [$block getNets] {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes "via [$via getName] [$shape getViaXY]"
        } else {
          lappend shapes "wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
      lappend shapes "special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  puts $file "[$net getName] [$net getSigType] [llength $shapes] [md5::md5 -hex [join $shapes \n]]"
  incr count
}
close $file
puts "SIGNATURES $count nets of [file tail $::env(ECO_ODB)]"
