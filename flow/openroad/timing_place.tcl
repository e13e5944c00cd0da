set checkpoint 3_2_repair
source flow/openroad/load.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density

write_db $build_dir/3_3_timing.odb
