set checkpoint 3_place
source flow/openroad/load.tcl
source flow/openroad/timing.tcl
source flow/openroad/levels.tcl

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
# Each register file gets a buffer of its own beside its clock pins, fed from the net that feeds the nearest leaf
# buffer, so it is clocked at the leaves' level. Hung on a leaf net, the pins 20 um away slowed that leaf's flops
# past the clock slew limit.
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

set macro_pins {}
foreach {iterm name} $detached {
  dict lappend macro_pins [list [[$iterm getInst] getName] $name] $iterm
}
set units [$block getDbUnitsPerMicron]
dict for {key iterms} $macro_pins {
  lassign $key macro name
  set root [$block findNet $name]
  set inst [$block findInst $macro]
  set outline [$inst getBBox]
  set box [[lindex $iterms 0] getBBox]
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
      set best $driver
    }
  }
  set feed $root
  set master BUFx4_ASAP7_75t_L
  if {$best ne "NULL"} {
    set feed [[$best findITerm A] getNet]
    set master [[$best getMaster] getName]
  }

  # Beside the pin edge, outside the keep-out
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set bx [expr {([$outline xMin] - 2.0 * $units) / double($units)}]
  } else {
    set bx [expr {([$outline xMax] + 1.0 * $units) / double($units)}]
  }
  set by [expr {$y / double($units)}]
  set net [insert_clock_buffer $feed {} $master clkbuf_macro_[string map {. _} $macro] $bx $by]
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "CTS %s clock pins on their own %s at %.1f %.1f, fed from %s" $macro $master $bx $by [$feed getName]]
}

set ::clock_tree_built 1
read_constraints_after_tree placement
balance_gated_branches clk

# LEVELS
# Each partition's flops arrive at its clk pin arrival plus the mean latency that the partition measured on its own
# routed tree. The trunk and the delay buffers bring those within balance_tolerance of the spine's registers.
if {[dict size $partition_pins]} {
  source flow/openroad/top_levels.tcl
  # By name, so that the order, and with it the levels' buffers, repeats from build to build
  set names [lsort -unique [lmap iterm [concat {*}[dict values $partition_pins]] {[$iterm getInst] getName}]]
  set partitions [lmap name $names {$block findInst $name}]
  dict for {clock iterms} $partition_pins {
    set branches [build_trunk $clock $iterms]
    balance_levels $clock $partitions $branches
  }
}

# SCAN ORDER AFTER THE TREE
# A level whose settings ask for it has its chains stitched again along its clock tree (scan_order.tcl).
if {[info exists scan_order_after_tree] && $scan_order_after_tree} {
  source flow/openroad/scan_order.tcl
  set loads_before [functional_loads]
  reorder_scan_chains
  if {[info exists scan_isolate_slack]} {
    isolate_scan_loads $scan_isolate_slack $scan_isolate_buffer
  }
  require_same_loads $loads_before [functional_loads]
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
