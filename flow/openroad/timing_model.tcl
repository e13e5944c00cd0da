set checkpoint 6_final
set ::clock_tree_built 1
source flow/openroad/load.tcl
source flow/openroad/timing.tcl

set corner [lindex $corners 0]
# The functional arcs are written with the flow constraints (test_mode at 0, scan_en free), the shift arcs with the
# shift constraints (both at 1), where the reset reaches every flop.
set raw $build_dir/model_raw_$corner.lib
set latency $build_dir/${level}_clock_$corner.txt
if {$::env(SIGNOFF_MODE) eq "shift"} {
  set raw $build_dir/model_shift_raw_$corner.lib
  set latency $build_dir/${level}_shift_clock_$corner.txt
} elseif {$::env(SIGNOFF_MODE) ne "flow"} {
  error "the timing model is written in the flow or shift constraints, not $::env(SIGNOFF_MODE)"
}
read_spef $build_dir/6_final.spef
source constraints/$level.sdc

# CLOCK LATENCY
# The top balances its trunk on this corner's mean register latency from the clk pin, read in the same session as
# the view and with the same derates as the top's own tree. Read with both repair corners loaded, the slow corner
# came out 35 ps short.
report_clock_latencies $latency

# TIMING MODEL
# One corner is loaded in this session, so the view keeps its own corner's clock-to-output. The clocks are propagated
# through the partition's own tree, so every arc counts from the clk pin.
# The outputs are unloaded here, since the top adds its own load to each arc. Written with the constraints' 10 fF,
# the model counted that load twice, and the top read rec_data's hold at FF 10 ps better than flat timing.
set_load 0 [all_outputs]
read_spef $build_dir/6_final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $raw
