# EXTRACTED PARASITICS
# Written and read back, so that timing sees them. Extraction drops the detailed router's patches, so a session
# that extracts writes no routed database after it.
# Read once for each corner: read without a corner, they reach only the first one, and a fast corner in the same
# session was timed without wires (the top's final stage read its FF mean clock arrival 6 ps early).
proc read_extracted {spef} {
  global platform level corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  source constraints/$level.sdc
}

# LIMITS
# Pins whose slack against their capacitance or slew limit is below margin times the limit, from the worst 200
# checks of the kind, and the worst slack.
proc near_limit {kind margin} {
  sta::redirect_string_begin
  report_check_types -$kind -max_count 200
  set text [sta::redirect_string_end]
  set pins {}
  set worst 1e30
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit value slack]} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < $margin * $limit} {
      lappend pins $pin
    }
  }
  if {$worst == 1e30} {
    error "no $kind checks found"
  }
  puts [format "LIMITS %s: worst slack %s, %d pins within %.0f%% of the limit" $kind $worst [llength $pins] \
    [expr {100.0 * $margin}]]
  return [list $worst $pins]
}
