set checkpoint 6_final
source flow/openroad/load.tcl

# ABSTRACT
# As at the partition, every layer that the top uses is blocked whole. Its supply pins are the M9 straps.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef
