set checkpoint 3_place
source flow/openroad/load.tcl
source flow/openroad/timing.tcl

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the register files and the partitions on a macro tree of their own, balanced against
# the partitions' largest insertion delay. Their clock pins leave the net here: the register files join the register
# tree below, and the partitions get a trunk of their own.
set detached {}
set partition_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$pin ni {rclk wclk clk ring_clk} || $net eq "NULL"} {
      continue
    }
    if {$master eq "trig_channel"} {
      dict lappend partition_pins [$net getName] $iterm
    } else {
      lappend detached $iterm [$net getName]
    }
    $iterm disconnect
  }
}
puts "CTS detached [expr {[llength $detached] / 2}] register file clock pins and [llength [concat {*}[dict values $partition_pins]]] partition clock pins"

# TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -repair_clock_nets {*}$cts_extra_args

# REGISTER FILES ON THE REGISTER TREE
# Each pin takes the leaf net of its own clock whose driver stands nearest to it.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match *DF* $master]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

foreach {iterm name} $detached {
  set root [$block findNet $name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set distance 1e30
  foreach net [leaf_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  if {$best eq "NULL"} {
    set best $root
  }
  $iterm connect $best
  puts [format "CTS %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# LEVELS
# Each partition's flops arrive at its clk pin arrival plus the mean latency that the partition measured on its own
# routed tree. The trunk and the delay buffers bring those within balance_tolerance of the spine's registers.
set ::clock_tree_built 1
read_constraints_after_tree placement
if {[dict size $partition_pins]} {
  source flow/openroad/levels.tcl
  set partitions [lsort -unique [lmap iterm [concat {*}[dict values $partition_pins]] {$iterm getInst}]]
  dict for {clock iterms} $partition_pins {
    set branches [build_trunk $clock $iterms]
    balance_levels $clock $partitions $branches
  }
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# TREE REPORT
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latencies
report_corners cts

write_db $build_dir/4_1_cts.odb
