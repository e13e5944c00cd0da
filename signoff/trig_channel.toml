include = "signoff/trig_channel.limits.toml"
design = "designs/trig_channel.json"

[files]
synth = "build/flow/trig_channel/1_synth.v"
odb = "build/flow/trig_channel/6_final.odb"
gds = "build/flow/trig_channel/6_final.gds"

# PORT BUDGETS
# One budget for all four placements, derived in the plan's partition budget table.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["smp_*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["timebase_align", "rec_credit"]
modes = ["func", "shift"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["rec_valid", "rec_data*"]
modes = ["func", "shift"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[mode]]
name = "func"
sdc = ["constraints/trig_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trig_channel.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_out is tied low in the RTL"
