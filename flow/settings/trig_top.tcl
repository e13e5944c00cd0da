# SYNTHESIS
set clock_period 1000

# FLOORPLAN
set utilization 0.54               ;# spine region
set partition_gap 8.64             ;# channel between the partitions of one side, um
set corridor 10.26                 ;# north of the partitions, um
set south_margin 2.16              ;# below the partitions, for the sample wires
set edge_margin 2.16               ;# west and east of the outer partitions
set core_margin 0.54
set scan_flop_area 0.36            ;# SDFHx1, um2
set macro_halo 0.54
set max_layer M7
set tap_distance 25                ;# under the 30 um tap rule

# POWER
set pin_layer M9
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 5.4
set m8_pitch 10.8
set m9_pitch 21.6

# PLACEMENT
set place_density 0.62
set slvt_max_pct 25
