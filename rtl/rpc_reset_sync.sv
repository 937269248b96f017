module rpc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // the tester drives the reset straight from the pin in scan mode
  // the two terms are kept apart, so that scan_mode low holds the pin's term at a constant; a
  // glitch-free multiplexer would join them with a consensus term that lets the pin through
  (* keep *) logic pin_term;
  (* keep *) logic sync_term;

  assign pin_term = scan_mode & async_rst_n;
  assign sync_term = !scan_mode & stage[1];
  assign sync_rst_n = pin_term | sync_term;

endmodule
