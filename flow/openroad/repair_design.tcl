set checkpoint 3_1_stitch
source flow/openroad/load.tcl
source flow/openroad/checks.tcl

# CHECKS
# Every chain is stitched now, so nothing may be left unconstrained.
check_constraints $build_dir/3_2_check_setup.rpt

# PORT BUFFERS
buffer_ports

set fixed {}
if {$level eq "trig_top"} {
  source flow/openroad/top_buffers.tcl
}

# Where a port lies straight below the pin that it feeds, its input buffer is fixed in the first row above the port.
# Placed freely, those buffers left the soft-blocked margin below the partitions and ran their wires across them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_y [[$block getCoreArea] yMin]
foreach bterm [$block getBTerms] {
  if {![string match $fixed_port_buffers [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    set width [[$buffer getMaster] getWidth]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 - $width / 2) / 54 * 54}]
    $buffer setLocation $x $row_y
    lappend fixed $buffer
  }
}
if {[llength $fixed]} {
  detailed_placement
  foreach buffer $fixed {
    $buffer setPlacementStatus FIRM
  }
  puts "FIXED BUFFERS [llength $fixed] legalised and fixed"
}

# REPAIR
estimate_parasitics -placement
repair_design {*}[repair_design_limits]
check_slvt_share $slvt_max_pct
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $build_dir/3_2_repair.odb
