set side $::env(MODEL_SIDE)
set facts [open $::env(MODEL_FACTS) w]

proc emit {args} {
  puts $::facts [join $args \t]
}

suppress_msg 1212

# LIBRARIES AND NETLIST
# The model side is a wrapper that holds only the model, with its ports wired straight to the wrapper's.
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_TOP)

# CLOCKS
# No driver on the clocks, as when the model was written
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]

# PORTS
# The partition constraints' output load, and test_mode held at 0, as in the flow constraints that the model is
# written with. The ports are timed from and to each clock's edge in turn below.
set_load 10 [all_outputs]
set_case_analysis 0 [get_ports test_mode]
set data_inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports test_mode]]

# RESET BOUNDS
# As in the partition constraints. The bound ignores clock latency, which a setup arc counted from the clk pin
# subtracts, so these ports are compared on the bound itself.
if {$::env(MODEL_BOUNDS)} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
}
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# DERATES
# The partition constraints' on-chip variation. The model's check arcs take none at the top, so the difference
# between the two sides carries it.
if {$::env(MODEL_DERATE)} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]
}

# PARASITICS
# Read after the loads, so that set_load reaches the ports.
if {$side eq "netlist"} {
  set divider /
  set file [open $::env(MODEL_SPEF)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  read_spef $::env(MODEL_SPEF)
  sta::set_path_divider /
}

# PORT SLACK BY CLOCK
proc as_number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.2f $value]
}

# Every port at 0 ps from one clock's edge at a time, so that a port's slack is that clock's, and each input
# transition in turn, since the model's check arcs are read by the transition at the pin
emit time_unit ps
foreach clock {clk ring_clk} {
  foreach other {clk ring_clk} {
    unset_input_delay -clock $other $data_inputs
    unset_output_delay -clock $other [all_outputs]
  }
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]
  foreach slew $::env(MODEL_SLEWS) {
    set_input_transition $slew $data_inputs
    foreach port [concat $data_inputs [all_outputs]] {
      emit port [get_full_name $port] [get_property $port direction] $clock $slew \
        [as_number [get_property $port slack_max]] [as_number [get_property $port slack_min]]
    }
  }
}

close $facts
puts "MODEL PORTS DONE $side"
