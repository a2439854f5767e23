{
  "top": "msec_channel",
  "files": [
    "rtl/msec_pkg.sv",
    "rtl/msec_sram_256x128.sv",
    "rtl/msec_sram_128x64.sv",
    "rtl/msec_clock_gate.sv",
    "rtl/msec_sync.sv",
    "rtl/msec_aes_sbox.sv",
    "rtl/msec_aes_round.sv",
    "rtl/msec_gf128_mult.sv",
    "rtl/msec_frame_buffer.sv",
    "rtl/msec_scheduler.sv",
    "rtl/msec_job_queue.sv",
    "rtl/msec_assoc_table.sv",
    "rtl/msec_round_keys.sv",
    "rtl/msec_counter_block.sv",
    "rtl/msec_ghash.sv",
    "rtl/msec_frame_format.sv",
    "rtl/msec_output_queue.sv",
    "rtl/msec_channel_cfg.sv",
    "rtl/msec_channel.sv"
  ],
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "model/msec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": [
      "Pipelined LEA cipher with round-key caching (reference document, section II.3)",
      "IEEE Std 802.1AE, MAC Security"
    ]
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "msec_tb",
    "files": [
      "rtl/msec_key_expand.sv",
      "rtl/msec_ingress_dist.sv",
      "rtl/msec_egress_merge.sv",
      "rtl/msec_credit_counters.sv",
      "rtl/msec_csr_port.sv",
      "rtl/msec_csr_regs.sv",
      "rtl/msec_reset_sync.sv",
      "rtl/msec_top.sv",
      "tb/msec_tb_pkg.sv",
      "tb/msec_tb_traffic.sv",
      "tb/msec_tb_mac.sv",
      "tb/msec_tb_checker.sv",
      "tb/msec_tb_host.sv",
      "tb/msec_tb_monitor.sv",
      "tb/msec_tb_sequence.sv",
      "tb/msec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_channel_0",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=latency",
      "+test=contexts",
      "+test=lengths",
      "+test=packet_numbers",
      "+test=register_rules",
      "+test=credits",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=stalled_stream"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/msec_channel.func.sdc",
      "flow/constraints/msec_channel.shift.sdc"
    ]
  },
  "goal": {
    "figure": "aes256_cycles_over_target",
    "claimed": null
  }
}
