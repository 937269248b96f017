rtl/rpc_pkg.sv
rtl/rpc_sram_256x128.sv
rtl/rpc_march_engine.sv
rtl/rpc_bank_queue.sv
rtl/rpc_bank_slots.sv
rtl/rpc_bank_free_list.sv
rtl/rpc_bank_sweep.sv
rtl/rpc_bank_pins.sv
rtl/rpc_bank_response.sv
rtl/rpc_bank_pipeline.sv
rtl/rpc_bank_spill.sv
rtl/rpc_bank_refill.sv
rtl/rpc_bank_mbist.sv
rtl/rpc_bank.sv
models/fakeram_256x128.sv
tests/unit/bank/tb_rpc_bank.sv
