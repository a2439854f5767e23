# msec_channel, functional mode (times in ps, capacitance in fF)

# Core clock
create_clock -name core_clk -period 969.7 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one typical view for every corner, so they carry a
# wider derate than the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Mode
# Functional mode holds scan shift off, so the scan flops take their data
# inputs and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The channel's clock pin is driven like its data pins, except in the session
# that writes the timing model, because write_timing_model adds a clock
# driver's delay to every arc.
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
if {![info exists ::timing_model_session]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 10 [all_outputs]

# Spine ports
# Every spine crossing is one registered hop between a top register and a
# pin register here. The top's side holds the long spine wire and its
# repeaters, so it gets 60% of the period and the channel keeps 40% for the
# wire between its pin and its pin register.
source /opt/signoff/sdc.tcl
set spine_budget 581.8
set data_inputs [get_ports {core_rst_n in_valid in_data* in_port* in_assoc* in_last in_bytes* in_start in_start_assoc* out_grant crd_avail* rk_valid rk_bank rk_index* rk_data* rk_last rk_aes256 cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}[at_mean_arrival core_clk] -max $spine_budget $data_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $data_inputs
set data_outputs [get_ports {in_ready* in_pause* out_req out_valid out_data* out_port* out_last out_bytes* crd_take* rk_request cfg_done cfg_rdata*}]
set_output_delay {*}[at_mean_arrival core_clk] -max $spine_budget $data_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $data_outputs

# Scan ports
# Scan data moves only in shift mode. Here scan_en is 0, so scan_in reaches
# only scan inputs that the flops ignore, and scan_out follows a register
# that nothing functional reads outside. Both ends are timed from the pins
# with a bound of one period and no hold check.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_out*]
# One-period bound on the scan inputs, which carry no functional data.
set_max_delay 969.7 -ignore_clock_latency -from [get_ports scan_in*]
# One-period bound on the scan outputs, which carry no functional data.
set_max_delay 969.7 -ignore_clock_latency -to [get_ports scan_out*]
# No hold check from the scan inputs while the flops take their data inputs.
set_false_path -hold -from [get_ports scan_in*]
# No hold check to the scan outputs, which nothing reads in this mode.
set_false_path -hold -to [get_ports scan_out*]
