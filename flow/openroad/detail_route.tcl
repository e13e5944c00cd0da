set checkpoint 5_1_grt
set ::clock_tree_built 1
source flow/openroad/load.tcl

# DETAILED ROUTING
read_guides $build_dir/5_1_route.guide
detailed_route -output_drc $build_dir/5_2_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/5_2_antenna.rpt

write_db $build_dir/5_2_route.odb
