include = "signoff/mica_ssc.limits.toml"
design = "build/eco3/src/design.json"

[files]
synth = "build/eco3/synth/mica_ssc.v"
def = "build/eco3/layout/6_final.def"
gds = "build/eco3/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mica_ssc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mica_ssc.shift.sdc"]
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.430]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches hold a scan chain where it passes from pclk to clk registers"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "prm_data[61]", "prm_data[62]", "prm_data[63]"]
reason = "APB accesses are word aligned, and bits 63 to 61 of every stream beat are reserved"

# clock-domain crossings of the APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_registers.acknowledge"]
reason = "the four-phase request and acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_write_data"]
reason = "held by the APB side while the request is up, and loaded by the core only on the synchronized request; bit 2 of the write data also reaches STATUS.level_ready directly, where it clears the flag only with the core's decoded write of STATUS, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_read_data", "u_registers.response_error"]
reason = "held by the core until the request falls, and loaded by the APB side only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in each domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds both resets while the chains shift"


# Release 1.4 is a metal-only ECO on release 1.3's final layout: STATUS.level_ready and revision 3 from
# release 1.3's spare cells and revision ties. The used spare flop is clocked from a leaf of the tree
# and so counts as a new sink of the clock tree; no other cell of the tree changes.
[frozen]
start = "build/eco2/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M8", "M9"]
reason = "the spare flop that holds STATUS.level_ready joins a leaf clock net"
except = ["spare_g55_flop0"]

# Bounds of the ECO, counted term by term by flow/spare_bounds.py (make eco3-bounds) from the change
# list and release 1.3's layout before any routed trial, and not moved since.

# No cell of release 1.3 moves, goes or changes size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 8 spare cells whose outputs the change connects, the tie-high twin of revision bit 0, and one spare
# buffer for u_registers._0273_, whose estimated 9.3 um exceed the 8.7 um that its INVx1 carries at
# 50 ps; no new scan link is estimated short of the 10 ps hold margin at FF (23.1 ps each). In the
# layout that buffer serves eco2_43, the read value's old term, whose slew the estimate missed (eco-3).
[[goal]]
figure = "cells_added"
max = 10

# 22 nets that the change routes (8 new, 14 with pins moved: tie nets, the revision bit's net, the
# chain link, the leaf clock net and the nets that the change loads), the new net of the open tie,
# the net of the one repair buffer, and u_registers._0052_, the held net over the used spares' pins
[[goal]]
figure = "nets_rerouted"
max = 25
