set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set clk_period 1000
if {$mode eq "shift"} {
  set clk_period 10000
}
set ring_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Test controls are static in each mode, 0 in func and 1 in shift, where every flop shifts and the resets come from
# the pins.
# The flow leaves scan_en free at the functional period, so that one repair closes the shift paths too.
if {$mode eq "flow"} {
  # Held at its functional value
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is static in func and changes at the shift period, ten functional cycles.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  # The hold check stays at the launching edge.
  set_multicycle_path 9 -hold -from [get_ports scan_en]
} else {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  # Held at the mode's value
  set_case_analysis $test_value [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The views for the chip are written without a clock driver, since write_timing_model would add its delay to every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# The acquisition interfaces have fixed budgets in func; shift and the test ports take 40% of their clock.
set sample_budget 400
set sync_budget 500
set trigger_budget 450
if {$mode eq "shift"} {
  set sample_budget [expr {0.4 * $clk_period}]
  set sync_budget [expr {0.4 * $clk_period}]
  set trigger_budget [expr {0.4 * $clk_period}]
}

# SAMPLE INPUTS
set_input_delay {*}$core_clock -max $sample_budget [get_ports ch*_smp_*]
set_input_delay {*}$core_clock -min 0 [get_ports ch*_smp_*]

# TIME BASE
set_input_delay {*}$core_clock -max $sync_budget [get_ports timebase_sync]
set_input_delay {*}$core_clock -min 0 [get_ports timebase_sync]

# TRIGGER EVENTS
set_output_delay {*}$core_clock -max $trigger_budget [get_ports trg_*]
set_output_delay {*}$core_clock -min 0 [get_ports trg_*]

# RING
set_input_delay {*}$ring_clock -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]

set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# SCAN
# Bits 4, 9, 14 and 19 are the channels' ring_clk chains and bit 22 the spine's; the others shift on clk.
set ring_chains {4 9 14 19 22}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 23} {incr bit} {
  if {$bit in $ring_chains} {
    lappend ring_scan_in [get_ports "scan_in\[$bit\]"]
    lappend ring_scan_out [get_ports "scan_out\[$bit\]"]
  } else {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
  }
}

set test_inputs [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

set_input_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] $ring_scan_in
set_input_delay {*}$ring_clock -min 0 $ring_scan_in
set_output_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_clock -min 0 $ring_scan_out

# RESETS
# The resets are asynchronous at the pins. A zero input delay on the clock of each domain that they enter makes the
# synchronizers' first stages timed endpoints, and the bounds below take the place of the one-cycle check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 -add_delay [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]

# rst_n is asynchronous at the pin and reaches only reset synchronizers in func (and every flop's reset in shift),
# so each domain bounds it by one period of its own clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
# The asynchronous reset has no hold requirement against clk.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]
# rst_n also enters the ring domain through its own synchronizer in every ring node.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
# The asynchronous reset has no hold requirement against ring_clk.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks ring_clk]
# ring_rst_n is asynchronous at the pin and reaches only the ring reset synchronizers.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
# The asynchronous ring reset has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks ring_clk]

# CROSSINGS
# The spine's ring node crosses requests, held access words and core reset copies into clk through synchronizers or a
# handshake, so the transfer is bounded by one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Synchronized and handshaken transfers from ring_clk have no hold relation to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledges and read data cross into ring_clk the same way, bounded by one ring_clk period.
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Synchronized and handshaken transfers from clk have no hold relation to ring_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# DERATES
set cell_late_derate 1.05
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late $cell_late_derate -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The channels' register files have a typical view only, so they carry 10% at every corner in flat timing.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# The partition's timing model takes the late derate like every cell: its output tables are the routed netlist's
# late arrival with the partition's derates, divided by cell_late_derate. Liberty gives an arc one table, so the early
# arrival is that table times partition_early_derate, which is the least ratio of the netlist's earliest to its
# latest arrival over every output, edge, clock pin transition, load and corner, times cell_late_derate, rounded
# down. The model calibration reads both figures here, measures the ratio and stops the flow where a model needs a
# lower figure. Flat timing links the partition's netlist instead, and there the model is absent.
set partition_early_derate 0.89
set partition_models [get_lib_cells -quiet */trig_channel]
if {[llength $partition_models]} {
  set_timing_derate -early $partition_early_derate -cell_delay $partition_models
}
