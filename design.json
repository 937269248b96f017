{
  "top": "genista_rpc",
  "files": [
    "rtl/rpc_pkg.sv",
    "rtl/genista_rpc.sv",
    "rtl/rpc_activation.sv",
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
    "rtl/rpc_clock_gate.sv",
    "rtl/rpc_config.sv",
    "rtl/rpc_control.sv",
    "rtl/rpc_control_arbiter.sv",
    "rtl/rpc_control_fifo.sv",
    "rtl/rpc_line_buffer.sv",
    "rtl/rpc_march_engine.sv",
    "rtl/rpc_mbist_ctrl.sv",
    "rtl/rpc_port.sv",
    "rtl/rpc_port_activate.sv",
    "rtl/rpc_port_response.sv",
    "rtl/rpc_ray_table.sv",
    "rtl/rpc_regfile_128x64.sv",
    "rtl/rpc_reset_sync.sv",
    "rtl/rpc_spill_engine.sv",
    "rtl/rpc_sram_256x128.sv",
    "rtl/rpc_sram_64x256.sv",
    "rtl/rpc_sync.sv",
    "rtl/rpc_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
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
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_genista_rpc",
    "files": [
      "tb/tb_rpc_pkg.sv",
      "tb/tb_rpc_traffic_pkg.sv",
      "tb/tb_genista_rpc.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
      "+test=quiesce",
      "+test=merge_entries"
    ]
  },
  "macros": [
    "rpc_bank",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "flow": {
    "config": "flow/genista_rpc.mk",
    "sdc": [
      "constraints/genista_rpc.func.sdc"
    ]
  }
}