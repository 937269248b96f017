`timescale 1ps/1ps

module tb_mbist;

  localparam int TCK_HALF = 10000;
  localparam logic [31:0] IDCODE = 32'h1525_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int RUN_LIMIT = 3000;
  localparam int PROCEDURE_LIMIT = 50000;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;

  logic         mbist_req;
  logic         mbist_ack;
  logic         mbist_active;
  logic         status_done;
  logic [21:0]  status_fail;
  logic         bank_mbist_start;
  logic [3:0]   bank_mbist_done;
  logic [15:0]  bank_mbist_fail;
  logic         ray_mem_ce;
  logic         ray_mem_we;
  logic [6:0]   ray_mem_addr;
  logic [63:0]  ray_mem_wdata;
  logic [255:0] ray_mem_rdata;
  logic         line_mem_ce;
  logic         line_mem_we;
  logic [5:0]   line_mem_addr;
  logic [255:0] line_mem_wdata;
  logic [511:0] line_mem_rdata;
  logic         ray_done;
  logic         line_done;
  logic         control_mbist_done;
  logic [5:0]   control_mbist_fail;

  logic [21:0] fault = '0;
  logic        stuck_value = 1'b1;
  logic [7:0]  stuck_word = 8'd0;
  int          stuck_bit = 0;

  int  errors = 0;
  int  core_cycles = 0;
  int  start_pulses = 0;
  int  active_rise = 0;
  int  active_cycles = 0;

  // 909 ps core clock
  always begin
    #455 core_clk = 1'b1;
    #454 core_clk = 1'b0;
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (bank_mbist_start && core_rst_n)
      start_pulses <= start_pulses + 1;
  end

  always @(posedge mbist_active)
    active_rise = core_cycles;

  always @(negedge mbist_active)
    if (core_rst_n)
      active_cycles = core_cycles - active_rise;

  // tdo and tdo_en move on the falling edge only
  always @(tdo or tdo_en) begin
    if (trst_n && tck !== 1'b0) begin
      $display("error: tdo or tdo_en changed with tck high at %0t", $time);
      errors++;
    end
  end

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
    .status_done  (status_done),
    .status_fail  (status_fail)
  );

  rpc_mbist_ctrl u_ctrl (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .mbist_req        (mbist_req),
    .mbist_ack        (mbist_ack),
    .mbist_active     (mbist_active),
    .status_done      (status_done),
    .status_fail      (status_fail),
    .bank_mbist_start (bank_mbist_start),
    .bank_mbist_done  (bank_mbist_done),
    .bank_mbist_fail  (bank_mbist_fail),
    .control_mbist_done (control_mbist_done),
    .control_mbist_fail (control_mbist_fail)
  );

  // stand-in for the control unit's own engines
  rpc_march_engine #(
    .ADDR_BITS (7),
    .DATA_BITS (64),
    .LANES     (4),
    .DEPTH     (128)
  ) u_ray_engine (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .start      (bank_mbist_start),
    .busy       (),
    .done       (ray_done),
    .fail       (control_mbist_fail[3:0]),
    .mem_ce     (ray_mem_ce),
    .mem_we     (ray_mem_we),
    .mem_addr   (ray_mem_addr),
    .mem_wdata  (ray_mem_wdata),
    .mem_rdata  (ray_mem_rdata)
  );

  rpc_march_engine #(
    .ADDR_BITS (6),
    .DATA_BITS (256),
    .LANES     (2),
    .DEPTH     (64)
  ) u_line_engine (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .start      (bank_mbist_start),
    .busy       (),
    .done       (line_done),
    .fail       (control_mbist_fail[5:4]),
    .mem_ce     (line_mem_ce),
    .mem_we     (line_mem_we),
    .mem_addr   (line_mem_addr),
    .mem_wdata  (line_mem_wdata),
    .mem_rdata  (line_mem_rdata)
  );

  assign control_mbist_done = ray_done && line_done;

  // banks, flags 0 to 15
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    bank_stub u_bank (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .mbist_start (bank_mbist_start),
      .mbist_done  (bank_mbist_done[bank]),
      .mbist_fail  (bank_mbist_fail[bank*4 +: 4]),
      .fault       (fault[bank*4 +: 4]),
      .stuck_word  (stuck_word),
      .stuck_bit   (stuck_bit),
      .stuck_value (stuck_value)
    );
  end

  // ray table, flags 16 to 19
  for (genvar lane = 0; lane < 4; lane++) begin : gen_ray
    stuck_bit_ram #(
      .ADDR_BITS (7),
      .DATA_BITS (64)
    ) u_macro (
      .clk         (core_clk),
      .ce          (ray_mem_ce),
      .we          (ray_mem_we),
      .addr        (ray_mem_addr),
      .wdata       (ray_mem_wdata),
      .rdata       (ray_mem_rdata[lane*64 +: 64]),
      .fault       (fault[16 + lane]),
      .stuck_word  (stuck_word[6:0]),
      .stuck_bit   (stuck_bit),
      .stuck_value (stuck_value)
    );
  end

  // line buffer, flags 20 and 21
  for (genvar lane = 0; lane < 2; lane++) begin : gen_line
    stuck_bit_ram #(
      .ADDR_BITS (6),
      .DATA_BITS (256)
    ) u_macro (
      .clk         (core_clk),
      .ce          (line_mem_ce),
      .we          (line_mem_we),
      .addr        (line_mem_addr),
      .wdata       (line_mem_wdata),
      .rdata       (line_mem_rdata[lane*256 +: 256]),
      .fault       (fault[20 + lane]),
      .stuck_word  (stuck_word[5:0]),
      .stuck_bit   (stuck_bit),
      .stuck_value (stuck_value)
    );
  end

  // tap access, tdo sampled before the rising edge and tdo_en after the falling one
  task automatic tap_step(input logic tms_value, input logic tdi_value,
                          output logic tdo_value, output logic enable_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
    #1;
    enable_value = tdo_en;
  endtask

  // one call site for the step keeps the compiled bench small
  task automatic tap_run(input logic tms_bits[$], input logic tdi_bits[$], input logic shifting[$],
                         output logic tdo_bits[$]);
    logic bit_out;
    logic enable;
    tdo_bits = {};
    foreach (tms_bits[i]) begin
      tap_step(tms_bits[i], tdi_bits[i], bit_out, enable);
      tdo_bits.push_back(bit_out);
      if (enable !== shifting[i]) begin
        $display("error: tdo_en is %b after step %0d, expected %b", enable, i, shifting[i]);
        errors++;
      end
    end
  endtask

  task automatic tap_hold(input logic tms_value, input int steps);
    logic tms_bits[$];
    logic tdi_bits[$];
    logic shifting[$];
    logic tdo_bits[$];
    for (int i = 0; i < steps; i++) begin
      tms_bits.push_back(tms_value);
      tdi_bits.push_back(1'b0);
      shifting.push_back(1'b0);
    end
    tap_run(tms_bits, tdi_bits, shifting, tdo_bits);
  endtask

  task automatic idle(input int steps);
    tap_hold(1'b0, steps);
  endtask

  // from run-test/idle to run-test/idle, with an optional pause after bit pause_at
  task automatic scan(input logic ir, input logic [31:0] data_in, input int length,
                      input int pause_at, output logic [31:0] data_out);
    logic tms_bits[$];
    logic tdi_bits[$];
    logic shifting[$];
    logic tdo_bits[$];
    int   data_step[32];

    tms_bits = {1'b1};
    shifting = {1'b0};
    if (ir) begin
      tms_bits.push_back(1'b1);
      shifting.push_back(1'b0);
    end
    tms_bits = {tms_bits, 1'b0, 1'b0};
    shifting = {shifting, 1'b0, 1'b1};
    for (int i = 0; i < length; i++) begin
      data_step[i] = tms_bits.size();
      tms_bits.push_back(i == length - 1 || i == pause_at);
      shifting.push_back(!(i == length - 1 || i == pause_at));
      if (i == pause_at && i != length - 1) begin
        tms_bits = {tms_bits, 1'b0, 1'b0, 1'b1, 1'b0};
        shifting = {shifting, 1'b0, 1'b0, 1'b0, 1'b1};
      end
    end
    tms_bits = {tms_bits, 1'b1, 1'b0};
    shifting = {shifting, 1'b0, 1'b0};
    foreach (tms_bits[i])
      tdi_bits.push_back(1'b0);
    for (int i = 0; i < length; i++)
      tdi_bits[data_step[i]] = data_in[i];

    tap_run(tms_bits, tdi_bits, shifting, tdo_bits);
    data_out = '0;
    for (int i = 0; i < length; i++)
      data_out[i] = tdo_bits[data_step[i]];
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [31:0] captured;
    scan(1'b1, {28'h0, code}, 4, -1, captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("error: ir captured %b, expected 0001", captured[3:0]);
      errors++;
    end
  endtask

  task automatic tap_reset_by_tms();
    tap_hold(1'b1, 5);
    idle(1);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("error: %s read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic mbist_start();
    logic [31:0] unused;
    load_ir(IR_MBIST_START);
    scan(1'b0, 32'h1, 1, -1, unused);
  endtask

  // fail flags in status bits 23 to 2, busy in bit 1 and done in bit 0
  task automatic read_status(output logic [31:0] status);
    scan(1'b0, 32'h0, 24, -1, status);
  endtask

  task automatic wait_done(output logic [31:0] status);
    int polls;
    polls = 0;
    load_ir(IR_MBIST_STATUS);
    read_status(status);
    while (status[0] !== 1'b1 && polls < 100) begin
      idle(20);
      read_status(status);
      polls++;
    end
    if (status[0] !== 1'b1) begin
      $display("error: mbist did not finish, status %h", status);
      errors++;
    end
  endtask

  task automatic reset_both();
    trst_n = 1'b0;
    core_rst_n = 1'b0;
    tap_hold(1'b1, 3);
    repeat (8)
      @(posedge core_clk);
    core_rst_n = 1'b1;
    trst_n = 1'b1;
    idle(1);
  endtask

  task automatic test_tap();
    logic [31:0] value;

    // idcode after reset, then with a pause in the shift
    scan(1'b0, 32'h0, 32, -1, value);
    expect_value("idcode after reset", value, IDCODE);
    scan(1'b0, 32'h0, 32, 12, value);
    expect_value("idcode with pause", value, IDCODE);

    // bypass, by its code and by an unused one
    load_ir(IR_BYPASS);
    scan(1'b0, 32'h0000_01b5, 9, -1, value);
    expect_value("bypass", value, 32'h0000_016a);
    load_ir(4'b0110);
    scan(1'b0, 32'h0000_00c3, 9, 4, value);
    expect_value("unused code", value, 32'h0000_0186);

    // instruction register pause, then tms reset back to idcode
    scan(1'b1, {28'h0, IR_MBIST_STATUS}, 4, 1, value);
    expect_value("ir capture", value, 32'h1);
    read_status(value);
    expect_value("status after reset", value, 32'h0);
    load_ir(IR_MBIST_START);
    scan(1'b0, 32'h0, 1, -1, value);
    expect_value("start register", value, 32'h0);
    tap_reset_by_tms();
    scan(1'b0, 32'h0, 32, -1, value);
    expect_value("idcode after tms reset", value, IDCODE);
    idle(10);
    if (start_pulses != 0) begin
      $display("error: %0d mbist starts without a request", start_pulses);
      errors++;
    end
  endtask

  task automatic test_run(input logic [21:0] expected_fail);
    logic [31:0] status;
    int          first_cycle;
    int          pulses;

    first_cycle = core_cycles;
    pulses = start_pulses;
    mbist_start();
    wait_done(status);
    expect_value("status", status, {8'h0, expected_fail, 2'b01});
    if (start_pulses != pulses + 1) begin
      $display("error: %0d starts for one request", start_pulses - pulses);
      errors++;
    end
    $display("mbist_run_cycles %0d", active_cycles);
    $display("mbist_procedure_core_cycles %0d", core_cycles - first_cycle);
    if (active_cycles > RUN_LIMIT || core_cycles - first_cycle > PROCEDURE_LIMIT) begin
      $display("error: mbist took too long");
      errors++;
    end
  endtask

  // a tap reset in mid-run leaves the run going and the result readable
  task automatic test_trst();
    logic [31:0] status;

    fault[13] = 1'b1;
    stuck_value = 1'b1;
    stuck_word = 8'd200;
    stuck_bit = 77;
    mbist_start();
    idle(40);
    if (!mbist_active) begin
      $display("error: no run in progress before trst_n");
      errors++;
    end
    trst_n = 1'b0;
    tap_hold(1'b1, 2);
    trst_n = 1'b1;
    if (!mbist_active) begin
      $display("error: trst_n ended the run");
      errors++;
    end
    idle(1);
    wait_done(status);
    expect_value("status after trst_n", status, {8'h0, 22'h002000, 2'b01});
    if (start_pulses != 1) begin
      $display("error: %0d starts, expected 1", start_pulses);
      errors++;
    end
  endtask

  // a core reset in mid-run ends it and clears the result
  task automatic test_core_reset();
    logic [31:0] status;

    fault[20] = 1'b1;
    stuck_value = 1'b0;
    stuck_word = 8'd63;
    stuck_bit = 255;
    mbist_start();
    load_ir(IR_MBIST_STATUS);
    idle(30);
    read_status(status);
    expect_value("status in mid-run", status, 32'h2);
    @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (20)
      @(posedge core_clk);
    if (mbist_active) begin
      $display("error: mbist_active high in core reset");
      errors++;
    end
    core_rst_n = 1'b1;
    idle(4);
    read_status(status);
    expect_value("status after core reset", status, 32'h0);
    idle(150);
    read_status(status);
    expect_value("status long after core reset", status, 32'h0);
    test_run(22'h100000);
  endtask

  // a request made during core reset is dropped
  task automatic test_request_in_reset();
    logic [31:0] status;

    @(posedge core_clk);
    core_rst_n = 1'b0;
    mbist_start();
    idle(10);
    core_rst_n = 1'b1;
    idle(150);
    load_ir(IR_MBIST_STATUS);
    read_status(status);
    expect_value("status after a request in reset", status, 32'h0);
    if (start_pulses != 0) begin
      $display("error: a request in reset started a run");
      errors++;
    end
    test_run(22'h0);
  endtask

  // a second request during a run is ignored
  task automatic test_restart();
    logic [31:0] status;

    fault[17] = 1'b1;
    stuck_value = 1'b1;
    stuck_word = 8'd0;
    stuck_bit = 0;
    mbist_start();
    idle(20);
    mbist_start();
    wait_done(status);
    expect_value("status after two requests", status, {8'h0, 22'h020000, 2'b01});
    if (start_pulses != 1 || active_cycles > RUN_LIMIT) begin
      $display("error: the second request restarted the run");
      errors++;
    end
  endtask

  initial begin
    string test;
    int    flag;

    if (!$value$plusargs("test=%s", test))
      test = "pass";
    reset_both();
    if ($isunknown({mbist_req, mbist_ack, mbist_active, status_done, status_fail, bank_mbist_start,
                    ray_mem_ce, ray_mem_we, line_mem_ce, line_mem_we, tdo, tdo_en})) begin
      $display("error: control output unknown after reset");
      errors++;
    end
    case (test)
      "tap": test_tap();
      "pass": test_run(22'h0);
      "fault": begin
        if (!$value$plusargs("fault=%d", flag))
          flag = 0;
        if (!$value$plusargs("stuck=%d", stuck_value))
          stuck_value = 1'b1;
        stuck_word = 8'(flag * 11);
        stuck_bit = flag * 3;
        fault[flag] = 1'b1;
        test = $sformatf("fault %0d stuck at %0d", flag, stuck_value);
        test_run(fault);
      end
      "trst": test_trst();
      "core_reset": test_core_reset();
      "request_in_reset": test_request_in_reset();
      "restart": test_restart();
      default: begin
        $display("error: unknown test %s", test);
        errors++;
      end
    endcase
    if (errors == 0)
      $display("UNIT PASS %s", test);
    else
      $display("UNIT FAIL %s, %0d errors", test, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
