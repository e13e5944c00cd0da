suppress_msg 1212

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_CHANNEL_NETLIST)
link_design trig_channel

set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
read_sdc $::env(FLAT_CHANNEL_SDC)
write_sdc -no_timestamp -digits 4 $::env(FLAT_BUDGET_SDC)
puts "BUDGET WRITTEN $::env(FLAT_MODE)"
