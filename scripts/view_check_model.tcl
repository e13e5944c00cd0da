set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set facts [open $::env(VIEW_FACTS) w]

proc emit {args} {
  puts $::facts [join $args \t]
}

suppress_msg 1212

# LIBRARIES AND NETLIST
# The model side is a wrapper that holds only the model, with its ports wired straight to the wrapper's.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

# CONTEXT
# Both sides see one context: the partition constraints' input driver and 10 fF load, no driver on the clocks as when
# the model was written, and every port at 0 ps from its clock edge. No derate is set, so both sides are nominal.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Held at its functional value, as when the model was written
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

set data_inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports test_mode]]
foreach clock {clk ring_clk} {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Each port is timed against the clock of its own registers only. The clocks are asynchronous.
set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]
# The resets are asynchronous and have no hold requirement, and the model has no hold arc for them.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# PARASITICS
# Read after the loads, so that set_load reaches the ports.
if {$side eq "netlist"} {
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

# PORT SLACK
proc as_number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.2f $value]
}

emit time_unit [sta::unit_scale time]
foreach port [concat $data_inputs [all_outputs]] {
  set name [get_full_name $port]
  emit port $name [get_property $port direction] [as_number [get_property $port slack_max]] \
    [as_number [get_property $port slack_min]]
}

close $facts
puts "MODEL TIMING DONE $side $corner"
