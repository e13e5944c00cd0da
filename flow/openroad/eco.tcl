set checkpoint 5_2_route
set ::clock_tree_built 1
source flow/openroad/load.tcl
source flow/openroad/timing.tcl
source flow/openroad/hold_cells.tcl

# NETS TO BUFFER
# Listed from the extracted wires in a session of its own, since extraction drops the router's patches.
set eco_buffer BUFx4_ASAP7_75t_L
set eco_port_buffer BUFx12_ASAP7_75t_L
set block [ord::get_db_block]
set file [open $build_dir/5_3_eco_nets.txt]
set nets {}
foreach name [split [string trim [read $file]] "\n"] {
  if {$name ne ""} {
    lappend nets [$block findNet $name]
  }
}
close $file
set repair [info exists eco_setup_margin]
if {![llength $nets] && !$repair} {
  puts "ECO no net within the margin"
  write_db $build_dir/5_3_eco.odb
  exit
}

# NETS BEFORE THE REPAIR
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_state $net]
  }
}
set cells_before [llength [$block getInsts]]

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# GUIDES
read_guides $build_dir/5_1_route.guide

# REPAIR
set_global_routing_layer_adjustment M2-$max_layer $layer_adjustment
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
global_route -start_incremental
set units [$block getDbUnitsPerMicron]
set index 0
# A cell's buffer goes at its origin. A block's goes at its pin, since the block's origin can lie 150 um from it,
# and an input port's at the port, with a stronger cell, since the port has only the constraints' driver.
proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach net $nets {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set buffer $eco_buffer
  if {$driver ne "NULL"} {
    set name [[$driver getInst] getName]
    if {[[[$driver getInst] getMaster] isBlock]} {
      lassign [pin_centre [$driver getBBox]] x y
    } else {
      lassign [[$driver getInst] getLocation] x y
    }
  } else {
    set port [lindex [$net getBTerms] 0]
    if {$port eq "" || [$port getIoType] ne "INPUT"} {
      continue
    }
    set name [$port getName]
    lassign [pin_centre [[lindex [$port getBPins] 0] getBBox]] x y
    set buffer $eco_port_buffer
  }
  insert_buffer -net [$net getName] -buffer_cell $buffer \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name eco_buffer_$index -net_name eco_net_$index
  puts "ECO buffer eco_buffer_$index ($buffer) after $name on [$net getName]"
  incr index
}

# TIMING REPAIR
# On the routed wires as extracted by the list stage. A level that sets eco_setup_margin repairs setup there, and
# hold after it at both corners, since the last repair before routing ran on global-route estimates.
if {$repair} {
  foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_eco_nets.spef
  }
  source constraints/$level.sdc
  report_corners eco_before
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap
  repair_hold -hold_margin $hold_margin
  report_corners eco_after
}

# FIXED CELLS
# Cells that are there and kept their size stay where they are, so that their wires remain valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && \
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# PLACEMENT OF NEW CELLS
# With timing repair, dozens of cells go in among routed ones. They keep a site clear on each side, so that they
# cover no pin of a routed neighbour.
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend placed $inst
  }
}
if {$repair && [llength $placed]} {
  set cells {}
  foreach inst $placed {
    lappend cells {*}[get_cells -quiet [$inst getName]]
  }
  set_placement_padding -instances $cells -left 1 -right 1
  puts "ECO [llength $cells] of [llength $placed] placed cells padded"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
set changed 0
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set rerouted $name $net
  incr changed
}

puts "ECO [expr {[llength [$block getInsts]] - $cells_before}] cells added, $changed nets to route again"

# ROUTING
global_route -end_incremental

