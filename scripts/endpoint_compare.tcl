# ----------------------------------------------------------------------------
# endpoint_compare.tcl  Endpoints that lost slack between two releases
# ----------------------------------------------------------------------------
# tclsh scripts/endpoint_compare.tcl BEFORE AFTER LIMIT_PS reads two
# endpoint lists of report_checks -format end and prints every endpoint
# whose slack fell by more than LIMIT_PS, and the endpoints that only one
# list holds. Exits 1 on a list that it cannot read.

lassign $argv before_file after_file limit

proc endpoints {file} {
  set handle [open $file]
  set slacks {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)(?: \(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
  }
  close $handle
  if {[dict size $slacks] == 0} {
    puts "COMPARE FAIL: no endpoint read from $file"
    exit 1
  }
  return $slacks
}

set before [endpoints $before_file]
set after  [endpoints $after_file]
set lost {}
set only_before {}
set only_after  {}
dict for {pin slack} $after {
  if {![dict exists $before $pin]} {
    lappend only_after $pin
    continue
  }
  set change [expr {$slack - [dict get $before $pin]}]
  if {$change < -$limit} {
    lappend lost [list $pin [dict get $before $pin] $slack $change]
  }
}
foreach pin [dict keys $before] {
  if {![dict exists $after $pin]} {
    lappend only_before $pin
  }
}
puts [format "%d endpoints before, %d after, %d only before, %d only after, %d lost more than %s ps" \
  [dict size $before] [dict size $after] [llength $only_before] [llength $only_after] [llength $lost] $limit]
foreach entry [lsort -real -index 3 $lost] {
  lassign $entry pin old new change
  puts [format "  lost %7.2f ps  %9.2f -> %9.2f  %s" [expr {-$change}] $old $new $pin]
}
foreach pin [lrange $only_after 0 9] {
  puts "  new endpoint $pin [dict get $after $pin]"
}
foreach pin [lrange $only_before 0 9] {
  puts "  gone endpoint $pin [dict get $before $pin]"
}
