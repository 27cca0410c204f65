{
  "top": "rce_top",
  "files": [
    "rtl/rce_clock_gate.v",
    "rtl/rce_ram_fragment.v",
    "rtl/rce_ram_vector_bank.v",
    "rtl/rce_ram_mask.v",
    "rtl/rce_window_hit.v",
    "rtl/rce_valid_flags.v",
    "rtl/rce_event_pipeline.v",
    "rtl/rce_vector_slots.v",
    "rtl/rce_mask_port.v",
    "rtl/rce_mask_register.v",
    "rtl/rce_compare_array.v",
    "rtl/rce_config_return.v",
    "rtl/rce_partition.v",
    "rtl/rce_reset_sync.v",
    "rtl/rce_ram_action.v",
    "rtl/rce_ram_alert_fifo.v",
    "rtl/rce_ram_flow_tag.v",
    "rtl/rce_axi_slave.v",
    "rtl/rce_config.v",
    "rtl/rce_ingress.v",
    "rtl/rce_sequencer.v",
    "rtl/rce_command_link.v",
    "rtl/rce_hit_link.v",
    "rtl/rce_completion.v",
    "rtl/rce_encoder.v",
    "rtl/rce_alert_queue.v",
    "rtl/rce_top.v"
  ],
  "inc": ["rtl"],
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
      "tb/rce_tb.sv"
    ],
    "inc": ["rtl"],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=config",
      "+test=dedupe",
      "+test=backpressure",
      "+test=short_batch",
      "+test=back_to_back",
      "+test=reuse",
      "+test=action_row",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rce_model.py",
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
