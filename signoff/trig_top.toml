include = "signoff/trig_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/trig_top/1_synth.v"
odb = "build/flow/trig_top/6_final.odb"
gds = "build/flow/trig_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trig_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trig_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "trig_channel"
lef = "build/flow/trig_channel/trig_channel.lef"
gds = "build/flow/trig_channel/6_final.gds"
lib = { slow = "build/flow/trig_channel/trig_channel_SS.lib", typical = "build/flow/trig_channel/trig_channel_TT.lib", fast = "build/flow/trig_channel/trig_channel_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_out is tied low in the RTL"
