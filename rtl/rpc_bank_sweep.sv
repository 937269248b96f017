module rpc_bank_sweep
  import rpc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic [7:0]           cfg_low_water,
  input  logic                 cfg_spill_enable,
  input  logic                 cfg_quiesce,
  input  logic                 alloc_wait,
  input  logic [8:0]           free_count,
  input  logic                 victim_held,
  input  logic                 mbist_active,

  // a pin of the slot under the hand, checked or being applied, holds the hand
  input  logic                 pin_active,
  input  logic [SLOT_BITS-1:0] pin_slot,
  input  logic                 pin_apply,
  input  logic [SLOT_BITS-1:0] pin_apply_slot,

  // a slot may have become a candidate again
  input  logic                 candidate_event,

  output logic [SLOT_BITS-1:0] hand,
  input  logic                 hand_candidate,
  input  logic                 hand_reference,
  output logic                 step,
  output logic                 sweep_take,
  output logic                 sweep_exhausted
);

  logic [7:0] low_water;
  logic       spill_enable;
  logic       quiesce;
  logic       waiting;

  logic       below_low_water;
  logic       run;

  // passes without a victim, in slots; bit 9 is two whole turns of the hand
  logic [9:0] passed;

  // input registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      low_water <= 8'd1;
      spill_enable <= 1'b0;
      quiesce <= 1'b0;
      waiting <= 1'b0;
    end
    else begin
      low_water <= cfg_low_water;
      spill_enable <= cfg_spill_enable;
      quiesce <= cfg_quiesce;
      waiting <= alloc_wait;
    end
  end

  // the comparison with the low-water mark is registered because step fans out to every slot,
  // while quiesce and a waiting allocation act straight from their input registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      below_low_water <= 1'b0;
    else
      below_low_water <= free_count < {1'b0, low_water};
  end

  assign run = spill_enable && !mbist_active && !victim_held && (waiting || (below_low_water && !quiesce));
  assign step = run && !(pin_active && pin_slot == hand) && !(pin_apply && pin_apply_slot == hand);

  // victim choice; the slots clear reference bits and mark the victim busy themselves
  assign sweep_take = step && hand_candidate && !hand_reference;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      hand <= '0;
    else if (step)
      hand <= hand + 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      passed <= '0;
    else if (sweep_take || candidate_event)
      passed <= '0;
    else if (step && !passed[9])
      passed <= passed + 1'b1;
  end

  assign sweep_exhausted = passed[9];

endmodule
