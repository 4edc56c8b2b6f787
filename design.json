{
  "top": "txp",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_rf64x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/crossing_control.sv",
    "rtl/host_rx_crossing.sv",
    "rtl/host_req_crossing.sv",
    "rtl/egress_port.sv",
    "rtl/config_regs.sv",
    "rtl/doorbell_decode.sv",
    "rtl/inline_store.sv",
    "rtl/queue_picker.sv",
    "rtl/descriptor_fetch.sv",
    "rtl/payload_buffer.sv",
    "rtl/latency_arbiter.sv",
    "rtl/crc32_step.sv",
    "rtl/builder_context.sv",
    "rtl/egress_staging.sv",
    "rtl/frame_builder.sv",
    "rtl/txp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_host", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_mac", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "clk_ahb", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_host_n", "active": "low", "sync": false},
    {"port": "rst_mac_n", "active": "low", "sync": false},
    {"port": "rst_ahb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "txp_tb",
    "files": [
      "tb/txp_tb_pkg.sv",
      "tb/txp_reference.sv",
      "tb/egress_checker.sv",
      "tb/host_model.sv",
      "tb/ahb_master.sv",
      "tb/egress_receiver.sv",
      "tb/gap_monitor.sv",
      "tb/txp_tb.sv"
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
  "model": "tb/txp_reference.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_egress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
