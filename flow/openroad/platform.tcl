set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set build_dir $::env(BUILD_DIR)
set level $::env(LEVEL)
set channel_dir build/flow/trig_channel
if {[info exists ::env(CHANNEL_DIR)]} {
  set channel_dir $::env(CHANNEL_DIR)
}

source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "trig_top"} {
  read_lef $channel_dir/trig_channel.lef
}

# LIBERTY
# RVT is read only for the clock gate cell that the RTL instantiates.
set corners SS
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_*.lib]
    }
  }
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_*.lib]
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {$level eq "trig_top"} {
    read_liberty -corner $corner $channel_dir/trig_channel_$corner.lib
  }
}
