set checkpoint 2_pdn
source flow/openroad/load.tcl
source flow/openroad/checks.tcl

# CHECKS
check_macros
check_supplies
# The partitions' scan outputs are tied low until the chains are stitched, so the top's scan_out has no path yet.
check_constraints $build_dir/3_1_check_setup.rpt {scan_out*}

# GLOBAL PLACEMENT
global_placement -density $place_density

write_db $build_dir/3_1_global.odb
