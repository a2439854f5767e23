# Channel partition after the kit-update ECO (make eco-channel)
include = "signoff/msec_channel.limits.toml"
name = "msec_channel-eco"
design = "designs/msec_channel.json"
patience = 4

[files]
synth = "build/msec_channel/1_synth.v"
odb = "build/msec_channel/eco/6_final.odb"
gds = "build/msec_channel/eco/6_final.gds"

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

# The ECO starts from the signed-off channel (run 12). Cells may be swapped,
# resized, buffered and moved; the channel's ports, logic, pins and outline
# stay, because the top is built on its abstract.
[frozen]
start = "build/msec_channel/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "kit-update ECO of the signed-off channel: the banned cells are swapped for their legal twins and timing is repaired in place"

[[mode]]
name = "func"
sdc = ["flow/constraints/msec_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/msec_channel.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Port budgets, as in msec_channel.toml
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5818]
output_ns = [0.0, 0.5818]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "byte offset of the register word address: registers are 32-bit words, so the channel decodes cfg_addr[11:2] and the top drives the two low bits with zeros"

[[retimed]]
registers = ["u_round_unit*.state_q", "u_round_unit*.out_block_q"]
reason = "Yosys maps each S-box's case table to a ROM and merges the round state register into its read port (memory_dff), so the netlist registers the substituted bytes (g_mix[c].a0 to a3) in place of the state"
