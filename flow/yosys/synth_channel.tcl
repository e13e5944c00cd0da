package require json

source flow/settings/trig_channel.tcl

set design_file [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $design_file]]
close $design_file

set top [dict get $design top]
set files [dict get $design files]
set slang_options {}
set out_dir $::env(BUILD_DIR)

source flow/yosys/map.tcl
