# ----------------------------------------------------------------------------
# flat_timing_summary.tcl  Judges the flat timing sessions of melfi_sic
# ----------------------------------------------------------------------------
# An unparsed line or an unfinished session fails the check, like a missed
# path.

set output_dir    $::env(OUTPUT_DIR)
set sessions      $::env(SESSIONS)
set memory_margin $::env(MEMORY_MARGIN_PS)
set report_file   [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$output_dir/summary.rpt"}]
set class_file    [expr {[info exists ::env(CLASSES)] ? $::env(CLASSES) : "scripts/flat_unconstrained.tcl"}]
set partitions    {u_chain0 u_chain1 u_chain2 u_chain3}
set failures      {}

proc fail {message} {
  lappend ::failures $message
}

# ----------------------------------------------------------------------------
# Classes of unconstrained endpoints
# ----------------------------------------------------------------------------
set classes {}
proc unconstrained_class {name body} {
  set class [dict create modes {} endpoint {} startpoint {}]
  foreach {key value} $body {
    if {![dict exists $class $key]} {
      error "class $name: unknown key $key"
    }
    dict set class $key $value
  }
  dict for {key value} $class {
    if {$value eq ""} {
      error "class $name: no $key"
    }
  }
  dict set ::classes $name $class
}
if {[catch {source $class_file} message]} {
  fail "classes of unconstrained endpoints: $message"
}

# The class of one endpoint in one mode, or none
proc endpoint_class {mode endpoint starts} {
  dict for {name class} $::classes {
    if {$mode ni [dict get $class modes] || ![regexp -- [dict get $class endpoint] $endpoint]
        || ![llength $starts]} {
      continue
    }
    set matched 1
    foreach start $starts {
      if {![regexp -- [dict get $class startpoint] $start]} {
        set matched 0
        break
      }
    }
    if {$matched} {
      return $name
    }
  }
  return none
}

proc number {value} {
  string is double -strict $value
}

# ----------------------------------------------------------------------------
# Session files
# ----------------------------------------------------------------------------
set rows         {}
set inputs       {}
set references   {}
set memory_slack {}
set clock_pins   {}
set flop_clocks  {}
set class_counts {}
foreach session $sessions {
  lassign [split $session _] mode corner
  set file $output_dir/$session.txt
  if {![file readable $file]} {
    fail "$session: no result file $file"
    continue
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel

  set figures {}
  set spef_read {}
  set ended 0
  set endpoints 0
  set unclassified {}
  foreach line $lines {
    if {[regexp {^session (\S+) (\S+)$} $line -> file_mode file_corner]} {
      if {$file_mode ne $mode || $file_corner ne $corner} {
        fail "$session: file holds session $file_mode $file_corner"
      }
    } elseif {[regexp {^error (.*)$} $line -> message]} {
      fail "$session: $message"
    } elseif {[regexp {^netlist (top|partition) (\S+)$} $line -> level path]} {
      dict set inputs "$level netlist" $path
    } elseif {[regexp {^spef (\S+) warnings (\d+) file (\S+)$} $line -> level warnings path]} {
      dict set spef_read $level $warnings
      dict set inputs "$level parasitics $corner" $path
      if {$warnings} {
        fail "$session: $warnings warnings reading $path for $level"
      }
    } elseif {[regexp {^reference (\S+) (\S+)$} $line -> clock pin]} {
      lappend references [list $session $clock $pin]
    } elseif {[regexp {^constraints (\S+)$} $line -> path]} {
      dict set inputs "top constraints $mode $corner" $path
    } elseif {[regexp {^clock_pin (\S+) (\S+) (\S+)$} $line -> partition early late]} {
      dict set clock_pins $partition $session [list $early $late]
    } elseif {[regexp {^register_clock (\S+) (\d+) (\S+) (\S+)$} $line -> partition count early late]} {
      dict set flop_clocks $partition $session [list $early $late]
    } elseif {[regexp {^boundary } $line]} {
      dict incr figures boundary_paths
    } elseif {[regexp {^boundary_hold } $line]} {
      dict incr figures boundary_hold_paths
    } elseif {[regexp {^unconstrained_endpoint (\S+) from ?(.*)$} $line -> endpoint starts]} {
      incr endpoints
      set class [endpoint_class $mode $endpoint $starts]
      set before [expr {[dict exists $class_counts $class $session] ? [dict get $class_counts $class $session] : 0}]
      dict set class_counts $class $session [incr before]
      if {$class eq "none"} {
        lappend unclassified "$endpoint from [expr {$starts eq "" ? "nothing" : $starts}]"
      }
    } elseif {[regexp {^(\w+) (\S+)$} $line -> key value]} {
      dict set figures $key $value
    } elseif {[regexp {^memory (\S+) (into|out) (\S+)$} $line -> memory direction slack]} {
      dict set memory_slack $memory ${mode}_$direction $slack
    } elseif {$line eq "end"} {
      set ended 1
    } else {
      fail "$session: unparsed line '$line'"
    }
  }
  if {!$ended} {
    fail "$session: the sta session did not finish, see $output_dir/$session.log"
    continue
  }

  if {[lsearch -index 0 $references $session] < 0} {
    fail "$session: no port reference in the top's constraints"
  }

  # Parasitics read in full
  foreach level [list top {*}$partitions] {
    if {![dict exists $spef_read $level]} {
      fail "$session: no parasitics read for $level"
    }
  }
  foreach key {unannotated_drivers partially_unannotated_drivers sdc_warnings} {
    if {![dict exists $figures $key] || ![string is integer -strict [dict get $figures $key]]} {
      fail "$session: no $key figure"
    } elseif {[dict get $figures $key] != 0} {
      fail "$session: $key [dict get $figures $key]"
    }
  }

  # Slack
  set row [list $mode $corner]
  foreach side {setup hold} {
    foreach key [list ${side}_wns_ps ${side}_tns_ps ${side}_failing] {
      set value [expr {[dict exists $figures $key] ? [dict get $figures $key] : "missing"}]
      lappend row $value
      if {![number $value]} {
        fail "$session: $key is $value"
      }
    }
    set worst [dict get $figures ${side}_wns_ps]
    set failing [dict get $figures ${side}_failing]
    if {[number $worst] && $worst < 0} {
      fail "$session: $side slack $worst ps on $failing endpoints"
    }
  }
  set unconstrained [expr {[dict exists $figures unconstrained] ? [dict get $figures unconstrained] : "missing"}]
  if {![string is integer -strict $unconstrained]} {
    fail "$session: unconstrained endpoint count is $unconstrained"
  } elseif {$unconstrained != $endpoints} {
    fail "$session: $unconstrained unconstrained endpoints, $endpoints listed"
  }
  if {[llength $unclassified]} {
    fail "$session: [llength $unclassified] unconstrained endpoints in no class, as [lindex $unclassified 0]"
  }
  lappend row $unconstrained
  foreach partition $partitions {
    if {![dict exists $clock_pins $partition $session]} {
      fail "$session: no clock arrival at $partition/clk"
    }
    if {![dict exists $flop_clocks $partition $session]
        || ![number [lindex [dict get $flop_clocks $partition $session] 0]]
        || ![number [lindex [dict get $flop_clocks $partition $session] 1]]} {
      fail "$session: no mean clock arrival at the flops of $partition"
    }
  }
  foreach key {boundary_paths boundary_hold_paths} {
    if {![dict exists $figures $key]} {
      fail "$session: no $key"
    }
  }

  if {$corner eq "SS" && $mode in {func bist}} {
    if {![dict exists $figures memories] || [dict get $figures memories] != 8} {
      fail "$session: [expr {[dict exists $figures memories] ? [dict get $figures memories] : "no"}] memories found, not 8"
    }
  }
  lappend rows $row
}

# Memory paths
set memory_rows {}
foreach memory [lsort [dict keys $memory_slack]] {
  set row [list $memory]
  foreach column {func_into func_out bist_into bist_out} {
    set slack [expr {[dict exists $memory_slack $memory $column] ? [dict get $memory_slack $memory $column] : "missing"}]
    lappend row $slack
    if {![number $slack]} {
      fail "$memory: $column path is $slack"
    } elseif {$slack < $memory_margin} {
      fail "$memory: $column slack $slack ps, under $memory_margin ps"
    }
  }
  lappend memory_rows $row
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $report_file w]
puts $report "Flat timing of melfi_sic with u_chain0 to u_chain3 linked in"
puts $report ""
puts $report "Inputs"
dict for {name path} $inputs {
  puts $report [format "  %-24s %s" $name $path]
}
puts $report ""
puts $report "Port references, from the top alone as in its sign-off"
puts $report [format "  %-8s %-9s %s" session clock pin]
foreach row $references {
  puts $report [format "  %-8s %-9s %s" {*}$row]
}
puts $report ""
puts $report "Slack by mode and corner (ps), OCV 5% and 10% on the memories"
puts $report [format "  %-5s %-6s %12s %14s %8s %12s %14s %8s %14s" \
  mode corner setup_wns setup_tns failing hold_wns hold_tns failing unconstrained]
foreach row $rows {
  puts $report [format "  %-5s %-6s %12s %14s %8s %12s %14s %8s %14s" {*}$row]
}
puts $report ""
puts $report "Unconstrained endpoints by class"
puts $report [format "  %-16s %s" class [join [lmap session $sessions {format %8s $session}] " "]]
foreach class [lsort [dict keys $class_counts]] {
  set counts [lmap session $sessions {
    format %8s [expr {[dict exists $class_counts $class $session] ? [dict get $class_counts $class $session] : 0}]
  }]
  puts $report [format "  %-16s %s" $class [join $counts " "]]
}
puts $report ""
puts $report "Clock arrival at the partitions' clk pins, early and late (ps)"
puts $report [format "  %-8s %s" session [join [lmap partition $partitions {format %15s $partition}] " "]]
foreach session $sessions {
  set cells [lmap partition $partitions {
    format %15s [expr {[dict exists $clock_pins $partition $session] ? [join [dict get $clock_pins $partition $session] " "] : "missing"}]
  }]
  puts $report [format "  %-8s %s" $session [join $cells " "]]
}
puts $report ""
puts $report "Mean clock arrival at the partitions' flops, early and late (ps)"
puts $report [format "  %-8s %s" session [join [lmap partition $partitions {format %15s $partition}] " "]]
foreach session $sessions {
  set cells [lmap partition $partitions {
    format %15s [expr {[dict exists $flop_clocks $partition $session] ? [join [dict get $flop_clocks $partition $session] " "] : "missing"}]
  }]
  puts $report [format "  %-8s %s" $session [join $cells " "]]
}
puts $report ""
puts $report "Worst setup slack of memory paths at SS (ps), margin $memory_margin"
puts $report [format "  %-28s %10s %10s %10s %10s" memory func_into func_out bist_into bist_out]
foreach row $memory_rows {
  puts $report [format "  %-28s %10s %10s %10s %10s" {*}$row]
}
puts $report ""
foreach message $failures {
  puts $report "FAIL $message"
}
puts $report [expr {[llength $failures] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
close $report

set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
