# The ECO's new cells highlighted on the routed spine around them
read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach pattern {eco1_* u_spine.u_regs.ctrl_q* u_spine.u_regs.armed_q* u_spine.u_regs.armed_before_q*} {
  select -type Inst -name $pattern -highlight 0
}

# The new cells lie between x 315 and 358 um in the spine's upper rows
save_image -width 1200 -area {312 40 360 54} $::env(PICTURE)
