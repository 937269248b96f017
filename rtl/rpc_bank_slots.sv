module rpc_bank_slots
  import rpc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // allocation
  input  logic                 claim,
  input  logic [SLOT_BITS-1:0] claim_slot,
  input  logic [RAY_BITS-1:0]  claim_ray,
  input  logic                 claim_refill,
  output logic [SLOTS-1:0]     free_map,

  // traversal port head, with its operation in the cycle it leaves the queue
  input  logic [SLOT_BITS-1:0] trv_slot,
  output logic                 trv_usable,
  output logic                 trv_single,
  output logic [RAY_BITS-1:0]  trv_ray,
  input  logic                 trv_touch,
  input  logic                 trv_deactivate,
  input  logic                 trv_release,

  // shader port head
  input  logic [SLOT_BITS-1:0] shd_slot,
  output logic                 shd_usable,
  output logic                 shd_single,
  output logic [RAY_BITS-1:0]  shd_ray,
  input  logic                 shd_touch,
  input  logic                 shd_deactivate,
  input  logic                 shd_release,

  // pin arbiter: the slot it checks, and the change it decided a cycle earlier
  input  logic [SLOT_BITS-1:0] pin_slot,
  output logic                 pin_valid,
  output logic                 pin_busy,
  output logic [2:0]           pin_count,
  output logic [RAY_BITS-1:0]  pin_ray,
  input  logic                 pin_apply,
  input  logic [SLOT_BITS-1:0] pin_apply_slot,
  input  logic                 pin_count_load,
  input  logic [2:0]           pin_count_value,
  input  logic                 pin_free,

  // sweep hand
  input  logic [SLOT_BITS-1:0] hand,
  input  logic                 sweep_step,
  output logic                 hand_candidate,
  output logic                 hand_reference,
  output logic [RAY_BITS-1:0]  hand_ray,

  // spill and refill
  input  logic [SLOT_BITS-1:0] spill_slot,
  input  logic                 spill_free,
  input  logic [SLOT_BITS-1:0] refill_slot,
  input  logic                 refill_clear
);

  logic [SLOTS-1:0]    valid;
  logic [SLOTS-1:0]    busy;
  logic [SLOTS-1:0]    reference;
  logic [2:0]          count [SLOTS];
  logic [RAY_BITS-1:0] ray [SLOTS];

  // summaries of each slot, so that the read ports and the changes share them
  logic [SLOTS-1:0]    usable;
  logic [SLOTS-1:0]    single;
  logic [SLOTS-1:0]    candidate;

  assign free_map = ~valid;

  // read ports
  assign trv_usable = usable[trv_slot];
  assign trv_single = single[trv_slot];
  assign trv_ray = ray[trv_slot];

  assign shd_usable = usable[shd_slot];
  assign shd_single = single[shd_slot];
  assign shd_ray = ray[shd_slot];

  assign pin_valid = valid[pin_slot];
  assign pin_busy = busy[pin_slot];
  assign pin_count = count[pin_slot];
  assign pin_ray = ray[pin_slot];

  assign hand_candidate = candidate[hand];
  assign hand_reference = reference[hand];
  assign hand_ray = ray[hand];

  // per slot update
  // each slot checks the port operations and the sweep against its own state, so no change
  // goes through a read port
  // the units keep changes to one field of one slot apart: a claim meets only free slots, the
  // ports hold a DEACTIVATE or RELEASE behind a pin of the same slot and behind each other, and
  // the hand waits at a slot that a pin is working on
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic claim_hit;
    logic trv_hit;
    logic shd_hit;
    logic pin_hit;
    logic hand_hit;
    logic spill_hit;
    logic refill_hit;
    logic touched;
    logic lowered;
    logic released;
    logic taken;
    logic cleared;

    assign usable[s] = valid[s] && !busy[s] && count[s] != 3'd0;
    assign single[s] = usable[s] && count[s] == 3'd1;
    assign candidate[s] = valid[s] && !busy[s] && count[s] == 3'd0;

    assign claim_hit = claim && claim_slot == SLOT_BITS'(s);
    assign trv_hit = trv_slot == SLOT_BITS'(s);
    assign shd_hit = shd_slot == SLOT_BITS'(s);
    assign pin_hit = pin_apply && pin_apply_slot == SLOT_BITS'(s);
    assign hand_hit = sweep_step && hand == SLOT_BITS'(s);
    assign spill_hit = spill_free && spill_slot == SLOT_BITS'(s);
    assign refill_hit = refill_clear && refill_slot == SLOT_BITS'(s);

    assign touched = usable[s] && ((trv_touch && trv_hit) || (shd_touch && shd_hit));
    assign lowered = usable[s] && ((trv_deactivate && trv_hit) || (shd_deactivate && shd_hit));
    assign released = single[s] && ((trv_release && trv_hit) || (shd_release && shd_hit));
    assign taken = hand_hit && candidate[s] && !reference[s];
    assign cleared = hand_hit && candidate[s] && reference[s];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        valid[s] <= 1'b0;
        busy[s] <= 1'b0;
        reference[s] <= 1'b0;
        count[s] <= 3'd0;
      end
      else begin
        if (claim_hit)
          valid[s] <= 1'b1;
        else if (released || (pin_hit && pin_free) || spill_hit)
          valid[s] <= 1'b0;

        if (claim_hit)
          busy[s] <= claim_refill;
        else if (taken)
          busy[s] <= 1'b1;
        else if (refill_hit || (pin_hit && pin_free) || spill_hit)
          busy[s] <= 1'b0;

        if (claim_hit || touched)
          reference[s] <= 1'b1;
        else if (cleared)
          reference[s] <= 1'b0;

        if (claim_hit)
          count[s] <= 3'd1;
        else if (lowered)
          count[s] <= count[s] - 3'd1;
        else if (pin_hit && pin_count_load)
          count[s] <= pin_count_value;
      end
    end

    always_ff @(posedge core_clk) begin
      if (claim_hit)
        ray[s] <= claim_ray;
    end
  end

endmodule
