# ----------------------------------------------------------------------------
# spare_report.tcl  Spare clusters of a placed level against its targets
# ----------------------------------------------------------------------------
# openroad -exit -no_init scripts/spare_report.tcl, with ODB, LIMIT_UM (the
# largest distance allowed from a standard cell to a cluster), HALO_UM (the
# macros' keep-out) and CHANNEL_UM (the widest gap between two macros that
# counts as a channel) in the environment. Exits 1 when a target is missed
# or cannot be checked.

set prefix     spare_
set limit      $::env(LIMIT_UM)
set halo_um    $::env(HALO_UM)
set channel_um $::env(CHANNEL_UM)
set failures   0

proc verdict {name ok detail} {
  global failures
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Spares are named spare_CLUSTER_KIND. Standard cells are every placed cell
# but macros, fill, decap and well taps.
set macros {}
set cells  {}
set used   0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set used [expr {$used + [area $inst]}]
    continue
  }
  if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [area $inst]}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  if {[string match "$prefix*" [$inst getName]]} {
    if {![regexp "^${prefix}(\[A-Za-z0-9\]+)_" [$inst getName] -> cluster]} {
      error "spare [$inst getName] names no cluster"
    }
    dict lappend clusters $cluster $inst
    set spare_area [expr {$spare_area + [area $inst]}]
  } else {
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {![info exists clusters]} {
  verdict clusters 0 "no cell named $prefix*"
  puts "SPARES FAIL: no spare cluster"
  exit 1
}

# ----------------------------------------------------------------------------
# Contents and ties
# ----------------------------------------------------------------------------
# Every spare input is on a net driven by a tie cell of the same cluster,
# and no spare output drives a net.
set spares 0
set flops  0
set loose  {}
set kinds  {}
dict for {cluster insts} $clusters {
  set contents {}
  foreach inst $insts {
    incr spares
    set master [[$inst getMaster] getName]
    lappend contents [regsub {_ASAP7_75t_\w+$} $master ""]
    if {[[$inst getMaster] isSequential]} {
      incr flops
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match TIE* $master]} continue
        if {$net ne "NULL"} {
          lappend loose "[$inst getName]/[$mterm getName] drives [$net getName]"
        }
        continue
      }
      set tie ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            set tie [$other getInst]
          }
        }
      }
      if {$tie eq "" || [lsearch -exact $insts $tie] < 0} {
        lappend loose "[$inst getName]/[$mterm getName] is not tied in its cluster"
      }
    }
  }
  dict set kinds $cluster [lsort $contents]
}
set first [lindex [dict values $kinds] 0]
set unlike {}
dict for {cluster contents} $kinds {
  if {$contents ne $first} {
    lappend unlike $cluster
  }
}
verdict ties [expr {![llength $loose]}] "[llength $loose] loose pins [lrange $loose 0 2]"
verdict contents [expr {![llength $unlike]}] \
  "[dict size $clusters] clusters of [llength $first] cells ([join $first {, }]) [expr {[llength $unlike] ? "unlike: $unlike" : ""}]"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No spare lies in a macro's halo or in a channel, a gap of at most
# CHANNEL_UM between two macros side by side or one above the other.
set halo [expr {round($halo_um * $dbu)}]
set gap  [expr {round($channel_um * $dbu)}]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list "halo of [$macro getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach other $macros {
    set far [$other getBBox]
    set y0 [expr {max([$box yMin], [$far yMin])}]
    set y1 [expr {min([$box yMax], [$far yMax])}]
    if {[$far xMin] > [$box xMax] && [$far xMin] - [$box xMax] <= $gap && $y0 < $y1} {
      lappend keepouts [list "channel right of [$macro getName]" [$box xMax] $y0 [$far xMin] $y1]
    }
    set x0 [expr {max([$box xMin], [$far xMin])}]
    set x1 [expr {min([$box xMax], [$far xMax])}]
    if {[$far yMin] > [$box yMax] && [$far yMin] - [$box yMax] <= $gap && $x0 < $x1} {
      lappend keepouts [list "channel above [$macro getName]" $x0 [$box yMax] $x1 [$far yMin]]
    }
  }
}
set inside {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout what x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend inside "[$inst getName] in the $what"
      }
    }
  }
}
verdict keepouts [expr {![llength $inside]}] "[llength $inside] spares in a halo or channel [lrange $inside 0 2]"

# ----------------------------------------------------------------------------
# Distance
# ----------------------------------------------------------------------------
# Manhattan, from each standard cell's centre to the nearest cluster's
# centre, the mean of its cells' centres.
set centres {}
dict for {cluster insts} $clusters {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  dict set centres $cluster [list [expr {$x / $count}] [expr {$y / $count}]]
  puts [format "cluster %-10s %2d cells at %8.2f %8.2f um" $cluster $count [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
}
set worst 0.0
set worst_cell ""
foreach inst $cells {
  lassign [centre $inst] x y
  set nearest ""
  dict for {cluster point} $centres {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
verdict distance [expr {[llength $cells] > 0 && [um $worst] <= $limit}] \
  [format "largest %.1f um from %d standard cells (%s), limit %s um" [um $worst] [llength $cells] $worst_cell $limit]

puts [format "spares %d in %d clusters, %d flip-flops, %.3f um2" $spares [dict size $clusters] $flops $spare_area]
puts [format "utilization %.2f%% of %.0f um2 core, spares included" [expr {100.0 * $used / $core_area}] $core_area]
if {$failures} {
  puts "SPARES FAIL: $failures targets missed"
  exit 1
}
puts "SPARES PASS"
