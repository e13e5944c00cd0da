# BUFFERS AT THE OUTER PARTITIONS' PINS AND ON CONSTANT INPUTS
# Sourced by the top's repair stage after buffer_ports. Appends every buffer it places to the list 'fixed', which the
# stage legalises and then fixes.
#
# The outer partitions (u_ch0, u_ch3) face a channel, and their wires to the spine run about 160 um past the inner
# partition. Placed by repair alone, the first repeater stood at the spine's end of that wire, so the partition's own
# output cell drove all of it: in the closure run's routed top, six record data pins read 358 to 430 ps of slew at
# SS (limit 320). Each output of an outer partition now gets a strong buffer in the channel, beside its pin, and the
# partition drives only that buffer.
#
# buffer_ports leaves out an input under case analysis, and the repair stage does not buffer it either: test_mode,
# held in every mode, reached 438 ps at its port and 446 ps at its loads over its 700 um. It gets a strong buffer at
# its port, a buffer beside each partition's pin, and repeaters along the corridor to the outer partitions, since
# global route ran one 160 um branch on M2 (356 ps at its end behind a BUFx12).

set channel_pin_partitions {u_ch0 u_ch3}   ;# outer partitions, whose pins face a channel
set channel_pin_buffer BUFx12_ASAP7_75t_L
set repeater_buffer BUFx4_ASAP7_75t_L
set repeater_spacing 40.0                 ;# um, along the corridor
set repeater_offset 6.0                   ;# um above the partitions, clear of the clock trunk at 3 um
set constant_inputs {test_mode}           ;# held in every mode
set constant_port_buffer BUFx12_ASAP7_75t_L

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The point in the channel beside a partition pin: a halo and a site out from the partition's edge, at the pin's height.
proc channel_point {iterm} {
  global macro_halo
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  lassign [pin_centre [$iterm getBBox]] x y
  set step [expr {round(($macro_halo + 0.054) * $dbu)}]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + $step}]
  } else {
    set x [expr {[$box xMin] - $step - round(0.54 * $dbu)}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# insert_buffer appends a number to the name that it is given, so a new buffer is found by its connection: the only
# load left on the net that it was inserted on, or the driver of the pin that it was inserted before.
proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "[$net getName] has [llength $loads] loads after its buffer, not one"
  }
  return [lindex $loads 0]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell after its buffer"
}

set pin_buffers 0
foreach name $channel_pin_partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no partition $name for channel pin buffers"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set buffer_name pin_buffer_$pin_buffers
    insert_buffer -net [$net getName] -buffer_cell $channel_pin_buffer -location [channel_point $iterm] \
      -buffer_name $buffer_name -net_name pin_net_$pin_buffers
    lappend fixed [only_load [$iterm getNet]]
    incr pin_buffers
  }
}
puts "PIN BUFFERS $pin_buffers after the outputs of $channel_pin_partitions"

set constant_buffers 0
foreach name $constant_inputs {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    error "no input port $name for a constant-input buffer"
  }
  set net [$bterm getNet]
  # The port's buffer one row inside the core at the port.
  lassign [pin_centre [[lindex [$bterm getBPins] 0] getBBox]] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin] + round(0.27 * $dbu)), [$core yMax] - round(0.54 * $dbu))}]
  set buffer_name constant_buffer_$constant_buffers
  insert_buffer -net [$net getName] -buffer_cell $constant_port_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $buffer_name -net_name constant_net_$constant_buffers
  set port_buffer [only_load [$bterm getNet]]
  lappend fixed $port_buffer
  incr constant_buffers
  # Each inner partition's pin gets a buffer beside it, in the spine, which drives that pin and a chain of repeaters
  # along the corridor to the buffer beside the outer partition's pin, in the channel.
  set trunk [[$port_buffer findITerm Y] getNet]
  set inner {}
  set outer {}
  foreach iterm [$trunk getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[lsearch -exact $channel_pin_partitions [$inst getName]] < 0} {
      lappend inner $iterm
    } else {
      lappend outer $iterm
    }
  }
  set sides {}
  foreach far $outer {
    set far_x [lindex [pin_centre [$far getBBox]] 0]
    set near [lindex [lsort -real -index 0 [lmap iterm $inner {
      list [expr {abs([lindex [pin_centre [$iterm getBBox]] 0] - $far_x)}] $iterm
    }]] 0 1]
    if {$near eq ""} {
      error "no inner partition on $name's trunk beside [[$far getInst] getName]"
    }
    dict lappend sides $near $far
  }
  foreach iterm $inner {
    set pins [list $iterm]
    if {[dict exists $sides $iterm]} {
      lappend pins {*}[dict get $sides $iterm]
    }
    insert_buffer -load_pins [lmap pin $pins {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}] \
      -buffer_cell $constant_port_buffer -location [channel_point $iterm] \
      -buffer_name constant_buffer_$constant_buffers -net_name constant_net_$constant_buffers
    lappend fixed [driver_of [$iterm getNet]]
    incr constant_buffers
  }
  foreach iterm $outer {
    insert_buffer -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -buffer_cell $channel_pin_buffer -location [channel_point $iterm] \
      -buffer_name constant_buffer_$constant_buffers -net_name constant_net_$constant_buffers
    set head [driver_of [$iterm getNet]]
    lappend fixed $head
    incr constant_buffers
    # Repeaters from the channel up into the corridor and along it to the inner buffer, each inserted ahead of the
    # last one placed, from the far end back.
    set source [driver_of [[$head findITerm A] getNet]]
    set x0 [expr {double([[$head getBBox] xMin]) / $dbu}]
    set x1 [expr {double([[$source getBBox] xMin]) / $dbu}]
    set y [expr {double([[[$iterm getInst] getBBox] yMax]) / $dbu + $repeater_offset}]
    set steps [expr {int(ceil(abs($x1 - $x0) / $repeater_spacing))}]
    for {set step 0} {$step < $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
      insert_buffer -load_pins [get_pins [$head getName]/A] -buffer_cell $repeater_buffer -location [list $x $y] \
        -buffer_name constant_buffer_$constant_buffers -net_name constant_net_$constant_buffers
      set head [driver_of [[$head findITerm A] getNet]]
      lappend fixed $head
      incr constant_buffers
    }
  }
}
puts "CONSTANT INPUT BUFFERS $constant_buffers on $constant_inputs"
