module rpc_bank
  import rpc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // traversal port
  input  logic                        trv_req_valid,
  input  logic [2:0]                  trv_req_op,
  input  logic [SLOT_BITS-1:0]        trv_req_slot,
  input  logic [1:0]                  trv_req_word,
  input  logic [WORD_BITS-1:0]        trv_req_data,
  output logic                        trv_req_credit,
  output logic                        trv_rsp_valid,
  output logic [1:0]                  trv_rsp_status,
  output logic [WORD_BITS-1:0]        trv_rsp_data,
  output logic                        trv_rsp_freed,
  output logic [SLOT_BITS-1:0]        trv_rsp_slot,
  output logic [RAY_BITS-1:0]         trv_rsp_ray,

  // shader port
  input  logic                        shd_req_valid,
  input  logic [2:0]                  shd_req_op,
  input  logic [SLOT_BITS-1:0]        shd_req_slot,
  input  logic [1:0]                  shd_req_word,
  input  logic [WORD_BITS-1:0]        shd_req_data,
  output logic                        shd_req_credit,
  output logic                        shd_rsp_valid,
  output logic [1:0]                  shd_rsp_status,
  output logic [WORD_BITS-1:0]        shd_rsp_data,
  output logic                        shd_rsp_freed,
  output logic [SLOT_BITS-1:0]        shd_rsp_slot,
  output logic [RAY_BITS-1:0]         shd_rsp_ray,

  // allocation
  output logic                        alloc_valid,
  output logic [SLOT_BITS-1:0]        alloc_slot,
  input  logic                        alloc_claim,
  input  logic [RAY_BITS-1:0]         alloc_ray,
  input  logic                        alloc_refill,
  input  logic                        alloc_wait,

  // pins
  input  logic                        pin_req_valid,
  input  logic [1:0]                  pin_req_op,
  input  logic [SLOT_BITS-1:0]        pin_req_slot,
  input  logic [RAY_BITS-1:0]         pin_req_ray,
  output logic                        pin_rsp_valid,
  output logic [1:0]                  pin_rsp_code,

  // spill
  output logic                        spill_valid,
  output logic [RAY_BITS-1:0]         spill_ray,
  input  logic                        spill_ready,
  output logic                        spill_beat,
  output logic [BEAT_BITS-1:0]        spill_data,
  output logic                        spill_last,

  // refill
  input  logic                        refill_valid,
  input  logic [SLOT_BITS-1:0]        refill_slot,
  input  logic [BEAT_BITS-1:0]        refill_data,
  input  logic                        refill_last,
  output logic                        refill_ready,
  output logic                        refill_done,
  output logic [SLOT_BITS-1:0]        refill_done_slot,

  // configuration and sweep status
  input  logic [7:0]                  cfg_low_water,
  input  logic                        cfg_spill_enable,
  input  logic                        cfg_quiesce,
  output logic                        sweep_busy,
  output logic                        sweep_exhausted,

  // test
  input  logic                        mbist_start,
  output logic                        mbist_done,
  output logic [WORDS-1:0]            mbist_fail,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  logic                 reset_n;

  // queue heads
  logic                 trv_head_valid;
  logic [2:0]           trv_head_op;
  logic [SLOT_BITS-1:0] trv_head_slot;
  logic [1:0]           trv_head_word;
  logic [WORD_BITS-1:0] trv_head_data;
  logic                 trv_pop;
  logic                 shd_head_valid;
  logic [2:0]           shd_head_op;
  logic [SLOT_BITS-1:0] shd_head_slot;
  logic [1:0]           shd_head_word;
  logic [WORD_BITS-1:0] shd_head_data;
  logic                 shd_pop;

  // slot state seen by each unit, and the changes they make
  logic                 trv_slot_usable;
  logic                 trv_slot_single;
  logic [RAY_BITS-1:0]  trv_slot_ray;
  logic                 trv_touch;
  logic                 trv_deactivate;
  logic                 trv_release;
  logic                 trv_free;
  logic                 trv_unpinned;
  logic                 shd_slot_usable;
  logic                 shd_slot_single;
  logic [RAY_BITS-1:0]  shd_slot_ray;
  logic                 shd_touch;
  logic                 shd_deactivate;
  logic                 shd_release;
  logic                 shd_free;
  logic                 shd_unpinned;

  logic                 pin_active;
  logic [SLOT_BITS-1:0] pin_slot;
  logic                 pin_slot_valid;
  logic                 pin_slot_busy;
  logic [2:0]           pin_slot_count;
  logic [RAY_BITS-1:0]  pin_slot_ray;
  logic                 pin_apply;
  logic [SLOT_BITS-1:0] pin_apply_slot;
  logic                 pin_count_load;
  logic [2:0]           pin_count_value;
  logic                 pin_free;
  logic                 pin_unpinned;

  logic                 claim;
  logic [SLOT_BITS-1:0] claim_slot;
  logic [RAY_BITS-1:0]  claim_ray;
  logic                 claim_refill;
  logic [SLOTS-1:0]     free_map;
  logic [8:0]           free_count;

  logic [SLOT_BITS-1:0] hand;
  logic                 hand_candidate;
  logic                 hand_reference;
  logic [RAY_BITS-1:0]  hand_ray;
  logic                 sweep_step;
  logic                 sweep_take;

  // spill and refill words
  logic                            victim_held;
  logic [SLOT_BITS-1:0]            victim_slot;
  logic                            spill_free;
  logic [WORDS-1:0]                spill_want;
  logic [WORDS-1:0]                spill_force;
  logic [WORDS-1:0]                spill_grant;
  logic [WORDS-1:0]                refill_want;
  logic [WORDS-1:0]                refill_force;
  logic [WORDS-1:0]                refill_grant;
  logic [SLOT_BITS-1:0]            refill_line_slot;
  logic [WORDS-1:0][WORD_BITS-1:0] refill_write_data;
  logic                            refill_clear;

  // MBIST
  logic                 mbist_active;
  logic                 mbist_ce;
  logic                 mbist_we;
  logic [SLOT_BITS-1:0] mbist_addr;
  logic [WORD_BITS-1:0] mbist_wdata;

  // word macros
  logic [WORDS-1:0]                word_ce;
  logic [WORDS-1:0]                word_we;
  logic [WORDS-1:0][SLOT_BITS-1:0] word_addr;
  logic [WORDS-1:0][WORD_BITS-1:0] word_wdata;
  logic [WORDS-1:0][WORD_BITS-1:0] word_rdata;

  // reset register
  // the synchronized reset arrives late in the cycle, so it is registered once before it fans
  // out to every control register of the bank
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // request queues
  rpc_bank_queue u_trv_queue (
    .core_clk   (core_clk),
    .core_rst_n (reset_n),
    .req_valid  (trv_req_valid),
    .req_op     (trv_req_op),
    .req_slot   (trv_req_slot),
    .req_word   (trv_req_word),
    .req_data   (trv_req_data),
    .req_credit (trv_req_credit),
    .head_valid (trv_head_valid),
    .head_op    (trv_head_op),
    .head_slot  (trv_head_slot),
    .head_word  (trv_head_word),
    .head_data  (trv_head_data),
    .pop        (trv_pop)
  );

  rpc_bank_queue u_shd_queue (
    .core_clk   (core_clk),
    .core_rst_n (reset_n),
    .req_valid  (shd_req_valid),
    .req_op     (shd_req_op),
    .req_slot   (shd_req_slot),
    .req_word   (shd_req_word),
    .req_data   (shd_req_data),
    .req_credit (shd_req_credit),
    .head_valid (shd_head_valid),
    .head_op    (shd_head_op),
    .head_slot  (shd_head_slot),
    .head_word  (shd_head_word),
    .head_data  (shd_head_data),
    .pop        (shd_pop)
  );

  // arbitration, macro access and responses
  rpc_bank_pipeline u_pipeline (
    .core_clk        (core_clk),
    .core_rst_n      (reset_n),
    .trv_head_valid  (trv_head_valid),
    .trv_head_op     (trv_head_op),
    .trv_head_slot   (trv_head_slot),
    .trv_head_word   (trv_head_word),
    .trv_head_data   (trv_head_data),
    .trv_pop         (trv_pop),
    .shd_head_valid  (shd_head_valid),
    .shd_head_op     (shd_head_op),
    .shd_head_slot   (shd_head_slot),
    .shd_head_word   (shd_head_word),
    .shd_head_data   (shd_head_data),
    .shd_pop         (shd_pop),
    .trv_slot_usable (trv_slot_usable),
    .trv_slot_single (trv_slot_single),
    .trv_slot_ray    (trv_slot_ray),
    .trv_touch       (trv_touch),
    .trv_deactivate  (trv_deactivate),
    .trv_release     (trv_release),
    .trv_free        (trv_free),
    .trv_unpinned    (trv_unpinned),
    .shd_slot_usable (shd_slot_usable),
    .shd_slot_single (shd_slot_single),
    .shd_slot_ray    (shd_slot_ray),
    .shd_touch       (shd_touch),
    .shd_deactivate  (shd_deactivate),
    .shd_release     (shd_release),
    .shd_free        (shd_free),
    .shd_unpinned    (shd_unpinned),
    .pin_active      (pin_active),
    .pin_slot        (pin_slot),
    .pin_apply       (pin_apply),
    .pin_apply_slot  (pin_apply_slot),
    .spill_want      (spill_want),
    .spill_force     (spill_force),
    .spill_slot      (victim_slot),
    .spill_grant     (spill_grant),
    .refill_want     (refill_want),
    .refill_force    (refill_force),
    .refill_slot     (refill_line_slot),
    .refill_data     (refill_write_data),
    .refill_grant    (refill_grant),
    .mbist_active    (mbist_active),
    .mbist_ce        (mbist_ce),
    .mbist_we        (mbist_we),
    .mbist_addr      (mbist_addr),
    .mbist_wdata     (mbist_wdata),
    .word_ce         (word_ce),
    .word_we         (word_we),
    .word_addr       (word_addr),
    .word_wdata      (word_wdata),
    .word_rdata      (word_rdata),
    .trv_rsp_valid   (trv_rsp_valid),
    .trv_rsp_status  (trv_rsp_status),
    .trv_rsp_data    (trv_rsp_data),
    .trv_rsp_freed   (trv_rsp_freed),
    .trv_rsp_slot    (trv_rsp_slot),
    .trv_rsp_ray     (trv_rsp_ray),
    .shd_rsp_valid   (shd_rsp_valid),
    .shd_rsp_status  (shd_rsp_status),
    .shd_rsp_data    (shd_rsp_data),
    .shd_rsp_freed   (shd_rsp_freed),
    .shd_rsp_slot    (shd_rsp_slot),
    .shd_rsp_ray     (shd_rsp_ray)
  );

  // slot state
  rpc_bank_slots u_slots (
    .core_clk        (core_clk),
    .core_rst_n      (reset_n),
    .claim           (claim),
    .claim_slot      (claim_slot),
    .claim_ray       (claim_ray),
    .claim_refill    (claim_refill),
    .free_map        (free_map),
    .trv_slot        (trv_head_slot),
    .trv_usable      (trv_slot_usable),
    .trv_single      (trv_slot_single),
    .trv_ray         (trv_slot_ray),
    .trv_touch       (trv_touch),
    .trv_deactivate  (trv_deactivate),
    .trv_release     (trv_release),
    .shd_slot        (shd_head_slot),
    .shd_usable      (shd_slot_usable),
    .shd_single      (shd_slot_single),
    .shd_ray         (shd_slot_ray),
    .shd_touch       (shd_touch),
    .shd_deactivate  (shd_deactivate),
    .shd_release     (shd_release),
    .pin_slot        (pin_slot),
    .pin_valid       (pin_slot_valid),
    .pin_busy        (pin_slot_busy),
    .pin_count       (pin_slot_count),
    .pin_ray         (pin_slot_ray),
    .pin_apply       (pin_apply),
    .pin_apply_slot  (pin_apply_slot),
    .pin_count_load  (pin_count_load),
    .pin_count_value (pin_count_value),
    .pin_free        (pin_free),
    .hand            (hand),
    .sweep_step      (sweep_step),
    .hand_candidate  (hand_candidate),
    .hand_reference  (hand_reference),
    .hand_ray        (hand_ray),
    .spill_slot      (victim_slot),
    .spill_free      (spill_free),
    .refill_slot     (refill_line_slot),
    .refill_clear    (refill_clear)
  );

  // free list and offer
  rpc_bank_free_list u_free_list (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .alloc_claim  (alloc_claim),
    .alloc_ray    (alloc_ray),
    .alloc_refill (alloc_refill),
    .alloc_valid  (alloc_valid),
    .alloc_slot   (alloc_slot),
    .free_map     (free_map),
    .claim        (claim),
    .claim_slot   (claim_slot),
    .claim_ray    (claim_ray),
    .claim_refill (claim_refill),
    .trv_free     (trv_free),
    .shd_free     (shd_free),
    .pin_free     (pin_apply && pin_free),
    .spill_free   (spill_free),
    .free_count   (free_count)
  );

  // clock sweep
  rpc_bank_sweep u_sweep (
    .core_clk         (core_clk),
    .core_rst_n       (reset_n),
    .cfg_low_water    (cfg_low_water),
    .cfg_spill_enable (cfg_spill_enable),
    .cfg_quiesce      (cfg_quiesce),
    .alloc_wait       (alloc_wait),
    .free_count       (free_count),
    .victim_held      (victim_held),
    .mbist_active     (mbist_active),
    .pin_active       (pin_active),
    .pin_slot         (pin_slot),
    .pin_apply        (pin_apply),
    .pin_apply_slot   (pin_apply_slot),
    .candidate_event  (trv_unpinned || shd_unpinned || pin_unpinned || refill_clear),
    .hand             (hand),
    .hand_candidate   (hand_candidate),
    .hand_reference   (hand_reference),
    .step             (sweep_step),
    .sweep_take       (sweep_take),
    .sweep_exhausted  (sweep_exhausted)
  );

  // pin arbiter
  rpc_bank_pins u_pins (
    .core_clk      (core_clk),
    .core_rst_n    (reset_n),
    .pin_req_valid (pin_req_valid),
    .pin_req_op    (pin_req_op),
    .pin_req_slot  (pin_req_slot),
    .pin_req_ray   (pin_req_ray),
    .pin_rsp_valid (pin_rsp_valid),
    .pin_rsp_code  (pin_rsp_code),
    .active        (pin_active),
    .slot          (pin_slot),
    .slot_valid    (pin_slot_valid),
    .slot_busy     (pin_slot_busy),
    .slot_count    (pin_slot_count),
    .slot_ray      (pin_slot_ray),
    .victim_held   (victim_held),
    .victim_slot   (victim_slot),
    .apply            (pin_apply),
    .apply_slot       (pin_apply_slot),
    .apply_count_load (pin_count_load),
    .apply_count      (pin_count_value),
    .apply_free       (pin_free),
    .unpinned         (pin_unpinned)
  );

  // spill path
  rpc_bank_spill u_spill (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .sweep_take   (sweep_take),
    .hand         (hand),
    .hand_ray     (hand_ray),
    .victim_held  (victim_held),
    .victim_slot  (victim_slot),
    .want         (spill_want),
    .force_access (spill_force),
    .grant        (spill_grant),
    .read_data    (word_rdata),
    .spill_ready  (spill_ready),
    .spill_valid  (spill_valid),
    .spill_ray    (spill_ray),
    .spill_beat   (spill_beat),
    .spill_data   (spill_data),
    .spill_last   (spill_last),
    .sweep_busy   (sweep_busy),
    .free         (spill_free)
  );

  // refill path
  rpc_bank_refill u_refill (
    .core_clk         (core_clk),
    .core_rst_n       (reset_n),
    .refill_valid     (refill_valid),
    .refill_slot      (refill_slot),
    .refill_data      (refill_data),
    .refill_last      (refill_last),
    .refill_ready     (refill_ready),
    .refill_done      (refill_done),
    .refill_done_slot (refill_done_slot),
    .mbist_active     (mbist_active),
    .want             (refill_want),
    .force_access     (refill_force),
    .grant            (refill_grant),
    .line_slot        (refill_line_slot),
    .write_data       (refill_write_data),
    .clear            (refill_clear)
  );

  // MBIST collar
  rpc_bank_mbist u_mbist (
    .core_clk    (core_clk),
    .core_rst_n  (reset_n),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .active      (mbist_active),
    .mem_ce      (mbist_ce),
    .mem_we      (mbist_we),
    .mem_addr    (mbist_addr),
    .mem_wdata   (mbist_wdata),
    .mem_rdata   (word_rdata)
  );

  // word macros, macro k holding word k of every slot
  rpc_sram_256x128 u_word0 (
    .core_clk (core_clk),
    .ce       (word_ce[0]),
    .we       (word_we[0]),
    .addr     (word_addr[0]),
    .wdata    (word_wdata[0]),
    .rdata    (word_rdata[0])
  );

  rpc_sram_256x128 u_word1 (
    .core_clk (core_clk),
    .ce       (word_ce[1]),
    .we       (word_we[1]),
    .addr     (word_addr[1]),
    .wdata    (word_wdata[1]),
    .rdata    (word_rdata[1])
  );

  rpc_sram_256x128 u_word2 (
    .core_clk (core_clk),
    .ce       (word_ce[2]),
    .we       (word_we[2]),
    .addr     (word_addr[2]),
    .wdata    (word_wdata[2]),
    .rdata    (word_rdata[2])
  );

  rpc_sram_256x128 u_word3 (
    .core_clk (core_clk),
    .ce       (word_ce[3]),
    .we       (word_we[3]),
    .addr     (word_addr[3]),
    .wdata    (word_wdata[3]),
    .rdata    (word_rdata[3])
  );

  // the chains are stitched after placement
  assign scan_out = '0;

endmodule
