# ----------------------------------------------------------------------------
# spares.tcl  Spare cell clusters and placement in free sites
# ----------------------------------------------------------------------------

# Cluster contents, at x1 drive and the threshold voltage of most cells at
# both levels (RVT). Every input is tied to the cluster's own tie cell.
set spare_vt R
set spare_kinds {
  inv   INVx1
  buf   BUFx2
  nand2 NAND2x1
  nor2  NOR2x1
  and2  AND2x2
  or2   OR2x2
  xor2  XOR2x1
  aoi21 AOI21x1
  oai21 OAI21x1
  ao22  AO22x1
  dff   DFFHQNx1
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

# add_spare_cluster NAME X Y creates cluster NAME at the point X Y (dbu),
# with every input on the net of its low tie cell and every output open. The
# spare flip-flop's clock and data pins are tied low as well, so it sits on
# no clock tree and in no scan chain.
proc add_spare_cluster {name x y} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [master TIELOx1_ASAP7_75t_$::spare_vt] "spare_${name}_tie"]
  set low [odb::dbNet_create $block "spare_${name}_low"]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {kind cell} $::spare_kinds {
    set inst [odb::dbInst_create $block [master ${cell}_ASAP7_75t_$::spare_vt] "spare_${name}_$kind"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        $iterm connect $low
      }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $cells
}

# Fill and decap cells, binned by row and by a few um, so that each new
# cell's start point can free the bins around it.
proc fill_bins {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bin_width  [expr {12 * $row_height}]
  set bins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
      lassign [$inst getLocation] x y
      dict lappend bins "[expr {$x / $bin_width}] [expr {$y / $row_height}]" $inst
    }
  }
  return [list $bin_width $row_height $bins]
}

# free_sites POINTS REACH takes the fill out of the bins within REACH bins
# of each point, and returns how many fill cells went.
proc free_sites {points reach} {
  lassign [fill_bins] bin_width row_height bins
  set removed 0
  foreach point $points {
    lassign $point x y
    set column [expr {$x / $bin_width}]
    set row    [expr {$y / $row_height}]
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      for {set dy -$reach} {$dy <= $reach} {incr dy} {
        set bin "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {![dict exists $bins $bin]} continue
        foreach fill [dict get $bins $bin] {
          odb::dbInst_destroy $fill
          incr removed
        }
        dict unset bins $bin
      }
    }
  }
  return $removed
}

# legalize_new NEW places the cells of NEW in free sites near where they
# stand, with every other cell locked.
proc legalize_new {new} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc cell_list {cells} {
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDefUnits]
    puts [format "ECO cell %-28s %-24s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
