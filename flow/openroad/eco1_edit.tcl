# Release 1.3's routed top, one folder up from this ECO's
set checkpoint ../trig_top/6_final
set ::clock_tree_built 1
source flow/openroad/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# The database keeps a bus bit's brackets escaped in a register's name.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "ECO1: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc output_of {name} {
  return [pin_net [find_inst $name] QN]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO1: net [$net getName] has no driving cell"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

# New cells go at a named cell's origin, and the detailed placement below moves them to free sites beside it.
proc add_cell {master name anchor pins} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO1: no master $master"
  }
  set inst [odb::dbInst_create $block $cell [string map {[ \\[ ] \\]} $name]]
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  puts "ECO1 cell $name ($master) beside [$anchor getName]"
  return $inst
}

# New nets are named apart from the new cells, since a netlist reader takes a cell and a net of one name as a clash.
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] eco1_net_$name]
  $net setSigType SIGNAL
  return $net
}

# NETS BEFORE THE EDIT
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
remove_fillers
set before {}
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_state $net]
    if {[$net getSigType] eq "SIGNAL"} {
      incr signal_nets
    }
  }
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
puts "ECO1 start: [dict size $start_cells] cells without fill, $signal_nets signal nets"

# GUIDES
# The incremental global route routes only the nets that change between its start and its end.
read_guides build/flow/trig_top/5_1_route.guide
set_global_routing_layer_adjustment M2-$max_layer $layer_adjustment
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
global_route -start_incremental

# RELEASE 1.3 SIGNALS
set ctrl_flop [find_inst {u_spine.cfg_coinc_mask[3]$_SDFF_PP0_}]
set event_flop [find_inst {trg_valid$_SDFF_PP0_}]
set slot_flop [find_inst {u_spine.u_event.remaining_in_slot_q$_SDFF_PP1_}]
set status_flop [find_inst {u_spine.acc_rdata[1]$_SDFF_PN0_}]
set ctrl_read_flop [find_inst {u_spine.acc_rdata[12]$_SDFF_PN0_}]

set ctrl_enable [$block findNet u_spine.u_regs.u_gate_ctrl.enable]
if {$ctrl_enable eq "NULL"} {
  error "ECO1: no net u_spine.u_regs.u_gate_ctrl.enable"
}

# The core reset, as the CTRL register sees it, is the one input shared by the CTRL clock enable (reset or write)
# and the next state of cfg_fall (written data, reset value 0).
set shared {}
foreach name [input_nets [driver_of $ctrl_enable]] {
  if {$name in [input_nets [driver_of [pin_net [find_inst {u_spine.cfg_fall$_SDFF_PP0_}] D]]]} {
    lappend shared $name
  }
}
if {[llength $shared] != 1} {
  error "ECO1: the core reset is not one net ($shared)"
}
set reset [$block findNet [lindex $shared 0]]
puts "ECO1 core reset: [$reset getName]"

set wdata12_n [output_of {u_spine.acc_wdata[12]$_DFFE_PP_}]
set wdata13_n [output_of {u_spine.acc_wdata[13]$_DFFE_PP_}]
set event_n [pin_net $event_flop QN]
set slot_n [pin_net $slot_flop QN]
set addr_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend addr_n [output_of "u_spine.acc_addr\[$bit\]\$_DFFE_PP_"]
}

# The in-slot flag reaches the event stage's clear terms through one buffer, and the holdoff state through others.
# Found as the load of the flag whose fan-out reaches the event flop, within 12 cells.
proc reaches {net target depth} {
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $target} {
      return 1
    }
    if {[[$inst getMaster] isSequential]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches [$out getNet] $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set clear_buffers {}
foreach iterm [$slot_n getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} continue
  set out [pin_net $inst Y]
  if {[reaches $out $event_flop 12]} {
    lappend clear_buffers $inst
  }
}
if {[llength $clear_buffers] != 1 || ![string match BUF* [[[lindex $clear_buffers 0] getMaster] getName]]} {
  error "ECO1: the in-slot flag does not reach the event flop through one buffer ([llength $clear_buffers] loads)"
}
set clear_buffer [lindex $clear_buffers 0]
puts "ECO1 in-slot buffer to the clear terms: [$clear_buffer getName]"

# SCAN CHAINS
# A chain runs from a flop's QN to the next flop's SI, directly or through buffers (scan isolation and hold cells).
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([string match BUF* [$master getName]] || [string match HB* [$master getName]])} {
      set found [scan_next [pin_net [$iterm getInst] Y]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flops {bit} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL"} {
    error "ECO1: no port scan_in\[$bit\]"
  }
  set flops {}
  set si [scan_next [$port getNet]]
  while {$si ne ""} {
    set flop [$si getInst]
    lappend flops $flop
    set si [scan_next [pin_net $flop QN]]
  }
  return $flops
}

