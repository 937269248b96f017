module rpc_bank_pins
  import rpc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 pin_req_valid,
  input  logic [1:0]           pin_req_op,
  input  logic [SLOT_BITS-1:0] pin_req_slot,
  input  logic [RAY_BITS-1:0]  pin_req_ray,
  output logic                 pin_rsp_valid,
  output logic [1:0]           pin_rsp_code,

  // request in its check cycle
  output logic                 active,
  output logic [SLOT_BITS-1:0] slot,
  input  logic                 slot_valid,
  input  logic                 slot_busy,
  input  logic [2:0]           slot_count,
  input  logic [RAY_BITS-1:0]  slot_ray,

  input  logic                 victim_held,
  input  logic [SLOT_BITS-1:0] victim_slot,

  // change decided in the cycle before, applied to the slot at the end of this one
  output logic                 apply,
  output logic [SLOT_BITS-1:0] apply_slot,
  output logic                 apply_count_load,
  output logic [2:0]           apply_count,
  output logic                 apply_free,
  output logic                 unpinned
);

  logic [1:0]          op;
  logic [RAY_BITS-1:0] ray;

  logic                forward;
  logic                valid_now;
  logic                busy_now;
  logic [2:0]          count_now;
  logic                holds;
  logic                spilling;
  logic                pin_grant;
  logic                unpin_grant;
  logic                drop_grant;
  logic [1:0]          code;

  // input register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      active <= 1'b0;
    else
      active <= pin_req_valid;
  end

  always_ff @(posedge core_clk) begin
    if (pin_req_valid) begin
      op <= pin_req_op;
      slot <= pin_req_slot;
      ray <= pin_req_ray;
    end
  end

  // slot state, with the change of the previous request forwarded
  // a change reaches the slot registers a cycle after its check, to keep the read port and the
  // 256 slots off one path, so the request right behind it on the same slot takes it from here
  assign forward = apply && apply_slot == slot;
  assign valid_now = forward && apply_free ? 1'b0 : slot_valid;
  assign busy_now = forward && apply_free ? 1'b0 : slot_busy;
  assign count_now = forward && apply_count_load ? apply_count : slot_count;

  // checks
  assign holds = valid_now && slot_ray == ray;
  assign spilling = victim_held && victim_slot == slot;
  assign pin_grant = active && op == PIN_OP_PIN && holds && !busy_now && count_now != 3'(PIN_MAX);
  assign unpin_grant = active && op == PIN_OP_UNPIN && holds && count_now != 3'd0;
  assign drop_grant = active && op == PIN_OP_DROP && holds && busy_now && !spilling;

  always_comb begin
    if (pin_grant || unpin_grant || drop_grant)
      code = PIN_GRANT;
    else if (op == PIN_OP_PIN && holds && busy_now)
      code = PIN_SPILLING;
    else if (op == PIN_OP_PIN && holds)
      code = PIN_FULL;
    else
      code = PIN_GONE;
  end

  // change, one cycle behind the check
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      apply <= 1'b0;
    else
      apply <= pin_grant || unpin_grant || drop_grant;
  end

  always_ff @(posedge core_clk) begin
    if (active) begin
      apply_slot <= slot;
      apply_count_load <= pin_grant || unpin_grant;
      apply_count <= pin_grant ? count_now + 3'd1 : count_now - 3'd1;
      apply_free <= drop_grant;
    end
  end

  assign unpinned = apply && apply_count_load && apply_count == 3'd0;

  // answer two cycles after the request at the pins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pin_rsp_valid <= 1'b0;
      pin_rsp_code <= PIN_GRANT;
    end
    else begin
      pin_rsp_valid <= active;
      if (active)
        pin_rsp_code <= code;
    end
  end

endmodule
