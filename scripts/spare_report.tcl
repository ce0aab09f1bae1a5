# ----------------------------------------------------------------------------
# spare_report.tcl  Spare clusters of a placed level against its targets
# ----------------------------------------------------------------------------
# openroad -exit -no_init scripts/spare_report.tcl, with ODB, LIMIT_UM (the
# largest distance allowed from a standard cell to a cluster), HALO_UM (the
# macros' keep-out) and CHANNEL_UM (the widest gap between two macros that
# counts as a channel) in the environment, and SPARE_MAP (the spares that a
# metal-only fix uses) when there is one. Exits 1 when a target is missed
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
proc tied {iterm insts} {
  set net [$iterm getNet]
  set tie ""
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tie [$other getInst]
      }
    }
  }
  return [expr {$tie ne "" && [lsearch -exact $insts $tie] >= 0}]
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
    if {![regexp "^${prefix}(\[A-Za-z0-9\]+)_(.+)$" [$inst getName] -> cluster kind]} {
      error "spare [$inst getName] names no cluster"
    }
    dict lappend clusters $cluster $inst
    dict set spare_cells [$inst getName] [list $inst $cluster $kind]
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
# Spare map
# ----------------------------------------------------------------------------
# Each line but comments is INSTANCE MASTER PIN=NET ..., one spare that a
# fix uses with every pin that the fix uses. A map that cannot be read
# whole stops the report, because the tie check depends on it.
set mapped {}
if {[info exists ::env(SPARE_MAP)]} {
  set map_file $::env(SPARE_MAP)
  if {[catch {open $map_file} channel]} {
    verdict map 0 "cannot read $map_file"
    puts "SPARES FAIL: no spare map"
    exit 1
  }
  set unparsed {}
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $text]
    lassign $words name master
    set ok [expr {[llength $words] >= 3 && ![string match *=* $name] && ![string match *=* $master]}]
    set pins {}
    foreach word [lrange $words 2 end] {
      if {![regexp {^([^=]+)=([^=]+)$} $word -> pin net] || [dict exists $pins $pin]} {
        set ok 0
        break
      }
      dict set pins $pin $net
    }
    if {!$ok} {
      lappend unparsed "line $number does not parse: $text"
    } elseif {[dict exists $mapped $name]} {
      lappend unparsed "line $number lists $name again"
    } else {
      dict set mapped $name [list $master $pins]
    }
  }
  close $channel
  verdict map [expr {![llength $unparsed]}] "$map_file, [dict size $mapped] spares, [llength $unparsed] bad lines [lrange $unparsed 0 2]"
  if {[llength $unparsed]} {
    puts "SPARES FAIL: the spare map does not parse"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Contents and ties
# ----------------------------------------------------------------------------
# Every input of an unused spare is on a net driven by a tie cell of the
# same cluster, and no output of an unused spare drives a net.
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
    if {[dict exists $mapped [$inst getName]]} continue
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
      if {![tied $iterm $insts]} {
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
# Used spares
# ----------------------------------------------------------------------------
# Each mapped spare has its master and every listed pin on its net. Its
# other inputs stay on the cluster's tie, and its output drives at least
# one load and shares its net with no other driver. A used flip-flop's
# clock pin must be on a net of the clock tree.
proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}
if {[info exists ::env(SPARE_MAP)]} {
  set problems {}
  dict for {name entry} $mapped {
    lassign $entry master pins
    if {![dict exists $spare_cells $name]} {
      if {[$block findInst $name] eq "NULL"} {
        lappend problems "$name is not a cell of [$block getName]"
      } else {
        lappend problems "$name is not a spare"
      }
      continue
    }
    lassign [dict get $spare_cells $name] inst cluster
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      lappend problems "$name is $actual, not $master"
      continue
    }
    dict for {pin net} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        lappend problems "$name has no signal pin $pin"
      }
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin    [$mterm getName]
      set net    [$iterm getNet]
      set path   "$name/$pin"
      set output [expr {[$mterm getIoType] eq "OUTPUT"}]
      if {[dict exists $pins $pin]} {
        if {[net_name $net] ne [dict get $pins $pin]} {
          lappend problems "$path is on [net_name $net], not [dict get $pins $pin]"
        }
      } elseif {$output} {
        lappend problems "$path, the output, is not in the map"
      } elseif {![tied $iterm [dict get $clusters $cluster]]} {
        lappend problems "$path is neither in the map nor tied in its cluster"
      }
      if {[$mterm getSigType] eq "CLOCK" && ($net eq "NULL" || [$net getSigType] ne "CLOCK")} {
        lappend problems "$path is a clock pin on [net_name $net], which is no clock net"
      }
      if {!$output} continue
      if {$net eq "NULL"} {
        lappend problems "$path drives no net"
        continue
      }
      set loads   0
      set drivers 0
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        if {[$other isInputSignal]} {
          incr loads
        } elseif {[$other isOutputSignal]} {
          incr drivers
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] in {OUTPUT INOUT}} {
          incr loads
        } else {
          incr drivers
        }
      }
      if {!$loads} {
        lappend problems "$path drives [$net getName], which has no load"
      }
      if {$drivers} {
        lappend problems "$path drives [$net getName] with $drivers other drivers"
      }
    }
  }
  verdict used [expr {![llength $problems]}] "[dict size $mapped] spares as mapped, [llength $problems] problems"
  foreach problem $problems {
    puts "             $problem"
  }
}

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
set points {}
foreach inst $cells {
  lappend points {*}[centre $inst]
}

