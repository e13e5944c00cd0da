set checkpoint 2_2_spares
source flow/openroad/load.tcl
source flow/openroad/checks.tcl

# CHECKS
check_macros
check_supplies
# Until the chains are stitched after this stage the scan flops' SI pins are open, and the scan outputs are tied low.
check_constraints $build_dir/3_1_check_setup.rpt {scan_out* */SI}

# GLOBAL PLACEMENT
global_placement -density $place_density

write_db $build_dir/3_1_global.odb
