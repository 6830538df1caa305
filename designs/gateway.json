{
  "top": "gateway",
  "files": [
    "rtl/common/gateway_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sram_bank.sv",
    "rtl/slice/bank_controller.sv",
    "rtl/slice/bist_engine.sv",
    "rtl/slice/core_port.sv",
    "rtl/slice/gateway_port.sv",
    "rtl/slice/bank_slice.sv",
    "rtl/top/gateway_top_pkg.sv",
    "rtl/top/isolation_clamp.sv",
    "rtl/top/reset_synchronizer.sv",
    "rtl/top/slice_control_north.sv",
    "rtl/top/slice_control_south.sv",
    "rtl/top/power_sequencer.sv",
    "rtl/top/apb_registers.sv",
    "rtl/top/register_bridge.sv",
    "rtl/top/bist_control.sv",
    "rtl/top/ingress_buffer.sv",
    "rtl/top/axi_ingress.sv",
    "rtl/top/response_ingress.sv",
    "rtl/top/beat_distributor.sv",
    "rtl/top/ordering_table.sv",
    "rtl/top/read_gather.sv",
    "rtl/top/gateway.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gateway_tb",
    "files": [
      "tb/models/sram_fault_pkg.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "model/ref/gateway_ref_pkg.sv",
      "tb/gateway_tb.sv"
    ],
    "inc": ["tb"],
    "plusargs": [
      "+test=ports",
      "+test=registers",
      "+test=fence",
      "+test=stalls",
      "+test=power_cycle",
      "+test=power_loss",
      "+test=resets",
      "+test=bist",
      "+test=latency",
      "+test=throughput",
      "+test=workload",
      "+test=model_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref/gateway_ref_pkg.sv",
  "macros": ["bank_slice", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/gateway/config.mk",
    "sdc": ["constraints/gateway_func.sdc"]
  },
  "goal": {"figure": "bench_loaded_write_beats_per_16_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
