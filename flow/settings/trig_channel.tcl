# SYNTHESIS
set clock_period 1000

# FLOORPLAN
set utilization 0.54
set aspect_ratio 4.0               ;# outline width over height
set core_margin 1.08
set scan_flop_area 0.36            ;# SDFHx1, um2
set histogram_column 27.0          ;# between the banks, um
set port_column 6.0                ;# east of the queue, um
set record_column 12.0             ;# record builder west of the queue, um
set macro_halo 1.0
set pin_halo 2.0                   ;# on the side with the register file pins
set max_layer M6
set tap_distance 25                ;# under the 30 um tap rule

# POWER
set pin_layer M6
set m5_pitch 5.4
set m6_pitch 5.4

# PLACEMENT
set place_density 0.62
set slvt_max_pct 25
