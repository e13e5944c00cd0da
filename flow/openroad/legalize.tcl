set checkpoint 3_3_timing
source flow/openroad/load.tcl

# LEGALIZATION
detailed_placement
check_placement -verbose

write_db $build_dir/3_4_legal.odb
