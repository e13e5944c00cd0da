set checkpoint 3_1_global
source flow/openroad/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# CHAIN ENDS
# The chains start and end at the level's scan ports: the east edge of the partition, the spine's north edge at the
# top. A chain runs away from that edge in one half of its band and comes back in the other, so both ends lie near
# the ports.
proc travel {inst} {
  global scan_port_edge die dbu
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$scan_port_edge eq "east"} {
    return [list [expr {[$die xMax] / double($dbu) - $x}] $y]
  }
  return [list [expr {[$die yMax] / double($dbu) - $y}] $x]
}

proc serpentine {flops reverse} {
  global scan_column
  set columns {}
  foreach item $flops {
    lassign $item inst distance across
    dict lappend columns [expr {int($distance / $scan_column)}] [list $inst $across]
  }
  set order {}
  set upward 0
  set keys [lsort -integer [dict keys $columns]]
  if {$reverse} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set column [lsort -real -index 1 [dict get $columns $key]]
    if {$upward} {
      set column [lreverse $column]
    }
    set upward [expr {!$upward}]
    foreach item $column {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc chain_order {insts} {
  set flops {}
  foreach inst $insts {
    lappend flops [list $inst {*}[travel $inst]]
  }
  set flops [lsort -real -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops $half end] 0] [serpentine [lrange $flops 0 [expr {$half - 1}]] 1]]
}

# DOMAINS
# Each chain holds the scan flops of one clock only, so no chain needs a lockup latch.
set chained {}
set stitched {}
dict for {clock bits} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[travel $inst]]
      dict set chained [$inst getName] $clock
    }
  }
  if {![llength $flops]} {
    error "no scan flops on $clock"
  }

  # Bands across the ports' edge, one a chain, cut at equal counts.
  set flops [lsort -real -index 2 $flops]
  set count [llength $bits]
  set total [llength $flops]
  foreach bit $bits index [lsort -integer -decreasing [lmap bit $bits {lsearch $bits $bit}]] {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set band [lmap item [lrange $flops $first $last] {lindex $item 0}]
    dict set stitched $bit [list $clock [chain_order $band]]
  }
}

# Spare flops hang on no clock until a metal fix takes one into use, so they join no chain.
set unchained {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $name] && ![string match spare_* $name]} {
    lappend unchained $name
  }
}
if {[llength $unchained]} {
  error "[llength $unchained] scan flops on no chain's clock, first [lrange $unchained 0 4]"
}

# STITCHING
# SDFHx* has only QN, so each flop shifts its inverted state into the next, and the chains invert at every stage.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $build_dir/3_1_chains.txt w]
dict for {bit chain} $stitched {
  lassign $chain clock order
  set net [port_net "scan_in\[$bit\]"]
  set length 0.0
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$previous ne ""} {
      lassign [travel $previous] u0 v0
      lassign [travel $inst] u1 v1
      set length [expr {$length + abs($u1 - $u0) + abs($v1 - $v0)}]
    }
    set previous $inst
  }

  # The RTL ties scan_out low through a port buffer, whose input now takes the chain's last flop.
  set out_net [port_net "scan_out\[$bit\]"]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm Y] connect $out_net
    set box [[lindex $order end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set driver [$buffer findITerm Y]
  }
  set input [[$driver getInst] findITerm A]
  set tie_net [$input getNet]
  $input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts [format "CHAIN %d on %s: %d flops, %.0f um between flops, first %s, last %s" $bit $clock [llength $order] \
    $length [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $report [format "%d %s %d %.1f" $bit $clock [llength $order] $length]
}
close $report

write_db $build_dir/3_1_stitch.odb
