set checkpoint 2_pdn
source flow/openroad/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set flavour _ASAP7_75t_L

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ROWS
# Row pieces by height, and the spans that taps, end caps and earlier spares already take.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc row_piece {y x} {
  global rows
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach piece [dict get $rows $y] {
    lassign $piece x0 x1
    if {$x >= $x0 && $x < $x1} {
      return $piece
    }
  }
  return {}
}

# The first free span of the given width at or east of x in row y, on the row's sites, or -1.
proc free_x {y x width} {
  global taken site
  set piece [row_piece $y $x]
  if {![llength $piece]} {
    return -1
  }
  lassign $piece x0 x1
  set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    if {$x + $width > $x1} {
      return -1
    }
    foreach span $spans {
      lassign $span s0 s1
      if {$x < $s1 && $s0 < $x + $width} {
        set x [expr {$x0 + (($s1 - $x0 + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  return $x
}

# CLUSTERS
# A cluster's cells stand in a stack of rows centred on its point, each row's cells side by side and centred, the
# widest cells first into the row with the least width. Every input is tied to the cluster's own TIELO, outputs stay
# open, and the spare flops' clock pins are tied with the rest, so they hang on no clock net and join no chain.
set clusters {}

# The lowest row is kept for the port buffers.
proc cluster_rows {y count} {
  global row_ys row_height
  set best ""
  for {set index 1} {$index + $count <= [llength $row_ys]} {incr index} {
    set first [lindex $row_ys $index]
    set last [lindex $row_ys [expr {$index + $count - 1}]]
    if {$last - $first != ($count - 1) * $row_height} {
      continue
    }
    set centre [expr {($first + $last + $row_height) / 2.0}]
    if {$best eq "" || abs($centre - $y) < abs([lindex $best 0] - $y)} {
      set best [list $centre [lrange $row_ys $index [expr {$index + $count - 1}]]]
    }
  }
  return [lindex $best 1]
}

# Places the cells {role master ...} around the point; returns the placements or {} where they do not fit there.
proc fit_cluster {cells x y stack} {
  global db flavour site
  set widths {}
  foreach {role master} $cells {
    set cell [$db findMaster $master$flavour]
    if {$cell eq "NULL"} {
      error "no master $master$flavour"
    }
    lappend widths [list $role $master [$cell getWidth]]
  }
  set widths [lsort -integer -decreasing -index 2 $widths]
  set lines [cluster_rows $y $stack]
  if {[llength $lines] != $stack} {
    return {}
  }
  set loads [lrepeat $stack 0]
  set members [lrepeat $stack {}]
  foreach item $widths {
    set least 0
    for {set index 1} {$index < $stack} {incr index} {
      if {[lindex $loads $index] < [lindex $loads $least]} {
        set least $index
      }
    }
    lset loads $least [expr {[lindex $loads $least] + [lindex $item 2]}]
    lset members $least [concat [lindex $members $least] [list $item]]
  }
  set placements {}
  foreach line $lines load $loads items $members {
    set cursor [free_x $line [expr {$x - $load / 2}] $load]
    if {$cursor < 0 || $cursor - ($x - $load / 2) > 4 * $site} {
      return {}
    }
    foreach item $items {
      lassign $item role master width
      lappend placements [list $role $master $cursor $line]
      incr cursor $width
    }
  }
  return $placements
}

# Looks for room near the point, stepping a site at a time east and west and a row up and down.
proc place_cluster {name cells x y stack} {
  global block db flavour site taken row_height clusters
  set found {}
  for {set step 0} {$step < 200 && ![llength $found]} {incr step} {
    foreach dy {0 1 -1 2 -2} {
      foreach dx [list $step [expr {-$step}]] {
        set found [fit_cluster $cells [expr {$x + $dx * $site}] [expr {$y + $dy * $row_height}] $stack]
        if {[llength $found]} {
          break
        }
      }
      if {[llength $found]} {
        break
      }
    }
  }
  if {![llength $found]} {
    error "no room for spare cluster $name near [microns $x] [microns $y] um"
  }
  set tie_net [odb::dbNet_create $block spare_${name}_low]
  set insts {}
  foreach placement $found {
    lassign $placement role master cx cy
    set inst [odb::dbInst_create $block [$db findMaster $master$flavour] spare_${name}_$role]
    set piece [row_piece $cy $cx]
    $inst setOrient [lindex $piece 2]
    $inst setLocation $cx $cy
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    dict lappend taken $cy [list [$box xMin] [$box xMax]]
    lappend insts $inst
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
  lappend clusters [list $name $insts]
  return $insts
}

# The box of the cluster's cell centres
proc cluster_box {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

proc cells_of {masters} {
  set cells {}
  set counts [dict create]
  foreach master $masters {
    regexp {^([A-Z]+[0-9]*)} $master -> kind
    set role [string map {sdfh dff hb hb} [string tolower $kind]]
    lappend cells ${role}_[expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}] $master
    dict incr counts $role
  }
  return [concat $cells [list tielo TIELOx1]]
}

# COVER
# Points on every row's centre line, a few sites apart, inside the region where registers can stand. A point is
# covered when the farthest cell of a whole cluster lies within the reach, Manhattan, with a margin for the spacing.
proc sample_points {x0 x1 y0 y1} {
  global rows row_height
  set points {}
  set step [dbu 0.54]
  dict for {y pieces} $rows {
    set centre [expr {$y + $row_height / 2}]
    if {$centre < $y0 || $centre > $y1} {
      continue
    }
    foreach piece $pieces {
      lassign $piece p0 p1
      for {set x [expr {max($p0, $x0)}]} {$x <= min($p1, $x1)} {incr x $step} {
        lappend points [list $x $centre]
      }
    }
  }
  return $points
}

proc uncovered {points boxes reach} {
  set left {}
  foreach point $points {
    lassign $point x y
    set covered 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {max(abs($x - $bx0), abs($x - $bx1)) + max(abs($y - $by0), abs($y - $by1)) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $point
    }
  }
  return $left
}

# Clusters on lines at an even pitch that fits the span, then one more at each point that the grid leaves uncovered.
# Each line covers its own band of rows, so the lines need no stagger.
# Whole clusters placed so far, by kind
set whole [dict create]

proc cover {prefix cells lines pitch x0 x1 y0 y1 reach stack {also {}}} {
  global whole
  set boxes {}
  foreach kind $also {
    set boxes [concat $boxes [dict get $whole $kind]]
  }
  set count 0
  set span [expr {[microns $x1] - [microns $x0]}]
  set columns [expr {int(ceil($span / $pitch))}]
  foreach line $lines {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[microns $x0] + ($column + 0.5) * $span / $columns}]
      set name [format %s%02d $prefix $count]
      lappend boxes [cluster_box [place_cluster $name $cells [dbu $x] [dbu $line] $stack]]
      incr count
    }
  }
  set margin [dbu 0.3]
  set points [sample_points $x0 $x1 $y0 $y1]
  set grid $count
  while {[llength [set left [uncovered $points $boxes [expr {[dbu $reach] - $margin}]]]]} {
    lassign [lindex $left 0] x y
    set name [format %s%02d $prefix $count]
    puts [format "SPARES %s added for the uncovered point %.2f %.2f um" $name [microns $x] [microns $y]]
    lappend boxes [cluster_box [place_cluster $name $cells $x $y $stack]]
    incr count
  }
  puts [format "SPARES %d %s clusters, %d on the grid, %d points within %.1f um" $count $prefix $grid \
    [llength $points] $reach]
  dict set whole $prefix [lrange $boxes end-[expr {$count - 1}] end]
  return $count
}

# Small groups on a line at a fixed pitch between x0 and x1, um
proc groups {prefix cells line pitch x0 x1 first} {
  set count $first
  for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
    place_cluster [format %s%02d $prefix $count] $cells [dbu $x] [dbu $line] 2
    incr count
  }
  return $count
}

# PLACEMENT BY LEVEL
set core [$block getCoreArea]
set stack 4
if {$level eq "trig_channel"} {
  cover g [cells_of $spare_cluster] $spare_lines $spare_pitch [$core xMin] [$core xMax] [$core yMin] [$core yMax] \
    $spare_reach $stack
} else {
  # Spine between the inner partitions
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
  set spine_left [expr {[[[lindex $partitions 1] getBBox] xMax] + [dbu $macro_halo]}]
  set spine_right [expr {[[[lindex $partitions 2] getBBox] xMin] - [dbu $macro_halo]}]
  set partition_top [microns [[[lindex $partitions 0] getBBox] yMax]]

  # The event lines first, so that the grid's upper clusters find them in place.
  lassign $spare_event_band band_low band_high
  cover e [cells_of $spare_event_cluster] $spare_event_lines $spare_event_pitch $spine_left $spine_right \
    [dbu $band_low] [dbu $band_high] $spare_event_reach $stack
  cover g [cells_of $spare_cluster] $spare_lines $spare_pitch $spine_left $spine_right [$core yMin] [$core yMax] \
    $spare_reach $stack e

  # Buffer groups along the corridor, outwards from the spine, and below each partition's sample pins.
  set line [expr {$partition_top + $spare_corridor_height}]
  set groups [groups b [cells_of $spare_corridor_group] $line $spare_corridor_pitch [microns [$core xMin]] \
    [microns $spine_left] 0]
  set groups [groups b [cells_of $spare_corridor_group] $line $spare_corridor_pitch [microns $spine_right] \
    [microns [$core xMax]] $groups]
  foreach inst $partitions {
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[string match smp_* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
    set groups [groups b [cells_of $spare_south_group] $spare_south_line $spare_south_pitch \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $groups]
  }
  puts "SPARES $groups buffer groups"
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DONT TOUCH
# Set once the supplies are joined, since global_connect skips a cell marked so. Repair, buffering and the tree then
# leave the spares and their tie nets as they are.
set spares 0
foreach cluster $clusters {
  foreach inst [lindex $cluster 1] {
    $inst setDoNotTouch 1
    incr spares
  }
  [$block findNet spare_[lindex $cluster 0]_low] setDoNotTouch 1
}
puts "SPARES $spares cells in [llength $clusters] clusters and groups"

write_db $build_dir/2_2_spares.odb
