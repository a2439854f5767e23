name,figure,value
msec_channel,aes128_cycles_over_target,0
msec_channel,aes256_cycles_over_target,0
msec_channel,bench_aes128_block_cycles,5
msec_channel,bench_aes256_block_cycles,7
msec_channel,bench_channel_access_cycles,12.37
msec_channel,bench_credit_latency_cycles,13
msec_channel,bench_cycles,15277
msec_channel,bench_ghash_digit_bits,32
msec_channel,bench_key_install_cycles,53.62
msec_channel,cell_area_um2,13022.1
msec_channel,core_area_um2,29023.8
msec_channel,die_area_um2,30546.6
msec_channel,excepted_endpoints,16
msec_channel,exceptions,6
msec_channel,hold_slack_ns,0.013173
msec_channel,max_delays_ns,0.9697
msec_channel,period_ns,0.9697
msec_channel,power_mw,55.1968
msec_channel,setup_slack_ns,0.004602
msec_channel,synth_cells,81380
msec_channel,timed_endpoints,40814
msec_channel,wire_length_um,600966
msec_channel-eco,aes128_cycles_over_target,0
msec_channel-eco,aes256_cycles_over_target,0
msec_channel-eco,bench_aes128_block_cycles,5
msec_channel-eco,bench_aes256_block_cycles,7
msec_channel-eco,bench_channel_access_cycles,12.37
msec_channel-eco,bench_credit_latency_cycles,13
msec_channel-eco,bench_cycles,15277
msec_channel-eco,bench_ghash_digit_bits,32
msec_channel-eco,bench_key_install_cycles,53.62
msec_channel-eco,cell_area_um2,13165
msec_channel-eco,core_area_um2,29023.8
msec_channel-eco,die_area_um2,30546.6
msec_channel-eco,excepted_endpoints,16
msec_channel-eco,exceptions,6
msec_channel-eco,hold_slack_ns,0.008774
msec_channel-eco,max_delays_ns,0.9697
msec_channel-eco,period_ns,0.9697
msec_channel-eco,power_mw,55.378
msec_channel-eco,setup_slack_ns,0.005576
msec_channel-eco,synth_cells,81380
msec_channel-eco,timed_endpoints,40814
msec_channel-eco,wire_length_um,608951
msec_top,aes128_cycles_over_target,0
msec_top,aes256_cycles_over_target,0
msec_top,bench_aes128_block_cycles,5
msec_top,bench_aes256_block_cycles,7
msec_top,bench_channel_access_cycles,12.37
msec_top,bench_credit_latency_cycles,13
msec_top,bench_cycles,15277
msec_top,bench_ghash_digit_bits,32
msec_top,bench_key_install_cycles,53.62
msec_top,cell_area_um2,4774.72
msec_top,core_area_um2,292673
msec_top,die_area_um2,297945
msec_top,excepted_endpoints,372
msec_top,exceptions,18
msec_top,hold_slack_ns,0.005355
msec_top,max_delays_ns,0.9697
msec_top,period_ns,0.9697
msec_top,power_mw,454.949
msec_top,setup_slack_ns,0.005379
msec_top,synth_cells,20656
msec_top,timed_endpoints,25054
msec_top,wire_length_um,814845
msec_top-eco,aes128_cycles_over_target,0
msec_top-eco,aes256_cycles_over_target,0
msec_top-eco,bench_aes128_block_cycles,5
msec_top-eco,bench_aes256_block_cycles,7
msec_top-eco,bench_channel_access_cycles,12.37
msec_top-eco,bench_credit_latency_cycles,13
msec_top-eco,bench_cycles,15277
msec_top-eco,bench_ghash_digit_bits,32
msec_top-eco,bench_key_install_cycles,53.62
msec_top-eco,cell_area_um2,4859.78
msec_top-eco,core_area_um2,292673
msec_top-eco,die_area_um2,297945
msec_top-eco,excepted_endpoints,372
msec_top-eco,exceptions,18
msec_top-eco,hold_slack_ns,0.006319
msec_top-eco,max_delays_ns,0.9697
msec_top-eco,period_ns,0.9697
msec_top-eco,power_mw,456.791
msec_top-eco,setup_slack_ns,0.006086
msec_top-eco,synth_cells,20656
msec_top-eco,timed_endpoints,25054
msec_top-eco,wire_length_um,816431
