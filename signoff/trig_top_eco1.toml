# Single-shot arming as a functional ECO on release 1.3's routed top. Run from the patched copy of the checkout
# (make eco1-rtl), whose build folder reaches the main one's databases and reports.
include = "signoff/trig_top.limits.toml"
design = "design.json"
# The top simulates and checks four partitions and the spine flat, so each tool gets twice its time-out.
patience = 2

[files]
synth = "build/flow/trig_top_eco1/1_synth.v"
odb = "build/flow/trig_top_eco1/6_final.odb"
gds = "build/flow/trig_top_eco1/6_final.gds"

[frozen]
start = "build/flow/trig_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_spine.u_regs.ctrl_q*", "u_spine.u_regs.armed_q*", "u_spine.u_regs.armed_before_q*"]
reason = "the three flops that the ECO adds are new sinks of the clock tree, on the CTRL register's gated clock (ctrl_q[12]) and on the event flop's clk leaf (armed_q, armed_before_q); no start cell is removed, and the fill is placed again after the edit"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 30

# 2% of release 1.3's 23,380 signal nets
[[goal]]
figure = "nets_rerouted"
max = 467

# Release 1.3's +42.7 ps less 5 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0377

[[goal]]
figure = "hold_slack_ns"
min = 0.0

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
reason = "the flow swaps every flop but the synchronizers' first stages for a scan flop after the floorplan and stitches the chains by clock after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_ring_node.ack_q", "u_spine.u_ring_node.request_q"]
reason = "request and acknowledge of the spine's ring node four-phase handshake, each through a two-flop sync_bit"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_spine.u_reset_ring.u_sync.stage1_q"]
reason = "the ring reset is asynchronous at the pin and enters the spine's ring_clk through its reset synchronizer; each partition synchronizes its own copy"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_spine.u_reset_core.u_sync.stage1_q", "u_spine.u_reset_core_ring.u_sync.stage1_q"]
reason = "the core reset is asynchronous at the pin and enters the spine's clk and ring_clk through a reset synchronizer each; each partition synchronizes its own copies"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_ch*.rst_n"]
reason = "each partition takes the core reset asynchronously at its pin and synchronizes it into clk and ring_clk inside, where the partition's own sign-off checks those synchronizers as reset crossings; here the pin is a hardened block's, which the reset scheme does not take"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ch*.ring_rst_n"]
reason = "each partition takes the ring reset asynchronously at its pin and synchronizes it into ring_clk inside, where the partition's own sign-off checks that synchronizer as a reset crossing; here the pin is a hardened block's, which the reset scheme does not take"

[[crossing]]
scheme = "qualified"
from = ["u_spine.acc_addr", "u_spine.acc_write", "u_spine.acc_wdata"]
reason = "the spine's ring node holds the access's address, direction and data stable from before its request until the acknowledge returns, and the core samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ring_node.response_data_q", "u_spine.u_ring_node.response_error_q"]
reason = "the spine's core side holds the read data and error flag stable from before its acknowledge until the next request, and the ring side samples them only after the synchronized acknowledge"
