module rpc_march_engine #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 128,
  parameter int LANES = 4,
  parameter int DEPTH = 256
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         start,
  output logic                         busy,
  output logic                         done,
  output logic [LANES-1:0]             fail,
  output logic                         mem_ce,
  output logic                         mem_we,
  output logic [ADDR_BITS-1:0]         mem_addr,
  output logic [DATA_BITS-1:0]         mem_wdata,
  input  logic [LANES*DATA_BITS-1:0]   mem_rdata
);

  localparam logic [ADDR_BITS-1:0] LAST = ADDR_BITS'(DEPTH - 1);

  // march elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic                 running;
  logic [2:0]           element;
  logic                 second;
  logic [ADDR_BITS-1:0] address;

  logic two_operations;
  logic descending;
  logic write_operation;
  logic background;
  logic element_end;

  logic                 check;
  logic                 expected;
  logic                 finishing;
  logic [LANES-1:0]     mismatch;

  // current operation
  assign two_operations = element != UP_W0 && element != UP_R0;
  assign descending = element == DOWN_R0_W1 || element == DOWN_R1_W0;
  assign write_operation = element == UP_W0 || second;
  assign element_end = descending ? address == '0 : address == LAST;

  // r0 and w1 in elements 1 and 3, r1 and w0 in elements 2 and 4
  always_comb begin
    case (element)
      UP_R0_W1, DOWN_R0_W1: background = second;
      UP_R1_W0, DOWN_R1_W0: background = !second;
      default: background = 1'b0;
    endcase
  end

  assign mem_ce = running;
  assign mem_we = running && write_operation;
  assign mem_addr = address;
  assign mem_wdata = {DATA_BITS{background}};

  // sequencer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      element <= UP_W0;
      second <= 1'b0;
      address <= '0;
    end
    else if (start) begin
      running <= 1'b1;
      element <= UP_W0;
      second <= 1'b0;
      address <= '0;
    end
    else if (running) begin
      if (two_operations && !second) begin
        second <= 1'b1;
      end
      else begin
        second <= 1'b0;
        if (element_end) begin
          running <= element != UP_R0;
          element <= element + 3'd1;
          address <= (element == UP_R1_W0 || element == DOWN_R0_W1) ? LAST : '0;
        end
        else if (descending) begin
          address <= address - 1'b1;
        end
        else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // compare in the cycle after each read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      check <= 1'b0;
      finishing <= 1'b0;
    end
    else begin
      check <= running && !write_operation && !start;
      finishing <= running && element == UP_R0 && element_end && !start;
    end
  end

  always_ff @(posedge core_clk) begin
    expected <= background;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [DATA_BITS-1:0] word;

    assign word = mem_rdata[lane*DATA_BITS +: DATA_BITS];
    assign mismatch[lane] = expected ? !(&word) : |word;
  end

  // results, held until the next start
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fail <= '0;
      done <= 1'b0;
    end
    else if (start) begin
      fail <= '0;
      done <= 1'b0;
    end
    else begin
      if (check)
        fail <= fail | mismatch;
      if (finishing)
        done <= 1'b1;
    end
  end

  assign busy = running || finishing;

endmodule
