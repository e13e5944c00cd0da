set checkpoint 6_final
set ::clock_tree_built 1
source flow/openroad/load.tcl
source flow/openroad/timing.tcl

# CONSTRAINTS
# One corner a session, with the partitions' views of the same corner, as for the partition's own model.
set corner [lindex $corners 0]
set view_dir $::env(VIEW_DIR)
read_spef $build_dir/6_final.spef

# The SDC drives every input with a buffer, clocks included, and write_timing_model would add that buffer's delay
# to every arc. The clock ports are left out of set_driving_cell while the SDC is read.
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {
  set clock_ports [get_ports {clk ring_clk}]
  set ports [lmap port [lindex $args end] {expr {$port in $clock_ports ? [continue] : $port}}]
  sdc_driving_cell {*}[lrange $args 0 end-1] $ports
}
source constraints/$level.sdc
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell

# CLOCK LATENCY
# The mean register latency from the clk pin without a driver, with the SDC's derates, for the chip's own tree.
report_clock_latencies $view_dir/${level}_clock_$corner.txt

# TIMING MODEL
# Written at nominal delay like the partition's, since the chip applies its own derates to each arc.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
