# Top level: spine logic and eight channel partitions
include = "signoff/msec_top.limits.toml"
design = "designs/msec_top.json"
patience = 8

[files]
synth = "build/msec_top/1_synth.v"
odb = "build/msec_top/6_final.odb"
gds = "build/msec_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/msec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/msec_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "msec_channel"
lef = "build/msec_channel/views_final/msec_channel.lef"
gds = "build/msec_channel/6_final.gds"
lib = { slow = "build/msec_channel/views_final/msec_channel_ss.lib", typical = "build/msec_channel/views_final/msec_channel_tt.lib", fast = "build/msec_channel/views_final/msec_channel_ff.lib" }

# Port budgets beyond the specification's: scan ports, clocks and resets, and
# the shift mode, which keeps the functional budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "crd_*"
modes = ["shift"]
input_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "egr_*"
modes = ["shift"]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "byte offset of the register address: registers are 32-bit words and word aligned, so the register port takes csr_addr[15:2] and ignores the two low bits, as doc/interface.rst states"

# Asynchronous inputs and the register-port crossing
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a two-flop plain synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data, held by the tester while scan_en is 0; it moves only in shift mode, and checks/scan_isolation proves that no register reads it in this mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.cross_req", "u_csr_regs.cross_ack", "u_csr_regs.cross_busy"]
reason = "register-port request (reg_clk to core_clk), and its acknowledge and busy levels back, each into a two-flop msec_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.cross_write", "u_csr_port.cross_addr*", "u_csr_port.cross_wdata*"]
reason = "request payload, loaded on the edge that raises the request and held until the next request; the core side loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_regs.cross_rdata*"]
reason = "read data, loaded with the acknowledge and held until the next request; the reg_clk side samples it only after the acknowledge has passed its two-flop synchronizer, more than two reg_clk cycles after the core_clk edge that launched both, and the data settles within the 969.7 ps bound on core-to-register paths"

# Coverage exclusions
[[coverage.exclude]]
module = "msec_csr_port"
text = ["default: begin"]
reason = "default arm of the register clock half's state case: the state register holds only the three codes that the case lists"

[[coverage.exclude]]
module = "msec_csr_regs"
text = ["default: begin"]
reason = "default arm of the core half's access state case: the state register holds only the five codes that the case lists"
