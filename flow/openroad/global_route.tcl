set checkpoint 4_2_repair
set ::clock_tree_built 1
source flow/openroad/load.tcl
source flow/openroad/timing.tcl
source flow/openroad/hold_cells.tcl

# GLOBAL ROUTING
set_global_routing_layer_adjustment M2-$max_layer $layer_adjustment
if {[info exists layer_adjustments]} {
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -congestion_iterations 100 -verbose

read_constraints_after_tree global_routing
report_corners global_route

# REPAIR ON ROUTED ESTIMATES
# Extracted wires can come out above the global-route estimate, so a level may keep a margin on capacitance and slew.
set margins {}
if {[info exists electrical_margin]} {
  set margins [list -cap_margin $electrical_margin -slew_margin $electrical_margin]
}
repair_design {*}$margins {*}[repair_design_limits]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# A level may give some clock pins more hold uncertainty for this repair only, where the estimate is known to be
# late against the extracted wires at one end of the path (see its settings): pairs of pin pattern and uncertainty.
if {[info exists grt_hold_uncertainty]} {
  foreach {pattern uncertainty} $grt_hold_uncertainty {
    set_clock_uncertainty -hold $uncertainty [get_pins $pattern]
  }
}
# A level may repair hold here with more margin than elsewhere (grt_hold_margin in its settings), where the estimate
# reads hold better than the extracted wires, so that the routed ECO has few cells to place among routed ones.
set margin $hold_margin
if {[info exists grt_hold_margin]} {
  set margin $grt_hold_margin
}
repair_hold -hold_margin $margin
if {[info exists grt_hold_uncertainty]} {
  foreach {pattern uncertainty} $grt_hold_uncertainty {
    unset_clock_uncertainty -hold [get_pins $pattern]
  }
}
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_incremental.rpt
estimate_parasitics -global_routing
report_corners repaired

# ANTENNAS
check_antennas -report_file $build_dir/5_1_antenna.rpt

write_db $build_dir/5_1_grt.odb
write_guides $build_dir/5_1_route.guide
