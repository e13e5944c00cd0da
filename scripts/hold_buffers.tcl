# Hold buffers of a level's database, by what each chain of them ends at, through any plain buffer after it: a
# partition pin (by instance and port group), a flop's scan input, or other logic. A hold buffer is a cell named holdN, as repair_timing names them, and a
# database without one stops the count, since a renamed buffer would read as none.
#   HOLD_ODB=build/flow/trig_top/5_1_grt.odb openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
# With HOLD_MAX set, a count above it fails.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}
set count [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  # Follow the chain to the first load that is not a hold buffer
  set current $inst
  set kind none
  for {set step 0} {$step < 100} {incr step} {
    set out {}
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    if {$out eq "" || $out eq "NULL"} { set kind unconnected; break }
    set next {}
    set sinks {}
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} { set next $load } else { lappend sinks $iterm }
    }
    if {[llength $sinks] == 0 && [llength [$out getBTerms]] > 0} { set kind "top port"; break }
    if {[llength $sinks] > 0} {
      set iterm [lindex $sinks 0]
      set load [$iterm getInst]
      # Through plain buffers on the way, such as a port's input buffer, to the logic that the chain feeds
      for {set hop 0} {$hop < 20 && [string match BUF* [[$load getMaster] getName]]} {incr hop} {
        set ahead [[$load findITerm Y] getNet]
        if {$ahead eq "NULL"} break
        set found {}
        foreach i [$ahead getITerms] {
          if {[$i isInputSignal]} { set found $i; break }
        }
        if {$found eq ""} break
        set iterm $found
        set load [$iterm getInst]
      }
      set pin [[$iterm getMTerm] getName]
      if {[[$load getMaster] getName] eq "trig_channel"} {
        regsub {\[.*} $pin {} group
        set kind "[$load getName] $group"
      } elseif {$pin eq "SI"} {
        set kind "scan input"
      } else {
        set kind "other logic"
      }
      break
    }
    if {$next eq ""} { set kind dangling; break }
    set current $next
  }
  dict incr count $kind
}
if {$total == 0} {
  error "no cell named holdN in $::env(HOLD_ODB)"
}
puts "HOLD BUFFERS $total"
foreach kind [lsort [dict keys $count]] {
  puts "HOLD $kind: [dict get $count $kind]"
}
if {[info exists ::env(HOLD_MAX)] && $total > $::env(HOLD_MAX)} {
  puts "HOLD BUFFERS FAIL: $total, over $::env(HOLD_MAX)"
  exit 1
}
