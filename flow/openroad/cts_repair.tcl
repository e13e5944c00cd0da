set checkpoint 4_1_cts
set ::clock_tree_built 1
source flow/openroad/load.tcl
source flow/openroad/timing.tcl
source flow/openroad/checks.tcl
source flow/openroad/hold_cells.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean arrival at each corner.
read_constraints_after_tree placement
report_corners before

# REPAIR AT SS AND FF
# Hold keeps a margin inside the block, because flat timing reads a few ps worse than the block alone.
repair_design {*}[repair_design_limits]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold -hold_margin $hold_margin -max_buffer_percent 40
repair_timing -setup -setup_margin 0

# LEGALIZATION
detailed_placement
check_placement -verbose
check_slvt_share $slvt_max_pct

estimate_parasitics -placement
report_corners after
report_clock_latencies

write_db $build_dir/4_2_repair.odb
