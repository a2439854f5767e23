# Top level after the kit-update ECO (make eco-top)
include = "signoff/msec_top.limits.toml"
name = "msec_top-eco"
design = "designs/msec_top.json"
patience = 8

# The frozen top and the ECO's folder; a trial on another routed top names
# both, for example -D frozen=build/msec_top_run15 -D eco=build/eco_top_dev
[vars]
frozen = "build/msec_top"
eco = "build/msec_top/eco"

[files]
synth = "build/msec_top/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# Updated kit (make kit-update): the installed cells with the banned ones
# marked dont_use, and extraction rules with 10% more capacitance on M1-M7
[[corner]]
name = "SS"
lib = ["build/kit_update/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib", "build/kit_update/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib",
       "build/kit_update/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib", "build/kit_update/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
       "build/kit_update/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib",
       "build/kit_update/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib", "build/kit_update/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib",
       "build/kit_update/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib", "build/kit_update/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
       "build/kit_update/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit_update/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib", "build/kit_update/lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib",
       "build/kit_update/lib/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib", "build/kit_update/lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
       "build/kit_update/lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib",
       "build/kit_update/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib", "build/kit_update/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib",
       "build/kit_update/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib", "build/kit_update/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
       "build/kit_update/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit_update/lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib", "build/kit_update/lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib",
       "build/kit_update/lib/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib", "build/kit_update/lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
       "build/kit_update/lib/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib",
       "build/kit_update/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib", "build/kit_update/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib",
       "build/kit_update/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib", "build/kit_update/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
       "build/kit_update/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

# The ECO starts from the frozen top. Cells may be swapped, resized,
# buffered and moved; the top's ports, logic, pins and outline stay.
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "kit-update ECO of the routed top: the banned cells are swapped for their legal twins and timing is repaired in place"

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

# The channel after its own ECO: its ECO Liberty views and GDS, and the
# frozen abstract, which the ECO's own abstract fits (make eco-views-channel)
[[macro]]
name = "msec_channel"
lef = "build/msec_channel/eco/views_final/msec_channel.lef"
gds = "build/msec_channel/eco/6_final.gds"
lib = { slow = "build/msec_channel/eco/views_final/msec_channel_ss.lib", typical = "build/msec_channel/eco/views_final/msec_channel_tt.lib", fast = "build/msec_channel/eco/views_final/msec_channel_ff.lib" }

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
