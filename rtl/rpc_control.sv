module rpc_control
  import rpc_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,

  // traversal port
  input  logic                                trv_act_valid,
  input  logic [RAY_BITS-1:0]                 trv_act_ray,
  output logic                                trv_act_ready,
  output logic                                trv_act_rsp_valid,
  output logic [1:0]                          trv_act_rsp_status,
  output logic [HANDLE_BITS-1:0]              trv_act_rsp_handle,
  output logic [RAY_BITS-1:0]                 trv_act_rsp_ray,
  input  logic                                trv_free_valid,
  input  logic [RAY_BITS-1:0]                 trv_free_ray,
  output logic                                trv_free_ready,

  // shader port
  input  logic                                shd_act_valid,
  input  logic [RAY_BITS-1:0]                 shd_act_ray,
  output logic                                shd_act_ready,
  output logic                                shd_act_rsp_valid,
  output logic [1:0]                          shd_act_rsp_status,
  output logic [HANDLE_BITS-1:0]              shd_act_rsp_handle,
  output logic [RAY_BITS-1:0]                 shd_act_rsp_ray,
  input  logic                                shd_free_valid,
  input  logic [RAY_BITS-1:0]                 shd_free_ray,
  output logic                                shd_free_ready,

  // banks that the ports send their requests to
  input  logic                                trv_last_bank_valid,
  input  logic [1:0]                          trv_last_bank,
  input  logic                                shd_last_bank_valid,
  input  logic [1:0]                          shd_last_bank,

  // allocation
  input  logic [BANKS-1:0]                    bank_alloc_valid,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]     bank_alloc_slot,
  output logic [BANKS-1:0]                    bank_alloc_claim,
  output logic [RAY_BITS-1:0]                 bank_alloc_ray,
  output logic                                bank_alloc_refill,
  output logic [BANKS-1:0]                    bank_alloc_wait,

  // pins
  output logic [BANKS-1:0]                    bank_pin_req_valid,
  output logic [1:0]                          bank_pin_req_op,
  output logic [SLOT_BITS-1:0]                bank_pin_req_slot,
  output logic [RAY_BITS-1:0]                 bank_pin_req_ray,
  input  logic [BANKS-1:0]                    bank_pin_rsp_valid,
  input  logic [BANKS-1:0][1:0]               bank_pin_rsp_code,

  // sweep
  input  logic [BANKS-1:0]                    bank_sweep_exhausted,
  input  logic [BANKS-1:0]                    bank_sweep_busy,

  // spill
  input  logic [BANKS-1:0]                    bank_spill_valid,
  input  logic [BANKS-1:0][RAY_BITS-1:0]      bank_spill_ray,
  input  logic [BANKS-1:0]                    bank_spill_beat,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]     bank_spill_data,
  input  logic [BANKS-1:0]                    bank_spill_last,
  output logic [BANKS-1:0]                    bank_spill_ready,

  // refill
  output logic [BANKS-1:0]                    bank_refill_valid,
  output logic [SLOT_BITS-1:0]                bank_refill_slot,
  output logic [BEAT_BITS-1:0]                bank_refill_data,
  output logic                                bank_refill_last,
  input  logic [BANKS-1:0]                    bank_refill_ready,
  input  logic [BANKS-1:0]                    bank_refill_done,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]     bank_refill_done_slot,

  // AXI4 master
  output logic                                axi_awvalid,
  input  logic                                axi_awready,
  output logic [5:0]                          axi_awid,
  output logic [39:0]                         axi_awaddr,
  output logic [7:0]                          axi_awlen,
  output logic [2:0]                          axi_awsize,
  output logic [1:0]                          axi_awburst,
  output logic                                axi_awlock,
  output logic [3:0]                          axi_awcache,
  output logic [2:0]                          axi_awprot,
  output logic [3:0]                          axi_awqos,
  output logic [3:0]                          axi_awregion,
  output logic                                axi_wvalid,
  input  logic                                axi_wready,
  output logic [BEAT_BITS-1:0]                axi_wdata,
  output logic [BEAT_BITS/8-1:0]              axi_wstrb,
  output logic                                axi_wlast,
  input  logic                                axi_bvalid,
  output logic                                axi_bready,
  input  logic [5:0]                          axi_bid,
  input  logic [1:0]                          axi_bresp,
  output logic                                axi_arvalid,
  input  logic                                axi_arready,
  output logic [5:0]                          axi_arid,
  output logic [39:0]                         axi_araddr,
  output logic [7:0]                          axi_arlen,
  output logic [2:0]                          axi_arsize,
  output logic [1:0]                          axi_arburst,
  output logic                                axi_arlock,
  output logic [3:0]                          axi_arcache,
  output logic [2:0]                          axi_arprot,
  output logic [3:0]                          axi_arqos,
  output logic [3:0]                          axi_arregion,
  input  logic                                axi_rvalid,
  output logic                                axi_rready,
  input  logic [5:0]                          axi_rid,
  input  logic [BEAT_BITS-1:0]                axi_rdata,
  input  logic [1:0]                          axi_rresp,
  input  logic                                axi_rlast,

  // configuration
  input  logic [39:0]                         cfg_base,
  input  logic [3:0]                          cfg_cache,
  input  logic [2:0]                          cfg_prot,
  input  logic [3:0]                          cfg_qos,
  input  logic                                cfg_spill_enable,
  input  logic [5:0]                          cfg_max_writes,
  input  logic [5:0]                          cfg_max_reads,
  output logic                                spill_active,

  input  logic                                quiesce,
  output logic                                idle,
  output logic                                table_ready,

  input  logic                                mbist_start,
  output logic                                mbist_done,
  output logic [5:0]                          mbist_fail
);

  localparam int ENTRY_BITS = $clog2(MERGE_ENTRIES);

  logic                                     take_valid;
  logic [RAY_BITS-1:0]                      take_ray;
  logic                                     take_accept;
  logic                                     result_valid;
  logic [RAY_BITS-1:0]                      result_ray;
  logic                                     result_lost;
  logic                                     result_accept;
  logic                                     done_valid;
  logic [ENTRY_BITS-1:0]                    done_entry;
  logic [RAY_BITS-1:0]                      done_ray;
  logic                                     done_accept;
  logic                                     refill_error;
  logic [ENTRY_BITS-1:0]                    refill_error_entry;
  logic                                     refill_start;
  logic [ENTRY_BITS-1:0]                    refill_start_entry;
  logic [MERGE_ENTRIES-1:0][RAY_BITS-1:0]   entry_ray;
  logic [MERGE_ENTRIES-1:0][1:0]            entry_bank;
  logic [MERGE_ENTRIES-1:0][SLOT_BITS-1:0]  entry_slot;
  logic                                     spilled_rays;
  logic                                     lines_held;
  logic                                     activation_idle;
  logic                                     engine_idle;

  // march engines: the ray table as four lanes, the line buffer as two
  logic                                     table_mbist_busy;
  logic                                     table_mbist_done;
  logic [3:0]                               table_mbist_fail;
  logic                                     table_mbist_ce;
  logic                                     table_mbist_we;
  logic [6:0]                               table_mbist_addr;
  logic [63:0]                              table_mbist_wdata;
  logic [4*64-1:0]                          table_mbist_rdata;
  logic                                     line_mbist_busy;
  logic                                     line_mbist_done;
  logic [1:0]                               line_mbist_fail;
  logic                                     line_mbist_ce;
  logic                                     line_mbist_we;
  logic [5:0]                               line_mbist_addr;
  logic [BEAT_BITS-1:0]                     line_mbist_wdata;
  logic [2*BEAT_BITS-1:0]                   line_mbist_rdata;

  rpc_activation u_activation (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .trv_act_valid        (trv_act_valid),
    .trv_act_ray          (trv_act_ray),
    .trv_act_ready        (trv_act_ready),
    .trv_act_rsp_valid    (trv_act_rsp_valid),
    .trv_act_rsp_status   (trv_act_rsp_status),
    .trv_act_rsp_handle   (trv_act_rsp_handle),
    .trv_act_rsp_ray      (trv_act_rsp_ray),
    .trv_free_valid       (trv_free_valid),
    .trv_free_ray         (trv_free_ray),
    .trv_free_ready       (trv_free_ready),
    .shd_act_valid        (shd_act_valid),
    .shd_act_ray          (shd_act_ray),
    .shd_act_ready        (shd_act_ready),
    .shd_act_rsp_valid    (shd_act_rsp_valid),
    .shd_act_rsp_status   (shd_act_rsp_status),
    .shd_act_rsp_handle   (shd_act_rsp_handle),
    .shd_act_rsp_ray      (shd_act_rsp_ray),
    .shd_free_valid       (shd_free_valid),
    .shd_free_ray         (shd_free_ray),
    .shd_free_ready       (shd_free_ready),
    .trv_last_bank_valid  (trv_last_bank_valid),
    .trv_last_bank        (trv_last_bank),
    .shd_last_bank_valid  (shd_last_bank_valid),
    .shd_last_bank        (shd_last_bank),
    .bank_alloc_valid     (bank_alloc_valid),
    .bank_alloc_slot      (bank_alloc_slot),
    .bank_alloc_claim     (bank_alloc_claim),
    .bank_alloc_ray       (bank_alloc_ray),
    .bank_alloc_refill    (bank_alloc_refill),
    .bank_alloc_wait      (bank_alloc_wait),
    .bank_sweep_exhausted (bank_sweep_exhausted),
    .bank_pin_req_valid   (bank_pin_req_valid),
    .bank_pin_req_op      (bank_pin_req_op),
    .bank_pin_req_slot    (bank_pin_req_slot),
    .bank_pin_req_ray     (bank_pin_req_ray),
    .bank_pin_rsp_valid   (bank_pin_rsp_valid),
    .bank_pin_rsp_code    (bank_pin_rsp_code),
    .cfg_spill_enable     (cfg_spill_enable),
    .quiesce              (quiesce),
    .take_valid           (take_valid),
    .take_ray             (take_ray),
    .take_accept          (take_accept),
    .result_valid         (result_valid),
    .result_ray           (result_ray),
    .result_lost          (result_lost),
    .result_accept        (result_accept),
    .done_valid           (done_valid),
    .done_entry           (done_entry),
    .done_ray             (done_ray),
    .done_accept          (done_accept),
    .refill_error         (refill_error),
    .refill_error_entry   (refill_error_entry),
    .refill_start         (refill_start),
    .refill_start_entry   (refill_start_entry),
    .entry_ray            (entry_ray),
    .entry_bank           (entry_bank),
    .entry_slot           (entry_slot),
    .spilled_rays         (spilled_rays),
    .idle                 (activation_idle),
    .table_ready          (table_ready),
    .mbist_active         (table_mbist_busy),
    .mbist_ce             (table_mbist_ce),
    .mbist_we             (table_mbist_we),
    .mbist_addr           (table_mbist_addr),
    .mbist_wdata          (table_mbist_wdata),
    .mbist_rdata          (table_mbist_rdata)
  );

  rpc_spill_engine u_engine (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .bank_spill_valid   (bank_spill_valid),
    .bank_spill_ray     (bank_spill_ray),
    .bank_spill_beat    (bank_spill_beat),
    .bank_spill_data    (bank_spill_data),
    .bank_spill_last    (bank_spill_last),
    .bank_spill_ready   (bank_spill_ready),
    .bank_refill_valid  (bank_refill_valid),
    .bank_refill_slot   (bank_refill_slot),
    .bank_refill_data   (bank_refill_data),
    .bank_refill_last   (bank_refill_last),
    .bank_refill_ready  (bank_refill_ready),
    .bank_refill_done   (bank_refill_done),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awlock         (axi_awlock),
    .axi_awcache        (axi_awcache),
    .axi_awprot         (axi_awprot),
    .axi_awqos          (axi_awqos),
    .axi_awregion       (axi_awregion),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arlock         (axi_arlock),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_arqos          (axi_arqos),
    .axi_arregion       (axi_arregion),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .cfg_base           (cfg_base),
    .cfg_cache          (cfg_cache),
    .cfg_prot           (cfg_prot),
    .cfg_qos            (cfg_qos),
    .cfg_max_writes     (cfg_max_writes),
    .cfg_max_reads      (cfg_max_reads),
    .take_valid         (take_valid),
    .take_ray           (take_ray),
    .take_accept        (take_accept),
    .result_valid       (result_valid),
    .result_ray         (result_ray),
    .result_lost        (result_lost),
    .result_accept      (result_accept),
    .done_valid         (done_valid),
    .done_entry         (done_entry),
    .done_ray           (done_ray),
    .done_accept        (done_accept),
    .refill_error       (refill_error),
    .refill_error_entry (refill_error_entry),
    .refill_start       (refill_start),
    .refill_start_entry (refill_start_entry),
    .entry_ray          (entry_ray),
    .entry_bank         (entry_bank),
    .entry_slot         (entry_slot),
    .lines_held         (lines_held),
    .idle               (engine_idle),
    .mbist_active       (line_mbist_busy),
    .mbist_ce           (line_mbist_ce),
    .mbist_we           (line_mbist_we),
    .mbist_addr         (line_mbist_addr),
    .mbist_wdata        (line_mbist_wdata),
    .mbist_rdata        (line_mbist_rdata)
  );

  rpc_march_engine #(
    .ADDR_BITS (7),
    .DATA_BITS (64),
    .LANES     (4),
    .DEPTH     (128)
  ) u_table_mbist (
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .start      (mbist_start),
    .busy       (table_mbist_busy),
    .done       (table_mbist_done),
    .fail       (table_mbist_fail),
    .mem_ce     (table_mbist_ce),
    .mem_we     (table_mbist_we),
    .mem_addr   (table_mbist_addr),
    .mem_wdata  (table_mbist_wdata),
    .mem_rdata  (table_mbist_rdata)
  );

  rpc_march_engine #(
    .ADDR_BITS (6),
    .DATA_BITS (BEAT_BITS),
    .LANES     (2),
    .DEPTH     (64)
  ) u_line_mbist (
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .start      (mbist_start),
    .busy       (line_mbist_busy),
    .done       (line_mbist_done),
    .fail       (line_mbist_fail),
    .mem_ce     (line_mbist_ce),
    .mem_we     (line_mbist_we),
    .mem_addr   (line_mbist_addr),
    .mem_wdata  (line_mbist_wdata),
    .mem_rdata  (line_mbist_rdata)
  );

  assign mbist_done = table_mbist_done && line_mbist_done;
  assign mbist_fail = {line_mbist_fail, table_mbist_fail};

  // status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      spill_active <= 1'b0;
      idle <= 1'b0;
    end
    else begin
      spill_active <= spilled_rays || lines_held;
      idle <= activation_idle && engine_idle;
    end
  end

endmodule
