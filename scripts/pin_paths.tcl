# Probe for the view check's sessions (TIMING_PROBE): at every non-clock pin of each partition instance, the timer's
# pin slack against the worst path through the pin, for setup and hold. Written to TIMING_PROBE_OUT/MODE_CORNER_SIDE.tsv,
# where the side is views for a session that links the partition's model and flat for one that links its netlist.
set probe_side [expr {[llength [get_lib_cells -quiet */trig_channel]] ? "views" : "flat"}]
set probe_file [open $::env(TIMING_PROBE_OUT)/${mode}_${corner}_$probe_side.tsv w]

proc path_slack {pin delay} {
  set worst inf
  foreach end [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "inf" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "inf"} {
    return inf
  }
  return [format %.1f $worst]
}

set probe_count 0
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    if {$name in {clk ring_clk VDD VSS} || [get_property $pin direction] ni {input output}} continue
    puts $probe_file [join [list $instance $name [path_slack $pin max] [path_slack $pin min]] \t]
    incr probe_count
  }
}
close $probe_file
if {!$probe_count} {
  error "pin_paths: no partition pin"
}
puts "PIN PATHS DONE $probe_side $mode $corner $probe_count"
