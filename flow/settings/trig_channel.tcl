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

# SCAN
set scan_chains {clk {0 1 2 3} ring_clk {4}}    ;# scan_in and scan_out bits by clock
set scan_port_edge east
set scan_column 2.0                ;# serpentine column width, um
set scan_order_after_tree 1        ;# chains stitched again along the clock tree once it is built

# POWER
set pin_layer M6
set m5_pitch 5.4
set m6_pitch 5.4
set macro_m5_pitch 2.16              ;# four straps a net over each register file

# PLACEMENT
# The sample inputs' port buffers stand in the first row beside their pins on the south edge, so that each sample pin
# sees its buffer's input and a short wire, as the timing model's pin capacitance stands for. Placed freely, they moved
# up to 28 um towards the sample registers (release 1.3's run at f15b389: 6.6 fF at smp_data[39] in place of 0.7 fF), and
# the top's view of those pins then read hold at FF 2.5 to 2.8 ps better than flat timing.
set fixed_port_buffers smp_*         ;# input buffers fixed below their ports
set place_density 0.62
set slvt_max_pct 25

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_extra_args {}
set delay_buffer BUFx2_ASAP7_75t_L
set gate_tolerance 8.0               ;# ps, gated registers' mean against the free registers'

# TIMING REPAIR
set setup_margin 10
set hold_margin 5
# Global route read hold at FF 3.8 and 5.0 ps better than the routed wires' extraction in release 1.3's two clean runs
# (+5.2 and +5.0 ps after its repair, +1.4 and 0.0 ps at the ECO). The ECO then placed 37 and 77 HB4 cells among routed
# ones, and the second time its route kept 16 violations around them. Global route's repair keeps 5 ps more: on the
# second run's placement it inserted 303 hold cells in place of 63, the routed wires read hold at FF +7.0 ps, and the
# ECO placed none.
set grt_hold_margin 10
# Delay cells for hold repair alone: one HB4xp67 gives 28 ps at FF in 0.10 um2, where a BUFx2 gives 11 ps in 0.07.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_keep_input_nets 1           ;# each input pin drives its port buffer alone (hold_cells.tcl)

# The repair before routing ran on global-route estimates. In release 1.3's trial an SRAM's write clock, a BUFx8 on
# 50 fF of wire, came out later than estimated, and an SRAM input missed hold at FF by 0.7 ps at sign-off. The routed
# ECO therefore repairs setup and then hold at SS and FF on the extracted wires.
set eco_setup_margin 10            ;# ps, setup repair on the routed wires

# ROUTING
set layer_adjustment 0.25
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}

# SPARE CELLS
# Clusters on two lines at a quarter and three quarters of the core's height, staggered, so that every register lies
# within reach of a whole cluster. The mix and the grid are derived in the plan.
set spare_cluster {SDFHx1 SDFHx1 INVx1 INVx1 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 OR2x2 AO21x1 OA21x2 XOR2x1 HB4xp67}
set spare_lines {10.53 29.43}       ;# um above the die's south edge
set spare_pitch 17.0                ;# um along each line
set spare_reach 20.0                ;# um, Manhattan, from a register to a whole cluster's farthest cell
