module rpc_bank_refill
  import rpc_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  input  logic                            refill_valid,
  input  logic [SLOT_BITS-1:0]            refill_slot,
  input  logic [BEAT_BITS-1:0]            refill_data,
  input  logic                            refill_last,
  output logic                            refill_ready,
  output logic                            refill_done,
  output logic [SLOT_BITS-1:0]            refill_done_slot,

  input  logic                            mbist_active,

  // word writes, in macro cycles that the ports leave free
  output logic [WORDS-1:0]                want,
  output logic [WORDS-1:0]                force_access,
  input  logic [WORDS-1:0]                grant,
  output logic [SLOT_BITS-1:0]            line_slot,
  output logic [WORDS-1:0][WORD_BITS-1:0] write_data,

  // busy clears as the last word goes in
  output logic                            clear
);

  logic                   beat_valid;
  logic                   beat_last;
  logic [SLOT_BITS-1:0]   beat_slot;
  logic [BEAT_BITS-1:0]   beat_data;

  logic                   line_active;
  logic                   line_active_next;
  logic                   first_beat;
  logic                   second_beat;
  logic [WORDS-1:0]       written;
  logic [BEAT_BITS-1:0]   low_words;
  logic [WORDS-1:0][3:0]  waited;

  // input register
  // the beat register loads only on this bank's valid, so beat 1 stays in it until refill_done
  // and serves as the buffer of words 2 and 3
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= refill_valid;
  end

  always_ff @(posedge core_clk) begin
    if (refill_valid) begin
      beat_last <= refill_last;
      beat_slot <= refill_slot;
      beat_data <= refill_data;
    end
  end

  assign first_beat = beat_valid && !beat_last;
  assign second_beat = beat_valid && beat_last;

  // line
  assign clear = line_active && &(written | grant);
  assign line_active_next = first_beat || (line_active && !clear);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      line_active <= 1'b0;
      line_slot <= '0;
      want <= '0;
      written <= '0;
    end
    else begin
      line_active <= line_active_next;
      if (first_beat)
        line_slot <= beat_slot;

      want[1:0] <= first_beat ? 2'b11 : want[1:0] & ~grant[1:0];
      want[3:2] <= second_beat ? 2'b11 : want[3:2] & ~grant[3:2];

      if (first_beat || clear)
        written <= '0;
      else
        written <= written | grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (first_beat)
      low_words <= beat_data;
  end

  assign write_data = {beat_data, low_words};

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
  end

  // status to the spill engine
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      refill_ready <= 1'b0;
      refill_done <= 1'b0;
      refill_done_slot <= '0;
    end
    else begin
      refill_ready <= !line_active_next && !mbist_active;
      refill_done <= clear;
      if (clear)
        refill_done_slot <= line_slot;
    end
  end

endmodule
