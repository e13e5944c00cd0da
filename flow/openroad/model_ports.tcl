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

# MODE
# func holds test_mode at 0 and leaves scan_en free, as the flow constraints that the functional arcs are written
# with; shift holds both at 1, as the shift constraints that the shift arcs are written with.
set mode func
if {[info exists ::env(MODEL_MODE)]} {
  set mode $::env(MODEL_MODE)
}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set held [get_ports test_mode]
  set clk_bound 1000
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  set held [get_ports {test_mode scan_en}]
  set clk_bound 10000
} else {
  error "MODEL_MODE is func or shift, not $mode"
}

# PORTS
# The partition constraints' output load. The ports are timed from and to each clock's edge in turn below.
set_load 10 [all_outputs]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $held} {
    lappend data_inputs $port
  }
}

# RESET BOUNDS
# As in the partition constraints. The bound ignores clock latency, which a setup arc counted from the clk pin
# subtracts, so these ports are compared on the bound itself.
if {$::env(MODEL_BOUNDS)} {
  set_max_delay $clk_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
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
# The model's own derates at the top: its output tables carry the partition's, so it takes none late, and one early
# figure that bounds its earliest arrivals.
if {[info exists ::env(MODEL_CELL_DERATE)] && [llength [get_lib_cells -quiet */trig_channel]]} {
  lassign $::env(MODEL_CELL_DERATE) early late
  set_timing_derate -early $early -cell_delay [get_lib_cells */trig_channel]
  set_timing_derate -late $late -cell_delay [get_lib_cells */trig_channel]
}

# PARASITICS
# Read after the loads, and again after each change of load, since a net's reduced model keeps the load that it was
# reduced with (a 40 fF load set after the parasitics read rec_data[0]'s slew 235 ps, read again 251 ps).
proc read_parasitics {} {
  if {$::side ne "netlist"} {
    return
  }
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
read_parasitics

# PORT SLACK BY CLOCK
proc as_number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.2f $value]
}

proc from_clock {clock} {
  foreach other {clk ring_clk} {
    unset_input_delay -clock $other $::data_inputs
    unset_output_delay -clock $other [all_outputs]
  }
  set_input_delay 0 -clock $clock $::data_inputs
  set_output_delay 0 -clock $clock [all_outputs]
}

# CLOCK DRIVE
# With MODEL_CLOCK_DRIVER, each clock port is driven by that cell at the given input transition, as the top's trunk
# drives the partition's clock pins: the driver's load-dependent delay and the transition that it gives the pin then
# differ, as at the top, between the model's lumped pin capacitance and the partition's own wire. Without it, each
# clock port takes the transition as an ideal ramp, none where the model is written.
set clock_ports [get_ports {clk ring_clk}]
set clock_slew 0
if {[info exists ::env(MODEL_CLOCK_SLEW)]} {
  set clock_slew $::env(MODEL_CLOCK_SLEW)
}
proc clock_drive {value} {
  if {[info exists ::env(MODEL_CLOCK_DRIVER)]} {
    set_driving_cell -lib_cell $::env(MODEL_CLOCK_DRIVER) -pin Y -input_transition_rise $value \
      -input_transition_fall $value $::clock_ports
  } else {
    set_input_transition $value $::clock_ports
  }
}

# Every port at 0 ps from one clock's edge at a time, so that a port's slack is that clock's, and each input
# transition in turn, since the model's check arcs are read by the transition at the pin
emit time_unit ps
clock_drive $clock_slew
foreach clock {clk ring_clk} {
  from_clock $clock
  foreach slew $::env(MODEL_SLEWS) {
    set_input_transition $slew $data_inputs
    foreach port [concat $data_inputs [all_outputs]] {
      emit port [get_full_name $port] [get_property $port direction] $clock $slew \
        [as_number [get_property $port slack_max]] [as_number [get_property $port slack_min]]
    }
  }
}

# GRID
# Port timing over the clock pins' drive as well: each input's setup and hold slack for a rising and a falling input
# by input transition, and each output's rise and fall slack and transition, late and early, by load. The
# calibration writes the model's tables from these.

if {[info exists ::env(MODEL_GRID)] && $::env(MODEL_GRID)} {
  foreach clock_slew $::env(MODEL_CLOCK_SLEWS) {
    clock_drive $clock_slew
    foreach port $clock_ports {
      emit clock [get_full_name $port] $clock_slew [as_number [get_property $port slew_max_rise]]
    }
  }
  foreach clock {clk ring_clk} {
    from_clock $clock
    foreach clock_slew $::env(MODEL_CLOCK_SLEWS) {
      clock_drive $clock_slew
      foreach slew $::env(MODEL_SLEWS) {
        set_input_transition $slew $data_inputs
        foreach port $data_inputs {
          set line [list check [get_full_name $port] $clock $slew $clock_slew]
          foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend line [as_number [get_property $port $property]]
          }
          emit {*}$line
        }
      }
    }
  }
  foreach load $::env(MODEL_LOADS) {
    set_load $load [all_outputs]
    read_parasitics
    foreach clock {clk ring_clk} {
      from_clock $clock
      foreach clock_slew $::env(MODEL_CLOCK_SLEWS) {
        clock_drive $clock_slew
        foreach port [all_outputs] {
          set line [list output [get_full_name $port] $clock $clock_slew $load]
          foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall
                            slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            lappend line [as_number [get_property $port $property]]
          }
          emit {*}$line
        }
      }
    }
  }
}

close $facts
puts "MODEL PORTS DONE $side"
