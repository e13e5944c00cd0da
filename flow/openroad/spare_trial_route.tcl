set checkpoint trial_1_edit
set ::clock_tree_built 1
source flow/openroad/load.tcl
source flow/openroad/route_check.tcl

set block [ord::get_db_block]

# GUIDES
# The changed nets take the edit session's guides, which know their new pins. Every other net keeps the guides that
# its wires were routed on in the base.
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
    error "TRIAL: no guides in $path"
  }
  return $guides
}
set file [open $build_dir/trial_1_nets.txt]
set changed [split [string trim [read $file]] "\n"]
close $file
set base_guides [read_guide_file $::env(BASE_GUIDE)]
set edit_guides [read_guide_file $build_dir/trial_1_edit.guide]
set out [open $build_dir/trial_2_route.guide w]
set kept 0
set taken 0
dict for {name lines} $edit_guides {
  if {$name ni $changed && [dict exists $base_guides $name]} {
    set lines [dict get $base_guides $name]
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
read_guides $build_dir/trial_2_route.guide
puts "TRIAL guides: $kept nets keep the base's, $taken take the edit session's"

# NON-DEFAULT RULES
# Taken off, as in the flow's routed ECO: routed around changed nets, the tree's double-spacing rules made the router
# flag the tree's wires against the rails, which the detailed route stage had left clean. The wires keep the spacing
# that they were routed with.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "TRIAL non-default rules taken off $ndr_nets nets"

# PINS CUT BY A GCELL LINE
# As in the flow's routed ECO (release_edge_pins in the route check)
release_edge_pins $block

# ROUTING
# One attempt. A stop or a violation left fails the stage, since the trial must route without local repair.
detailed_route -output_drc $build_dir/trial_2_route_drc.rpt -droute_end_iter 64 -verbose 1
require_clean_route $build_dir/trial_2_route_drc.rpt
check_antennas -report_file $build_dir/trial_2_antenna.rpt

write_db $build_dir/trial_2_route.odb
