set checkpoint 2_floorplan
source flow/openroad/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# DFFHQNx* and SDFHx* share D, CLK and QN, but the masters differ in their pin lists, so each flop is built again under
# its own name. The synchronizers' first stages stay plain flops and join no chain.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master -> size flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match *stage1_q* $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "SCAN swapped $swapped flops, kept [llength $kept] synchronizer first stages"
foreach name $kept {
  puts "SCAN kept $name"
}

write_db $build_dir/2_1_scan.odb
