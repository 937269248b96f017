module rpc_bank_free_list
  import rpc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 alloc_claim,
  input  logic [RAY_BITS-1:0]  alloc_ray,
  input  logic                 alloc_refill,
  output logic                 alloc_valid,
  output logic [SLOT_BITS-1:0] alloc_slot,

  input  logic [SLOTS-1:0]     free_map,
  output logic                 claim,
  output logic [SLOT_BITS-1:0] claim_slot,
  output logic [RAY_BITS-1:0]  claim_ray,
  output logic                 claim_refill,

  // slots that become free this cycle
  input  logic                 trv_free,
  input  logic                 shd_free,
  input  logic                 pin_free,
  input  logic                 spill_free,
  output logic [8:0]           free_count
);

  logic                 offered;
  logic [SLOT_BITS-1:0] offered_slot;
  logic                 offer_next;
  logic [SLOT_BITS-1:0] offer_slot_next;
  logic                 claim_pending;
  logic [RAY_BITS-1:0]  ray_pending;
  logic                 refill_pending;
  logic                 any_free;
  logic [SLOT_BITS-1:0] first_free;
  logic [2:0]           released;

  // input register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      claim_pending <= 1'b0;
    else
      claim_pending <= alloc_claim;
  end

  always_ff @(posedge core_clk) begin
    if (alloc_claim) begin
      ray_pending <= alloc_ray;
      refill_pending <= alloc_refill;
    end
  end

  assign claim = claim_pending && offered;
  assign claim_slot = offered_slot;
  assign claim_ray = ray_pending;
  assign claim_refill = refill_pending;

  // lowest free slot
  always_comb begin
    any_free = 1'b0;
    first_free = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free_map[s]) begin
        any_free = 1'b1;
        first_free = SLOT_BITS'(s);
      end
    end
  end

  // offer, held until claimed and withdrawn for a cycle after the claim
  // the pins have registers of their own, apart from the copy that the claim decodes
  always_comb begin
    offer_next = offered;
    offer_slot_next = offered_slot;
    if (claim) begin
      offer_next = 1'b0;
    end
    else if (!offered) begin
      offer_next = any_free;
      offer_slot_next = first_free;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      offered <= 1'b0;
      offered_slot <= '0;
      alloc_valid <= 1'b0;
      alloc_slot <= '0;
    end
    else begin
      offered <= offer_next;
      offered_slot <= offer_slot_next;
      alloc_valid <= offer_next;
      alloc_slot <= offer_slot_next;
    end
  end

  // free count
  assign released = 3'(trv_free) + 3'(shd_free) + 3'(pin_free) + 3'(spill_free);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      free_count <= 9'(SLOTS);
    else
      free_count <= free_count + 9'(released) - 9'(claim);
  end

endmodule
