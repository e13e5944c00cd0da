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

# DELAY
# A delay buffer ahead of an instance's input, which takes what fed it.
proc delay_ahead {inst pin master name x y} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  insert_clock_buffer $net [list $iterm] $master $name $x $y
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
