include = "signoff/mica_ssc.limits.toml"
design = "build/eco3/src/design.json"

[files]
synth = "build/four/synth/mica_ssc.v"
def = "build/four/layout/6_final.def"
gds = "build/four/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mica_ssc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mica_ssc.shift.sdc"]

# Every port is driven by a mid-size buffer and loads 10 fF. Ports that the specification gives no
# budget (scan, and every port in shift mode) are held to the sample and residual budgets at least.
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
