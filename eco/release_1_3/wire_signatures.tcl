# ----------------------------------------------------------------------------
# wire_signatures.tcl  One line of wiring digest per net
# ----------------------------------------------------------------------------
# Each net's line holds its signal type and an MD5 digest of its wire and
# special wire shapes, in the order the database keeps them, so that two
# databases can be compared net by net.

package require md5
source eco/release_1_3/wire_shapes.tcl

read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set file  [open $::env(SIGNATURES) w]
set count 0
foreach net [$block getNets] {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach item [wire_shapes $wire] {
      lassign $item kind object
      lappend shapes [join [list $kind [$object getName] {*}[lrange $item 2 end]]]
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
