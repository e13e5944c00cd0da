set checkpoint 6_final
source flow/openroad/load.tcl

# ABSTRACT
# Every layer that the partition uses is blocked whole, so the top routes over it on M7 only.
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
