module rpc_bank_spill
  import rpc_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // victim from the sweep
  input  logic                          sweep_take,
  input  logic [SLOT_BITS-1:0]          hand,
  input  logic [RAY_BITS-1:0]           hand_ray,
  output logic                          victim_held,
  output logic [SLOT_BITS-1:0]          victim_slot,

  // word reads, in macro cycles that the ports leave free
  output logic [WORDS-1:0]              want,
  output logic [WORDS-1:0]              force_access,
  input  logic [WORDS-1:0]              grant,
  input  logic [WORDS-1:0][WORD_BITS-1:0] read_data,

  input  logic                          spill_ready,
  output logic                          spill_valid,
  output logic [RAY_BITS-1:0]           spill_ray,
  output logic                          spill_beat,
  output logic [BEAT_BITS-1:0]          spill_data,
  output logic                          spill_last,
  output logic                          sweep_busy,

  // the slot becomes free at the end of the second beat
  output logic                          free
);

  logic                              granted;
  logic                              sent;
  logic                              first_beat;
  logic                              second_beat;
  logic [WORDS-1:0]                  in_flight;
  logic [WORDS-1:0]                  loaded;
  logic [WORDS-1:0]                  loaded_next;
  logic [WORDS-1:0][3:0]             waited;
  logic [WORDS-1:0][WORD_BITS-1:0]   staging;

  // input register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      granted <= 1'b0;
    else
      granted <= spill_ready;
  end

  assign loaded_next = loaded | in_flight;
  assign free = second_beat;

  // victim and its words
  // sweep_busy is a copy of victim_held that drives the pin alone
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      victim_held <= 1'b0;
      sweep_busy <= 1'b0;
      victim_slot <= '0;
      spill_ray <= '0;
      want <= '0;
      in_flight <= '0;
      loaded <= '0;
    end
    else begin
      in_flight <= grant;
      if (sweep_take) begin
        victim_held <= 1'b1;
        sweep_busy <= 1'b1;
        victim_slot <= hand;
        spill_ray <= hand_ray;
        want <= '1;
        loaded <= '0;
      end
      else begin
        want <= want & ~grant;
        if (free) begin
          victim_held <= 1'b0;
          sweep_busy <= 1'b0;
          loaded <= '0;
        end
        else begin
          loaded <= loaded_next;
        end
      end
    end
  end

  // a word that has waited 8 cycles takes its macro
  for (genvar k = 0; k < WORDS; k++) begin : gen_word
    always_ff @(posedge core_clk) begin
      if (!core_rst_n)
        waited[k] <= '0;
      else if (!want[k] || grant[k])
        waited[k] <= '0;
      else if (!waited[k][3])
        waited[k] <= waited[k] + 1'b1;
    end

    assign force_access[k] = waited[k][3];

    if (k < 2) begin : gen_low
      always_ff @(posedge core_clk) begin
        if (in_flight[k])
          staging[k] <= read_data[k];
        else if (first_beat)
          staging[k] <= staging[k + 2];
      end
    end
    else begin : gen_high
      always_ff @(posedge core_clk) begin
        if (in_flight[k])
          staging[k] <= read_data[k];
      end
    end
  end

  // staged line and its two beats
  // beat 1 moves words 3 and 2 down, so the beat data comes straight from the staging register
  // first_beat and second_beat are copies of the pins' registers for the bank's own use
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      spill_valid <= 1'b0;
      sent <= 1'b0;
      spill_beat <= 1'b0;
      spill_last <= 1'b0;
      first_beat <= 1'b0;
      second_beat <= 1'b0;
    end
    else begin
      if (spill_valid && granted) begin
        spill_valid <= 1'b0;
        sent <= 1'b1;
      end
      else if (victim_held && !sent && &loaded_next) begin
        spill_valid <= 1'b1;
      end

      if (free)
        sent <= 1'b0;

      spill_beat <= (spill_valid && granted) || first_beat;
      spill_last <= first_beat;
      first_beat <= spill_valid && granted;
      second_beat <= first_beat;
    end
  end

  assign spill_data = {staging[1], staging[0]};

endmodule
