{
  "top": "rce_partition",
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
    "rtl/rce_partition.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "core_reset", "active": "high", "sync": true},
  "bench": {
    "top": "rce_tb",
    "files": [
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
      "rtl/rce_top.v",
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
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rce_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rce_partition/setup.tcl",
    "sdc": ["constraints/rce_partition.func.sdc"]
  },
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