# farthest TARGETS returns the largest Manhattan distance from a standard
# cell's centre to the nearest of TARGETS (x y pairs), and that cell.
proc farthest {targets} {
  set worst 0.0
  set worst_cell ""
  foreach inst $::cells {x y} $::points {
    set nearest ""
    foreach {target_x target_y} $targets {
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  return [list $worst $worst_cell]
}

lassign [farthest [concat {*}[dict values $centres]]] worst worst_cell
verdict distance [expr {[llength $cells] > 0 && [um $worst] <= $limit}] \
  [format "largest %.1f um from %d standard cells (%s), limit %s um" [um $worst] [llength $cells] $worst_cell $limit]

# ----------------------------------------------------------------------------
# Spares by kind
# ----------------------------------------------------------------------------
# The largest distance from a standard cell to the nearest unused spare of
# each kind, reported and not judged.
set kind_count {}
set kind_used  {}
set kind_free  {}
dict for {name entry} $spare_cells {
  lassign $entry inst cluster kind
  dict incr kind_count $kind
  dict incr kind_used $kind 0
  if {[dict exists $mapped $name]} {
    dict incr kind_used $kind
  } else {
    dict lappend kind_free $kind {*}[centre $inst]
  }
}
puts [format "%-8s %5s %5s %5s  %-11s  %s" kind all used left "farthest um" "from cell"]
foreach kind [lsort [dict keys $kind_count]] {
  set count [dict get $kind_count $kind]
  set taken [dict get $kind_used $kind]
  if {![dict exists $kind_free $kind]} {
    puts [format "%-8s %5d %5d %5d  %11s  %s" $kind $count $taken 0 "none left" -]
    continue
  }
  lassign [farthest [dict get $kind_free $kind]] far far_cell
  puts [format "%-8s %5d %5d %5d  %11.1f  %s" $kind $count $taken [expr {$count - $taken}] [um $far] \
    [expr {$far_cell eq "" ? "-" : $far_cell}]]
}

puts [format "spares %d in %d clusters, %d flip-flops, %.3f um2" $spares [dict size $clusters] $flops $spare_area]
puts [format "utilization %.2f%% of %.0f um2 core, spares included" [expr {100.0 * $used / $core_area}] $core_area]
if {$failures} {
  puts "SPARES FAIL: $failures targets missed"
  exit 1
}
puts "SPARES PASS"
