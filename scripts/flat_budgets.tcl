# ----------------------------------------------------------------------------
# flat_budgets.tcl  Partition budgets against flat timing of melfi_sic
# ----------------------------------------------------------------------------
# Splits every boundary path of the flat sessions at the partition's port
# cell and holds the top's part and the partition's part to the budgets of
# the partition's budget SDC. Paths whose far end is a port of the top, or
# that cross between clocks, have budgets of their own and are only
# counted.

set flat_dir    $::env(FLAT_DIR)
set budget_dir  $::env(BUDGET_DIR)
set sessions    $::env(SESSIONS)
set report_file $::env(REPORT)
set partitions  {u_chain0 u_chain1 u_chain2 u_chain3}
set judged      {reset samples register bist test}
set failures    {}

proc fail {message} {
  lappend ::failures $message
}

source [file join [file dirname [info script]] text_file.tcl]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
set budgets {}
foreach mode [lsort -unique [lmap session $sessions {lindex [split $session _] 0}]] {
  set file $budget_dir/sic_chain_${mode}_budget.sdc
  if {![file readable $file]} {
    fail "no budget file $file"
    continue
  }
  set text [read_text $file]
  if {![regexp -line {^create_clock -name clk -period (\S+) } $text -> period]} {
    fail "no clock in $file"
    continue
  }
  dict set budgets $mode period $period
  set sets {}
  foreach {line group side patterns} [regexp -all -inline -line {^set (\w+)_(in|out) \[get_ports \{(.*)\}\]$} $text] {
    set expression "^([join [lmap pattern $patterns {string map {{[*]} {\[\d+\]}} $pattern}] |])$"
    set direction [expr {$side eq "in" ? "input" : "output"}]
    if {![regexp -line "^set_${direction}_delay \\{\\*\\}\\\$partition_clock -max (\\S+) \\\$${group}_$side\$" $text -> delay]} {
      fail "no maximum delay for ${group}_$side in $file"
      continue
    }
    lappend sets [list $group $side $expression $delay]
  }
  if {![llength $sets]} {
    fail "no port budgets in $file"
  }
  dict set budgets $mode sets $sets
}

# The group and budgets of one copy pin: the top's and the partition's
proc budget_of {mode side port} {
  if {![dict exists $::budgets $mode sets]} {
    return {}
  }
  set period [dict get $::budgets $mode period]
  foreach set [dict get $::budgets $mode sets] {
    lassign $set group set_side expression delay
    if {$set_side eq $side && [regexp -- $expression $port]} {
      set rest [expr {$period - $delay}]
      return [list $group $delay $rest]
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------------
# worst: copy group session -> {top top_budget partition partition_budget}
set worst   {}
set counted {}
foreach session $sessions {
  lassign [split $session _] mode corner
  set file $flat_dir/$session.txt
  if {![file readable $file]} {
    fail "$session: no result file $file"
    continue
  }
  set text [read_text $file]
  if {![regexp -line {^end$} $text]} {
    fail "$session: the flat session did not finish"
    continue
  }
  set paths 0
  foreach line [split $text \n] {
    if {![string match "boundary *" $line]} {
      continue
    }
    incr paths
    if {[llength $line] != 12} {
      fail "$session: unparsed line '$line'"
      continue
    }
    lassign $line -> side copy pin edge_time clock_at arrival period slack far start end
    dict incr counted $far
    if {$far ne "register"} {
      continue
    }
    if {![regexp {^(u_chain[0-3])/(\S+)$} $pin -> pin_copy port] || $pin_copy ne $copy} {
      fail "$session: no copy pin on the path from $start to $end"
      continue
    }
    set budget [budget_of $mode $side $port]
    if {![llength $budget]} {
      fail "$session: no budget for $pin"
      continue
    }
    lassign $budget group top_budget partition_budget
    if {$side eq "out"} {
      lassign [list $top_budget $partition_budget] partition_budget top_budget
    }
    if {$period ne [format %.1f [dict get $budgets $mode period]]} {
      fail "$session: $pin captured on a period of $period ps, budgeted on [dict get $budgets $mode period] ps"
      continue
    }

    # Inward the top's part runs from the launch clock to the crossing,
    # outward the partition's part does. The other part is the rest of
    # what the path takes of the time from its launch edge to its capture.
    set taken [expr {$period - $slack - $edge_time}]
    set first [expr {$arrival - $clock_at}]
    if {$side eq "in"} {
      set top $first
      set partition [expr {$taken - $first}]
    } else {
      set partition $first
      set top [expr {$taken - $first}]
    }

    set key [list $copy $group $session]
    if {![dict exists $worst {*}$key]} {
      dict set worst {*}$key [list -1e9 $top_budget {} -1e9 $partition_budget {}]
    }
    lassign [dict get $worst {*}$key] worst_top - top_pin worst_partition - partition_pin
    if {$top > $worst_top} {
      set worst_top $top
      set top_pin $port
    }
    if {$partition > $worst_partition} {
      set worst_partition $partition
      set partition_pin $port
    }
    dict set worst {*}$key [list $worst_top $top_budget $top_pin $worst_partition $partition_budget $partition_pin]
    if {$top > $top_budget} {
      fail "$session: top's part [format %.1f $top] ps over $top_budget ps on $pin ($start to $end)"
    }
    if {$partition > $partition_budget} {
      fail "$session: partition's part [format %.1f $partition] ps over $partition_budget ps on $pin ($start to $end)"
    }
  }
  if {!$paths} {
    fail "$session: no boundary paths"
  }
  foreach copy $partitions {
    foreach group $judged {
      if {![dict exists $worst $copy $group $session] && $group ne "test"} {
        fail "$session: no path of group $group on $copy"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $report_file w]
puts $report "Partition budgets on flat timing of melfi_sic"
puts $report ""
puts $report "Worst setup use of each copy and port group (ps): the top's part and the"
puts $report "partition's part, each with its budget. The crossing is the partition's"
puts $report "port cell."
puts $report ""
foreach session $sessions {
  puts $report $session
  puts $report [string trimright [format "  %-9s %-9s %9s %8s  %-18s %9s %8s  %-18s" \
    copy group top budget pin partition budget pin]]
  foreach copy $partitions {
    foreach group $judged {
      if {![dict exists $worst $copy $group $session]} {
        puts $report [format "  %-9s %-9s %9s" $copy $group none]
        continue
      }
      lassign [dict get $worst $copy $group $session] top top_budget top_pin partition partition_budget partition_pin
      puts $report [string trimright [format "  %-9s %-9s %9.1f %8s  %-18s %9.1f %8s  %-18s" \
        $copy $group $top $top_budget $top_pin $partition $partition_budget $partition_pin]]
    }
  }
  puts $report ""
}
puts $report "Boundary paths by far end, over all sessions"
dict for {far count} $counted {
  puts $report [format "  %-12s %6d" $far $count]
}
puts $report ""
foreach message $failures {
  puts $report "FAIL $message"
}
puts $report [expr {[llength $failures] ? "BUDGETS FAIL" : "BUDGETS PASS"}]
close $report

puts -nonewline [read_text $report_file]
exit [expr {[llength $failures] ? 1 : 0}]
