include = "signoff/trig_channel.limits.toml"
design = "designs/trig_channel.json"

# The reference for equivalence is the base's final netlist, since the trial must change no function.
[files]
synth = "build/flow/trig_channel/6_final.v"
odb = "build/flow/trig_channel_trial/6_final.odb"
gds = "build/flow/trig_channel_trial/6_final.gds"

[frozen]
start = "build/flow/trig_channel/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only edit: spare cells taken into use where they stand, only their pins and the nets that reach them rewired, and the fill placed again as it was"

# TRIAL TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.3's +110.4 ps less 5 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.1054

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# PORT BUDGETS
# One budget for all four placements, derived in the plan's partition budget table and rebudgeted once from the
# flat arrivals.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_pct = [-1.0, 45.0]

[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_pct = [-0.1, 45.0]

[[timing.port]]
name = ["timebase_align", "rec_credit"]
modes = ["func", "shift"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["rec_valid", "rec_data*"]
modes = ["func"]
output_pct = [-1.5, 60.0]

[[timing.port]]
name = ["rec_valid", "rec_data*"]
modes = ["shift"]
output_pct = [-0.15, 60.0]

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
reason = "the flow swaps every flop but the synchronizers' first stages for a scan flop after the floorplan and stitches the chains by clock after global placement; the RTL ties scan_out low"

[[inserted]]
hold = { "spare_*_dff_*/CLK" = 0 }
stage = "layout"
reason = "a spare flop taken into use by the trial hangs on a clk leaf with D tied low and drives only the next flop's SI, which scan_en = 0 deselects, so in functional mode it reaches nothing and is compared unclocked, as every spare flop stands in the base; its place in the chain is covered by the scan shift simulation"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack_q", "u_ring.request_q"]
reason = "request and acknowledge of the ring node's four-phase handshake, each through a two-flop sync_bit"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_rst_ring.u_sync.stage1_q"]
reason = "the ring reset is asynchronous at the pin and enters ring_clk through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_core.u_sync.stage1_q", "u_rst_core_ring.u_sync.stage1_q"]
reason = "the core reset is asynchronous at the pin and enters clk and ring_clk through a reset synchronizer each"

[[crossing]]
scheme = "qualified"
from = ["acc_addr", "acc_write", "acc_wdata"]
reason = "the ring node holds the access's address, direction and data stable from before its request until the acknowledge returns, and the core samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.response_data_q", "u_ring.response_error_q"]
reason = "the core holds the read data and error flag stable from before its acknowledge until the next request, and the ring side samples them only after the synchronized acknowledge"
