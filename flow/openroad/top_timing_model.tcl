set checkpoint 6_final
set ::clock_tree_built 1
source flow/openroad/load.tcl
source flow/openroad/timing.tcl

# CONSTRAINTS
# One corner a session, with the partitions' views of the same corner, as for the partition's own model.
set corner [lindex $corners 0]
set view_dir $::env(VIEW_DIR)
read_spef $build_dir/6_final.spef

source constraints/$level.sdc

# CLOCK LATENCY
# The mean register latency from the clk pin without a driver, with the SDC's derates, for the chip's own tree.
report_clock_latencies $view_dir/${level}_clock_$corner.txt

# TIMING MODEL
# The outputs are unloaded, since the chip adds its own load to each arc.
set_load 0 [all_outputs]
read_spef $build_dir/6_final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
