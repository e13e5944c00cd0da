set checkpoint 3_1_global
source flow/openroad/load.tcl
source flow/openroad/checks.tcl

# PORT BUFFERS
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design
check_slvt_share $slvt_max_pct
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $build_dir/3_2_repair.odb
