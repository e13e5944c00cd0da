set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set odb $::env(PLACED_ODB)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "trig_top"} {
  read_lef $::env(CHANNEL_LEF)
}
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}

read_db $odb
source $platform/setRC.tcl

# NETLIST
# Taps and caps have supply pins only and no Liberty view.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out_dir/$level.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the estimate serves both corners.
estimate_parasitics -placement -spef_file $out_dir/$level.spef
puts "VIEWS WRITTEN $level"
