source flow/openroad/platform.tcl

# DESIGN
if {$checkpoint eq "synth"} {
  read_verilog $build_dir/1_synth.v
  link_design $level
} else {
  read_db $build_dir/$checkpoint.odb
}

# DONT USE
# RVT stays for the clock gate that the RTL instantiates and is never chosen by repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# WIRES
# The platform gives M8 and M9 no resistance, which stops grid analysis, so they get the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# M1 carries only the cells' pins and rails, so routing starts on M2. A netlist has no tracks to set them on yet.
if {$checkpoint ne "synth"} {
  set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
}

# CONSTRAINTS
# After the tree the budgets count from the registers' mean arrival, so those stages read the SDC once the
# parasitics are estimated.
if {![info exists ::clock_tree_built]} {
  read_sdc constraints/$level.sdc
}

# WIRE LENGTH
# A level may bound every net's wire in design repair (max_wire_length in its settings, um).
proc repair_design_limits {} {
  global max_wire_length
  if {[info exists max_wire_length]} {
    return [list -max_wire_length $max_wire_length]
  }
  return {}
}
