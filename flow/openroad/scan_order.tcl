# SCAN ORDER AFTER THE TREE
# Stitched by location before the tree (scan_stitch.tcl), a chain crossed from one clock leaf to another at four of
# five hops, and a hop between leaves whose common buffer lies three or more levels up carries the 5% early and late
# derates of the tree below it on its hold check: 12 to 20 ps at FF against a hop's 17 ps of room. Once the tree is
# built, each clock's chains are therefore stitched again in the order of a walk down its tree: the flops of one leaf
# in a row, then those of the nearest leaf under the same buffer, so that nearly every hop stays on one leaf or moves
# to a sibling. Each chain keeps its clock, its share of the flops (counts within one) and its ports.

# The scan flops below a net of the tree, in walk order: the flops on the net itself nearest first, then each
# buffer, inverter or clock gate below it, nearest subtree first, from where the walk stands.
proc scan_walk {net x y} {
  upvar 1 order order
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[string match BUF* $master] || [string match INV* $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      foreach o [$inst getITerms] {
        if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
          set centre [scan_centre [$o getNet]]
          if {$centre ne ""} {
            lappend children [list [$o getNet] {*}$centre]
          }
        }
      }
    }
  }
  # Flops on this net, nearest neighbour first
  while {[llength $flops]} {
    set best 0
    set distance 1e30
    for {set i 0} {$i < [llength $flops]} {incr i} {
      lassign [[lindex $flops $i] getLocation] fx fy
      set d [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $i
      }
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $inst
    lassign [$inst getLocation] x y
  }
  # Subtrees, nearest centre first
  while {[llength $children]} {
    set best 0
    set distance 1e30
    for {set i 0} {$i < [llength $children]} {incr i} {
      lassign [lindex $children $i] n cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $i
      }
    }
    set child [lindex $children $best]
    set children [lreplace $children $best $best]
    lassign [scan_walk [lindex $child 0] $x $y] x y
  }
  return [list $x $y]
}

# Centre of the scan flops below a net, or empty where there are none (memoised)
proc scan_centre {net} {
  global scan_centres
  set key [$net getName]
  if {[info exists scan_centres($key)]} {
    return $scan_centres($key)
  }
  set sx 0.0
  set sy 0.0
  set n 0
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        lassign [$inst getLocation] fx fy
        set sx [expr {$sx + $fx}]
        set sy [expr {$sy + $fy}]
        incr n
      } elseif {[string match BUF* $master] || [string match INV* $master] || ([string match ICG* $master] && $pin eq "CLK")} {
        foreach o [$inst getITerms] {
          if {[$o isOutputSignal] && [$o getNet] ne "NULL" && ![dict exists $seen [[$o getNet] getName]]} {
            dict set seen [[$o getNet] getName] 1
            lappend pending [$o getNet]
          }
        }
      }
    }
  }
  set scan_centres($key) [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : ""}]
  return $scan_centres($key)
}

# The net behind a port through its buffers: for scan_in the net that feeds the chain's first scan input, for scan_out
# the load pin that takes the chain's last flop.
proc scan_chain_of {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set order {}
  set first_net ""
  set guard 0
  while {[incr guard] < 100000} {
    set next NULL
    set frontier [list $net]
    for {set depth 0} {$depth < 12 && $next eq "NULL" && [llength $frontier]} {incr depth} {
      set ahead {}
      foreach n $frontier {
        foreach iterm [$n getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $load
            if {$first_net eq ""} {
              set first_net $n
            }
            break
          }
          if {[string match BUF* [[$load getMaster] getName]]} {
            lappend ahead [[$load findITerm Y] getNet]
          }
        }
        if {$next ne "NULL"} break
      }
      set frontier $ahead
    }
    if {$next eq "NULL"} break
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  return [list $first_net $order]
}

