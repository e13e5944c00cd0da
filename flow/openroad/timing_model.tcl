set checkpoint 3_place
source flow/openroad/load.tcl

# TIMING MODEL
# One corner is loaded in this session, so the view keeps its own corner's clock-to-output.
set corner [lindex $corners 0]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
