{
  "top": "fhs_slice",
  "files": [
    "rtl/fhs_clock_gate.v",
    "rtl/fhs_sram_256x34.v",
    "rtl/fhs_slice_tags.v",
    "rtl/fhs_sram_256x128.v",
    "rtl/fhs_slice_banks.v",
    "rtl/fhs_slice_decoder.v",
    "rtl/fhs_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fhs_tb",
    "files": [
      "rtl/fhs_arb_priority.v",
      "rtl/fhs_arbiter.v",
      "rtl/fhs_crossbar.v",
      "rtl/fhs_event_counter.v",
      "rtl/fhs_gather_pacer.v",
      "rtl/fhs_gather_pairs.v",
      "rtl/fhs_gather_path.v",
      "rtl/fhs_gather_return.v",
      "rtl/fhs_gather_clamp.v",
      "rtl/fhs_sram_256x64.v",
      "rtl/fhs_gather_vectors.v",
      "rtl/fhs_gather.v",
      "rtl/fhs_grant_delay.v",
      "rtl/fhs_queue.v",
      "rtl/fhs_hub.v",
      "rtl/fhs_pixel_port.v",
      "rtl/fhs_sync.v",
      "rtl/fhs_reg_file.v",
      "rtl/fhs_reg_port.v",
      "rtl/fhs_vector_port.v",
      "rtl/fhs_write_port.v",
      "rtl/fhs_top.v",
      "tb/fhs_model.sv",
      "tb/fhs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=vectors",
      "+test=backpressure",
      "+test=writes",
      "+test=cache",
      "+test=advance",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=formats",
      "+test=widths",
      "+test=race"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/partitions.rst",
  "model": "tb/fhs_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fhs_slice/config.mk",
    "sdc": [
      "constraints/fhs_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
