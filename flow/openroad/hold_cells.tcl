# HOLD REPAIR
# A level may name delay cells for hold repair alone (hold_delay_cells in its settings). They are free only while
# repair_timing -hold runs, so that setup repair and sizing never pick them.
#
# A level may also keep its input ports' nets as they are during hold repair (hold_keep_input_nets in its settings),
# so that each input pin drives its port buffer alone and the hold cells come after it. In release 1.3's trial the
# partition's repair put an HB4 cell between a sample pin and its port buffer; the top's view of that pin then read
# hold 2.1 ps better than flat timing, since the model's pin capacitance and arcs stand for a port buffer at the pin.
proc repair_hold {args} {
  global hold_delay_cells hold_keep_input_nets
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  set kept {}
  if {[info exists hold_keep_input_nets] && $hold_keep_input_nets} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept $net
      }
    }
    puts "HOLD REPAIR keeps [llength $kept] input nets as they are"
  }
  repair_timing -hold {*}$args
  foreach net $kept {
    $net setDoNotTouch 0
  }
  if {[info exists hold_delay_cells]} {
    set_dont_use $hold_delay_cells
  }
}
