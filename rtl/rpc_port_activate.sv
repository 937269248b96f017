module rpc_port_activate
  import rpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // reservation for an ACTIVATE handed to the control unit
  output logic                    space,
  input  logic                    reserve,

  // answers of the control unit, taken without a ready
  input  logic                    rsp_valid,
  input  logic [1:0]              rsp_status,
  input  logic [HANDLE_BITS-1:0]  rsp_handle,
  input  logic [RAY_BITS-1:0]     rsp_ray,

  output logic                    head_valid,
  output logic [1:0]              head_status,
  output logic [HANDLE_BITS-1:0]  head_handle,
  output logic [RAY_BITS-1:0]     head_ray,
  input  logic                    head_take,

  output logic                    empty
);

  localparam int ENTRIES = ACTIVATE_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0][1:0]              entry_status;
  logic [ENTRIES-1:0][HANDLE_BITS-1:0]  entry_handle;
  logic [ENTRIES-1:0][RAY_BITS-1:0]     entry_ray;

  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] read_pointer;
  logic [INDEX_BITS:0] owed;
  logic [INDEX_BITS:0] owed_next;
  logic take;

  // owed counts reserved and stored answers together
  assign empty = owed == '0;
  assign head_valid = write_pointer != read_pointer;
  assign take = head_take && head_valid;

  assign head_status = entry_status[read_pointer[INDEX_BITS-1:0]];
  assign head_handle = entry_handle[read_pointer[INDEX_BITS-1:0]];
  assign head_ray = entry_ray[read_pointer[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      entry_status[write_pointer[INDEX_BITS-1:0]] <= rsp_status;
      entry_handle[write_pointer[INDEX_BITS-1:0]] <= rsp_handle;
      entry_ray[write_pointer[INDEX_BITS-1:0]] <= rsp_ray;
    end
  end

  always_comb begin
    case ({reserve, take})
      2'b10: owed_next = owed + 1'b1;
      2'b01: owed_next = owed - 1'b1;
      default: owed_next = owed;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      owed <= '0;
      space <= 1'b1;
    end else begin
      if (rsp_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      owed <= owed_next;
      space <= owed_next != (INDEX_BITS + 1)'(ENTRIES);
    end
  end

endmodule