# The input pin, on the way from a chain's last QN net to scan_out[bit] through buffers, that the chain's new last flop
# takes over: that of the buffer nearest the flop whose input net serves the way to the port alone. A buffer whose
# output net has other loads too (the repair buffers a QN net with functional loads) stays with the old flop, so no
# functional load changes its driver. Release 1.3's trial moved such a buffer, and a functional input of the spine
# read another flop (u_spine.u_event.armed_quiet_q, found by sign-off's equivalence check).
proc scan_out_load {bit last} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set qn [[$last findITerm QN] getNet]
  # The buffers from the port back to the QN net, port first
  set inputs {}
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan_out\[$bit\] has no driver"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan_out\[$bit\] is driven by [$driver getName], which is no buffer"
    }
    lappend inputs $input
    set net [$input getNet]
    if {$net eq $qn} {
      break
    }
  }
  if {$net ne $qn} {
    error "scan_out\[$bit\] does not lead back to its chain's last flop [$last getName]"
  }
  # From the port towards the flop, as long as each buffer's input net feeds that one buffer alone
  set chosen [lindex $inputs 0]
  foreach input $inputs {
    set chosen $input
    set in_net [$input getNet]
    set sinks [llength [$in_net getBTerms]]
    foreach iterm [$in_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks > 1} {
      break
    }
  }
  return $chosen
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc reorder_scan_chains {} {
  global scan_chains scan_centres build_dir
  set block [ord::get_db_block]
  array unset scan_centres
  set emptied {}
  set report [open $build_dir/4_1_chains.txt w]
  dict for {clock bits} $scan_chains {
    # The chains as stitched
    set chained {}
    set ends {}
    foreach bit $bits {
      lassign [scan_chain_of $bit] first_net order
      if {![llength $order]} {
        error "chain $bit has no flops"
      }
      dict set ends $bit [list $first_net [scan_out_load $bit [lindex $order end]]]
      foreach inst $order {
        dict set chained [$inst getName] $bit
      }
    }

    # The walk down the clock's tree, from its port
    set order {}
    lassign [port_location $clock] x y
    scan_walk [[$block findBTerm $clock] getNet] $x $y
    set walked {}
    foreach inst $order {
      if {[dict exists $chained [$inst getName]]} {
        lappend walked $inst
      }
    }
    if {[llength $walked] != [dict size $chained]} {
      error "the walk down $clock reaches [llength $walked] of its [dict size $chained] chained flops"
    }

    # Equal shares, each given to the chain, the direction and the first flop that keep its ports nearest its ends.
    # A share's ends are where the walk stood at the cut, which can be the far end of the level from the scan ports:
    # on release 1.5's first placement a 110 um wire ran from scan_in[0] to its chain's first flop behind a hold
    # cell, 20 ps of setup at SS below release 1.3. A share may therefore start at any of its flops and go on round
    # to the flop before it, whose one long hop lies between two flops, with a full cycle for setup.
    set count [llength $bits]
    set total [llength $walked]
    set parts {}
    for {set i 0} {$i < $count} {incr i} {
      lappend parts [lrange $walked [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    }
    set free $bits
    foreach part $parts {
      set best ""
      set distance 1e30
      foreach bit $free {
        set in [port_location "scan_in\[$bit\]"]
        set out [port_location "scan_out\[$bit\]"]
        foreach reverse {0 1} {
          set seq [expr {$reverse ? [lreverse $part] : $part}]
          set locations [lmap inst $seq {$inst getLocation}]
          set last [expr {[llength $seq] - 1}]
          for {set first 0} {$first <= $last} {incr first} {
            set d [expr {[manhattan $in [lindex $locations $first]] + \
              [manhattan $out [lindex $locations [expr {$first ? $first - 1 : $last}]]]}]
            if {$d < $distance} {
              set distance $d
              set best [list $bit [concat [lrange $seq $first end] [lrange $seq 0 [expr {$first - 1}]]]]
            }
          }
        }
      }
      lassign $best bit seq
      set free [lsearch -all -inline -not -exact $free $bit]

      # Restitch: the chain's input net feeds the first flop, each QN the next flop's SI, the last QN the scan_out path
      lassign [dict get $ends $bit] first_net out_load
      set net $first_net
      set length 0
      set previous ""
      foreach inst $seq {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne $net} {
          if {$old ne "NULL"} {
            $si disconnect
            lappend emptied [$old getName]
          }
          $si connect $net
        }
        if {$previous ne ""} {
          set length [expr {$length + [manhattan [$previous getLocation] [$inst getLocation]]}]
        }
        set net [[$inst findITerm QN] getNet]
        set previous $inst
      }
      set old [$out_load getNet]
      if {$old ne $net} {
        $out_load disconnect
        $out_load connect $net
        lappend emptied [$old getName]
      }
      puts [format "SCAN ORDER chain %d on %s: %d flops, %.0f um between flops, first %s, last %s" $bit $clock \
        [llength $seq] [microns $length] [[lindex $seq 0] getName] [[lindex $seq end] getName]]
      puts $report [format "%d %s %d %.1f" $bit $clock [llength $seq] [microns $length]]
    }
  }
  close $report

  # Buffers left without a load once their scan inputs moved
  set removed 0
  while {[llength $emptied]} {
    set net [$block findNet [lindex $emptied 0]]
    set emptied [lrange $emptied 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend emptied [$input getName]
    }
  }
  puts "SCAN ORDER removed $removed buffers left without a load"
}

# SCAN LOADS ON NEAR-CRITICAL FLOPS
# Stitched along the tree, a chain's hop can leave a flop for the next leaf, and that scan input and its wire load the
# flop's QN ahead of its functional loads. In release 1.2 the top's worst setup path at SS started at a flop whose QN
# carried 4.1 fF in place of release 1.1's 1.6 fF, for 16 ps. A flop whose QN worst setup slack lies under the limit
# (ps, placement estimate, before repair) therefore has its next scan input behind a buffer of its own beside it, so
# that its QN sees only that buffer's input. Each hop stays where it is, and every flop stays on its chain.
proc isolate_scan_loads {limit buffer} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set units [$block getDbUnitsPerMicron]
  set count 0
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set scan {}
    set functional 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan $iterm
      } else {
        incr functional
      }
    }
    if {![llength $scan] || !$functional} continue
    set slack [get_property [sta::find_pin "[$inst getName]/QN"] slack_max]
    if {$slack < $limit} {
      lappend candidates [list $inst $scan $slack]
    }
  }
  # In name order, so that the buffers' names repeat from build to build
  foreach candidate [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates] {
    lassign $candidate inst scan slack
    lassign [$inst getLocation] x y
    set pins [lmap iterm $scan {sta::find_pin "[[$iterm getInst] getName]/SI"}]
    insert_buffer -buffer_cell $buffer -load_pins $pins \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name scan_iso_$count -net_name scan_iso_net_$count
    puts [format "SCAN LOAD %s (QN slack %.1f ps) drives its scan input through scan_iso_%d" [$inst getName] $slack $count]
    incr count
  }
  puts "SCAN LOAD $count flops under $limit ps have their scan load behind a buffer"
}

# FUNCTIONAL LOADS
# Every flop's functional loads: each input pin other than a scan input, and each port other than scan_out, that its
# QN reaches through plain buffers and delay cells, by name. Stitching the chains again must leave this map as it
# was, since it moves scan inputs and the way to scan_out alone.
proc functional_loads {} {
  set block [ord::get_db_block]
  set map [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set loads {}
    set pending [list [[$inst findITerm QN] getNet]]
    for {set guard 0} {[llength $pending] && $guard < 10000} {incr guard} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
          lappend loads [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
          lappend pending [[$load findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
          lappend loads "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    dict set map [$inst getName] [lsort $loads]
  }
  return $map
}

proc require_same_loads {before after} {
  set changed {}
  dict for {name loads} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $loads} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    set first [lindex $changed 0]
    set now [expr {[dict exists $after $first] ? [dict get $after $first] : "none"}]
    error "SCAN ORDER: [llength $changed] flops' functional loads changed, first $first: [dict get $before $first]\
      became $now"
  }
  puts "SCAN ORDER functional loads of [dict size $before] flops unchanged"
}
