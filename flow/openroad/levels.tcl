# PARTITION LATENCY
# The mean register latency inside the partition at SS, from its own final report.
proc partition_latency {clock} {
  global channel_dir
  set file [open $channel_dir/trig_channel_clock.txt]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[lindex $line 0] eq $clock && [lindex $line 1] eq "SS"} {
      return [lindex $line 2]
    }
  }
  error "no SS latency of $clock in $channel_dir/trig_channel_clock.txt"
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
# Each partition's branch and the spine's own tree get delay buffers at their start until every partition's
# registers lie within balance_tolerance of the spine's mean.
proc balance_levels {clock partitions branches} {
  global delay_buffer balance_tolerance
  set block [ord::get_db_block]
  set root [$block findNet $clock]
  set spine_root [$block findInst clkbuf_0_$clock]
  set added 0
  for {set round 0} {$round < 60} {incr round} {
    set arrivals [level_arrivals $clock $partitions]
    set spine [dict get $arrivals spine]
    set latest [tcl::mathfunc::max {*}[lmap inst $partitions {dict get $arrivals [$inst getName]}]]
    set moved 0
    if {$latest - $spine > $balance_tolerance && $spine_root ne "NULL"} {
      # The spine's trees hang on the root net beside the trunk: all of them move behind the new buffer.
      set loads {}
      foreach iterm [$root getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && ![string match trunk_* $name] && ![string match delay_${clock}_u_* $name]} {
          lappend loads $iterm
        }
      }
      lassign [$spine_root getLocation] x y
      set root [insert_clock_buffer $root $loads $delay_buffer delay_${clock}_spine_$round [microns $x] [microns $y]]
      set root [$block findNet $clock]
      set moved 1
    } else {
      foreach inst $partitions {
        set name [$inst getName]
        if {$spine - [dict get $arrivals $name] > $balance_tolerance} {
          lassign [dict get $branches $name] first x y
          delay_ahead [$block findInst $first] A $delay_buffer delay_${clock}_${name}_$round $x $y
          set moved 1
        }
      }
    }
    if {!$moved} {
      break
    }
    incr added
  }
  dict for {name time} $arrivals {
    puts [format "LEVELS %s %s registers %.1f ps" $clock $name $time]
  }
  puts "LEVELS $clock balanced in $added rounds"
}
