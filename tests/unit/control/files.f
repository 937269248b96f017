rtl/rpc_pkg.sv
models/fakeregfile_128x64.sv
models/fakeram7_64x256.sv
rtl/rpc_regfile_128x64.sv
rtl/rpc_sram_64x256.sv
rtl/rpc_march_engine.sv
rtl/rpc_control_fifo.sv
rtl/rpc_control_arbiter.sv
rtl/rpc_ray_table.sv
rtl/rpc_line_buffer.sv
rtl/rpc_activation.sv
rtl/rpc_spill_engine.sv
rtl/rpc_control.sv
tests/unit/control/tb_rpc_control.sv
