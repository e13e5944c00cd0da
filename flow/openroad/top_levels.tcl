# PARTITION LATENCY
# The mean register latency inside the partition at a corner, written with that corner's timing view.
proc partition_latency {clock corner} {
  global channel_dir
  set file [open $channel_dir/trig_channel_clock_$corner.txt]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[lindex $line 0] eq $clock && [lindex $line 1] eq $corner} {
      return [lindex $line 2]
    }
  }
  error "no $corner latency of $clock in $channel_dir/trig_channel_clock_$corner.txt"
}

# Spine registers' mean, and each partition's registers at its pin arrival plus its own mean latency, at SS and FF.
# A level's arrival is the mean of the two corners. The far partitions' trunks are longer wires, which shrink less
# from SS to FF than cells do, so balanced at SS alone they were clocked 18 to 21 ps after the spine at FF, and the
# sample inputs took 1,680 hold buffers there.
proc level_arrivals {clock partitions} {
  global balance_corners
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  foreach corner $balance_corners {
    dict set arrivals spine $corner [sta::time_sta_ui [dict get $means $corner]]
    set inside [partition_latency $clock $corner]
    foreach inst $partitions {
      set vertex [lindex [[get_pins [$inst getName]/$clock] vertices] 0]
      set pin [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] $name $corner]]
      dict set arrivals [$inst getName] $corner [expr {$pin + $inside}]
    }
  }
  set balanced {}
  dict for {name times} $arrivals {
    dict set balanced $name [expr {[tcl::mathop::+ {*}[dict values $times]] / double([dict size $times])}]
  }
  return [list $balanced $arrivals]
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
  lassign [level_arrivals $clock $partitions] arrivals corners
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
    lassign [level_arrivals $clock $partitions] arrivals corners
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
      lassign [level_arrivals $clock $partitions] arrivals corners
      set step [expr {[dict get $arrivals $name] - $before}]
      incr added
    }
  }

  dict for {name times} $corners {
    puts [format "LEVELS %s %s registers %.1f ps (%s)" $clock $name [dict get $arrivals $name] \
      [join [lmap {corner time} $times {format "%s %.1f" $corner $time}] ", "]]
  }
  puts "LEVELS $clock $added delay buffers"
}
