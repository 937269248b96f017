package tb_port_pkg;

  import rpc_pkg::*;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // the bank stand-in answers from fields of the request data
  function automatic logic [1:0] bank_status(logic [WORD_BITS-1:0] data);
    return (data[17:16] == 2'b11) ? STATUS_ERROR : STATUS_OK;
  endfunction

  function automatic logic [WORD_BITS-1:0] bank_data(logic [2:0] op, logic [WORD_BITS-1:0] data);
    return (op == OP_READ) ? ~data : '0;
  endfunction

  function automatic logic bank_freed(logic [2:0] op, logic [WORD_BITS-1:0] data);
    return op == OP_RELEASE && data[20];
  endfunction

  function automatic logic [RAY_BITS-1:0] bank_ray(logic [WORD_BITS-1:0] data);
    return data[31:21];
  endfunction

  // the control stand-in answers from the ray alone
  function automatic logic [1:0] control_status(logic [RAY_BITS-1:0] ray);
    return ray[1:0];
  endfunction

  function automatic logic [HANDLE_BITS-1:0] control_handle(logic [RAY_BITS-1:0] ray);
    return (ray[1:0] == STATUS_OK) ? (ray[HANDLE_BITS-1:0] ^ 10'h2a5) : '0;
  endfunction

endpackage
