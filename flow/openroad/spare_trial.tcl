# The level's final database, in its build folder beside this one
set checkpoint ../$::env(LEVEL)/6_final
set ::clock_tree_built 1
source flow/openroad/load.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set base_dir [file dirname $build_dir]/$level
set reach [expr {10 * $units}]       ;# from a spare to the cells that it serves
set setup_room 250                   ;# ps at SS, on a net or register that takes a spare
set hold_room 5                      ;# ps at FF, on the register that takes the delay cell

# TIMING OF THE BASE
foreach corner $corners {
  read_spef -corner $corner $base_dir/6_final.spef
}
source constraints/$level.sdc

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "TRIAL: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc spares {role} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_${role}_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set tie_nets {}

# Takes a spare's pins off its cluster's tie net. The tie net is marked dont_touch again once the edit is done.
proc untie {inst pins} {
  global tie_nets
  $inst setDoNotTouch 0
  foreach pin $pins {
    set net [pin_net $inst $pin]
    if {![string match spare_*_low [$net getName]]} {
      error "TRIAL: [$inst getName]/$pin is not on a tie net"
    }
    $net setDoNotTouch 0
    dict set tie_nets [$net getName] $net
    [$inst findITerm $pin] disconnect
  }
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Worst slack through a pin, where every worst path through it starts and ends on clk, or empty
proc clk_slack {pin kind} {
  set worst ""
  foreach end [find_timing_paths -through [get_pins $pin] -path_delay $kind] {
    set launch [get_name [get_property $end startpoint_clock]]
    if {$launch ne "clk" || [get_name [get_property $end endpoint_clock]] ne "clk"} {
      return ""
    }
    set value [get_property $end slack]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# Of the candidates {distance pin ...}, the nearest whose worst paths through the pin lie on clk with the setup room
# at SS and the hold room at FF, returned with its setup and hold slack
proc first_timed {candidates setup_room hold_room} {
  foreach candidate [lsort -integer -index 0 $candidates] {
    set pin [lindex $candidate 1]
    set setup [clk_slack $pin max]
    if {$setup eq "" || $setup < $setup_room} continue
    set hold [clk_slack $pin min]
    if {$hold eq "" || $hold < $hold_room} continue
    return [list $candidate $setup $hold]
  }
  error "TRIAL: no candidate with $setup_room ps of setup and $hold_room ps of hold room on clk"
}

# NETS BEFORE THE EDIT
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
remove_fillers
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_state $net]
  }
}
set cells_before [llength [$block getInsts]]

# GUIDES
read_guides $::env(BASE_GUIDE)
set_global_routing_layer_adjustment M2-$max_layer $layer_adjustment
if {[info exists layer_adjustments]} {
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
global_route -start_incremental

# SCAN CHAINS ON CLK
# A chain runs from a flop's QN to the next flop's SI, directly or through buffers and delay cells.
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
      set found [scan_next [pin_net [$iterm getInst] Y]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set chain_of {}
set lengths {}
foreach bit [dict get $scan_chains clk] {
  set port [$block findBTerm "scan_in\[$bit\]"]
  set si [scan_next [$port getNet]]
  dict set lengths $bit 0
  while {$si ne ""} {
    set flop [$si getInst]
    dict set chain_of [$flop getName] $bit
    dict incr lengths $bit
    set si [scan_next [pin_net $flop QN]]
  }
  puts "TRIAL chain $bit on clk: [dict get $lengths $bit] flops"
}
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]

# A leaf of clk: the clock net reaches the clk port through buffers and clock gates, with no inverter.
proc on_clk_leaf {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [pin_net $driver A]
    } elseif {[string match ICG* $master]} {
      set net [pin_net $driver CLK]
    } else {
      return 0
    }
  }
  return 0
}

# SPARE FLOP
# The neighbour is the functional scan flop nearest a spare flop among those on a clk leaf in one of the shortest
# chains on clk whose successor in the chain takes their QN directly on the same leaf. The spare joins that leaf and
# the neighbour's scan_en net and goes into the chain between the two, so that the chains stay balanced and both hops
# stay on one leaf. D stays tied low, so the flop's output feeds only the chain.
set best {}
set neighbours {}
dict for {name bit} $chain_of {
  if {[dict get $lengths $bit] != $shortest} continue
  set flop [$block findInst $name]
  set leaf [pin_net $flop CLK]
  set next [scan_next [pin_net $flop QN]]
  if {$next eq "" || [$next getNet] ne [pin_net $flop QN] || [pin_net [$next getInst] CLK] ne $leaf} continue
  if {![on_clk_leaf $leaf]} continue
  lappend neighbours $flop
}
foreach spare [spares dff] {
  foreach flop $neighbours {
    set gap [distance $spare $flop]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $spare $flop]
    }
  }
}
if {$best eq ""} {
  error "TRIAL: no spare flop and neighbour found"
}
lassign $best gap spare_flop neighbour
set leaf [pin_net $neighbour CLK]
set enable [pin_net $neighbour SE]
set next [scan_next [pin_net $neighbour QN]]
set successor [$next getInst]
set scan_net [$next getNet]
puts [format "TRIAL flop %s beside %s (%.2f um), leaf %s, scan enable %s, chain %s" [$spare_flop getName] \
  [$neighbour getName] [expr {double($gap) / $units}] [$leaf getName] [$enable getName] \
  [dict get $chain_of [$neighbour getName]]]