# The scan input that a flop's output reaches, and the net that feeds it, which the new flop then takes.
proc scan_successor {flop} {
  set si [scan_next [pin_net $flop QN]]
  if {$si eq ""} {
    error "ECO1: no scan successor after [$flop getName]"
  }
  return [list [$si getNet] $si]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set clock_chains {}
foreach bit [dict get $scan_chains clk] {
  dict set clock_chains $bit [chain_flops $bit]
  puts "ECO1 chain $bit on clk: [llength [dict get $clock_chains $bit]] flops"
}

# NEW REGISTERS
# Named as synthesis names them from the patched RTL. ctrl_q[12] (single) hangs on the CTRL register's gated clock
# beside ctrl_q[11] and follows it in its chain. armed_q and armed_before_q hang on the event flop's clk leaf, and go
# into the chain on clk that is then the shorter, after its flop nearest to the event flop, so that the chains on clk
# stay within one flop of each other.
set single_n [add_net single_n]
set armed_n [add_net armed_n]
set before_n [add_net armed_before_n]
set single_d [add_net single_d]
set armed_d [add_net armed_d]
set before_d [add_net armed_before_d]

set lengths {}
dict for {bit flops} $clock_chains {
  dict set lengths $bit [llength $flops]
  if {$ctrl_flop in $flops} {
    dict incr lengths $bit
  }
}
lassign [scan_successor $ctrl_flop] scan_net successor
$successor disconnect
set single_flop [add_cell SDFHx1_ASAP7_75t_L {u_spine.u_regs.ctrl_q[12]$_SDFF_PP0_} $ctrl_flop [dict create \
  CLK [pin_net $ctrl_flop CLK] SE [pin_net $ctrl_flop SE] SI $scan_net D $single_d QN $single_n]]
$successor connect $single_n
puts "ECO1 chain: [$ctrl_flop getName] -> ctrl_q\[12\] -> [[$successor getInst] getName]"

set pair_bit [lindex [lsort -integer -stride 2 -index 1 $lengths] 0]
set neighbour ""
foreach flop [dict get $clock_chains $pair_bit] {
  if {$neighbour eq "" || [distance $flop $event_flop] < [distance $neighbour $event_flop]} {
    set neighbour $flop
  }
}
dict incr lengths $pair_bit 2
set counts [dict values $lengths]
if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
  error "ECO1: chains on clk not balanced ($lengths)"
}
lassign [scan_successor $neighbour] scan_net successor
$successor disconnect
set armed_flop [add_cell SDFHx1_ASAP7_75t_L {u_spine.u_regs.armed_q$_SDFF_PP0_} $event_flop [dict create \
  CLK [pin_net $event_flop CLK] SE [pin_net $neighbour SE] D $armed_d QN $armed_n]]
# The shorter chain has no flop on the event flop's leaf, so this hop comes from another leaf. Without a delay cell
# the first routed trial read its hold at FF at -18.2 ps (from u_spine.arm_cycles[1]), so it takes one HB4 cell,
# 28 ps at FF, as the top's hold repair would.
set armed_scan [add_net armed_scan]
add_cell HB4xp67_ASAP7_75t_L eco1_armed_scan_hold $armed_flop [dict create A $scan_net Y $armed_scan]
[$armed_flop findITerm SI] connect $armed_scan
set before_flop [add_cell SDFHx1_ASAP7_75t_L {u_spine.u_regs.armed_before_q$_SDFF_PP0_} $event_flop [dict create \
  CLK [pin_net $event_flop CLK] SE [pin_net $neighbour SE] SI $armed_n D $before_d QN $before_n]]
$successor connect $before_n
puts "ECO1 chain $pair_bit: [$neighbour getName] -> armed_q -> armed_before_q -> [[$successor getInst] getName]"
puts "ECO1 chains on clk after the edit: $lengths"

# NEXT STATE
# single: written data bit 12, reset 0. armed: set by a CTRL write with bits 12 and 13, cleared by a write with bit
# 12 at 0 and by the event that it sent (trg_valid with armed_before), reset 0. The CTRL clock enable is the write
# while the reset is low, and the reset clears every term below.
add_cell NOR2x1_ASAP7_75t_L eco1_single_next $single_flop [dict create A $reset B $wdata12_n Y $single_d]

