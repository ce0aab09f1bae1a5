# ----------------------------------------------------------------------------
# scan_shift_break.tcl  Copy of a netlist with broken scan flops
# ----------------------------------------------------------------------------
# tclsh scripts/scan_shift_break.tcl LISTING LEVEL INPUT OUTPUT FAULT...
# Each fault is "chain position pin net": the pin of the flop at that
# position of the level's chain is connected to the net, or left open when
# no net is given.

set faults [lassign $argv listing_file level input output]

set channel [open $listing_file]
set flops {}
foreach line [split [read $channel] \n] {
  if {[llength $line] == 4} {
    lassign $line flop_level chain position inst
    dict set flops "$flop_level $chain $position" $inst
  }
}
close $channel

set channel [open $input]
set text [read $channel]
close $channel

foreach fault $faults {
  lassign $fault chain position pin net
  if {![dict exists $flops "$level $chain $position"]} {
    puts "Break: $level chain $chain has no flop at position $position"
    exit 1
  }
  set inst [dict get $flops "$level $chain $position"]
  regsub -all {[][{}()*+?.\\^$|]} $inst {\\&} pattern
  if {![regexp -indices "\\n\\s*\\w+\\s+$pattern\\s*\\(" $text found]} {
    puts "Break: no instance $inst in $input"
    exit 1
  }
  set start [lindex $found 1]
  set end   [string first ";" $text $start]
  set statement [string range $text $start $end]
  regsub -all {[\\&]} ".$pin\($net\)" {\\&} connection
  if {[regsub "\\.$pin\\(\[^()\]*\\)" $statement $connection statement] != 1} {
    puts "Break: $inst has no pin $pin"
    exit 1
  }
  set text [string replace $text $start $end $statement]
  puts "Break: $level chain $chain flop $position $inst pin $pin now on '$net'"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
