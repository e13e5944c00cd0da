# Hold buffers of a level's database by class, and by the stage that inserted them. A hold buffer is a cell named
# holdN, as repair_timing names them, and a database without one stops the count, since a renamed buffer would read
# as none.
#   HOLD_ODB=build/flow/trig_top/5_1_grt.odb openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
#
# The class comes from where the chain of hold buffers ends, through any plain buffer after it: a partition pin (by
# instance and port group), a flop's scan input, an SRAM pin, a clock gate's enable. A chain that ends at other logic
# is classed by where it starts, through plain buffers ahead of it: an input port (by port group), an SRAM output, a
# partition output, or a register (other logic, flop to flop).
#   HOLD_LIST    file written with one line a buffer: name, class
#   HOLD_STAGES  label=file pairs of earlier stages' HOLD_LIST files, oldest first; each buffer counts to the first
#                stage whose list names it, or to HOLD_STAGE (this database's stage) where none does
#   HOLD_MAX     a count above it fails
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}
proc is_plain_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc group_of {name} {
  regsub {\[.*} $name {} group
  return $group
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
# Where a net is driven, back through hold buffers and plain buffers: the port, partition or SRAM output, or register
proc start_class {net} {
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} { return "unconnected" }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return "port [group_of [$bterm getName]]" }
      }
      return "undriven"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_hold $inst] || [is_plain_buffer $inst]} {
      set net [input_net $inst]
      continue
    }
    if {[$master getName] eq "trig_channel"} {
      return "from [$inst getName] [group_of [[$driver getMTerm] getName]]"
    }
    if {[$master isBlock]} { return "from SRAM output" }
    return "other logic"
  }
  return "undriven"
}

set count [dict create]
set classes [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  # Follow the chain to the first load that is not a hold buffer
  set current $inst
  set kind none
  for {set step 0} {$step < 100} {incr step} {
    set out [output_net $current]
    if {$out eq "NULL"} { set kind unconnected; break }
    set next {}
    set sinks {}
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} { set next $load } else { lappend sinks $iterm }
    }
    if {[llength $sinks] == 0 && [llength [$out getBTerms]] > 0} {
      set kind "output port [group_of [[lindex [$out getBTerms] 0] getName]]"
      break
    }
    if {[llength $sinks] > 0} {
      set iterm [lindex $sinks 0]
      set load [$iterm getInst]
      # Through plain buffers on the way, such as a port's input buffer, to the logic that the chain feeds
      for {set hop 0} {$hop < 20 && [is_plain_buffer $load]} {incr hop} {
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
      set master [$load getMaster]
      if {[$master getName] eq "trig_channel"} {
        set kind "[$load getName] [group_of $pin]"
      } elseif {$pin eq "SI"} {
        set kind "scan input"
      } elseif {[$master isBlock]} {
        set kind "SRAM [group_of $pin]"
      } elseif {[string match ICG* [$master getName]] && $pin eq "ENA"} {
        set kind "clock-gate enable"
      } else {
        # Other logic: by where the chain starts
        set head $inst
        for {set back 0} {$back < 100} {incr back} {
          set in [input_net $head]
          if {$in eq "NULL"} break
          set up NULL
          foreach i [$in getITerms] {
            if {[$i isOutputSignal] && [is_hold [$i getInst]]} { set up [$i getInst] }
          }
          if {$up eq "NULL"} break
          set head $up
        }
        set kind [start_class [input_net $head]]
      }
      break
    }
    if {$next eq ""} { set kind dangling; break }
    set current $next
  }
  dict incr count $kind
  dict set classes [$inst getName] $kind
}
if {$total == 0} {
  error "no cell named holdN in $::env(HOLD_ODB)"
}

# STAGES
set this_stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "this stage"}]
set stage_of [dict create]
set stages {}
if {[info exists ::env(HOLD_STAGES)]} {
  foreach pair $::env(HOLD_STAGES) {
    if {![regexp {^([^=]+)=(.+)$} $pair -> label path]} {
      error "HOLD_STAGES entry $pair is not label=file"
    }
    lappend stages $label
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    if {![llength $lines]} {
      error "$path lists no hold buffer"
    }
    foreach line $lines {
      set name [lindex [split $line ,] 0]
      if {![dict exists $stage_of $name]} { dict set stage_of $name $label }
    }
  }
}
lappend stages $this_stage
set by_stage [dict create]
dict for {name kind} $classes {
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $this_stage}]
  dict incr by_stage "$kind|$stage"
  dict incr by_stage "total|$stage"
}
proc stage_text {kind} {
  upvar stages stages by_stage by_stage
  set parts {}
  foreach stage $stages {
    set key "$kind|$stage"
    lappend parts "$stage [expr {[dict exists $by_stage $key] ? [dict get $by_stage $key] : 0}]"
  }
  return [join $parts ", "]
}

puts "HOLD BUFFERS $total ([stage_text total])"
foreach kind [lsort [dict keys $count]] {
  puts "HOLD $kind: [dict get $count $kind] ([stage_text $kind])"
}
if {[info exists ::env(HOLD_LIST)]} {
  set file [open $::env(HOLD_LIST) w]
  dict for {name kind} $classes {
    puts $file "$name,$kind"
  }
  close $file
}
if {[info exists ::env(HOLD_MAX)] && $total > $::env(HOLD_MAX)} {
  puts "HOLD BUFFERS FAIL: $total, over $::env(HOLD_MAX)"
  exit 1
}
