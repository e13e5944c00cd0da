package require json

source flow/settings/trig_top.tcl

set design_file [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $design_file]]
close $design_file

# The channel is a hardened partition, so the top keeps it as a black box.
set top [dict get $design top]
set files [dict get $design files]
set slang_options {--blackboxed-module trig_channel}
set out_dir $::env(BUILD_DIR)

source flow/yosys/map.tcl
