include = "signoff/mica_ssc.limits.toml"
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/mica_ssc.v"
def = "build/eco2/layout/6_final.def"
gds = "build/eco2/layout/6_final.gds"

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
reason = "held by the APB side while the request is up, and loaded by the core only on the synchronized request"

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


# Release 1.3 is an ECO on release 1.2's final layout: 56 spare groups, and the revision field of ID
# from its tie cells. Everything that the ECO keeps is compared with release 1.2's layout. The spare
# flip-flops count as new flops of the clock tree, although their clock pins are tied low and no
# clock net reaches them. The removed cells are the gates and the repair buffer of the replaced cones
# of the eight read data registers whose function the patch changes. Fill and decap cells give way to
# the new cells and are inserted again.
[frozen]
start = "build/eco/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
reason = "spare groups and the revision module are added; the cells of the replaced read cones are removed"
except = [
  "spare_*_flop*",
  "load_slew162954",
  "u_registers.eco1_0806",
  "u_registers.eco1_1001",
  "u_registers.eco1_1002",
  "u_registers.eco1_1003",
  "u_registers.eco1_1006",
  "u_registers.eco1_1007",
  "u_registers.eco1_1008",
  "u_registers.eco1_1009",
  "u_registers.eco1_1010",
  "u_registers.eco1_1044",
  "u_registers.eco1_1045",
  "u_registers.eco1_1046",
  "u_registers.eco1_1047",
  "u_registers.eco1_1048",
  "u_registers.eco1_1049",
  "u_registers.eco1_1050",
  "u_registers.eco1_1051",
  "u_registers.eco1_1052",
  "u_registers.eco1_1078",
  "u_registers.eco1_1079",
  "u_registers.eco1_1080",
  "u_registers.eco1_1081",
  "u_registers.eco1_1082",
  "u_registers.eco1_1083",
  "u_registers.eco1_1084",
  "u_registers.eco1_1085",
  "u_registers.eco1_1086",
  "u_registers.eco1_1087",
  "u_registers.eco1_1088",
  "u_registers.eco1_1089",
  "u_registers.eco1_1090",
  "u_registers.eco1_1091",
  "u_registers.eco1_1092",
  "u_registers.eco1_1093",
  "u_registers.eco1_1094",
  "u_registers.eco1_1095",
  "u_registers.eco1_1096",
  "u_registers.eco1_1097",
  "u_registers.eco1_1098",
  "u_registers.eco1_1099",
  "u_registers.eco1_1100",
  "u_registers.eco1_1166",
  "u_registers.eco1_inverter_38",
  "u_registers.eco1_inverter_39",
  "u_registers.eco1_inverter_40",
  "u_registers.eco1_inverter_41",
  "u_registers.eco1_inverter_42",
  "u_registers.eco1_inverter_43",
  "u_registers.eco1_inverter_44",
  "u_registers.eco1_inverter_45",
  "u_registers.eco1_inverter_46",
]

# Bounds of the ECO, counted term by term by flow/eco_bounds.py (make eco2-bounds) from the patch, the
# spare plan and release 1.2's layout before any placed trial of the ECO, and not moved since. Only
# repair and nets that the router releases have an allowance, a tenth of each bound at most.

# No cell of release 1.2 moves.
[[goal]]
figure = "cells_moved"
max = 0

# 784 spare cells (56 groups of 14), 24 cells of the revision module (16 ties, 8 read gates), 66
# gates of the new cones, 93 for inverters at cone inputs (one at most for each), and 107 for repair
[[goal]]
figure = "cells_added"
max = 1074

# the 112 cells of the replaced cones that sweeping can remove (gates and repair buffers that load
# nothing else)
[[goal]]
figure = "cells_removed"
max = 112

# 82 new nets of the patch, 93 nets of inverters at cone inputs, 112 spare tie nets, 93 nets of
# release 1.2 that cone inputs load, 211 nets that sweeping the old cones touches, 84 held nets over
# the spare cells, 760 held nets over the part of the register block's fence that takes the patch's
# cells, and 159 for repair and nets that the router releases
[[goal]]
figure = "nets_rerouted"
max = 1594
