module rpc_config
  import rpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // CONFIG requests from the shader port
  input  logic                    cfg_valid,
  input  logic [WORD_BITS-1:0]    cfg_data,
  output logic [1:0]              cfg_rsp_status,
  output logic [WORD_BITS-1:0]    cfg_rsp_data,

  input  logic                    spill_active,

  // fields
  output logic [39:0]             cfg_base,
  output logic [3:0]              cfg_cache,
  output logic [2:0]              cfg_prot,
  output logic [3:0]              cfg_qos,
  output logic [7:0]              cfg_low_water,
  output logic                    cfg_spill_enable,
  output logic [5:0]              cfg_max_writes,
  output logic [5:0]              cfg_max_reads
);

  localparam int LINE_BITS = 6;

  // write mask bits
  localparam int MASK_BASE = 0;
  localparam int MASK_CACHE = 1;
  localparam int MASK_PROT = 2;
  localparam int MASK_QOS = 3;
  localparam int MASK_LOW_WATER = 4;
  localparam int MASK_ENABLE = 5;
  localparam int MASK_MAX_WRITES = 6;
  localparam int MASK_MAX_READS = 7;

  logic [7:0]             mask;
  logic [39:LINE_BITS]    new_base;
  logic [3:0]             new_cache;
  logic [2:0]             new_prot;
  logic [3:0]             new_qos;
  logic [7:0]             new_low_water;
  logic                   new_enable;
  logic [5:0]             new_max_writes;
  logic [5:0]             new_max_reads;
  logic                   refuse;
  logic                   write;

  assign mask = cfg_data[CFG_MASK_LSB +: 8];
  assign new_base = cfg_data[CFG_BASE_LSB + LINE_BITS +: 40 - LINE_BITS];
  assign new_cache = cfg_data[CFG_CACHE_LSB +: 4];
  assign new_prot = cfg_data[CFG_PROT_LSB +: 3];
  assign new_qos = cfg_data[CFG_QOS_LSB +: 4];
  assign new_low_water = cfg_data[CFG_LOW_WATER_LSB +: 8];
  assign new_enable = cfg_data[CFG_ENABLE_BIT];
  assign new_max_writes = cfg_data[CFG_MAX_WRITES_LSB +: 6];
  assign new_max_reads = cfg_data[CFG_MAX_READS_LSB +: 6];

  // a spilled ray is found at base + 64 x ray, so the base and the enable hold while any ray is out
  assign refuse = (mask[MASK_LOW_WATER] && new_low_water == '0)
               || (spill_active && mask[MASK_BASE])
               || (spill_active && mask[MASK_ENABLE] && !new_enable)
               || (mask[MASK_MAX_WRITES] && (new_max_writes == '0 || new_max_writes > 6'(MAX_WRITES)))
               || (mask[MASK_MAX_READS] && (new_max_reads == '0 || new_max_reads > 6'(MAX_READS)));
  assign write = cfg_valid && !refuse;

  logic [39:LINE_BITS] base_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q <= '0;
      cfg_cache <= 4'b0011;
      cfg_prot <= 3'b000;
      cfg_qos <= 4'b0000;
      cfg_low_water <= 8'd4;
      cfg_spill_enable <= 1'b0;
      cfg_max_writes <= 6'(MAX_WRITES);
      cfg_max_reads <= 6'(MAX_READS);
      cfg_rsp_status <= STATUS_OK;
    end else begin
      if (write && mask[MASK_BASE]) begin
        base_q <= new_base;
      end
      if (write && mask[MASK_CACHE]) begin
        cfg_cache <= new_cache;
      end
      if (write && mask[MASK_PROT]) begin
        cfg_prot <= new_prot;
      end
      if (write && mask[MASK_QOS]) begin
        cfg_qos <= new_qos;
      end
      if (write && mask[MASK_LOW_WATER]) begin
        cfg_low_water <= new_low_water;
      end
      if (write && mask[MASK_ENABLE]) begin
        cfg_spill_enable <= new_enable;
      end
      if (write && mask[MASK_MAX_WRITES]) begin
        cfg_max_writes <= new_max_writes;
      end
      if (write && mask[MASK_MAX_READS]) begin
        cfg_max_reads <= new_max_reads;
      end
      cfg_rsp_status <= (cfg_valid && refuse) ? STATUS_ERROR : STATUS_OK;
    end
  end

  assign cfg_base = {base_q, LINE_BITS'(0)};

  // the answer reads the fields as they stand after the request
  always_comb begin
    cfg_rsp_data = '0;
    cfg_rsp_data[CFG_BASE_LSB +: 40] = cfg_base;
    cfg_rsp_data[CFG_CACHE_LSB +: 4] = cfg_cache;
    cfg_rsp_data[CFG_PROT_LSB +: 3] = cfg_prot;
    cfg_rsp_data[CFG_QOS_LSB +: 4] = cfg_qos;
    cfg_rsp_data[CFG_LOW_WATER_LSB +: 8] = cfg_low_water;
    cfg_rsp_data[CFG_ENABLE_BIT] = cfg_spill_enable;
    cfg_rsp_data[CFG_MAX_WRITES_LSB +: 6] = cfg_max_writes;
    cfg_rsp_data[CFG_MAX_READS_LSB +: 6] = cfg_max_reads;
  end

endmodule
