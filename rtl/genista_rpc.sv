module genista_rpc
  import rpc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    quiesce_req,
  output logic                    quiesce_ack,

  // traversal port
  input  logic                    trv_req_valid,
  output logic                    trv_req_ready,
  input  logic [2:0]              trv_req_op,
  input  logic [HANDLE_BITS-1:0]  trv_req_handle,
  input  logic [1:0]              trv_req_word,
  input  logic [WORD_BITS-1:0]    trv_req_data,
  output logic                    trv_rsp_valid,
  input  logic                    trv_rsp_ready,
  output logic [2:0]              trv_rsp_op,
  output logic [1:0]              trv_rsp_status,
  output logic [HANDLE_BITS-1:0]  trv_rsp_handle,
  output logic [WORD_BITS-1:0]    trv_rsp_data,

  // shader port
  input  logic                    shd_req_valid,
  output logic                    shd_req_ready,
  input  logic [2:0]              shd_req_op,
  input  logic [HANDLE_BITS-1:0]  shd_req_handle,
  input  logic [1:0]              shd_req_word,
  input  logic [WORD_BITS-1:0]    shd_req_data,
  output logic                    shd_rsp_valid,
  input  logic                    shd_rsp_ready,
  output logic [2:0]              shd_rsp_op,
  output logic [1:0]              shd_rsp_status,
  output logic [HANDLE_BITS-1:0]  shd_rsp_handle,
  output logic [WORD_BITS-1:0]    shd_rsp_data,

  // AXI4 master to L2
  output logic                    axi_awvalid,
  input  logic                    axi_awready,
  output logic [5:0]              axi_awid,
  output logic [39:0]             axi_awaddr,
  output logic [7:0]              axi_awlen,
  output logic [2:0]              axi_awsize,
  output logic [1:0]              axi_awburst,
  output logic                    axi_awlock,
  output logic [3:0]              axi_awcache,
  output logic [2:0]              axi_awprot,
  output logic [3:0]              axi_awqos,
  output logic [3:0]              axi_awregion,
  output logic                    axi_wvalid,
  input  logic                    axi_wready,
  output logic [BEAT_BITS-1:0]    axi_wdata,
  output logic [BEAT_BITS/8-1:0]  axi_wstrb,
  output logic                    axi_wlast,
  input  logic                    axi_bvalid,
  output logic                    axi_bready,
  input  logic [5:0]              axi_bid,
  input  logic [1:0]              axi_bresp,
  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  output logic [5:0]              axi_arid,
  output logic [39:0]             axi_araddr,
  output logic [7:0]              axi_arlen,
  output logic [2:0]              axi_arsize,
  output logic [1:0]              axi_arburst,
  output logic                    axi_arlock,
  output logic [3:0]              axi_arcache,
  output logic [2:0]              axi_arprot,
  output logic [3:0]              axi_arqos,
  output logic [3:0]              axi_arregion,
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  input  logic [5:0]              axi_rid,
  input  logic [BEAT_BITS-1:0]    axi_rdata,
  input  logic [1:0]              axi_rresp,
  input  logic                    axi_rlast,

  // TAP
  input  logic                    tck,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,
  output logic                    tdo_en,
  input  logic                    trst_n,

  // scan
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // reset and quiesce
  logic rst_n;
  logic quiesce;
  logic [3:0] quiesce_age;

  rpc_reset_sync u_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (rst_n)
  );

  rpc_sync u_quiesce_sync (
    .clk (core_clk),
    .d   (quiesce_req),
    .q   (quiesce)
  );

  // traversal port to the banks
  logic [BANKS-1:0]                   trv_bank_req_valid;
  logic [2:0]                         trv_bank_req_op;
  logic [SLOT_BITS-1:0]               trv_bank_req_slot;
  logic [1:0]                         trv_bank_req_word;
  logic [WORD_BITS-1:0]               trv_bank_req_data;
  logic [BANKS-1:0]                   trv_bank_req_credit;
  logic [BANKS-1:0]                   trv_bank_rsp_valid;
  logic [BANKS-1:0][1:0]              trv_bank_rsp_status;
  logic [BANKS-1:0][WORD_BITS-1:0]    trv_bank_rsp_data;
  logic [BANKS-1:0]                   trv_bank_rsp_freed;
  logic [BANKS-1:0][SLOT_BITS-1:0]    trv_bank_rsp_slot;
  logic [BANKS-1:0][RAY_BITS-1:0]     trv_bank_rsp_ray;

  // shader port to the banks
  logic [BANKS-1:0]                   shd_bank_req_valid;
  logic [2:0]                         shd_bank_req_op;
  logic [SLOT_BITS-1:0]               shd_bank_req_slot;
  logic [1:0]                         shd_bank_req_word;
  logic [WORD_BITS-1:0]               shd_bank_req_data;
  logic [BANKS-1:0]                   shd_bank_req_credit;
  logic [BANKS-1:0]                   shd_bank_rsp_valid;
  logic [BANKS-1:0][1:0]              shd_bank_rsp_status;
  logic [BANKS-1:0][WORD_BITS-1:0]    shd_bank_rsp_data;
  logic [BANKS-1:0]                   shd_bank_rsp_freed;
  logic [BANKS-1:0][SLOT_BITS-1:0]    shd_bank_rsp_slot;
  logic [BANKS-1:0][RAY_BITS-1:0]     shd_bank_rsp_ray;

  // ports to the control unit
  logic                               trv_act_valid;
  logic [RAY_BITS-1:0]                trv_act_ray;
  logic                               trv_act_ready;
  logic                               trv_act_rsp_valid;
  logic [1:0]                         trv_act_rsp_status;
  logic [HANDLE_BITS-1:0]             trv_act_rsp_handle;
  logic [RAY_BITS-1:0]                trv_act_rsp_ray;
  logic                               trv_free_valid;
  logic [RAY_BITS-1:0]                trv_free_ray;
  logic                               trv_free_ready;
  logic                               shd_act_valid;
  logic [RAY_BITS-1:0]                shd_act_ray;
  logic                               shd_act_ready;
  logic                               shd_act_rsp_valid;
  logic [1:0]                         shd_act_rsp_status;
  logic [HANDLE_BITS-1:0]             shd_act_rsp_handle;
  logic [RAY_BITS-1:0]                shd_act_rsp_ray;
  logic                               shd_free_valid;
  logic [RAY_BITS-1:0]                shd_free_ray;
  logic                               shd_free_ready;
  logic                               trv_last_bank_valid;
  logic [1:0]                         trv_last_bank;
  logic                               shd_last_bank_valid;
  logic [1:0]                         shd_last_bank;

  // control unit to the banks
  logic [BANKS-1:0]                   bank_alloc_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]    bank_alloc_slot;
  logic [BANKS-1:0]                   bank_alloc_claim;
  logic [RAY_BITS-1:0]                bank_alloc_ray;
  logic                               bank_alloc_refill;
  logic [BANKS-1:0]                   bank_alloc_wait;
  logic [BANKS-1:0]                   bank_pin_req_valid;
  logic [1:0]                         bank_pin_req_op;
  logic [SLOT_BITS-1:0]               bank_pin_req_slot;
  logic [RAY_BITS-1:0]                bank_pin_req_ray;
  logic [BANKS-1:0]                   bank_pin_rsp_valid;
  logic [BANKS-1:0][1:0]              bank_pin_rsp_code;
  logic [BANKS-1:0]                   bank_sweep_exhausted;
  logic [BANKS-1:0]                   bank_sweep_busy;
  logic [BANKS-1:0]                   bank_spill_valid;
  logic [BANKS-1:0][RAY_BITS-1:0]     bank_spill_ray;
  logic [BANKS-1:0]                   bank_spill_ready;
  logic [BANKS-1:0]                   bank_spill_beat;
  logic [BANKS-1:0][BEAT_BITS-1:0]    bank_spill_data;
  logic [BANKS-1:0]                   bank_spill_last;
  logic [BANKS-1:0]                   bank_refill_valid;
  logic [SLOT_BITS-1:0]               bank_refill_slot;
  logic [BEAT_BITS-1:0]               bank_refill_data;
  logic                               bank_refill_last;
  logic [BANKS-1:0]                   bank_refill_ready;
  logic [BANKS-1:0]                   bank_refill_done;
  logic [BANKS-1:0][SLOT_BITS-1:0]    bank_refill_done_slot;

  // configuration
  logic                               cfg_valid;
  logic [WORD_BITS-1:0]               cfg_data;
  logic [1:0]                         cfg_rsp_status;
  logic [WORD_BITS-1:0]               cfg_rsp_data;
  logic [39:0]                        cfg_base;
  logic [3:0]                         cfg_cache;
  logic [2:0]                         cfg_prot;
  logic [3:0]                         cfg_qos;
  logic [7:0]                         cfg_low_water;
  logic                               cfg_spill_enable;
  logic [5:0]                         cfg_max_writes;
  logic [5:0]                         cfg_max_reads;
  logic                               spill_active;

  // status
  logic                               trv_idle;
  logic                               shd_idle;
  logic                               control_idle;
  logic                               table_ready;
  logic                               accept_enable;

  // test
  logic                               mbist_req;
  logic                               mbist_ack;
  logic                               mbist_active;
  logic                               mbist_status_done;
  logic [21:0]                        mbist_status_fail;
  logic                               bank_mbist_start;
  logic [BANKS-1:0]                   bank_mbist_done;
  logic [BANKS-1:0][WORDS-1:0]        bank_mbist_fail;
  logic                               mbist_seen;
  logic                               control_mbist_done;
  logic [5:0]                         control_mbist_fail;

  // port front ends
  rpc_port #(.SHADER(1'b0)) u_trv_port (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .accept_enable   (accept_enable),
    .idle            (trv_idle),
    .req_valid       (trv_req_valid),
    .req_ready       (trv_req_ready),
    .req_op          (trv_req_op),
    .req_handle      (trv_req_handle),
    .req_word        (trv_req_word),
    .req_data        (trv_req_data),
    .rsp_valid       (trv_rsp_valid),
    .rsp_ready       (trv_rsp_ready),
    .rsp_op          (trv_rsp_op),
    .rsp_status      (trv_rsp_status),
    .rsp_handle      (trv_rsp_handle),
    .rsp_data        (trv_rsp_data),
    .bank_req_valid  (trv_bank_req_valid),
    .bank_req_op     (trv_bank_req_op),
    .bank_req_slot   (trv_bank_req_slot),
    .bank_req_word   (trv_bank_req_word),
    .bank_req_data   (trv_bank_req_data),
    .bank_req_credit (trv_bank_req_credit),
    .bank_rsp_valid  (trv_bank_rsp_valid),
    .bank_rsp_status (trv_bank_rsp_status),
    .bank_rsp_data   (trv_bank_rsp_data),
    .bank_rsp_freed  (trv_bank_rsp_freed),
    .bank_rsp_slot   (trv_bank_rsp_slot),
    .bank_rsp_ray    (trv_bank_rsp_ray),
    .act_valid       (trv_act_valid),
    .act_ray         (trv_act_ray),
    .act_ready       (trv_act_ready),
    .act_rsp_valid   (trv_act_rsp_valid),
    .act_rsp_status  (trv_act_rsp_status),
    .act_rsp_handle  (trv_act_rsp_handle),
    .act_rsp_ray     (trv_act_rsp_ray),
    .free_valid      (trv_free_valid),
    .free_ray        (trv_free_ray),
    .free_ready      (trv_free_ready),
    .last_bank_valid (trv_last_bank_valid),
    .last_bank       (trv_last_bank),
    .cfg_valid       (),
    .cfg_data        (),
    .cfg_rsp_status  (STATUS_OK),
    .cfg_rsp_data    ('0)
  );

  rpc_port #(.SHADER(1'b1)) u_shd_port (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .accept_enable   (accept_enable),
    .idle            (shd_idle),
    .req_valid       (shd_req_valid),
    .req_ready       (shd_req_ready),
    .req_op          (shd_req_op),
    .req_handle      (shd_req_handle),
    .req_word        (shd_req_word),
    .req_data        (shd_req_data),
    .rsp_valid       (shd_rsp_valid),
    .rsp_ready       (shd_rsp_ready),
    .rsp_op          (shd_rsp_op),
    .rsp_status      (shd_rsp_status),
    .rsp_handle      (shd_rsp_handle),
    .rsp_data        (shd_rsp_data),
    .bank_req_valid  (shd_bank_req_valid),
    .bank_req_op     (shd_bank_req_op),
    .bank_req_slot   (shd_bank_req_slot),
    .bank_req_word   (shd_bank_req_word),
    .bank_req_data   (shd_bank_req_data),
    .bank_req_credit (shd_bank_req_credit),
    .bank_rsp_valid  (shd_bank_rsp_valid),
    .bank_rsp_status (shd_bank_rsp_status),
    .bank_rsp_data   (shd_bank_rsp_data),
    .bank_rsp_freed  (shd_bank_rsp_freed),
    .bank_rsp_slot   (shd_bank_rsp_slot),
    .bank_rsp_ray    (shd_bank_rsp_ray),
    .act_valid       (shd_act_valid),
    .act_ray         (shd_act_ray),
    .act_ready       (shd_act_ready),
    .act_rsp_valid   (shd_act_rsp_valid),
    .act_rsp_status  (shd_act_rsp_status),
    .act_rsp_handle  (shd_act_rsp_handle),
    .act_rsp_ray     (shd_act_rsp_ray),
    .free_valid      (shd_free_valid),
    .free_ray        (shd_free_ray),
    .free_ready      (shd_free_ready),
    .last_bank_valid (shd_last_bank_valid),
    .last_bank       (shd_last_bank),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_rsp_status  (cfg_rsp_status),
    .cfg_rsp_data    (cfg_rsp_data)
  );

  // configuration decoder
  rpc_config u_config (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .cfg_rsp_status   (cfg_rsp_status),
    .cfg_rsp_data     (cfg_rsp_data),
    .spill_active     (spill_active),
    .cfg_base         (cfg_base),
    .cfg_cache        (cfg_cache),
    .cfg_prot         (cfg_prot),
    .cfg_qos          (cfg_qos),
    .cfg_low_water    (cfg_low_water),
    .cfg_spill_enable (cfg_spill_enable),
    .cfg_max_writes   (cfg_max_writes),
    .cfg_max_reads    (cfg_max_reads)
  );

  // banks
  rpc_bank u_bank0 (
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .trv_req_valid    (trv_bank_req_valid[0]),
    .trv_req_op       (trv_bank_req_op),
    .trv_req_slot     (trv_bank_req_slot),
    .trv_req_word     (trv_bank_req_word),
    .trv_req_data     (trv_bank_req_data),
    .trv_req_credit   (trv_bank_req_credit[0]),
    .trv_rsp_valid    (trv_bank_rsp_valid[0]),
    .trv_rsp_status   (trv_bank_rsp_status[0]),
    .trv_rsp_data     (trv_bank_rsp_data[0]),
    .trv_rsp_freed    (trv_bank_rsp_freed[0]),
    .trv_rsp_slot     (trv_bank_rsp_slot[0]),
    .trv_rsp_ray      (trv_bank_rsp_ray[0]),
    .shd_req_valid    (shd_bank_req_valid[0]),
    .shd_req_op       (shd_bank_req_op),
    .shd_req_slot     (shd_bank_req_slot),
    .shd_req_word     (shd_bank_req_word),
    .shd_req_data     (shd_bank_req_data),
    .shd_req_credit   (shd_bank_req_credit[0]),
    .shd_rsp_valid    (shd_bank_rsp_valid[0]),
    .shd_rsp_status   (shd_bank_rsp_status[0]),
    .shd_rsp_data     (shd_bank_rsp_data[0]),
    .shd_rsp_freed    (shd_bank_rsp_freed[0]),
    .shd_rsp_slot     (shd_bank_rsp_slot[0]),
    .shd_rsp_ray      (shd_bank_rsp_ray[0]),
    .alloc_valid      (bank_alloc_valid[0]),
    .alloc_slot       (bank_alloc_slot[0]),
    .alloc_claim      (bank_alloc_claim[0]),
    .alloc_ray        (bank_alloc_ray),
    .alloc_refill     (bank_alloc_refill),
    .alloc_wait       (bank_alloc_wait[0]),
    .pin_req_valid    (bank_pin_req_valid[0]),
    .pin_req_op       (bank_pin_req_op),
    .pin_req_slot     (bank_pin_req_slot),
    .pin_req_ray      (bank_pin_req_ray),
    .pin_rsp_valid    (bank_pin_rsp_valid[0]),
    .pin_rsp_code     (bank_pin_rsp_code[0]),
    .spill_valid      (bank_spill_valid[0]),
    .spill_ray        (bank_spill_ray[0]),
    .spill_ready      (bank_spill_ready[0]),
    .spill_beat       (bank_spill_beat[0]),
    .spill_data       (bank_spill_data[0]),
    .spill_last       (bank_spill_last[0]),
    .refill_valid     (bank_refill_valid[0]),
    .refill_slot      (bank_refill_slot),
    .refill_data      (bank_refill_data),
    .refill_last      (bank_refill_last),
    .refill_ready     (bank_refill_ready[0]),
    .refill_done      (bank_refill_done[0]),
    .refill_done_slot (bank_refill_done_slot[0]),
    .cfg_low_water    (cfg_low_water),
    .cfg_spill_enable (cfg_spill_enable),
    .cfg_quiesce      (quiesce),
    .sweep_busy       (bank_sweep_busy[0]),
    .sweep_exhausted  (bank_sweep_exhausted[0]),
    .mbist_start      (bank_mbist_start),
    .mbist_done       (bank_mbist_done[0]),
    .mbist_fail       (bank_mbist_fail[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  rpc_bank u_bank1 (
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .trv_req_valid    (trv_bank_req_valid[1]),
    .trv_req_op       (trv_bank_req_op),
    .trv_req_slot     (trv_bank_req_slot),
    .trv_req_word     (trv_bank_req_word),
    .trv_req_data     (trv_bank_req_data),
    .trv_req_credit   (trv_bank_req_credit[1]),
    .trv_rsp_valid    (trv_bank_rsp_valid[1]),
    .trv_rsp_status   (trv_bank_rsp_status[1]),
    .trv_rsp_data     (trv_bank_rsp_data[1]),
    .trv_rsp_freed    (trv_bank_rsp_freed[1]),
    .trv_rsp_slot     (trv_bank_rsp_slot[1]),
    .trv_rsp_ray      (trv_bank_rsp_ray[1]),
    .shd_req_valid    (shd_bank_req_valid[1]),
    .shd_req_op       (shd_bank_req_op),
    .shd_req_slot     (shd_bank_req_slot),
    .shd_req_word     (shd_bank_req_word),
    .shd_req_data     (shd_bank_req_data),
    .shd_req_credit   (shd_bank_req_credit[1]),
    .shd_rsp_valid    (shd_bank_rsp_valid[1]),
    .shd_rsp_status   (shd_bank_rsp_status[1]),
    .shd_rsp_data     (shd_bank_rsp_data[1]),
    .shd_rsp_freed    (shd_bank_rsp_freed[1]),
    .shd_rsp_slot     (shd_bank_rsp_slot[1]),
    .shd_rsp_ray      (shd_bank_rsp_ray[1]),
    .alloc_valid      (bank_alloc_valid[1]),
    .alloc_slot       (bank_alloc_slot[1]),
    .alloc_claim      (bank_alloc_claim[1]),
    .alloc_ray        (bank_alloc_ray),
    .alloc_refill     (bank_alloc_refill),
    .alloc_wait       (bank_alloc_wait[1]),
    .pin_req_valid    (bank_pin_req_valid[1]),
    .pin_req_op       (bank_pin_req_op),
    .pin_req_slot     (bank_pin_req_slot),
    .pin_req_ray      (bank_pin_req_ray),
    .pin_rsp_valid    (bank_pin_rsp_valid[1]),
    .pin_rsp_code     (bank_pin_rsp_code[1]),
    .spill_valid      (bank_spill_valid[1]),
    .spill_ray        (bank_spill_ray[1]),
    .spill_ready      (bank_spill_ready[1]),
    .spill_beat       (bank_spill_beat[1]),
    .spill_data       (bank_spill_data[1]),
    .spill_last       (bank_spill_last[1]),
    .refill_valid     (bank_refill_valid[1]),
    .refill_slot      (bank_refill_slot),
    .refill_data      (bank_refill_data),
    .refill_last      (bank_refill_last),
    .refill_ready     (bank_refill_ready[1]),
    .refill_done      (bank_refill_done[1]),
    .refill_done_slot (bank_refill_done_slot[1]),
    .cfg_low_water    (cfg_low_water),
    .cfg_spill_enable (cfg_spill_enable),
    .cfg_quiesce      (quiesce),
    .sweep_busy       (bank_sweep_busy[1]),
    .sweep_exhausted  (bank_sweep_exhausted[1]),
    .mbist_start      (bank_mbist_start),
    .mbist_done       (bank_mbist_done[1]),
    .mbist_fail       (bank_mbist_fail[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  rpc_bank u_bank2 (
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .trv_req_valid    (trv_bank_req_valid[2]),
    .trv_req_op       (trv_bank_req_op),
    .trv_req_slot     (trv_bank_req_slot),
    .trv_req_word     (trv_bank_req_word),
    .trv_req_data     (trv_bank_req_data),
    .trv_req_credit   (trv_bank_req_credit[2]),
    .trv_rsp_valid    (trv_bank_rsp_valid[2]),
    .trv_rsp_status   (trv_bank_rsp_status[2]),
    .trv_rsp_data     (trv_bank_rsp_data[2]),
    .trv_rsp_freed    (trv_bank_rsp_freed[2]),
    .trv_rsp_slot     (trv_bank_rsp_slot[2]),
    .trv_rsp_ray      (trv_bank_rsp_ray[2]),
    .shd_req_valid    (shd_bank_req_valid[2]),
    .shd_req_op       (shd_bank_req_op),
    .shd_req_slot     (shd_bank_req_slot),
    .shd_req_word     (shd_bank_req_word),
    .shd_req_data     (shd_bank_req_data),
    .shd_req_credit   (shd_bank_req_credit[2]),
    .shd_rsp_valid    (shd_bank_rsp_valid[2]),
    .shd_rsp_status   (shd_bank_rsp_status[2]),
    .shd_rsp_data     (shd_bank_rsp_data[2]),
    .shd_rsp_freed    (shd_bank_rsp_freed[2]),
    .shd_rsp_slot     (shd_bank_rsp_slot[2]),
    .shd_rsp_ray      (shd_bank_rsp_ray[2]),
    .alloc_valid      (bank_alloc_valid[2]),
    .alloc_slot       (bank_alloc_slot[2]),
    .alloc_claim      (bank_alloc_claim[2]),
    .alloc_ray        (bank_alloc_ray),
    .alloc_refill     (bank_alloc_refill),
    .alloc_wait       (bank_alloc_wait[2]),
    .pin_req_valid    (bank_pin_req_valid[2]),
    .pin_req_op       (bank_pin_req_op),
    .pin_req_slot     (bank_pin_req_slot),
    .pin_req_ray      (bank_pin_req_ray),
    .pin_rsp_valid    (bank_pin_rsp_valid[2]),
    .pin_rsp_code     (bank_pin_rsp_code[2]),
    .spill_valid      (bank_spill_valid[2]),
    .spill_ray        (bank_spill_ray[2]),
    .spill_ready      (bank_spill_ready[2]),
    .spill_beat       (bank_spill_beat[2]),
    .spill_data       (bank_spill_data[2]),
    .spill_last       (bank_spill_last[2]),
    .refill_valid     (bank_refill_valid[2]),
    .refill_slot      (bank_refill_slot),
    .refill_data      (bank_refill_data),
    .refill_last      (bank_refill_last),
    .refill_ready     (bank_refill_ready[2]),
    .refill_done      (bank_refill_done[2]),
    .refill_done_slot (bank_refill_done_slot[2]),
    .cfg_low_water    (cfg_low_water),
    .cfg_spill_enable (cfg_spill_enable),
    .cfg_quiesce      (quiesce),
    .sweep_busy       (bank_sweep_busy[2]),
    .sweep_exhausted  (bank_sweep_exhausted[2]),
    .mbist_start      (bank_mbist_start),
    .mbist_done       (bank_mbist_done[2]),
    .mbist_fail       (bank_mbist_fail[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  rpc_bank u_bank3 (
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .trv_req_valid    (trv_bank_req_valid[3]),
    .trv_req_op       (trv_bank_req_op),
    .trv_req_slot     (trv_bank_req_slot),
    .trv_req_word     (trv_bank_req_word),
    .trv_req_data     (trv_bank_req_data),
    .trv_req_credit   (trv_bank_req_credit[3]),
    .trv_rsp_valid    (trv_bank_rsp_valid[3]),
    .trv_rsp_status   (trv_bank_rsp_status[3]),
    .trv_rsp_data     (trv_bank_rsp_data[3]),
    .trv_rsp_freed    (trv_bank_rsp_freed[3]),
    .trv_rsp_slot     (trv_bank_rsp_slot[3]),
    .trv_rsp_ray      (trv_bank_rsp_ray[3]),
    .shd_req_valid    (shd_bank_req_valid[3]),
    .shd_req_op       (shd_bank_req_op),
    .shd_req_slot     (shd_bank_req_slot),
    .shd_req_word     (shd_bank_req_word),
    .shd_req_data     (shd_bank_req_data),
    .shd_req_credit   (shd_bank_req_credit[3]),
    .shd_rsp_valid    (shd_bank_rsp_valid[3]),
    .shd_rsp_status   (shd_bank_rsp_status[3]),
    .shd_rsp_data     (shd_bank_rsp_data[3]),
    .shd_rsp_freed    (shd_bank_rsp_freed[3]),
    .shd_rsp_slot     (shd_bank_rsp_slot[3]),
    .shd_rsp_ray      (shd_bank_rsp_ray[3]),
    .alloc_valid      (bank_alloc_valid[3]),
    .alloc_slot       (bank_alloc_slot[3]),
    .alloc_claim      (bank_alloc_claim[3]),
    .alloc_ray        (bank_alloc_ray),
    .alloc_refill     (bank_alloc_refill),
    .alloc_wait       (bank_alloc_wait[3]),
    .pin_req_valid    (bank_pin_req_valid[3]),
    .pin_req_op       (bank_pin_req_op),
    .pin_req_slot     (bank_pin_req_slot),
    .pin_req_ray      (bank_pin_req_ray),
    .pin_rsp_valid    (bank_pin_rsp_valid[3]),
    .pin_rsp_code     (bank_pin_rsp_code[3]),
    .spill_valid      (bank_spill_valid[3]),
    .spill_ray        (bank_spill_ray[3]),
    .spill_ready      (bank_spill_ready[3]),
    .spill_beat       (bank_spill_beat[3]),
    .spill_data       (bank_spill_data[3]),
    .spill_last       (bank_spill_last[3]),
    .refill_valid     (bank_refill_valid[3]),
    .refill_slot      (bank_refill_slot),
    .refill_data      (bank_refill_data),
    .refill_last      (bank_refill_last),
    .refill_ready     (bank_refill_ready[3]),
    .refill_done      (bank_refill_done[3]),
    .refill_done_slot (bank_refill_done_slot[3]),
    .cfg_low_water    (cfg_low_water),
    .cfg_spill_enable (cfg_spill_enable),
    .cfg_quiesce      (quiesce),
    .sweep_busy       (bank_sweep_busy[3]),
    .sweep_exhausted  (bank_sweep_exhausted[3]),
    .mbist_start      (bank_mbist_start),
    .mbist_done       (bank_mbist_done[3]),
    .mbist_fail       (bank_mbist_fail[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // activation unit and spill engine
  rpc_control u_control (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .trv_act_valid         (trv_act_valid),
    .trv_act_ray           (trv_act_ray),
    .trv_act_ready         (trv_act_ready),
    .trv_act_rsp_valid     (trv_act_rsp_valid),
    .trv_act_rsp_status    (trv_act_rsp_status),
    .trv_act_rsp_handle    (trv_act_rsp_handle),
    .trv_act_rsp_ray       (trv_act_rsp_ray),
    .trv_free_valid        (trv_free_valid),
    .trv_free_ray          (trv_free_ray),
    .trv_free_ready        (trv_free_ready),
    .shd_act_valid         (shd_act_valid),
    .shd_act_ray           (shd_act_ray),
    .shd_act_ready         (shd_act_ready),
    .shd_act_rsp_valid     (shd_act_rsp_valid),
    .shd_act_rsp_status    (shd_act_rsp_status),
    .shd_act_rsp_handle    (shd_act_rsp_handle),
    .shd_act_rsp_ray       (shd_act_rsp_ray),
    .shd_free_valid        (shd_free_valid),
    .shd_free_ray          (shd_free_ray),
    .shd_free_ready        (shd_free_ready),
    .trv_last_bank_valid   (trv_last_bank_valid),
    .trv_last_bank         (trv_last_bank),
    .shd_last_bank_valid   (shd_last_bank_valid),
    .shd_last_bank         (shd_last_bank),
    .bank_alloc_valid      (bank_alloc_valid),
    .bank_alloc_slot       (bank_alloc_slot),
    .bank_alloc_claim      (bank_alloc_claim),
    .bank_alloc_ray        (bank_alloc_ray),
    .bank_alloc_refill     (bank_alloc_refill),
    .bank_alloc_wait       (bank_alloc_wait),
    .bank_pin_req_valid    (bank_pin_req_valid),
    .bank_pin_req_op       (bank_pin_req_op),
    .bank_pin_req_slot     (bank_pin_req_slot),
    .bank_pin_req_ray      (bank_pin_req_ray),
    .bank_pin_rsp_valid    (bank_pin_rsp_valid),
    .bank_pin_rsp_code     (bank_pin_rsp_code),
    .bank_sweep_exhausted  (bank_sweep_exhausted),
    .bank_sweep_busy       (bank_sweep_busy),
    .bank_spill_valid      (bank_spill_valid),
    .bank_spill_ray        (bank_spill_ray),
    .bank_spill_beat       (bank_spill_beat),
    .bank_spill_data       (bank_spill_data),
    .bank_spill_last       (bank_spill_last),
    .bank_spill_ready      (bank_spill_ready),
    .bank_refill_valid     (bank_refill_valid),
    .bank_refill_slot      (bank_refill_slot),
    .bank_refill_data      (bank_refill_data),
    .bank_refill_last      (bank_refill_last),
    .bank_refill_ready     (bank_refill_ready),
    .bank_refill_done      (bank_refill_done),
    .bank_refill_done_slot (bank_refill_done_slot),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awid              (axi_awid),
    .axi_awaddr            (axi_awaddr),
    .axi_awlen             (axi_awlen),
    .axi_awsize            (axi_awsize),
    .axi_awburst           (axi_awburst),
    .axi_awlock            (axi_awlock),
    .axi_awcache           (axi_awcache),
    .axi_awprot            (axi_awprot),
    .axi_awqos             (axi_awqos),
    .axi_awregion          (axi_awregion),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wlast             (axi_wlast),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bid               (axi_bid),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_arid              (axi_arid),
    .axi_araddr            (axi_araddr),
    .axi_arlen             (axi_arlen),
    .axi_arsize            (axi_arsize),
    .axi_arburst           (axi_arburst),
    .axi_arlock            (axi_arlock),
    .axi_arcache           (axi_arcache),
    .axi_arprot            (axi_arprot),
    .axi_arqos             (axi_arqos),
    .axi_arregion          (axi_arregion),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rid               (axi_rid),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .cfg_base              (cfg_base),
    .cfg_cache             (cfg_cache),
    .cfg_prot              (cfg_prot),
    .cfg_qos               (cfg_qos),
    .cfg_spill_enable      (cfg_spill_enable),
    .cfg_max_writes        (cfg_max_writes),
    .cfg_max_reads         (cfg_max_reads),
    .spill_active          (spill_active),
    .quiesce               (quiesce),
    .idle                  (control_idle),
    .table_ready           (table_ready),
    .mbist_start           (bank_mbist_start),
    .mbist_done            (control_mbist_done),
    .mbist_fail            (control_mbist_fail)
  );

  // test access
  rpc_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .mbist_req    (mbist_req),
    .mbist_ack    (mbist_ack),
    .mbist_active (mbist_active),
    .status_done  (mbist_status_done),
    .status_fail  (mbist_status_fail)
  );

  rpc_mbist_ctrl u_mbist (
    .core_clk           (core_clk),
    .core_rst_n         (rst_n),
    .mbist_req          (mbist_req),
    .mbist_ack          (mbist_ack),
    .mbist_active       (mbist_active),
    .status_done        (mbist_status_done),
    .status_fail        (mbist_status_fail),
    .bank_mbist_start   (bank_mbist_start),
    .bank_mbist_done    (bank_mbist_done),
    .bank_mbist_fail    (bank_mbist_fail),
    .control_mbist_done (control_mbist_done),
    .control_mbist_fail (control_mbist_fail)
  );

  // the ports stay closed from an MBIST run to the next core reset, because the run destroys every macro
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mbist_seen <= 1'b0;
    end else if (mbist_active) begin
      mbist_seen <= 1'b1;
    end
  end

  assign accept_enable = table_ready && !mbist_active && !mbist_seen && !scan_mode && !quiesce;

  // A bank registers cfg_quiesce and may still choose a victim in that cycle, which
  // its sweep_busy shows two cycles later, so the acknowledge waits four cycles.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      quiesce_age <= '0;
      quiesce_ack <= 1'b0;
    end else begin
      quiesce_age <= {quiesce_age[2:0], quiesce};
      quiesce_ack <= &quiesce_age && quiesce && trv_idle && shd_idle && control_idle && !(|bank_sweep_busy);
    end
  end

  // the stitched chains of the top drive these after layout
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
