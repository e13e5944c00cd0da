set checkpoint 3_place
source flow/openroad/load.tcl

# TIMING AT SS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build_dir/3_place_paths.rpt

# AREA AND CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set counts [dict create cells 0 flops 0 taps 0 buffers 0 slvt 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match DFF* $name]} {
    dict incr counts flops
  }
  if {[string match BUF* $name]} {
    dict incr counts buffers
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set figures [dict create \
  level $level \
  die_um [list [microns [$die dx]] [microns [$die dy]]] \
  core_um [list [microns [$core dx]] [microns [$core dy]]] \
  utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  cell_area_um2 $cell_area \
  macro_area_um2 $macro_area \
  slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}] \
  wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set figures [dict merge $figures $counts]

set out [open $build_dir/3_place.json w]
puts $out "\{"
set lines {}
dict for {key value} $figures {
  if {[llength $value] > 1} {
    lappend lines "  \"$key\": \[[join $value {, }]\]"
  } elseif {[string is double -strict $value]} {
    lappend lines "  \"$key\": $value"
  } else {
    lappend lines "  \"$key\": \"$value\""
  }
}
puts $out [join $lines ",\n"]
puts $out "\}"
close $out
dict for {key value} $figures {
  puts "PLACED $key $value"
}
