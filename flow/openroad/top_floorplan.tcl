set checkpoint synth
source flow/openroad/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# PARTITIONS
# The hardened channels, found by their master and taken in instance order, u_ch0 to u_ch3.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trig_channel"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[lmap inst $partitions {$inst getName}] ne {u_ch0 u_ch1 u_ch2 u_ch3}} {
  error "expected trig_channel instances u_ch0 to u_ch3, found [lmap inst $partitions {$inst getName}]"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

# SPINE AREA
# The spine region is sized like the partition, from the cell area with every flop taken at its scan size.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} {
    continue
  }
  set area [expr {[microns [$cell getWidth]] * [microns [$cell getHeight]]}]
  if {[string match DFF* [$cell getName]]} {
    incr flops
    set area [expr {max($area, $scan_flop_area)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# South to north: the sample wires' margin, the partitions and the corridor. The spine region takes the full height.
set core_height [expr {$south_margin + $partition_height + $corridor}]
set spine_width [snap [expr {$cell_area / $utilization / $core_height}] 0.432]
# From release 1.5 on the die is frozen for metal-only ECOs: a level may fix the spine region's width
# (fixed_spine_width in its settings), and its cells must then fit it at no more than max_spine_utilization.
if {[info exists fixed_spine_width]} {
  set fitted $spine_width
  set spine_width $fixed_spine_width
  set spine_utilization [expr {$cell_area / $spine_width / $core_height}]
  puts [format "AREA spine region fixed at %.3f um (%.3f um at %.0f%%), %.1f%% used" $spine_width $fitted \
    [expr {100 * $utilization}] [expr {100 * $spine_utilization}]]
  if {$spine_utilization > $max_spine_utilization} {
    error [format "spine cells take %.1f%% of the fixed region, above %.0f%%" [expr {100 * $spine_utilization}] \
      [expr {100 * $max_spine_utilization}]]
  }
}
set die_width [snap [expr {2 * $core_margin + 2 * $edge_margin + 4 * $partition_width + 2 * $partition_gap + $spine_width}] \
  $site_width]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "AREA spine cells %.1f um2 (with scan on %d flops), region %.3f um wide, %.1f%% used" \
  $cell_area $flops $spine_width [expr {100 * $cell_area / $spine_width / $core_height}]]
puts [format "OUTLINE die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $partition_width $partition_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# PARTITION PLACEMENT
# West to east: u_ch0, u_ch1, the spine, u_ch2 and u_ch3 mirrored, so every partition's east edge faces the spine.
# Each origin puts the partition's M4 and M5 pins on the top's tracks (0.048 um pitch), mirrored or not.
set partition_y [snap [expr {$core_margin + $south_margin}] 0.048]
set x0 [snap [expr {$core_margin + $edge_margin}] 0.048]
set x1 [snap [expr {$x0 + $partition_width + $partition_gap}] 0.048]
set x2 [expr {[snap [expr {$x1 + 2 * $partition_width + $spine_width - 0.024}] 0.048] + 0.024 - $partition_width}]
set x3 [expr {[snap [expr {$x2 + 2 * $partition_width + $partition_gap - 0.024}] 0.048] + 0.024 - $partition_width}]
foreach inst $partitions x [list $x0 $x1 $x2 $x3] orient {R0 R0 MY MY} {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
set spine_left [expr {$x1 + $partition_width}]
set spine_right $x2
puts [format "SPINE %.3f to %.3f um, channels %.3f and %.3f um" $spine_left $spine_right \
  [expr {$x1 - $x0 - $partition_width}] [expr {$x3 - $x2 - $partition_width}]]

# CHANNELS AND CORRIDOR
# Soft blockages keep the spine's logic out of the channels, the corridor over the partitions, the sample wires'
# margin and the strips at the die's west and east ends, which are for routing and repeaters. The placer's repair
# buffers may still stand there. Left open, the end strips drew the far partitions' first output buffers 150 um
# away from the spine.
set core_top [expr {$die_height - $core_margin}]
set partition_top [expr {$partition_y + $partition_height}]
set margins [list \
  [list [expr {$x0 + $partition_width}] $core_margin $x1 $partition_top] \
  [list [expr {$x2 + $partition_width}] $core_margin $x3 $partition_top] \
  [list $core_margin $partition_top $spine_left $core_top] \
  [list $spine_right $partition_top [expr {$die_width - $core_margin}] $core_top] \
  [list $core_margin $core_margin $spine_left $partition_y] \
  [list $spine_right $core_margin [expr {$die_width - $core_margin}] $partition_y] \
  [list $core_margin $partition_y $x0 $partition_top] \
  [list [expr {$x3 + $partition_width}] $partition_y [expr {$die_width - $core_margin}] $partition_top]]
foreach box $margins {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setSoft
}

# SAMPLE PINS
# Each ch*_smp_* pin lies on the south edge straight below the partition pin that it feeds.
foreach inst $partitions number {0 1 2 3} {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match smp_* $name]} {
      continue
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name ch${number}_$name -layer M5 -location [list $x 0] -force_to_die_boundary
  }
}

# SPINE PINS
# On M5 along the spine's north edge, west to east: ring input, scan inputs, test and reset controls, time base and
# the lower trigger bits, the clocks near the middle, the upper trigger bits, scan outputs and ring output.
set spine_pins [list ring_in_valid]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend spine_pins "ring_in_data\[$bit\]"
}
for {set bit 0} {$bit < 23} {incr bit} {
  lappend spine_pins "scan_in\[$bit\]"
}
lappend spine_pins scan_en test_mode rst_n ring_rst_n timebase_sync trg_valid
for {set bit 0} {$bit < 64} {incr bit} {
  if {$bit == 32} {
    lappend spine_pins clk ring_clk
  }
  lappend spine_pins "trg_event\[$bit\]"
}
for {set bit 0} {$bit < 23} {incr bit} {
  lappend spine_pins "scan_out\[$bit\]"
}
lappend spine_pins ring_out_valid
for {set bit 0} {$bit < 16} {incr bit} {
  lappend spine_pins "ring_out_data\[$bit\]"
}
set pitch [snap_down [expr {($spine_right - $spine_left - 2.0) / [llength $spine_pins]}] 0.048]
set x [expr {[snap [expr {($spine_left + $spine_right - $pitch * [llength $spine_pins]) / 2}] 0.048] + 0.012}]
foreach pin $spine_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact -not [lmap bpin [$bterm getBPins] {$bpin getPlacementStatus}] NONE] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# TAPS
# Rows stop a halo short of the partitions; the rows in the channels and the corridor get taps like the spine's.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $build_dir/2_floorplan.odb
