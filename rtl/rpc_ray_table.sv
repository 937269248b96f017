module rpc_ray_table
  import rpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // entry read, data in the next cycle
  input  logic                   read_enable,
  input  logic [RAY_BITS-1:0]    read_ray,
  output logic [15:0]            read_entry,

  // masked entry write
  input  logic                   write_enable,
  input  logic [RAY_BITS-1:0]    write_ray,
  input  logic [15:0]            write_entry,

  // every entry written free after reset
  output logic                   ready,

  input  logic                   mbist_active,
  input  logic                   mbist_ce,
  input  logic                   mbist_we,
  input  logic [6:0]             mbist_addr,
  input  logic [63:0]            mbist_wdata,
  output logic [4*64-1:0]        mbist_rdata
);

  // ray bits 1:0 pick the macro, bits 3:2 the entry in the row, bits 10:4 the row
  logic [6:0]             clear_row;
  logic                   clearing;
  logic [3:0]             read_select;
  logic [1:0]             read_macro;
  logic [1:0]             read_lane;
  logic [3:0][63:0]       read_data;

  // write every row free after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
      clearing <= 1'b1;
      ready <= 1'b0;
    end
    else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == 7'd127) begin
        clearing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      read_select <= read_ray[3:0];
  end

  assign read_macro = read_select[1:0];
  assign read_lane = read_select[3:2];
  assign read_entry = read_data[read_macro][16*read_lane +: 16];
  assign mbist_rdata = read_data;

  for (genvar k = 0; k < 4; k++) begin : gen_macro
    logic        macro_read;
    logic [6:0]  macro_read_addr;
    logic        macro_write;
    logic [6:0]  macro_write_addr;
    logic [63:0] macro_write_data;
    logic [63:0] macro_write_mask;

    always_comb begin
      if (mbist_active) begin
        macro_read = mbist_ce && !mbist_we;
        macro_read_addr = mbist_addr;
        macro_write = mbist_ce && mbist_we;
        macro_write_addr = mbist_addr;
        macro_write_data = mbist_wdata;
        macro_write_mask = '1;
      end
      else if (clearing) begin
        macro_read = 1'b0;
        macro_read_addr = read_ray[10:4];
        macro_write = 1'b1;
        macro_write_addr = clear_row;
        macro_write_data = '0;
        macro_write_mask = '1;
      end
      else begin
        macro_read = read_enable && read_ray[1:0] == 2'(k);
        macro_read_addr = read_ray[10:4];
        macro_write = write_enable && write_ray[1:0] == 2'(k);
        macro_write_addr = write_ray[10:4];
        macro_write_data = {4{write_entry}};
        macro_write_mask = 64'hffff << (16 * write_ray[3:2]);
      end
    end

    rpc_regfile_128x64 u_macro (
      .core_clk     (clk),
      .read_enable  (macro_read),
      .read_addr    (macro_read_addr),
      .read_data    (read_data[k]),
      .write_enable (macro_write),
      .write_addr   (macro_write_addr),
      .write_data   (macro_write_data),
      .write_mask   (macro_write_mask)
    );
  end

endmodule