# GUIDES OF UNCHANGED NETS
# Started in this session, the incremental global route routes the whole block again, with other guides than the
# global route stage's: on release 1.3's trial partition, with no edit and every wire taken off, a detailed route
# from them had 6,304 violations after its first iteration, against 6,146 from the stage's guides. So every net that
# was not changed keeps the guides that its wires were routed on, and only the changed and new nets take this
# session's.
proc read_guide_file {path} {
  set guides [dict create]
  set file [open $path]
  set name ""
  set inside 0
  while {[gets $file line] >= 0} {
    if {$line eq ""} continue
    if {$inside} {
      if {$line eq ")"} {
        dict set guides $name $lines
        set inside 0
      } else {
        lappend lines $line
      }
    } elseif {$line eq "("} {
      set inside 1
      set lines {}
    } else {
      set name $line
    }
  }
  close $file
  if {![dict size $guides]} {
    error "no guides in $path"
  }
  return $guides
}
write_guides $build_dir/5_3_eco_incremental.guide
set stage_guides [read_guide_file $build_dir/5_1_route.guide]
set session_guides [read_guide_file $build_dir/5_3_eco_incremental.guide]
# Nets in 'rerouted' take this session's guides, which know the new cells; the rest keep the stage's.
proc merge_guides {path stage_guides session_guides rerouted} {
  set file [open $path w]
  set kept 0
  set taken 0
  dict for {name lines} $session_guides {
    if {![dict exists $rerouted $name] && [dict exists $stage_guides $name]} {
      set lines [dict get $stage_guides $name]
      incr kept
    } else {
      incr taken
    }
    puts $file $name
    puts $file "("
    foreach line $lines {
      puts $file $line
    }
    puts $file ")"
  }
  close $file
  read_guides $path
  puts "ECO guides: $kept nets keep the global route stage's, $taken take this session's"
}
merge_guides $build_dir/5_3_eco.guide $stage_guides $session_guides $rerouted
# A pin left without an access point (DRT-1231) stops the router, also on a net that was not changed, and a route
# that ends with violations left cannot be used either. In both cases the wires of every signal and clock net are
# destroyed and the whole block is routed again from its guides, once, as the detailed route stage routed it. Release
# 1.3's trial stopped on DRT-1231 at a scan input that the ECO had not touched; routing the nets of the cells within
# 1 um of it again, on top of the first attempt's wires, then ended with 307 spacing violations between clock nets
# and the rails after 64 iterations.
source flow/openroad/route_check.tcl
# NON-DEFAULT RULES
# The tree's nets carry the tree builder's non-default rules (double spacing). Routed around the changed nets, the
# router then flagged hundreds of those nets' wires against the rails on M1 and M2, wires that the detailed route
# stage had left clean: in release 1.3's trial 390 after the first iteration and 307 that no later iteration removed,
# from this session's guides or the stage's, and in a session of its own. With the rules taken off, the same edit
# routed clean in four iterations (85, 2, 2, 0). The tree's wires keep the spacing that they were routed with, and
# a changed clock net is routed at the default rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "ECO non-default rules taken off $ndr_nets nets"
# PINS CUT BY A GCELL LINE
# The nets whose wires end inside a pin that a gcell line cuts near its end are routed again (release_edge_pins in
# the route check), so that the router finds every pin's access points. Such a net keeps its guides.
release_edge_pins $block
# LOCAL REPAIR OF THE ROUTE
# The cells named by a stop (DRT-1231) or by the violations left, the new cells among them or within 2 um of them
# moved apart (two sites clear on each side, every other cell locked), and the wires of every net of those cells and
# of their neighbours within 1 um destroyed. In the first clean run of release 1.3 at c84d282 the partition's route
# stopped on DRT-1231 at a flop that the ECO had not changed, and a route of every net again from the guides then kept
# 16 violations through 64 iterations, 14 of them among the sample registers and 8 on nets of the ECO's new cells.
proc named_insts {block text units} {
  set insts {}
  foreach {all sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set box [list [expr {($x0 - 2) * $units}] [expr {($y0 - 2) * $units}] [expr {($x1 + 2) * $units}] \
      [expr {($y1 + 2) * $units}]]
    foreach {item kind name} [regexp -all -inline {(net|inst):(\S+)} $sources] {
      if {$kind eq "inst"} {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
          dict set insts $name $inst
        }
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getBBox]
        if {[$cell xMin] <= [lindex $box 2] && [lindex $box 0] <= [$cell xMax] && \
            [$cell yMin] <= [lindex $box 3] && [lindex $box 1] <= [$cell yMax]} {
          dict set insts [$inst getName] $inst
        }
      }
    }
  }
  return $insts
}
proc near {a b distance} {
  set p [$a getBBox]
  set q [$b getBBox]
  expr {[$p xMin] - $distance <= [$q xMax] && [$q xMin] - $distance <= [$p xMax] && \
        [$p yMin] - $distance <= [$q yMax] && [$q yMin] - $distance <= [$p yMax]}
}
proc repair_locally {block placed named units} {
  set moved {}
  foreach inst $placed {
    foreach culprit [dict values $named] {
      if {[near $inst $culprit [expr {2 * $units}]]} {
        lappend moved $inst
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $moved]} {
    set cells {}
    foreach inst $moved {
      lappend cells {*}[get_cells -quiet [$inst getName]]
    }
    set_placement_padding -instances $cells -left 2 -right 2
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set insts [dict values $named]
  foreach inst [$block getInsts] {
    if {$inst in $insts} continue
    foreach culprit [dict values $named] {
      if {[near $inst $culprit $units]} {
        lappend insts $inst
        break
      }
    }
  }
  set destroyed 0
  set nets {}
  foreach inst [concat $insts $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  puts "ECO [dict size $named] cells named, [llength $moved] new cells moved apart, wires of $destroyed nets destroyed"
  return $nets
}

# Each attempt's router log goes to a file of its own, so that a stop that is routed round leaves no error line in
# the stage's log. The last attempt's log is copied there. After the first attempt the route is repaired locally, and
# after the second every net is routed again from the guides.
for {set attempt 1} {1} {incr attempt} {
  set route_log $build_dir/logs/5_3_eco_route_$attempt.log
  utl::redirectFileBegin $route_log
  set failed [catch {detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  utl::redirectFileEnd
  set file [open $route_log]
  set text [read $file]
  close $file
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  set left [expr {$failed ? -1 : [route_violations $build_dir/5_3_eco_drc.rpt]}]
  if {$left == 0 || $attempt == 3 || ($failed && ![llength $pins])} {
    puts $text
  }
  if {$left == 0 || $attempt == 3} {
    break
  }
  if {$failed && ![llength $pins]} {
    error $message
  }
  if {$failed} {
    puts "ECO attempt $attempt stopped on DRT-1231 ([lindex $pins 1] without an access point)"
    set named {}
    foreach {all pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        error "ECO: no cell for the pin $pin"
      }
      dict set named [$inst getName] $inst
    }
  } else {
    puts "ECO attempt $attempt left $left violations"
    set file [open $build_dir/5_3_eco_drc.rpt]
    set named [named_insts $block [read $file] $units]
    close $file
  }
  set rerouted [dict merge $rerouted [repair_locally $block $placed $named $units]]
  merge_guides $build_dir/5_3_eco.guide $stage_guides $session_guides $rerouted
  if {$attempt == 1} {
    continue
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO every net routed again: wires of $destroyed nets destroyed"
}
if {$failed} {
  error $message
}
# A route with violations left stops the stage, so that no later stage reads it. The database is written beside the
# report first, under a name that no stage reads, so that the violations can be read in their layout.
if {[route_violations $build_dir/5_3_eco_drc.rpt]} {
  write_db $build_dir/5_3_eco_unrouted.odb
}
require_clean_route $build_dir/5_3_eco_drc.rpt
check_antennas -report_file $build_dir/5_3_antenna.rpt

write_db $build_dir/5_3_eco.odb
