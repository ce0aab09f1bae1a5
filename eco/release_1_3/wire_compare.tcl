# ----------------------------------------------------------------------------
# wire_compare.tcl  Nets whose wiring differs between two databases
# ----------------------------------------------------------------------------
# tclsh wire_compare.tcl START FINAL lists every net whose wires changed,
# appeared or went, with its signal type, and fails on an empty or
# unreadable list.

lassign $argv start_file final_file

proc signatures {name} {
  set lines [split [string trim [read [open $name]]] \n]
  if {[llength $lines] == 0 || [lindex $lines 0] eq ""} {
    puts "WIRES FAIL: no net in $name"
    exit 1
  }
  set table {}
  foreach line $lines {
    if {[llength $line] != 4} {
      puts "WIRES FAIL: unread line in $name: $line"
      exit 1
    }
    lassign $line net type count digest
    dict set table $net [list $type $count $digest]
  }
  return $table
}

set start [signatures $start_file]
set final [signatures $final_file]
set changed {}
foreach net [lsort -unique [concat [dict keys $start] [dict keys $final]]] {
  if {![dict exists $start $net]} {
    lappend changed [list $net [lindex [dict get $final $net] 0] new]
  } elseif {![dict exists $final $net]} {
    lappend changed [list $net [lindex [dict get $start $net] 0] gone]
  } elseif {[dict get $start $net] ne [dict get $final $net]} {
    lassign [dict get $start $net] type before
    lappend changed [list $net $type "[lindex [dict get $final $net] 1] shapes, [set before] before"]
  }
}
puts [format "%-36s %-8s %s" net type change]
foreach item $changed {
  puts [format "%-36s %-8s %s" {*}$item]
}
set clocks [lsearch -all -inline -index 1 $changed CLOCK]
puts "WIRES [llength $changed] of [dict size $final] nets changed, [llength $clocks] clock nets among them"
