set checkpoint 6_final
set ::clock_tree_built 1
source flow/openroad/load.tcl
source flow/openroad/timing.tcl

set corner [lindex $corners 0]
read_spef $build_dir/6_final.spef
source constraints/$level.sdc

# CLOCK LATENCY
# The top balances its trunk on this corner's mean register latency from the clk pin, read in the same session as
# the view and with the same derates as the top's own tree. Read with both repair corners loaded, the slow corner
# came out 35 ps short.
report_clock_latencies $build_dir/${level}_clock_$corner.txt

# TIMING MODEL
# One corner is loaded in this session, so the view keeps its own corner's clock-to-output. The clocks are propagated
# through the partition's own tree, so every arc counts from the clk pin.
# The model is written at nominal delay, and the top applies its own 5% to each arc. The model has one table an arc,
# which took the late derate, so the top's early derate left its hold arcs 5% slow, 9.6 ps on rec_data at FF.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
