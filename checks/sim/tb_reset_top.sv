`timescale 1ps/1ps

module tb_reset_top;

  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 2;
  localparam int RUN_CYCLES = 300;
  localparam int OUTPUTS = 11;

  // clocks and resets
  logic core_clk = 1'b0;
  logic core_rst_n;
  logic quiesce_req = 1'b0;
  wire  quiesce_ack;

  // request ports idle, with their data unknown
  logic         trv_req_valid = 1'b0;
  wire          trv_req_ready;
  logic [2:0]   trv_req_op = 'x;
  logic [9:0]   trv_req_handle = 'x;
  logic [1:0]   trv_req_word = 'x;
  logic [127:0] trv_req_data = 'x;
  wire          trv_rsp_valid;
  logic         trv_rsp_ready = 1'b1;
  wire [2:0]    trv_rsp_op;
  wire [1:0]    trv_rsp_status;
  wire [9:0]    trv_rsp_handle;
  wire [127:0]  trv_rsp_data;
  logic         shd_req_valid = 1'b0;
  wire          shd_req_ready;
  logic [2:0]   shd_req_op = 'x;
  logic [9:0]   shd_req_handle = 'x;
  logic [1:0]   shd_req_word = 'x;
  logic [127:0] shd_req_data = 'x;
  wire          shd_rsp_valid;
  logic         shd_rsp_ready = 1'b1;
  wire [2:0]    shd_rsp_op;
  wire [1:0]    shd_rsp_status;
  wire [9:0]    shd_rsp_handle;
  wire [127:0]  shd_rsp_data;

  // L2 silent, with its data unknown
  wire          axi_awvalid;
  logic         axi_awready = 1'b1;
  wire [5:0]    axi_awid;
  wire [39:0]   axi_awaddr;
  wire [7:0]    axi_awlen;
  wire [2:0]    axi_awsize;
  wire [1:0]    axi_awburst;
  wire          axi_awlock;
  wire [3:0]    axi_awcache;
  wire [2:0]    axi_awprot;
  wire [3:0]    axi_awqos;
  wire [3:0]    axi_awregion;
  wire          axi_wvalid;
  logic         axi_wready = 1'b1;
  wire [255:0]  axi_wdata;
  wire [31:0]   axi_wstrb;
  wire          axi_wlast;
  logic         axi_bvalid = 1'b0;
  wire          axi_bready;
  logic [5:0]   axi_bid = 'x;
  logic [1:0]   axi_bresp = 'x;
  wire          axi_arvalid;
  logic         axi_arready = 1'b1;
  wire [5:0]    axi_arid;
  wire [39:0]   axi_araddr;
  wire [7:0]    axi_arlen;
  wire [2:0]    axi_arsize;
  wire [1:0]    axi_arburst;
  wire          axi_arlock;
  wire [3:0]    axi_arcache;
  wire [2:0]    axi_arprot;
  wire [3:0]    axi_arqos;
  wire [3:0]    axi_arregion;
  logic         axi_rvalid = 1'b0;
  wire          axi_rready;
  logic [5:0]   axi_rid = 'x;
  logic [255:0] axi_rdata = 'x;
  logic [1:0]   axi_rresp = 'x;
  logic         axi_rlast = 'x;

  // TAP
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'bx;
  wire  tdo;
  wire  tdo_en;
  logic trst_n;

  // scan off, with the chain inputs unknown
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [rpc_pkg::SCAN_CHAINS-1:0] scan_in = 'x;
  wire  [rpc_pkg::SCAN_CHAINS-1:0] scan_out;

  genista_rpc dut (.*);

  // the control outputs, which must be known from shortly after reset on
  wire [OUTPUTS-1:0] control = {trv_req_ready, trv_rsp_valid, shd_req_ready, shd_rsp_valid,
                                axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready,
                                quiesce_ack, tdo_en};
  string names [OUTPUTS] = '{"tdo_en", "quiesce_ack", "axi_rready", "axi_arvalid", "axi_bready", "axi_wvalid",
                             "axi_awvalid", "shd_rsp_valid", "shd_req_ready", "trv_rsp_valid", "trv_req_ready"};

  int unknown [OUTPUTS];
  int first_unknown = -1;
  int ready_cycle = -1;
  int checked = 0;

  always begin
    #455 core_clk = 1'b1;
    #454 core_clk = 1'b0;
  end

  always begin
    #10000 tck = 1'b1;
    #10000 tck = 1'b0;
  end

  task automatic sample(input int cycle);
    for (int i = 0; i < OUTPUTS; i++)
      if (control[i] === 1'bx || control[i] === 1'bz) begin
        if (unknown[i] == 0)
          $display("unknown %s at cycle %0d", names[i], cycle);
        unknown[i]++;
        if (first_unknown < 0)
          first_unknown = cycle;
      end
    checked++;
  endtask

  // both resets asserted from unknown, then released together; outputs are read at the falling edge
  initial begin
    int total;
    #1;
    core_rst_n = 1'b0;
    trst_n = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == RESET_CYCLES) begin
        core_rst_n = 1'b1;
        trst_n = 1'b1;
      end
      if (cycle >= SETTLE_CYCLES)
        sample(cycle);
      if (ready_cycle < 0 && cycle > RESET_CYCLES && trv_req_ready === 1'b1 && shd_req_ready === 1'b1)
        ready_cycle = cycle - RESET_CYCLES;
    end
    total = 0;
    foreach (unknown[i])
      total += unknown[i];
    $display("RESET %s %0d control outputs read in %0d cycles from cycle %0d of reset, %0d unknown, ports ready %0d cycles after release",
             total == 0 ? "PASS" : "FAIL", OUTPUTS, checked, SETTLE_CYCLES, total, ready_cycle);
    if (total != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
