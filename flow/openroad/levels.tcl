# PARTITION LATENCY
# The mean register latency inside the partition at SS, written with its slow timing view.
proc partition_latency {clock} {
  global channel_dir
  set file [open $channel_dir/trig_channel_clock_SS.txt]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[lindex $line 0] eq $clock && [lindex $line 1] eq "SS"} {
      return [lindex $line 2]
    }
  }
  error "no SS latency of $clock in $channel_dir/trig_channel_clock_SS.txt"
}

# Spine registers' mean, and each partition's registers at its pin arrival plus its own mean latency, at SS.
proc level_arrivals {clock partitions} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict create spine [sta::time_sta_ui [dict get $means SS]]]
  set inside [partition_latency $clock]
  foreach inst $partitions {
    set pin [get_property [get_pins [$inst getName]/$clock] arrival_max_rise]
    dict set arrivals [$inst getName] [expr {$pin + $inside}]
  }
  return $arrivals
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# BUFFERS
# A buffer between a net and some of its loads, placed at x, y in um; the loads move to the buffer's output.
proc insert_clock_buffer {net loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# TRUNK
# From the clock's pin on the spine's north edge a repeated trunk runs through the corridor to the clk pin at the
# middle of each partition's north edge, one branch a partition, with a buffer every trunk_spacing um.
proc build_trunk {clock iterms} {
  global trunk_spacing trunk_buffer corridor_offset
  set block [ord::get_db_block]
  set root [$block findNet $clock]
  set port [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x0 [microns [expr {([$port xMin] + [$port xMax]) / 2}]]
  set branches {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x1 [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[microns [$box yMax]] + $corridor_offset}]
    set name [[$iterm getInst] getName]
    set steps [expr {max(1, int(ceil(abs($x1 - $x0) / $trunk_spacing)))}]
    set net $root
    set first ""
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
      set loads [expr {$step == $steps ? [list $iterm] : {}}]
      set net [insert_clock_buffer $net $loads $trunk_buffer trunk_${clock}_${name}_$step $x $y]
      if {$first eq ""} {
        set first trunk_${clock}_${name}_1
      }
    }
    $iterm connect $net
    dict set branches $name [list $first $x0 $y]
    puts [format "TRUNK %s to %s/%s: %d buffers over %.1f um" $clock $name $clock $steps [expr {abs($x1 - $x0)}]]
  }
  return $branches
}

# DELAY
# A delay buffer ahead of an instance's input, which takes what fed it.
proc delay_ahead {inst pin master name x y} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  insert_clock_buffer $net [list $iterm] $master $name $x $y
}

# BALANCE
# First the spine's own tree gets delay buffers at its start until it reaches the latest partition, then each early
# partition's branch gets them until it meets the spine. A branch buffer goes in only while the gap exceeds half of
# the step that the last one made, so it overshoots by at most half a step. The two sides are never moved in turn,
# which took the latency from 490 to 650 ps when both were moved at a fixed tolerance.
proc balance_levels {clock partitions branches} {
  global delay_buffer balance_tolerance
  set block [ord::get_db_block]
  set root [$block findNet $clock]
  set spine_root [$block findInst clkbuf_0_$clock]
  set added 0

  # SPINE
  set arrivals [level_arrivals $clock $partitions]
  for {set round 0} {$round < 40 && $spine_root ne "NULL"} {incr round} {
    set spine [dict get $arrivals spine]
    set latest [tcl::mathfunc::max {*}[lmap inst $partitions {dict get $arrivals [$inst getName]}]]
    if {$latest - $spine <= $balance_tolerance} {
      break
    }
    # The spine's trees hang on the root net beside the trunk: all of them move behind the new buffer.
    set loads {}
    foreach iterm [$root getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && ![string match trunk_* $name] && ![string match delay_${clock}_u_* $name]} {
        lappend loads $iterm
      }
    }
    lassign [$spine_root getLocation] x y
    insert_clock_buffer $root $loads $delay_buffer delay_${clock}_spine_$round [microns $x] [microns $y]
    set arrivals [level_arrivals $clock $partitions]
    incr added
  }

  # PARTITION BRANCHES
  foreach inst $partitions {
    set name [$inst getName]
    set step [expr {2.0 * $balance_tolerance}]
    for {set round 0} {$round < 40} {incr round} {
      set spine [dict get $arrivals spine]
      set before [dict get $arrivals $name]
      if {$spine - $before <= max($balance_tolerance, $step / 2.0)} {
        break
      }
      lassign [dict get $branches $name] first x y
      delay_ahead [$block findInst $first] A $delay_buffer delay_${clock}_${name}_$round $x $y
      set arrivals [level_arrivals $clock $partitions]
      set step [expr {[dict get $arrivals $name] - $before}]
      incr added
    }
  }

  dict for {name time} $arrivals {
    puts [format "LEVELS %s %s registers %.1f ps" $clock $name $time]
  }
  puts "LEVELS $clock $added delay buffers"
}

# GATED BRANCHES
# The tree builder clocks the registers behind a clock gate about 35 ps ahead of the free register tree, since each
# gate's own small tree is shallower. Delay buffers ahead of each gate's clock pin bring its registers' mean within
# gate_tolerance of the free registers' mean.
proc clock_source_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc gate_groups {clock} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  set groups {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set gate [clock_source_gate $iterm]
    set key [expr {$gate eq "" ? "free" : [$gate getName]}]
    dict lappend groups $key [sta::time_sta_ui [dict get $corners SS]]
  }
  return $groups
}

proc mean_time {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc balance_gated_branches {clock} {
  global delay_buffer gate_tolerance
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    set groups [gate_groups $clock]
    if {![dict exists $groups free]} {
      return
    }
    set free [mean_time [dict get $groups free]]
    set moved 0
    dict for {name times} $groups {
      if {$name eq "free" || $free - [mean_time $times] <= $gate_tolerance} {
        continue
      }
      set gate [$block findInst $name]
      lassign [$gate getLocation] x y
      delay_ahead $gate CLK $delay_buffer delay_${clock}_gate_${added} [microns $x] [microns $y]
      incr added
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  set groups [gate_groups $clock]
  set means [lmap {name times} $groups {mean_time $times}]
  puts [format "GATES %s %d gates, %d delay buffers, free registers %.1f ps, gated means %.1f to %.1f ps" $clock \
    [expr {[dict size $groups] - 1}] $added [mean_time [dict get $groups free]] [tcl::mathfunc::min {*}$means] \
    [tcl::mathfunc::max {*}$means]]
}
