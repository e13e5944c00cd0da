# POST-TREE CONSTRAINTS
proc read_constraints_after_tree {parasitics} {
  global level
  estimate_parasitics -$parasitics
  source constraints/$level.sdc
}

# REPORTS
proc report_corners {tag} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "TIMING %s %s setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" $tag $corner $setup $setup_tns \
      $hold $hold_tns]
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# CLOCK ARRIVALS
# Register clock pins only, as sign-off counts them: the mean, the spread and the extremes at each corner.
proc report_clock_latencies {{file ""}} {
  set lines {}
  foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      puts [format "LATENCY %s %s registers %d min %.1f mean %.1f max %.1f ps, spread %.1f ps" $clock $corner \
        [llength $values] [sta::time_sta_ui [lindex $values 0]] [sta::time_sta_ui [dict get $means $corner]] \
        [sta::time_sta_ui [lindex $values end]] [sta::time_sta_ui [expr {[lindex $values end] - [lindex $values 0]}]]]
      lappend lines [format "%s %s %.1f" $clock $corner [sta::time_sta_ui [dict get $means $corner]]]
    }
  }
  if {$file ne ""} {
    set out [open $file w]
    puts $out [join $lines "\n"]
    close $out
  }
}
