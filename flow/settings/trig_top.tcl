# SYNTHESIS
set clock_period 1000

# FLOORPLAN
set utilization 0.54               ;# spine region
# Release 1.3's spine region, 102.384 um wide, and with it its die of 723.168 by 54.540 um, stay from release 1.5 on:
# single-shot arming added 8.7 um2 to the spine, which the region's sizing at 54% would have taken up by one step of
# 0.432 um, to a die above the locked limit's 39,442 um2.
set fixed_spine_width 102.384
set max_spine_utilization 0.56
set partition_gap 8.64             ;# channel between the partitions of one side, um
set corridor 10.26                 ;# north of the partitions, um
set south_margin 3.24              ;# twelve rows below the partitions, for the sample wires and their hold buffers
set edge_margin 2.16               ;# west and east of the outer partitions
set core_margin 0.54
set scan_flop_area 0.36            ;# SDFHx1, um2
set macro_halo 0.54
set max_layer M7
set tap_distance 25                ;# under the 30 um tap rule

# SCAN
set scan_chains {clk {20 21} ring_clk {22}}    ;# scan_in and scan_out bits by clock
set scan_port_edge north
set scan_column 2.0                ;# serpentine column width, um
set scan_order_after_tree 1        ;# chains stitched again along the clock tree once it is built
# A flop whose QN setup slack at SS lies under this once the tree is built (placement estimate, before repair) drives
# its next scan input through a buffer of its own (scan_order.tcl). The two worst setup paths of release 1.2 start at
# flops at -16 and -33 ps there. On release 1.2's placement 44 flops lie under the limit, 30 ps above the repair's
# setup margin.
set scan_isolate_slack 80
set scan_isolate_buffer BUFx2_ASAP7_75t_L

# POWER
set pin_layer M9
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 2.7                   ;# each partition's 39 mA enters at its M6 pins, derived in the plan
set m8_pitch 7.2
set m9_pitch 10.8
set strap_halo 0.27                ;# under the partitions, so that the M5 straps reach the last rail there

# PLACEMENT
set fixed_port_buffers ch*_smp_*      ;# input buffers fixed below their ports
set place_density 0.62
set slvt_max_pct 25

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_extra_args {}
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_spacing 40.0             ;# repeater distance along the corridor, um
set corridor_offset 3.0            ;# trunk height above the partitions, um
set delay_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 10.0         ;# ps, against the 25 ps target
set balance_corners {SS FF}         ;# levels balanced on the mean of the two corners' arrivals
set gate_tolerance 8.0               ;# ps, gated registers' mean against the free registers'

