# HOLD REPAIR
# A level may name delay cells for hold repair alone (hold_delay_cells in its settings). They are free only while
# repair_timing -hold runs, so that setup repair and sizing never pick them.
proc repair_hold {args} {
  global hold_delay_cells
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  repair_timing -hold {*}$args
  if {[info exists hold_delay_cells]} {
    set_dont_use $hold_delay_cells
  }
}
