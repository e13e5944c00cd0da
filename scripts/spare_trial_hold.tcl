set checkpoint 6_final
set ::clock_tree_built 1
source flow/openroad/load.tcl

foreach corner $corners {
  read_spef -corner $corner $::env(TRIAL_SPEF)
}
source constraints/$level.sdc

# SPARE FLOP IN USE
# A spare scan flop whose clock pin has left its cluster's tie net
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![string match spare_*_low [$net getName]]} {
    lappend used $inst
  }
}
if {[llength $used] != 1} {
  puts "SPARE TRIAL HOLD FAIL $level: [llength $used] spare flops in use, one expected"
  exit 1
}
set flop [lindex $used 0]

# HOPS
# Into the flop's SI, and from its QN to the next scan input
set pins [list [$flop getName]/SI]
foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    lappend pins [[$iterm getInst] getName]/SI
  }
}
if {[llength $pins] != 2} {
  puts "SPARE TRIAL HOLD FAIL $level: [$flop getName] drives [expr {[llength $pins] - 1}] scan inputs, one expected"
  exit 1
}

set failed 0
foreach pin $pins {
  report_checks -path_delay min -to [get_pins $pin] -format full_clock_expanded -digits 1
  set ends [find_timing_paths -to [get_pins $pin] -path_delay min]
  if {![llength $ends]} {
    puts "SPARE TRIAL HOLD FAIL $level: no hold check at $pin"
    exit 1
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  puts [format "SPARE TRIAL HOLD %s %s from %s: %+.1f ps at %s in %s mode" $level \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] $slack $corners \
    $::env(SIGNOFF_MODE)]
  if {$slack < 0} {
    set failed 1
  }
}
if {$failed} {
  puts "SPARE TRIAL HOLD FAIL $level"
  exit 1
}
puts "SPARE TRIAL HOLD PASS $level"
