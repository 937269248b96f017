{
  "top": "genista_rpc",
  "files": [
    "build/genista_rpc_eco1/src/rtl/rpc_pkg.sv",
    "build/genista_rpc_eco1/src/rtl/genista_rpc.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_activation.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_bank.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_bank_free_list.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_bank_mbist.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_bank_pins.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_bank_pipeline.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_bank_queue.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_bank_refill.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_bank_response.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_bank_slots.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_bank_spill.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_bank_sweep.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_clock_gate.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_config.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_control.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_control_arbiter.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_control_fifo.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_line_buffer.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_march_engine.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_mbist_ctrl.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_port.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_port_activate.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_port_response.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_ray_table.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_regfile_128x64.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_reset_sync.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_spill_engine.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_sram_256x128.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_sram_64x256.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_sync.sv",
    "build/genista_rpc_eco1/src/rtl/rpc_tap.sv"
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
  "model": "build/genista_rpc_eco1/src/model/rpc_model.py",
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
      "build/genista_rpc_eco1/src/tb/tb_rpc_pkg.sv",
      "build/genista_rpc_eco1/src/tb/tb_rpc_traffic_pkg.sv",
      "build/genista_rpc_eco1/src/tb/tb_genista_rpc.sv"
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
