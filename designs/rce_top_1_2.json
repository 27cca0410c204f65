{
  "top": "rce_top",
  "files": [
    "build/release_1_2/rtl/rce_clock_gate.v",
    "build/release_1_2/rtl/rce_ram_fragment.v",
    "build/release_1_2/rtl/rce_ram_vector_bank.v",
    "build/release_1_2/rtl/rce_ram_mask.v",
    "build/release_1_2/rtl/rce_window_hit.v",
    "build/release_1_2/rtl/rce_valid_flags.v",
    "build/release_1_2/rtl/rce_event_pipeline.v",
    "build/release_1_2/rtl/rce_vector_slots.v",
    "build/release_1_2/rtl/rce_mask_port.v",
    "build/release_1_2/rtl/rce_mask_register.v",
    "build/release_1_2/rtl/rce_compare_array.v",
    "build/release_1_2/rtl/rce_config_return.v",
    "build/release_1_2/rtl/rce_partition.v",
    "build/release_1_2/rtl/rce_reset_sync.v",
    "build/release_1_2/rtl/rce_ram_action.v",
    "build/release_1_2/rtl/rce_ram_alert_fifo.v",
    "build/release_1_2/rtl/rce_ram_flow_tag.v",
    "build/release_1_2/rtl/rce_axi_slave.v",
    "build/release_1_2/rtl/rce_config.v",
    "build/release_1_2/rtl/rce_ingress.v",
    "build/release_1_2/rtl/rce_sequencer.v",
    "build/release_1_2/rtl/rce_command_link.v",
    "build/release_1_2/rtl/rce_hit_link.v",
    "build/release_1_2/rtl/rce_completion.v",
    "build/release_1_2/rtl/rce_encoder.v",
    "build/release_1_2/rtl/rce_alert_queue.v",
    "build/release_1_2/rtl/rce_top.v"
  ],
  "inc": ["build/release_1_2/rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "axi_clk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rce_tb",
    "files": [
      "sim/ICGx1_ASAP7_75t_R.v",
      "sim/INVx2_ASAP7_75t_R.v",
      "sim/AOI22xp5_ASAP7_75t_R.v",
      "sim/fakeram7_256x32.v",
      "sim/fakeregfile_128x64.v",
      "sim/fakeram7_64x256.v",
      "sim/fakeram_256x128.v",
      "sim/fakeregfile_64x64.v",
      "sim/fakeram7_128x64.v",
      "build/release_1_2/tb/rce_tb.sv"
    ],
    "inc": ["build/release_1_2/rtl"],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=config",
      "+test=backpressure",
      "+test=short_batch",
      "+test=back_to_back",
      "+test=reuse",
      "+test=action_row",
      "+test=cases",
      "+test=repeat"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release_1_2/model/rce_model.py",
  "macros": [
    "rce_partition",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rce_top/setup.tcl",
    "sdc": ["constraints/rce_top.func.sdc"]
  },
  "goal": {"figure": "bench_partition_event_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
