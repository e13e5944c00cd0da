set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set instances $::env(FLAT_INSTANCES)
set facts [open $::env(FLAT_FACTS) w]

proc emit {args} {
  puts $::facts [join $args \t]
}

# Liberty's ports have output-port timing groups that the timer ignores.
suppress_msg 1212

# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
# The partition is read as a module, so link_design takes it instead of its timing model.
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design trig_top
foreach instance $instances {
  if {![get_property [get_cells $instance] is_hierarchical]} {
    error "$instance is linked as a cell, not as the partition's netlist"
  }
}

# PARASITICS
proc read_parasitics {} {
  foreach {spef path} [concat [list $::env(FLAT_TOP_SPEF) ""] [join [lmap instance $::instances { list $::env(FLAT_CHANNEL_SPEF) $instance }]]] {
    set divider /
    set file [open $spef]
    while {[gets $file line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
      }
    }
    close $file
    sta::set_path_divider $divider
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    sta::set_path_divider /
  }
}
read_parasitics

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PROPAGATED)} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Once the SDC has asked for a clock arrival, the timer keeps each net's reduced model, and its set_load reaches the
# ports only when the parasitics are read again.
read_parasitics

# NET LOADS
# Loads are followed into any partition that a net enters.
proc loads_of {net} {
  set loads {}
  if {$net in {NULL ""}} {
    return $loads
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      set loads [concat $loads [loads_of [[$pin term] net]]]
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads $port
    }
  }
  return $loads
}

# ANNOTATION
# A driver whose net has no load (an unused macro output, an unstitched scan input) has no parasitics to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
  error "cannot read report_parasitic_annotation"
}

set loaded 0
set unloaded 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && [llength [loads_of $net]]} {
    incr loaded
    emit unannotated $name
  } else {
    incr unloaded
  }
}
emit annotation $loaded $unloaded

# SLACK
proc as_number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.1f $value]
}

emit time_unit [sta::unit_scale time]
emit setup_wns [as_number [sta::time_sta_ui [sta::worst_slack_cmd max]]]
emit setup_tns [as_number [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
emit hold_wns [as_number [sta::time_sta_ui [sta::worst_slack_cmd min]]]
emit hold_tns [as_number [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach clock {clk ring_clk} {
  if {$::env(FLAT_PROPAGATED)} {
    emit mean_arrival $clock [as_number [mean_clock_arrival $clock]]
  } else {
    emit mean_arrival $clock 0.0
  }
}

# CLOCK ARRIVAL BY LEVEL
# Register clock pins of the spine and of each partition instance: count, earliest, mean and latest.
if {$::env(FLAT_PROPAGATED)} {
  foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set levels {}
    dict for {pin corners} $pins {
      set path [get_full_name $pin]
      set level spine
      if {[regexp {^(u_ch[0-9])/} $path -> instance]} {
        set level $instance
      }
      dict lappend levels $level [lindex [dict values $corners] 0]
    }
    dict for {level times} $levels {
      set total 0.0
      foreach time $times {
        set total [expr {$total + $time}]
      }
      emit level_arrival $clock $level [llength $times] [as_number [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]] \
        [as_number [sta::time_sta_ui [expr {$total / [llength $times]}]]] [as_number [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
    }
  }
}

# BOUNDARY
# Every path across a partition port passes the leaf loads on the far side of it: inside for an input, in the top for
# an output. Their slacks are those of the port, and the arrival is taken at the partition's own side.
proc worst {pins property combine} {
  set found ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} continue
    set found [expr {$found eq "" ? $value : [tcl::mathfunc::$combine $found $value]}]
  }
  return $found
}

foreach instance $instances {
  foreach port [get_pins $instance/*] {
    set name [string range [get_full_name $port] [string length $instance/] end]
    if {$name in {clk ring_clk}} continue
    set direction [get_property $port direction]
    set loads {}
    set own_side {}
    set inside [[$port term] net]
    if {$direction eq "input"} {
      set loads [loads_of $inside]
      set own_side $loads
    } else {
      set loads [loads_of [$port net]]
      if {$inside ne "NULL"} {
        foreach pin [get_pins -quiet -of_objects $inside] {
          if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
            lappend own_side $pin
          }
        }
      }
    }
    if {![llength $loads]} {
      emit port $instance $name $direction unloaded unloaded unloaded
      continue
    }
    set setup [worst $loads slack_max min]
    set hold [worst $loads slack_min min]
    set arrival [worst $own_side arrival_max_rise max]
    set fall [worst $own_side arrival_max_fall max]
    if {$fall ne "" && ($arrival eq "" || $fall > $arrival)} {
      set arrival $fall
    }
    emit port $instance $name $direction [as_number $setup] [as_number $hold] [as_number $arrival]
  }
}

# REPORTS
set reports $::env(FLAT_REPORTS)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.hold.rpt

close $facts
# PROBE
# A Tcl file named by TIMING_PROBE runs last in this session, to read more than the tables hold.
if {[info exists ::env(TIMING_PROBE)]} {
  source $::env(TIMING_PROBE)
}

puts "FLAT TIMING DONE $mode $corner"
