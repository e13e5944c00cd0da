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

# AREA
# Scan replaces every flop by an SDFHx1 after placement, so the outline is sized for that area already.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFF* [$master getName]]} {
    incr flops
    set cell_area [expr {$cell_area + max($area, $scan_flop_area)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "AREA cells %.1f um2 (with scan on %d flops), macros %.1f um2, core %.1f um2 at %.0f%%" \
  $cell_area $flops $macro_area $core_area [expr {100 * $utilization}]]

# MACROS
proc macro_by {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set bank0 [macro_by fakeregfile_128x64 *u_bank0*]
set bank1 [macro_by fakeregfile_128x64 *u_bank1*]
set queue [macro_by fakeregfile_64x64 *]
set bank_width [expr {[[$bank0 getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$bank0 getMaster] getHeight] / double($dbu)}]
set queue_width [expr {[[$queue getMaster] getWidth] / double($dbu)}]
set queue_height [expr {[[$queue getMaster] getHeight] / double($dbu)}]

# OUTLINE
# The register files stand against the north edge of the core. Their M4 pins repeat every 0.144 um from 0.048, so the
# core height is rounded up to whole rows that put each macro's origin on the 0.048 um M4 track grid, and the width
# follows from the area.
set rows [expr {int(ceil(sqrt($core_area / $aspect_ratio) / $row_height))}]
while {abs([snap [expr {$core_margin + $rows * $row_height - $bank_height}] 0.048] - \
           ($core_margin + $rows * $row_height - $bank_height)) > 1e-6} {
  incr rows
}
set core_height [expr {$rows * $row_height}]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "OUTLINE die %.3f x %.3f um, core %.3f x %.3f um, %d rows" $die_width $die_height $core_width $core_height $rows]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# The queue is shorter than a bank by no whole number of M4 pitches, so it sits up to 0.048 um below the core edge.
# West to east: bank 0 flipped so its pins face east, the histogram column, bank 1 with its pins facing west into
# the column, the lane datapath and record builder, the queue with its pins facing west, and the port column.
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set macro_y [expr {$core_margin + $core_height - $bank_height}]
set queue_y [snap_down [expr {$core_margin + $core_height - $queue_height}] 0.048]
set bank1_x [snap [expr {$core_left + $bank_width + $histogram_column}] $site_width]
set queue_x [snap_down [expr {$core_right - $port_column - $queue_width}] $site_width]

place_macro -macro_name [$bank0 getName] -location [list $core_left $macro_y] -orientation MY
place_macro -macro_name [$bank1 getName] -location [list $bank1_x $macro_y] -orientation R0
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation R0
foreach macro [list $bank0 $bank1 $queue] {
  $macro setPlacementStatus FIRM
}

# PINS
# Samples on M5 along the south edge over the lane datapath, lane 0 (bits 11:0) at the west end after smp_valid.
set datapath_left [expr {$bank1_x + $bank_width + $pin_halo}]
set datapath_right [expr {$queue_x - $record_column}]
set sample_pins [list smp_valid]
for {set bit 0} {$bit < 192} {incr bit} {
  lappend sample_pins "smp_data\[$bit\]"
}
set sample_pitch [snap_down [expr {($datapath_right - $datapath_left) / [llength $sample_pins]}] 0.048]
set x [expr {[snap $datapath_left 0.048] + 0.012}]
foreach pin $sample_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $sample_pitch}]
}

# Clock at the middle of the north edge, below the top's trunk in the corridor.
place_pin -pin_name clk -layer M5 -location [list [expr {[snap [expr {$die_width / 2}] 0.048] + 0.012}] $die_height] \
  -force_to_die_boundary

# Spine side on M4 along the east edge, north to south: ring, scan and test, resets, time base, credit, records.
set east_pins [list ring_clk ring_in_valid]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend east_pins "ring_in_data\[$bit\]"
}
lappend east_pins ring_out_valid
for {set bit 0} {$bit < 16} {incr bit} {
  lappend east_pins "ring_out_data\[$bit\]"
}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend east_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend east_pins scan_en test_mode rst_n ring_rst_n timebase_align rec_credit rec_valid
for {set bit 0} {$bit < 64} {incr bit} {
  lappend east_pins "rec_data\[$bit\]"
}
set east_pitch [snap_down [expr {($core_height - 2.0) / [llength $east_pins]}] 0.048]
set y [expr {[snap [expr {$core_margin + $core_height - 1.0}] 0.048] + 0.012}]
foreach pin $east_pins {
  place_pin -pin_name $pin -layer M4 -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y - $east_pitch}]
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
# Rows are cut around the macros with the pin-side halo on both sides, and every row piece gets a tap, the short
# pieces in the port column too.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $pin_halo \
  -halo_width_y $macro_halo

write_db $build_dir/2_floorplan.odb
