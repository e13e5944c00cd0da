set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

set checkpoint $::env(CHECKPOINT)
set picture $::env(PICTURE)
read_db $build_dir/$checkpoint.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Macros with their names over the placement density, which shows where the cells went at any scale
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
set bin [expr {$level eq "trig_top" ? 4.0 : 2.0}]
gui::set_heatmap Placement GridX $bin
gui::set_heatmap Placement GridY $bin
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true

set width [expr {$level eq "trig_top" ? 1600 : 900}]
if {$checkpoint eq "6_final"} {
  set width [expr {$width * 2 / 3}]
}
if {$checkpoint eq "6_final"} {
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
# Spare cells in the first highlight colour
select -type Inst -name spare_* -highlight 0
save_image -width $width -area $area $picture
