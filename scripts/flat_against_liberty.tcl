# ----------------------------------------------------------------------------
# flat_against_liberty.tcl  Boundary slack, flat against the top's sign-off
# ----------------------------------------------------------------------------
# Pairs every partition pin's worst boundary slack on flat timing with the
# slack that the top's sign-off gives the same pin through the partition's
# Liberty view, and lists the differences (flat less Liberty).

set flat_dir    $::env(FLAT_DIR)
set signoff_dir $::env(SIGNOFF_DIR)
set sessions    $::env(SESSIONS)
set report_file $::env(REPORT)
set failures    {}

source [file join [file dirname [info script]] text_file.tcl]

# Keeps the least slack of a pin
proc keep {variable key slack} {
  upvar $variable table
  if {![dict exists $table $key] || $slack < [dict get $table $key]} {
    dict set table $key $slack
  }
}

set report [open $report_file w]
puts $report "Boundary slack of the partition pins: flat timing against the top's"
puts $report "sign-off on the partition's Liberty view (ps, flat less Liberty)"
puts $report ""
puts $report [format "  %-8s %-5s %-4s %6s %8s %8s %8s  %-26s %8s %8s" \
  session side dir pins mean least most "pin of most" flat liberty]

set rows {}
foreach session $sessions {
  lassign [split $session _] mode corner
  set flat [read_text $flat_dir/$session.txt]
  set tsv  [read_text $signoff_dir/$mode/$corner/sta.tsv]

  foreach side {setup hold} {
    set flat_slack {}
    set key [expr {$side eq "setup" ? "boundary" : "boundary_hold"}]
    foreach line [split $flat \n] {
      if {[lindex $line 0] ne $key} {
        continue
      }
      if {$side eq "setup"} {
        lassign $line -> direction copy pin edge_time clock_at arrival period slack far start end
      } else {
        lassign $line -> direction copy pin arrival slack far start end
      }
      if {$far eq "register"} {
        keep flat_slack [list $direction $pin] $slack
      }
    }

    # The top's sign-off lists each endpoint's worst slack with its
    # startpoint, in ns.
    set liberty_slack {}
    set min_max [expr {$side eq "setup" ? "max" : "min"}]
    foreach line [split $tsv \n] {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $min_max} {
        continue
      }
      lassign $fields -> - check - slack end start
      if {![string match *$side $check] || [string match output* $check]} {
        continue
      }
      if {[regexp {^u_chain[0-3]/[^/]+$} $end]} {
        keep liberty_slack [list in $end] [expr {1000.0 * $slack}]
      } elseif {[regexp {^u_chain[0-3]/[^/]+$} $start]} {
        keep liberty_slack [list out $start] [expr {1000.0 * $slack}]
      }
    }

    foreach direction {in out} {
      set differences {}
      dict for {key slack} $flat_slack {
        if {[lindex $key 0] ne $direction || ![dict exists $liberty_slack $key]} {
          continue
        }
        lappend differences [list [expr {$slack - [dict get $liberty_slack $key]}] [lindex $key 1] \
          $slack [dict get $liberty_slack $key]]
      }
      if {![llength $differences]} {
        lappend failures "$session $side $direction: no pin found in both"
        continue
      }
      set sorted [lsort -real -index 0 $differences]
      set sum 0.0
      foreach difference $differences {
        set sum [expr {$sum + [lindex $difference 0]}]
      }
      set least [lindex $sorted 0]
      set most  [lindex $sorted end]
      if {abs([lindex $least 0]) > abs([lindex $most 0])} {
        set most $least
      }
      puts $report [format "  %-8s %-5s %-4s %6d %8.1f %8.1f %8.1f  %-26s %8.1f %8.1f" \
        $session $side $direction [llength $differences] [expr {$sum / [llength $differences]}] \
        [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $most 1] [lindex $most 2] [lindex $most 3]]
    }
  }
}
puts $report ""
foreach message $failures {
  puts $report "FAIL $message"
}
close $report
puts -nonewline [read_text $report_file]
exit [expr {[llength $failures] ? 1 : 0}]
