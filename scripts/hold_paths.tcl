# Hold paths of a level's database before or after repair, for the causes of its hold buffers: every endpoint whose worst
# hold slack at a corner is under the flow's hold margin, with its launch and capture clock paths, as OpenSTA's JSON
# report gives them, and every register clock pin's early and late arrival. scripts/hold_causes.py reads them.
#   HOLD_CHECKPOINT  the stage database in BUILD_DIR (4_1_cts, 4_2_repair, 6_final)
#   HOLD_PARASITICS  placement, global_routing (the flow's global route is run first when the database has none) or
#                    spef (HOLD_SPEF_DIR/CORNER.spef, as sign-off extracted them)
#   HOLD_CORNER      the corner read (FF); HOLD_OUT the folder written
#   HOLD_UNCERTAINTY when 1, the partitions' clock pins get the top's global-route stage's extra hold uncertainty
set checkpoint $::env(HOLD_CHECKPOINT)
set ::clock_tree_built 1
source flow/openroad/load.tcl
source flow/openroad/timing.tcl

set parasitics $::env(HOLD_PARASITICS)
set corner $::env(HOLD_CORNER)
set out $::env(HOLD_OUT)
file mkdir $out

if {$parasitics eq "global_routing"} {
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    # As flow/openroad/global_route.tcl routes before its repair
    set_global_routing_layer_adjustment M2-$max_layer $layer_adjustment
    if {[info exists layer_adjustments]} {
      foreach {layers adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
      }
    }
    set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
    global_route -congestion_iterations 100
  }
  read_constraints_after_tree global_routing
} elseif {$parasitics eq "spef"} {
  foreach c $corners {
    read_spef -corner $c $::env(HOLD_SPEF_DIR)/$c.spef
  }
  source constraints/$level.sdc
} else {
  read_constraints_after_tree placement
}
if {[info exists ::env(HOLD_UNCERTAINTY)] && $::env(HOLD_UNCERTAINTY) eq "1"} {
  foreach {pattern uncertainty} $grt_hold_uncertainty {
    set_clock_uncertainty -hold $uncertainty [get_pins $pattern]
  }
}
report_corners $checkpoint

# PATHS
# One path an endpoint, every endpoint under the margin.
set limit [expr {$hold_margin - 0.001}]
report_checks -path_delay min -corner $corner -format json -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit > $out/paths_$corner.json

# CLOCK PINS
# Early and late rise arrival at every register's, SRAM's and partition's clock pin at the corner, and the net that
# clocks it. Spare flops (spare_*) hang on their cluster's tie net, not on a clock, and are left out.
set file [open $out/clock_$corner.csv w]
puts $file "pin,net,early,late"
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  foreach pinname {CLK clk ring_clk rclk wclk} {
    set iterm [$inst findITerm $pinname]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {$pinname eq "CLK" && ![string match *DF* $master]} continue
    set pin [$inst getName]/$pinname
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach side {min max} {
      set found ""
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key clock c edge
        if {$c eq $corner && $edge eq "rise"} { set found [sta::time_sta_ui $time] }
      }
      if {$found eq ""} { error "no $side rise arrival at $pin at $corner" }
      lappend times $found
    }
    puts $file "$pin,[[$iterm getNet] getName],[join $times ,]"
  }
}
close $file

# TREE
# Every buffer, inverter and clock gate below the clock ports, with the net it reads and the net it drives, so that
# the common point of a launch and a capture clock path can be found.
set file [open $out/tree.csv w]
puts $file "inst,master,input,output"
set block [ord::get_db_block]
set pending {}
foreach clock {clk ring_clk} {
  lappend pending [[$block findBTerm $clock] getNet]
}
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* $master] || [string match INV* $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach o [$inst getITerms] {
        if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
          puts $file "[$inst getName],$master,[$net getName],[[$o getNet] getName]"
          lappend pending [$o getNet]
        }
      }
    }
  }
}
close $file
# CHAINS
# Every hop of the scan chains named in HOLD_CHAINS (scan_in bits), in shift order, with its worst hold path at the
# corner whatever its slack.
if {[info exists ::env(HOLD_CHAINS)]} {
  foreach bit $::env(HOLD_CHAINS) {
    set file [open $out/chain_$bit.json w]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set hops 0
    while {1} {
      # The next scan input, through the port's input buffer, hold buffers and any other buffer on the way
      set next NULL
      set frontier [list $net]
      for {set depth 0} {$depth < 12 && $next eq "NULL" && [llength $frontier]} {incr depth} {
        set ahead {}
        foreach n $frontier {
          foreach iterm [$n getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { set next $load; break }
            if {[string match BUF* [[$load getMaster] getName]] || [string match HB* [[$load getMaster] getName]]} {
              lappend ahead [[$load findITerm Y] getNet]
            }
          }
          if {$next ne "NULL"} break
        }
        set frontier $ahead
      }
      if {$next eq "NULL"} break
      sta::redirect_string_begin
      report_checks -path_delay min -corner $corner -format json -to [get_pins [$next getName]/SI]
      puts $file [sta::redirect_string_end]
      puts $file "//"
      incr hops
      set net [[$next findITerm QN] getNet]
    }
    close $file
    puts "CHAIN $bit: $hops hops"
  }
}
puts "HOLD PATHS written to $out"
