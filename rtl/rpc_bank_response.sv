module rpc_bank_response
  import rpc_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  // head of the queue in its issue cycle
  input  logic                            issue,
  input  logic [2:0]                      op,
  input  logic [SLOT_BITS-1:0]            slot,
  input  logic [1:0]                      word,

  input  logic                            slot_usable,
  input  logic                            slot_single,
  input  logic [RAY_BITS-1:0]             slot_ray,

  // operation handed to the slots, which check it themselves
  output logic                            touch,
  output logic                            deactivate,
  output logic                            release_slot,

  // outcome, from the read port
  output logic                            write_ok,
  output logic                            free,
  output logic                            unpinned,

  input  logic [WORDS-1:0][WORD_BITS-1:0] read_data,

  output logic                            rsp_valid,
  output logic [1:0]                      rsp_status,
  output logic [WORD_BITS-1:0]            rsp_data,
  output logic                            rsp_freed,
  output logic [SLOT_BITS-1:0]            rsp_slot,
  output logic [RAY_BITS-1:0]             rsp_ray
);

  logic is_read;
  logic is_write;
  logic is_deactivate;
  logic is_release;
  logic ok;

  logic                 access_valid;
  logic                 access_ok;
  logic                 access_read;
  logic                 access_freed;
  logic [1:0]           access_word;
  logic [SLOT_BITS-1:0] access_slot;
  logic [RAY_BITS-1:0]  access_ray;

  // checks against the slot state
  assign is_read = op == OP_READ;
  assign is_write = op == OP_WRITE;
  assign is_deactivate = op == OP_DEACTIVATE;
  assign is_release = op == OP_RELEASE;

  always_comb begin
    if (is_read || is_write || is_deactivate)
      ok = slot_usable;
    else if (is_release)
      ok = slot_single;
    else
      ok = 1'b0;
  end

  assign touch = issue && (is_read || is_write);
  assign deactivate = issue && is_deactivate;
  assign release_slot = issue && is_release;

  assign write_ok = is_write && slot_usable;
  assign free = issue && is_release && slot_single;
  assign unpinned = issue && is_deactivate && slot_single;

  // macro cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      access_ok <= 1'b0;
      access_read <= 1'b0;
      access_freed <= 1'b0;
    end
    else begin
      access_valid <= issue;
      access_ok <= issue && ok;
      access_read <= issue && is_read && ok;
      access_freed <= free;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      access_word <= word;
      access_slot <= slot;
      access_ray <= slot_ray;
    end
  end

  // response register, capturing the read data straight from the macro
  // the data register needs no reset, it loads in every cycle and holds zero from the second
  // reset cycle on
  always_ff @(posedge core_clk) begin
    rsp_data <= access_read ? read_data[access_word] : '0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
      rsp_status <= STATUS_OK;
      rsp_freed <= 1'b0;
      rsp_slot <= '0;
      rsp_ray <= '0;
    end
    else begin
      rsp_valid <= access_valid;
      rsp_freed <= access_freed;
      rsp_ray <= access_freed ? access_ray : '0;
      if (access_valid) begin
        rsp_status <= access_ok ? STATUS_OK : STATUS_ERROR;
        rsp_slot <= access_slot;
      end
    end
  end

endmodule
