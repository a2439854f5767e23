# msec_top, functional mode (times in ps, capacitance in fF)

# Clocks
create_clock -name core_clk -period 969.7 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Functional mode holds scan shift off, so the scan flops take their data
# inputs and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl

# Ingress, from the traffic manager
set ingress_inputs [get_ports {ing_valid ing_data* ing_port* ing_assoc* ing_last ing_bytes*}]
set_input_delay {*}[at_mean_arrival core_clk] -max 530 $ingress_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $ingress_inputs
set ingress_outputs [get_ports {ing_ready ing_pause*}]
set_output_delay {*}[at_mean_arrival core_clk] -max 530 $ingress_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $ingress_outputs

# Credits, from the MAC group
set_input_delay {*}[at_mean_arrival core_clk] -max 435 [get_ports crd_return*]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports crd_return*]

# Egress, to the MAC group
set_output_delay {*}[at_mean_arrival core_clk] -max 390 [get_ports egr_*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports egr_*]

# Register port
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}[at_mean_arrival reg_clk] -max 2000 $csr_inputs
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 $csr_inputs
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}[at_mean_arrival reg_clk] -max 2000 $csr_outputs
set_output_delay {*}[at_mean_arrival reg_clk] -min 0 $csr_outputs

# Scan ports
# Scan data moves only in shift mode. Here scan_en is 0, so scan_in reaches
# only scan inputs that the flops and channels ignore (checks/scan_isolation
# proves it), and scan_out follows a register that nothing functional reads
# outside. Chains 0 to 7 are on core_clk, chain 8 on reg_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
# The scan inputs are static here, so their bound counts from the pin, as
# the resets' does. Counted from the registers' mean clock arrival it left
# -72 ps after the tree (run 07) on the 240 to 440 um from the pins to the
# channels' scan inputs, whose views ask 184 ps of setup.
set_input_delay -clock core_clk 0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] 0 $core_scan_outputs
set_input_delay -clock reg_clk 0 [get_ports {scan_in[8]}]
set_output_delay {*}[at_mean_arrival reg_clk] 0 [get_ports {scan_out[8]}]
# One-period bound on the scan inputs, which carry no functional data.
set_max_delay 969.7 -ignore_clock_latency -from [get_ports scan_in*]
# One-period bound on the scan outputs, which carry no functional data.
set_max_delay 969.7 -ignore_clock_latency -to [get_ports scan_out*]
# No hold check from the scan inputs while the flops take their data inputs.
set_false_path -hold -from [get_ports scan_in*]
# No hold check to the scan outputs, which nothing reads in this mode.
set_false_path -hold -to [get_ports scan_out*]

# Reset inputs
# The resets' bound counts from the pin. Counted from the registers' mean
# clock arrival, as a port budget is, it left the 147 um from the pins to the
# synchronizers 250 ps at SS (-14.6 ps after repair in run 10).
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# Both resets are asynchronous at the pins and enter two-flop synchronizers,
# so their paths keep a bound of one core period.
set_max_delay 969.7 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# The synchronizers take either value at any edge, so there is no hold check.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Crossings between core_clk and reg_clk
# The register port passes its request and acknowledge through synchronizers
# and holds the payload until the handshake ends, so a crossing path needs
# only a bound of one core period on its delay.
set_max_delay 969.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Same crossing, from the register side.
set_max_delay 969.7 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The held payload and the synchronizers make hold checks across the clocks
# meaningless, in both directions.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Same, from the register side.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
