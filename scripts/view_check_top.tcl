set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set instances $::env(VIEW_INSTANCES)
set facts [open $::env(VIEW_FACTS) w]

proc emit {args} {
  puts $::facts [join $args \t]
}

# Liberty's ports have output-port timing groups that the timer ignores.
suppress_message STA 1212

# LIBRARIES AND LAYOUT
# The session is set up as sign-off's timing session of the top: its libraries with the partition's Liberty, its
# database and parasitics, and the SDC read from the project's root with the mode's variables.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
foreach instance $instances {
  set cell [get_cells $instance]
  if {[get_property $cell ref_name] ne "trig_channel" || [$cell liberty_cell] eq "NULL"} {
    error "$instance is not linked to the partition's timing model"
  }
}

proc read_parasitics {} {
  set divider /
  set file [open $::env(VIEW_SPEF)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  read_spef $::env(VIEW_SPEF)
  sta::set_path_divider /
}
read_parasitics

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} $::env(VIEW_VARS) {
  set ::$name $value
  set ::env($name) $value
}
foreach sdc $::env(VIEW_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Once the SDC has asked for a clock arrival, the timer keeps each net's reduced model, and its set_load reaches the
# ports only when the parasitics are read again.
read_parasitics

# REFERENCE REGISTERS
# The check's flat timing takes its port delays from these same registers.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set comma [string first , $key]
  emit reference [string range $key 0 [expr {$comma - 1}]] [string range $key [expr {$comma + 1}] end]
}

# SLACK AT THE PARTITION PINS
# An input pin of the model ends its paths at the pin's own setup and hold arcs, and an output pin carries every path
# that leaves the partition there.
proc as_number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.1f $value]
}

emit time_unit [sta::unit_scale time]
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    set direction [get_property $pin direction]
    if {$name in {clk ring_clk VDD VSS} || $direction ni {input output}} continue
    emit port $instance $name $direction [as_number [get_property $pin slack_max]] [as_number [get_property $pin slack_min]]
  }
}

close $facts
# PROBE
# A Tcl file named by TIMING_PROBE runs last in this session, to read more than the tables hold.
if {[info exists ::env(TIMING_PROBE)]} {
  source $::env(TIMING_PROBE)
}

puts "VIEW TIMING DONE $mode $corner"
