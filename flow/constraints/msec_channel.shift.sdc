# msec_channel, scan shift mode (times in ps, capacitance in fF)

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# Shift mode holds scan_en high, so every flop takes its scan input and every
# clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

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
# The functional split holds at the shift period: 60% of it outside the
# channel, 40% for the wire to or from the pin register.
source /opt/signoff/sdc.tcl
set spine_budget 6000
set data_inputs [get_ports {core_rst_n in_valid in_data* in_port* in_assoc* in_last in_bytes* in_start in_start_assoc* out_grant crd_avail* rk_valid rk_bank rk_index* rk_data* rk_last rk_aes256 cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}[at_mean_arrival core_clk] -max $spine_budget $data_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $data_inputs
set data_outputs [get_ports {in_ready* in_pause* out_req out_valid out_data* out_port* out_last out_bytes* crd_take* rk_request cfg_done cfg_rdata*}]
set_output_delay {*}[at_mean_arrival core_clk] -max $spine_budget $data_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $data_outputs

# Scan ports
set_input_delay {*}[at_mean_arrival core_clk] -max $spine_budget [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival core_clk] -max $spine_budget [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_out*]
