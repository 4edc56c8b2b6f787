{
  "top": "txp",
  "files": [
    "build/txp/src/rtl/sync_cell.sv",
    "build/txp/src/rtl/reset_sync.sv",
    "build/txp/src/rtl/clock_gate.sv",
    "build/txp/src/rtl/sram_rf64x64.sv",
    "build/txp/src/rtl/sram_256x128.sv",
    "build/txp/src/rtl/sram_64x256.sv",
    "build/txp/src/rtl/sram_256x64.sv",
    "build/txp/src/rtl/sram_256x32.sv",
    "build/txp/src/rtl/crossing_control.sv",
    "build/txp/src/rtl/host_rx_crossing.sv",
    "build/txp/src/rtl/host_req_crossing.sv",
    "build/txp/src/rtl/egress_port.sv",
    "build/txp/src/rtl/config_regs.sv",
    "build/txp/src/rtl/doorbell_decode.sv",
    "build/txp/src/rtl/inline_store.sv",
    "build/txp/src/rtl/queue_picker.sv",
    "build/txp/src/rtl/descriptor_fetch.sv",
    "build/txp/src/rtl/payload_buffer.sv",
    "build/txp/src/rtl/latency_arbiter.sv",
    "build/txp/src/rtl/crc32_step.sv",
    "build/txp/src/rtl/builder_context.sv",
    "build/txp/src/rtl/egress_staging.sv",
    "build/txp/src/rtl/frame_builder.sv",
    "build/txp/src/rtl/txp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_host",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mac",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "clk_ahb",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txp_tb",
    "files": [
      "build/txp/src/tb/txp_tb_pkg.sv",
      "build/txp/src/tb/txp_reference.sv",
      "build/txp/src/tb/egress_checker.sv",
      "build/txp/src/tb/host_model.sv",
      "build/txp/src/tb/ahb_master.sv",
      "build/txp/src/tb/egress_receiver.sv",
      "build/txp/src/tb/gap_monitor.sv",
      "build/txp/src/tb/txp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=smoke",
      "+test=inline_latency",
      "+test=bulk",
      "+test=preempt",
      "+test=workload",
      "+test=config",
      "+test=errors",
      "+test=random",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_mac",
      "+test=reset_ahb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/txp/src/tb/txp_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
