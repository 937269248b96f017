rtl/rpc_pkg.sv
rtl/rpc_port_response.sv
rtl/rpc_port_activate.sv
rtl/rpc_port.sv
rtl/rpc_config.sv
tests/unit/top/tb_port_pkg.sv
tests/unit/top/tb_bank_queue.sv
tests/unit/top/tb_control_port.sv
tests/unit/top/tb_port_agent.sv
tests/unit/top/tb_rpc_port.sv