untie $spare_flop {CLK SE SI}
$next disconnect
[$spare_flop findITerm CLK] connect $leaf
[$spare_flop findITerm SE] connect $enable
[$spare_flop findITerm SI] connect $scan_net
set stitched [add_net trial_scan]
[$spare_flop findITerm QN] connect $stitched
$next connect $stitched
puts "TRIAL chain: [$neighbour getName] -> [$spare_flop getName] -> [$successor getName]"

# INVERTER PAIR
# A net from a gate to a few functional inputs, with every pin within reach of a cluster's two inverters and setup
# room at SS, takes the two inverters in series between its driver and its loads.
set pairs {}
foreach first [spares inv] {
  set second [$block findInst [string map {_inv_0 _inv_1} [$first getName]]]
  if {[string match *_inv_0 [$first getName]] && $second ne "NULL"} {
    lappend pairs [list $first $second {*}[centre $first] {*}[centre $second]]
  }
}
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  set points {}
  set usable 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [string match ICG* [$master getName]]} {
      set usable 0
      break
    }
    if {[$iterm isOutputSignal]} {
      set driver $inst
      set driver_pin [[$iterm getMTerm] getName]
    } elseif {[[$iterm getMTerm] getName] in {CLK SI SE}} {
      set usable 0
      break
    } else {
      incr loads
    }
    lappend points {*}[centre $inst]
  }
  if {!$usable || $driver eq "" || [[$driver getMaster] isSequential] || $loads < 1 || $loads > 4} {
    continue
  }
  foreach pair $pairs {
    lassign $pair first second x0 y0 x1 y1
    set far 0
    foreach {x y} $points {
      set far [expr {max($far, abs($x - $x0) + abs($y - $y0), abs($x - $x1) + abs($y - $y1))}]
    }
    if {$far <= $reach} {
      lappend candidates [list $far [$driver getName]/$driver_pin $net $first $second]
    }
  }
}
lassign [first_timed $candidates $setup_room 0] chosen setup hold
lassign $chosen far pin pair_net first second
puts [format "TRIAL pair %s %s after %s on %s (%d loads, %.2f um, setup %.1f ps, hold %.1f ps)" [$first getName] \
  [$second getName] $pin [$pair_net getName] [expr {[llength [$pair_net getITerms]] - 1}] \
  [expr {double($far) / $units}] $setup $hold]

set loads {}
foreach iterm [$pair_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads $iterm
  }
}
untie $first A
untie $second A
set middle [add_net trial_pair_middle]
set output [add_net trial_pair_output]
[$first findITerm A] connect $pair_net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $output
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $output
}

# DELAY CELL
# A register within reach of a spare HB4 whose D input has setup room at SS and hold room at FF takes the delay cell
# ahead of D, so setup stays met and hold only gains.
set delay_cells {}
foreach spare [spares hb4] {
  lappend delay_cells [list $spare {*}[centre $spare]]
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* $name] || [string match *u_sync* $name] || \
      [$inst findITerm D] eq "NULL" || $inst in [list $neighbour $successor]} continue
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] || \
      $net in [list $pair_net $middle $output]} continue
  lassign [centre $inst] x y
  foreach item $delay_cells {
    lassign $item spare sx sy
    set gap [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$gap <= $reach} {
      lappend candidates [list $gap $name/D $inst $spare]
    }
  }
}
lassign [first_timed $candidates $setup_room $hold_room] chosen setup hold
lassign $chosen gap pin register delay_cell
set data [pin_net $register D]
puts [format "TRIAL delay cell %s ahead of %s on %s (%.2f um, setup %.1f ps, hold %.1f ps)" [$delay_cell getName] \
  $pin [$data getName] [expr {double($gap) / $units}] $setup $hold]

untie $delay_cell A
[$register findITerm D] disconnect
[$delay_cell findITerm A] connect $data
set delayed [add_net trial_delayed]
[$delay_cell findITerm Y] connect $delayed
[$register findITerm D] connect $delayed

dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}
if {[llength [$block getInsts]] != $cells_before} {
  error "TRIAL: the edit changed the number of cells"
}

# CHANGED NETS
# Their wires are destroyed, and the incremental global route gives them new guides. Every other net keeps its
# wires.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed $name
}
global_route -end_incremental
puts "TRIAL [llength $changed] nets changed: [lsort $changed]"

set out [open $build_dir/trial_1_nets.txt w]
puts $out [join [lsort $changed] "\n"]
close $out
write_guides $build_dir/trial_1_edit.guide
write_db $build_dir/trial_1_edit.odb
