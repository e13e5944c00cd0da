set checkpoint eco1_1_edit
set ::clock_tree_built 1
source flow/openroad/load.tcl
source flow/openroad/route_check.tcl

set block [ord::get_db_block]

# GUIDES
# The changed nets take the edit session's guides, which know the new cells. Every other net keeps those that its
# wires were routed on in release 1.3, as in the partition's ECO.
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
    error "ECO1: no guides in $path"
  }
  return $guides
}
set file [open $build_dir/eco1_1_nets.txt]
set changed [split [string trim [read $file]] "\n"]
close $file
set stage_guides [read_guide_file build/flow/trig_top/5_1_route.guide]
set session_guides [read_guide_file $build_dir/eco1_1_edit.guide]
set out [open $build_dir/eco1_2_route.guide w]
set kept 0
set taken 0
dict for {name lines} $session_guides {
  if {$name ni $changed && [dict exists $stage_guides $name]} {
    set lines [dict get $stage_guides $name]
    incr kept
  } else {
    incr taken
  }
  puts $out $name
  puts $out "("
  puts $out [join $lines "\n"]
  puts $out ")"
}
close $out
read_guides $build_dir/eco1_2_route.guide
puts "ECO1 guides: $kept nets keep release 1.3's, $taken take the edit session's"

# NON-DEFAULT RULES
# Taken off as in the partition's ECO (review row C33): routed around changed nets, the tree's double-spacing rules
# made the router flag hundreds of the tree's wires against the rails, which the detailed route stage had left
# clean. The tree's wires keep the spacing they were routed with, and a changed clock net is routed at the default
# rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "ECO1 non-default rules taken off $ndr_nets nets"

# ROUTING
# A pin left without an access point (DRT-1231) stops the router, also on a net that was not changed: in the first
# trial of this ECO the scan enable net that the new flops joined, routed again, left a flop's SE pin 45 um from any
# new cell without one. After a stop, or a route that ends with violations, the wires of every net of the named cells
# and of the cells within 1 um of them are destroyed, and the router runs again, at most three times.
proc named_insts {text} {
  set block [ord::get_db_block]
  set insts {}
  foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend insts [$block findInst [file dirname $pin]]
  }
  foreach {all sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach {item kind name} [regexp -all -inline {(net|inst):(\S+)} $sources] {
      if {$kind eq "inst"} {
        lappend insts [$block findInst $name]
      }
    }
  }
  return [lsearch -all -inline -not -exact [lsort -unique $insts] NULL]
}

proc near {a b distance} {
  set p [$a getBBox]
  set q [$b getBBox]
  expr {[$p xMin] - $distance <= [$q xMax] && [$q xMin] - $distance <= [$p xMax] && \
        [$p yMin] - $distance <= [$q yMax] && [$q yMin] - $distance <= [$p yMax]}
}

proc clear_around {named} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set insts $named
  foreach inst [$block getInsts] {
    if {$inst in $insts || [[$inst getMaster] getType] ne "CORE"} continue
    foreach culprit $named {
      if {[near $inst $culprit $units]} {
        lappend insts $inst
        break
      }
    }
  }
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend nets [$net getName]
      }
    }
  }
  puts "ECO1 [llength $named] cells named, wires of [llength $nets] nets around them destroyed"
  return $nets
}

set cleared {}
for {set attempt 1} {1} {incr attempt} {
  set route_log $build_dir/logs/eco1_2_route_$attempt.log
  utl::redirectFileBegin $route_log
  set failed [catch {detailed_route -output_drc $build_dir/eco1_2_route_drc.rpt -droute_end_iter 64 -verbose 1} message]
  utl::redirectFileEnd
  set file [open $route_log]
  set text [read $file]
  close $file
  set left [expr {$failed ? -1 : [route_violations $build_dir/eco1_2_route_drc.rpt]}]
  if {$left == 0 || $attempt == 4} {
    puts $text
    break
  }
  if {$failed} {
    set named [named_insts $text]
    if {![llength $named]} {
      puts $text
      error $message
    }
    puts "ECO1 attempt $attempt stopped on DRT-1231 at [llength $named] cells"
  } else {
    set file [open $build_dir/eco1_2_route_drc.rpt]
    set named [named_insts [read $file]]
    close $file
    puts "ECO1 attempt $attempt left $left violations at [llength $named] cells"
  }
  lappend cleared {*}[clear_around $named]
}
if {$failed} {
  error $message
}
set out [open $build_dir/eco1_2_cleared.txt w]
puts $out [join [lsort -unique $cleared] "\n"]
close $out
if {[route_violations $build_dir/eco1_2_route_drc.rpt]} {
  write_db $build_dir/eco1_2_unrouted.odb
}
require_clean_route $build_dir/eco1_2_route_drc.rpt
check_antennas -report_file $build_dir/eco1_2_antenna.rpt

write_db $build_dir/eco1_2_route.odb