# TIMING REPAIR
# The corridor's long nets run at minimum pitch beside their neighbours. Their extracted capacitance came out up to
# 45% above the global-route estimate, and their slew up to 1.6 times it.
#
# Against sign-off's extraction, global route read release 1.2's two worst setup paths at SS 18 and 21 ps too good
# (+36.1 against +17.9 ps, +42.1 against +21.1 ps): about 1 ps on each of their 18 stages, from the wires of every net
# on them rather than from one load. The repair before routing keeps 50 ps, release 1.2's 30 and those 21, so that
# sign-off keeps release 1.1's +26.7 ps at SS.
set setup_margin 50
set hold_margin 5
# The global-route estimate reads the clock late at FF against the extracted wires, by a different amount at each
# clock pin. In release 1.1's run of record (midpoints of early and late arrival, FF, global route before its repair
# against the sign-off extraction), the spine's registers read 12.4 ps late on average and the partitions' clk pins
# 31.5 (u_ch0), 11.9 (u_ch1), 5.0 (u_ch2) and 24.9 ps (u_ch3) late. A sample input is launched at the registers' mean
# arrival and captured behind a partition's pin, so global route reads its hold 0.5 ps (u_ch1) and 7.4 ps (u_ch2) too
# good, and 19.1 ps (u_ch0) and 12.5 ps (u_ch3) too poor. The hold repair at global route therefore gives the clock
# pins of u_ch1 and u_ch2 that shortfall over the constraints' 8 ps, rounded up with 2 ps to spare, and the outer
# partitions nothing more; in place of the 11 ps more that release 1.1 gave all four, which at sign-off left the
# outer partitions' sample inputs 28 to 39 ps of hold slack behind 663 and 870 hold buffers.
set grt_hold_uncertainty {u_ch1/clk 11 u_ch2/clk 18}
# Delay cells for hold repair alone: one HB4xp67 gives 28 ps at FF in 0.10 um2, where a BUFx2 gives 11 ps in 0.07.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set electrical_margin 50            ;# percent on capacitance and slew at global route, for the extracted wires
# The sample wires from u_ch0 and u_ch3 cross the neighbouring partition to the spine, and no repeater can stand over
# it. Release 1.3's longest net ran 166 um from its driver to its load; release 1.5's first run, with no bound, left
# nets of up to 209 um, one of them 199 um behind a single BUFx12 at 326 ps of slew at SS after route (limit 320 ps),
# though the global route's estimate had passed it. Design repair bounds every net at 150 um, so that such a wire gets
# a repeater in the rows below the partition that it crosses.
set max_wire_length 150
# Setup repair on the routed wires, which the final stage reads. The routed ECO repairs every endpoint under this at
# SS on the extracted wires: the project's +37.7 ps at SS (release 1.3's +42.7 ps less 5 ps), and 7 ps for the
# changed nets' new wires.
set eco_setup_margin 45            ;# ps

# ROUTING
set layer_adjustment 0.25
# The detailed router's markers were mostly end-of-line keep-outs on M2, while M5 to M7 stayed nearly empty, so
# the global router takes more of M2 and M3 off and less of the upper layers.
set layer_adjustments {M2 0.5 M3 0.35 M5-M7 0.15}
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}

# SPARE CELLS
# Whole clusters in the spine on two lines, and two denser lines of clusters with stronger gates over the event stage
# and the holdoff registers, which lie along the spine's north edge. Small groups of buffers and delay cells along the
# corridor and below each partition's sample pins. The mix, the lines and the pitches are derived in the plan.
set spare_cluster {SDFHx1 SDFHx1 INVx1 INVx1 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 OR2x2 AO21x1 OA21x2 XOR2x1 HB4xp67}
set spare_lines {9.5 27.5}          ;# um above the die's south edge
set spare_pitch 17.0                ;# um along each line
set spare_reach 20.0                ;# um, Manhattan, from a register to a whole cluster's farthest cell
set spare_event_cluster {SDFHx1 SDFHx1 INVx1 INVx1 BUFx4 NAND2x2 NAND2x2 NOR2x2 NOR2x2 AND2x2 OR2x2 AO21x1 OA21x2 XOR2x1 HB4xp67}
# Release 1.5's first placements put the holdoff registers down to 40.8 um at the spine's west edge, 2.7 um below
# release 1.3's band, and one line at 48.5 um left five of them 11.5 um from a whole cluster. Two lines cover the
# band from 39 um to the core's top edge.
set spare_event_lines {43.0 50.5}
set spare_event_pitch 8.5
set spare_event_band {39.0 54.0}    ;# um, where the event stage and holdoff registers lie
set spare_event_reach 10.0
set spare_corridor_group {BUFx4 HB4xp67}
set spare_corridor_height 8.5       ;# um above the partitions, clear of the trunk at 3 and the repeaters at 6
set spare_corridor_pitch 40.0       ;# the repeaters' spacing
set spare_south_group {BUFx2 HB4xp67 HB4xp67}
set spare_south_line 2.0            ;# um, above the port buffers' row
set spare_south_pitch 20.0
# A grid at the 20 um reach alone needs about 1.5% of the top's own cells. The 10 um cover of the event stage and the
# holdoff registers, where a spare 20 um away costs tens of picoseconds against the top's setup margin, takes 24
# clusters on two lines of their own.
set spare_count_reason {the two event lines' 10 um cover over the event stage and holdoff registers, 384 cells}
