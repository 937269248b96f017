module rpc_bank_pipeline
  import rpc_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  // queue heads
  input  logic                            trv_head_valid,
  input  logic [2:0]                      trv_head_op,
  input  logic [SLOT_BITS-1:0]            trv_head_slot,
  input  logic [1:0]                      trv_head_word,
  input  logic [WORD_BITS-1:0]            trv_head_data,
  output logic                            trv_pop,

  input  logic                            shd_head_valid,
  input  logic [2:0]                      shd_head_op,
  input  logic [SLOT_BITS-1:0]            shd_head_slot,
  input  logic [1:0]                      shd_head_word,
  input  logic [WORD_BITS-1:0]            shd_head_data,
  output logic                            shd_pop,

  // slot state of each head and the changes it makes
  input  logic                            trv_slot_usable,
  input  logic                            trv_slot_single,
  input  logic [RAY_BITS-1:0]             trv_slot_ray,
  output logic                            trv_touch,
  output logic                            trv_deactivate,
  output logic                            trv_release,
  output logic                            trv_free,
  output logic                            trv_unpinned,

  input  logic                            shd_slot_usable,
  input  logic                            shd_slot_single,
  input  logic [RAY_BITS-1:0]             shd_slot_ray,
  output logic                            shd_touch,
  output logic                            shd_deactivate,
  output logic                            shd_release,
  output logic                            shd_free,
  output logic                            shd_unpinned,

  // pin request in its check cycle, and its change in the cycle after
  input  logic                            pin_active,
  input  logic [SLOT_BITS-1:0]            pin_slot,
  input  logic                            pin_apply,
  input  logic [SLOT_BITS-1:0]            pin_apply_slot,

  // spill reads and refill writes
  input  logic [WORDS-1:0]                spill_want,
  input  logic [WORDS-1:0]                spill_force,
  input  logic [SLOT_BITS-1:0]            spill_slot,
  output logic [WORDS-1:0]                spill_grant,
  input  logic [WORDS-1:0]                refill_want,
  input  logic [WORDS-1:0]                refill_force,
  input  logic [SLOT_BITS-1:0]            refill_slot,
  input  logic [WORDS-1:0][WORD_BITS-1:0] refill_data,
  output logic [WORDS-1:0]                refill_grant,

  // MBIST engine
  input  logic                            mbist_active,
  input  logic                            mbist_ce,
  input  logic                            mbist_we,
  input  logic [SLOT_BITS-1:0]            mbist_addr,
  input  logic [WORD_BITS-1:0]            mbist_wdata,

  // word macros
  output logic [WORDS-1:0]                word_ce,
  output logic [WORDS-1:0]                word_we,
  output logic [WORDS-1:0][SLOT_BITS-1:0] word_addr,
  output logic [WORDS-1:0][WORD_BITS-1:0] word_wdata,
  input  logic [WORDS-1:0][WORD_BITS-1:0] word_rdata,

  // responses
  output logic                            trv_rsp_valid,
  output logic [1:0]                      trv_rsp_status,
  output logic [WORD_BITS-1:0]            trv_rsp_data,
  output logic                            trv_rsp_freed,
  output logic [SLOT_BITS-1:0]            trv_rsp_slot,
  output logic [RAY_BITS-1:0]             trv_rsp_ray,

  output logic                            shd_rsp_valid,
  output logic [1:0]                      shd_rsp_status,
  output logic [WORD_BITS-1:0]            shd_rsp_data,
  output logic                            shd_rsp_freed,
  output logic [SLOT_BITS-1:0]            shd_rsp_slot,
  output logic [RAY_BITS-1:0]             shd_rsp_ray
);

  logic             trv_access;
  logic             shd_access;
  logic             trv_state;
  logic             shd_state;
  logic [WORDS-1:0] trv_wants;
  logic [WORDS-1:0] shd_wants;
  logic [WORDS-1:0] reserved;

  logic             prefer_shd;
  logic             macro_clash;
  logic             state_clash;
  logic             shd_first;
  logic             trv_macro_ok;
  logic             shd_macro_ok;
  logic             trv_pinned;
  logic             shd_pinned;
  logic             trv_state_ok;
  logic             shd_state_ok;

  logic [WORDS-1:0] trv_on;
  logic [WORDS-1:0] shd_on;
  logic             trv_write_ok;
  logic             shd_write_ok;

  // requests
  assign trv_access = trv_head_valid && (trv_head_op == OP_READ || trv_head_op == OP_WRITE);
  assign shd_access = shd_head_valid && (shd_head_op == OP_READ || shd_head_op == OP_WRITE);
  assign trv_state = trv_head_valid && (trv_head_op == OP_DEACTIVATE || trv_head_op == OP_RELEASE);
  assign shd_state = shd_head_valid && (shd_head_op == OP_DEACTIVATE || shd_head_op == OP_RELEASE);

  for (genvar k = 0; k < WORDS; k++) begin : gen_want
    assign trv_wants[k] = trv_access && trv_head_word == 2'(k);
    assign shd_wants[k] = shd_access && shd_head_word == 2'(k);
  end

  // a waiting spill or refill word keeps its macro from the ports for a cycle
  assign reserved = spill_force | refill_force;

  // arbitration
  // two accesses to one macro, or two DEACTIVATE or RELEASE of one slot, go one at a time, a
  // DEACTIVATE ahead of a RELEASE and otherwise the ports in turn
  assign macro_clash = |(trv_wants & shd_wants);
  assign state_clash = trv_state && shd_state && trv_head_slot == shd_head_slot;

  always_comb begin
    if (state_clash && trv_head_op != shd_head_op)
      shd_first = shd_head_op == OP_DEACTIVATE;
    else
      shd_first = prefer_shd;
  end

  assign trv_macro_ok = !mbist_active && !(|(trv_wants & reserved)) && !(macro_clash && prefer_shd);
  assign shd_macro_ok = !mbist_active && !(|(shd_wants & reserved)) && !(macro_clash && !prefer_shd);

  // a pin of the same slot takes effect first
  assign trv_pinned = (pin_active && pin_slot == trv_head_slot)
                      || (pin_apply && pin_apply_slot == trv_head_slot);
  assign shd_pinned = (pin_active && pin_slot == shd_head_slot)
                      || (pin_apply && pin_apply_slot == shd_head_slot);
  assign trv_state_ok = !trv_pinned && !(state_clash && shd_first);
  assign shd_state_ok = !shd_pinned && !(state_clash && !shd_first);

  always_comb begin
    if (trv_access)
      trv_pop = trv_macro_ok;
    else if (trv_state)
      trv_pop = trv_state_ok;
    else
      trv_pop = trv_head_valid;

    if (shd_access)
      shd_pop = shd_macro_ok;
    else if (shd_state)
      shd_pop = shd_state_ok;
    else
      shd_pop = shd_head_valid;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      prefer_shd <= 1'b0;
    else if ((macro_clash || state_clash) && trv_pop != shd_pop)
      prefer_shd <= trv_pop;
  end

  // macro inputs: MBIST, then the ports, then refill and spill
  assign trv_on = trv_macro_ok ? trv_wants : '0;
  assign shd_on = shd_macro_ok ? shd_wants : '0;

  for (genvar k = 0; k < WORDS; k++) begin : gen_macro
    logic background;

    assign background = !mbist_active && !trv_on[k] && !shd_on[k];
    assign refill_grant[k] = background && refill_want[k] && (refill_force[k] || !spill_force[k]);
    assign spill_grant[k] = background && spill_want[k] && !refill_grant[k];

    always_comb begin
      if (mbist_active) begin
        word_ce[k] = mbist_ce;
        word_we[k] = mbist_we;
        word_addr[k] = mbist_addr;
        word_wdata[k] = mbist_wdata;
      end
      else if (trv_on[k]) begin
        word_ce[k] = 1'b1;
        word_we[k] = trv_write_ok;
        word_addr[k] = trv_head_slot;
        word_wdata[k] = trv_head_data;
      end
      else if (shd_on[k]) begin
        word_ce[k] = 1'b1;
        word_we[k] = shd_write_ok;
        word_addr[k] = shd_head_slot;
        word_wdata[k] = shd_head_data;
      end
      else begin
        word_ce[k] = refill_grant[k] || spill_grant[k];
        word_we[k] = refill_grant[k];
        word_addr[k] = refill_grant[k] ? refill_slot : spill_slot;
        word_wdata[k] = refill_data[k];
      end
    end
  end

  // checks and responses of each port
  rpc_bank_response u_trv_response (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .issue       (trv_pop),
    .op          (trv_head_op),
    .slot        (trv_head_slot),
    .word        (trv_head_word),
    .slot_usable  (trv_slot_usable),
    .slot_single  (trv_slot_single),
    .slot_ray     (trv_slot_ray),
    .touch        (trv_touch),
    .deactivate   (trv_deactivate),
    .release_slot (trv_release),
    .write_ok     (trv_write_ok),
    .free         (trv_free),
    .unpinned    (trv_unpinned),
    .read_data   (word_rdata),
    .rsp_valid   (trv_rsp_valid),
    .rsp_status  (trv_rsp_status),
    .rsp_data    (trv_rsp_data),
    .rsp_freed   (trv_rsp_freed),
    .rsp_slot    (trv_rsp_slot),
    .rsp_ray     (trv_rsp_ray)
  );

  rpc_bank_response u_shd_response (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .issue       (shd_pop),
    .op          (shd_head_op),
    .slot        (shd_head_slot),
    .word        (shd_head_word),
    .slot_usable  (shd_slot_usable),
    .slot_single  (shd_slot_single),
    .slot_ray     (shd_slot_ray),
    .touch        (shd_touch),
    .deactivate   (shd_deactivate),
    .release_slot (shd_release),
    .write_ok     (shd_write_ok),
    .free         (shd_free),
    .unpinned    (shd_unpinned),
    .read_data   (word_rdata),
    .rsp_valid   (shd_rsp_valid),
    .rsp_status  (shd_rsp_status),
    .rsp_data    (shd_rsp_data),
    .rsp_freed   (shd_rsp_freed),
    .rsp_slot    (shd_rsp_slot),
    .rsp_ray     (shd_rsp_ray)
  );

endmodule
