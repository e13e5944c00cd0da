set checkpoint 3_4_legal
source flow/openroad/load.tcl
source flow/openroad/checks.tcl

# DETAILED PLACEMENT
improve_placement
optimize_mirroring
check_placement -verbose
check_slvt_share $slvt_max_pct

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