set arm_data [add_net arm_data]
set arm_write_n [add_net arm_write_n]
set single_off [add_net single_off]
set spent [add_net spent]
set keep_n [add_net keep_n]
set armed_next_n [add_net armed_next_n]
add_cell NOR2x1_ASAP7_75t_L eco1_arm_data $armed_flop [dict create A $wdata12_n B $wdata13_n Y $arm_data]
add_cell NAND2x1_ASAP7_75t_L eco1_arm_write $armed_flop [dict create A $ctrl_enable B $arm_data Y $arm_write_n]
add_cell AND2x2_ASAP7_75t_L eco1_single_off $armed_flop [dict create A $ctrl_enable B $wdata12_n Y $single_off]
add_cell NOR2x1_ASAP7_75t_L eco1_spent $armed_flop [dict create A $event_n B $before_n Y $spent]
add_cell OR3x1_ASAP7_75t_L eco1_keep $armed_flop [dict create A $armed_n B $single_off C $spent Y $keep_n]
add_cell AND2x2_ASAP7_75t_L eco1_armed_hold $armed_flop [dict create A $keep_n B $arm_write_n Y $armed_next_n]
add_cell NOR2x1_ASAP7_75t_L eco1_armed_next $armed_flop [dict create A $reset B $armed_next_n Y $armed_d]
add_cell NOR2x1_ASAP7_75t_L eco1_armed_before_next $before_flop [dict create A $reset B $armed_n Y $before_d]

# EVENT STAGE
# Closed while single is 1, unless armed and the event on trg_valid was not sent while armed. The term joins the
# in-slot flag ahead of its buffer to the clear terms, so no gate follows fire.
set single [add_net single]
set open_n [add_net open_n]
set slot_open_n [add_net slot_open_n]
add_cell INVx1_ASAP7_75t_L eco1_single $single_flop [dict create A $single_n Y $single]
add_cell OA21x2_ASAP7_75t_L eco1_open $slot_flop [dict create A1 $armed_n A2 $spent B $single Y $open_n]
[$clear_buffer findITerm A] disconnect
add_cell OR2x2_ASAP7_75t_L eco1_slot_open $clear_buffer [dict create A $slot_n B $open_n Y $slot_open_n]
[$clear_buffer findITerm A] connect $slot_open_n

# READ BACK
# STATUS (address 8'h08) bit 1 reads armed and CTRL (8'h00) bit 12 reads single. Both bits read 0 there in release
# 1.3, so each is ORed into its response register's next state.
set upper_zero [add_net addr_upper_zero]
set lower_zero [add_net addr_lower_zero]
set addr3 [add_net addr3]
set is_status [add_net is_status]
set is_ctrl [add_net is_ctrl]
set armed [add_net armed]
add_cell AND4x1_ASAP7_75t_L eco1_addr_upper $status_flop [dict create \
  A [lindex $addr_n 4] B [lindex $addr_n 5] C [lindex $addr_n 6] D [lindex $addr_n 7] Y $upper_zero]
add_cell AND3x1_ASAP7_75t_L eco1_addr_lower $status_flop [dict create \
  A [lindex $addr_n 0] B [lindex $addr_n 1] C [lindex $addr_n 2] Y $lower_zero]
add_cell INVx1_ASAP7_75t_L eco1_addr3 $status_flop [dict create A [lindex $addr_n 3] Y $addr3]
add_cell AND3x1_ASAP7_75t_L eco1_is_status $status_flop [dict create A $upper_zero B $lower_zero C $addr3 Y $is_status]
add_cell AND3x1_ASAP7_75t_L eco1_is_ctrl $ctrl_read_flop [dict create \
  A $upper_zero B $lower_zero C [lindex $addr_n 3] Y $is_ctrl]
add_cell INVx1_ASAP7_75t_L eco1_armed $status_flop [dict create A $armed_n Y $armed]

foreach {flop select value name} [list $status_flop $is_status $armed eco1_status_armed \
    $ctrl_read_flop $is_ctrl $single eco1_ctrl_single] {
  set old [pin_net $flop D]
  set new [add_net [string range $name 5 end]_d]
  [$flop findITerm D] disconnect
  add_cell AO21x1_ASAP7_75t_L $name $flop [dict create A1 $select A2 $value B $old Y $new]
  [$flop findITerm D] connect $new
}

# PLACEMENT OF NEW CELLS
# Every start cell is locked, so only the new cells move, to free sites beside their anchors.
set locked {}
set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend placed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $placed {
  lassign [$inst getLocation] x y
  puts [format "ECO1 placed %s at (%.3f, %.3f)" [$inst getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# CHANGED NETS
# Their wires are destroyed, and the incremental global route gives them new guides. Every other net keeps its
# wires and the global route stage's guides.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed $name
}
global_route -end_incremental
puts "ECO1 [llength $placed] cells added, [llength $changed] nets changed of $signal_nets signal nets"

set out [open $build_dir/eco1_1_nets.txt w]
puts $out [join [lsort $changed] "\n"]
close $out
write_guides $build_dir/eco1_1_edit.guide
write_db $build_dir/eco1_1_edit.odb
