{
  "top": "rpc_bank",
  "files": [
    "rtl/rpc_pkg.sv",
    "rtl/rpc_bank.sv",
    "rtl/rpc_bank_free_list.sv",
    "rtl/rpc_bank_mbist.sv",
    "rtl/rpc_bank_pins.sv",
    "rtl/rpc_bank_pipeline.sv",
    "rtl/rpc_bank_queue.sv",
    "rtl/rpc_bank_refill.sv",
    "rtl/rpc_bank_response.sv",
    "rtl/rpc_bank_slots.sv",
    "rtl/rpc_bank_spill.sv",
    "rtl/rpc_bank_sweep.sv",
    "rtl/rpc_sram_256x128.sv",
    "rtl/rpc_march_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/specification.rst",
  "model": "model/rpc_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "tb_genista_rpc",
    "files": [
      "rtl/genista_rpc.sv",
      "rtl/rpc_activation.sv",
      "rtl/rpc_clock_gate.sv",
      "rtl/rpc_config.sv",
      "rtl/rpc_control.sv",
      "rtl/rpc_control_arbiter.sv",
      "rtl/rpc_control_fifo.sv",
      "rtl/rpc_line_buffer.sv",
      "rtl/rpc_mbist_ctrl.sv",
      "rtl/rpc_port.sv",
      "rtl/rpc_port_activate.sv",
      "rtl/rpc_port_response.sv",
      "rtl/rpc_ray_table.sv",
      "rtl/rpc_regfile_128x64.sv",
      "rtl/rpc_reset_sync.sv",
      "rtl/rpc_spill_engine.sv",
      "rtl/rpc_sram_64x256.sv",
      "rtl/rpc_sync.sv",
      "rtl/rpc_tap.sv",
      "tb/tb_rpc_pkg.sv",
      "tb/tb_rpc_traffic_pkg.sv",
      "tb/tb_genista_rpc.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=spill_errors",
      "+test=config",
      "+test=mbist",
      "+test=core_reset",
      "+test=tap_reset",
      "+test=review",
      "+test=quiesce"
    ]
  },
  "macros": [
    "fakeram_256x128"
  ],
  "flow": {
    "config": "flow/rpc_bank.mk",
    "sdc": [
      "constraints/rpc_bank.func.sdc"
    ]
  }
}