# CONSTRAINTS
# Unconstrained endpoints, unclocked registers, ports without a delay and loops stop the flow, except for the
# items that match the patterns given (ports that have no path yet) and the spare cells' pins, which are tied and
# unclocked until a metal fix takes a spare into use.
proc check_constraints {report {allowed {}}} {
  lappend allowed spare_*
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set items {}
  set excused 0
  foreach line $lines {
    if {![string match "  *" $line]} {
      continue
    }
    set item [string trim $line]
    set known 0
    foreach pattern $allowed {
      if {[string match $pattern $item]} {
        set known 1
      }
    }
    if {$known} {
      incr excused
    } else {
      lappend items $item
    }
  }
  if {$excused} {
    puts "CHECK SETUP $excused items match $allowed and have no path yet"
  }
  if {[llength $items]} {
    puts [join $lines "\n"]
    error "check_setup is not clean, see $report"
  }
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
      error "macro $name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $placed {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend placed $name $box
  }
  puts "MACROS [expr {[llength $placed] / 2}] legal"
}

# SUPPLIES
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not connected, first [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# THRESHOLD FLAVOURS
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

proc check_slvt_share {limit} {
  set share [slvt_share]
  puts [format "SLVT %.1f%% of cells, limit %.0f%%" $share $limit]
  if {$share > $limit} {
    error [format "SLVT share %.1f%% is over %.0f%%" $share $limit]
  }
}
