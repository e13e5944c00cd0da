set checkpoint 6_final
set ::clock_tree_built 1
source flow/openroad/load.tcl
source flow/openroad/timing.tcl

# TIMING MODEL
# One corner is loaded in this session, so the view keeps its own corner's clock-to-output. The clocks are propagated
# through the partition's own tree, so every arc counts from the clk pin.
set corner [lindex $corners 0]
read_spef $build_dir/6_final.spef
source constraints/$level.sdc
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib

# CLOCK LATENCY
# The top balances its trunk on this corner's mean register latency from the clk pin, read in the same session as
# the view. Read with both repair corners loaded, the slow corner came out 35 ps short.
report_clock_latencies $build_dir/${level}_clock_$corner.txt
