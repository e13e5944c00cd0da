set checkpoint 5_3_eco
if {[info exists ::env(FINAL_FROM)]} {
  set checkpoint $::env(FINAL_FROM)
}
set ::clock_tree_built 1
source flow/openroad/load.tcl
source flow/openroad/timing.tcl
source flow/openroad/limits.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
check_antennas -report_file $build_dir/6_antenna.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# DATABASE
# Written ahead of extraction, which drops the detailed router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# TIMING ON EXTRACTED PARASITICS
read_extracted $build_dir/6_final.spef
report_corners final
near_limit max_capacitance 0
near_limit max_slew 0
report_clock_latencies
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/6_final_hold.rpt
report_power -scene [lindex $corners 0] > $build_dir/6_final_power.rpt
