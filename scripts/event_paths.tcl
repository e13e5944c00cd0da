# Worst setup path at SS and hold path at FF into the spine's event stage, on a routed top with sign-off's
# parasitics, in the func mode.
#   EVENT_ODB=build/flow/trig_top/6_final.odb EVENT_SPEF_DIR=build/signoff/trig_top/parasitics \
#   LEVEL=trig_top BUILD_DIR=build/flow/trig_top LIB_DIR=build/flow/lib THREADS=4 CORNERS="SS FF" \
#   FLOW_HOME=/opt/orfs/flow openroad -no_init -no_splash -exit scripts/event_paths.tcl
set checkpoint 6_final
set ::clock_tree_built 1
source flow/openroad/platform.tcl
read_db $::env(EVENT_ODB)
source $platform/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(EVENT_SPEF_DIR)/$corner.spef
}
source constraints/trig_top.sdc

# EVENT STAGE ENDPOINTS
# The event flop, the event word, the holdoff state, the last event and the event clock gate's enable.
set pins {}
foreach pattern {trg_valid$*/D trg_event*/D u_spine.u_event.*/D u_spine.u_event.u_gate_event.u_icg/ENA} {
  lappend pins {*}[get_pins -quiet $pattern]
}
if {![llength $pins]} {
  error "EVENT PATHS: no event stage endpoint"
}
foreach {corner kind} {SS max FF min} {
  set path [lindex [find_timing_paths -to $pins -path_delay $kind -sort_by_slack -group_path_count 1 \
    -corner $corner] 0]
  if {$path eq ""} {
    error "EVENT PATHS: no $kind path at $corner"
  }
  # The path's pins run from its end, so the first clock pin is the launching register's.
  set start ""
  foreach pin [[$path path] pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      set start [file dirname [get_full_name $pin]]
      break
    }
  }
  puts [format "EVENT %s %s slack %.1f ps from %s to %s" $kind $corner [sta::time_sta_ui [$path slack]] $start \
    [get_full_name [$path pin]]]
}
report_checks -to $pins -path_delay max -corner SS -format full -digits 1
