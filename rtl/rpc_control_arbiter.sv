module rpc_control_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [WIDTH-1:0]  request,
  input  logic              advance,
  output logic [WIDTH-1:0]  grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] pool;

  // lowest request at or above the pointer, else the lowest request
  assign masked = request & priority_mask;
  assign pool = |masked ? masked : request;
  assign grant = pool & (~pool + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_mask <= '1;
    else if (advance && |request)
      priority_mask <= ~((grant << 1) - 1'b1);
  end

endmodule
