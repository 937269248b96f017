`timescale 1ps/1ps

module tb_mbist_chip;

  localparam int TCK_HALF = 10000;
  localparam logic [31:0] IDCODE = 32'h1525_0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam int PROCEDURE_LIMIT = 50000;
  localparam int READY_LIMIT = 1000;
  localparam int POLL_LIMIT = 200;

  // clocks and resets
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic quiesce_req = 1'b0;
  wire  quiesce_ack;

  // request ports idle
  logic         trv_req_valid = 1'b0;
  wire          trv_req_ready;
  logic [2:0]   trv_req_op = '0;
  logic [9:0]   trv_req_handle = '0;
  logic [1:0]   trv_req_word = '0;
  logic [127:0] trv_req_data = '0;
  wire          trv_rsp_valid;
  logic         trv_rsp_ready = 1'b1;
  wire [2:0]    trv_rsp_op;
  wire [1:0]    trv_rsp_status;
  wire [9:0]    trv_rsp_handle;
  wire [127:0]  trv_rsp_data;
  logic         shd_req_valid = 1'b0;
  wire          shd_req_ready;
  logic [2:0]   shd_req_op = '0;
  logic [9:0]   shd_req_handle = '0;
  logic [1:0]   shd_req_word = '0;
  logic [127:0] shd_req_data = '0;
  wire          shd_rsp_valid;
  logic         shd_rsp_ready = 1'b1;
  wire [2:0]    shd_rsp_op;
  wire [1:0]    shd_rsp_status;
  wire [9:0]    shd_rsp_handle;
  wire [127:0]  shd_rsp_data;

  // L2 silent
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
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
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
  logic [5:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;

  // TAP
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;
  wire  tdo_en;
  logic trst_n = 1'b0;

  // scan off
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [rpc_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  wire  [rpc_pkg::SCAN_CHAINS-1:0] scan_out;

  genista_rpc dut (.*);

  int errors = 0;
  int core_cycles = 0;

  always begin
    #455 core_clk = 1'b1;
    #454 core_clk = 1'b0;
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // one tck cycle, tdo read before the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic idle(input int steps);
    logic unused;
    repeat (steps)
      tap_step(1'b0, 1'b0, unused);
  endtask

  // from run-test/idle through one IR or DR scan back to run-test/idle
  task automatic scan(input logic ir, input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (ir)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [31:0] captured;
    scan(1'b1, {28'h0, code}, 4, captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("error: instruction register captured %b, expected 0001", captured[3:0]);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [21:0] expected_fail;
    int          first_cycle;
    int          polls;
    int          procedure_cycles;

    if (!$value$plusargs("expect_fail=%h", expected_fail))
      expected_fail = '0;

    // both resets together, tms high, then release
    repeat (3)
      tap_step(1'b1, 1'b0, value[0]);
    repeat (16)
      @(posedge core_clk);
    core_rst_n = 1'b1;
    trst_n = 1'b1;
    tap_step(1'b1, 1'b0, value[0]);
    idle(1);

    // the ports open once the ray table is written free
    for (int wait_cycles = 0; !(trv_req_ready === 1'b1 && shd_req_ready === 1'b1); wait_cycles++) begin
      if (wait_cycles == READY_LIMIT) begin
        $display("error: ports not ready %0d cycles after reset", READY_LIMIT);
        errors++;
        break;
      end
      @(posedge core_clk);
    end

    scan(1'b0, 32'h0, 32, value);
    if (value !== IDCODE) begin
      $display("error: identification register read %h, expected %h", value, IDCODE);
      errors++;
    end

    // start, then poll the status until done
    first_cycle = core_cycles;
    load_ir(IR_MBIST_START);
    scan(1'b0, 32'h1, 1, value);
    load_ir(IR_MBIST_STATUS);
    idle(119);
    polls = 0;
    scan(1'b0, 32'h0, 24, status);
    while (status[0] !== 1'b1 && polls < POLL_LIMIT) begin
      idle(20);
      scan(1'b0, 32'h0, 24, status);
      polls++;
    end
    procedure_cycles = core_cycles - first_cycle;

    if (status[0] !== 1'b1) begin
      $display("error: MBIST not done after %0d status reads, status %h", polls + 1, status[23:0]);
      errors++;
    end
    if (status[1] !== 1'b0) begin
      $display("error: busy with done, status %h", status[23:0]);
      errors++;
    end
    if (status[23:2] !== expected_fail) begin
      $display("error: fail flags %h, expected %h", status[23:2], expected_fail);
      errors++;
    end
    if (procedure_cycles > PROCEDURE_LIMIT) begin
      $display("error: the procedure took %0d core cycles", procedure_cycles);
      errors++;
    end

    $display("MBIST %s %0d core cycles from start to done (limit %0d), %0d status reads, fail flags %h (expected %h)",
             errors == 0 ? "PASS" : "FAIL", procedure_cycles, PROCEDURE_LIMIT, polls + 1, status[23:2], expected_fail);
    if (errors != 0)
      $error("MBIST check failed");
    $finish;
  end

  initial begin
    #1ms;
    $display("MBIST FAIL watchdog");
    $error("MBIST check did not finish");
    $finish;
  end

endmodule
