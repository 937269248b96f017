`timescale 1ps/1ps

module tb_reset_bank;

  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 2;
  localparam int RUN_CYCLES = 300;
  localparam int OUTPUTS = 14;

  logic core_clk = 1'b0;
  logic core_rst_n;

  // request ports idle, with their data unknown
  logic         trv_req_valid = 1'b0;
  logic [2:0]   trv_req_op = 'x;
  logic [7:0]   trv_req_slot = 'x;
  logic [1:0]   trv_req_word = 'x;
  logic [127:0] trv_req_data = 'x;
  wire          trv_req_credit;
  wire          trv_rsp_valid;
  wire [1:0]    trv_rsp_status;
  wire [127:0]  trv_rsp_data;
  wire          trv_rsp_freed;
  wire [7:0]    trv_rsp_slot;
  wire [10:0]   trv_rsp_ray;
  logic         shd_req_valid = 1'b0;
  logic [2:0]   shd_req_op = 'x;
  logic [7:0]   shd_req_slot = 'x;
  logic [1:0]   shd_req_word = 'x;
  logic [127:0] shd_req_data = 'x;
  wire          shd_req_credit;
  wire          shd_rsp_valid;
  wire [1:0]    shd_rsp_status;
  wire [127:0]  shd_rsp_data;
  wire          shd_rsp_freed;
  wire [7:0]    shd_rsp_slot;
  wire [10:0]   shd_rsp_ray;

  // allocation and pins idle
  wire          alloc_valid;
  wire [7:0]    alloc_slot;
  logic         alloc_claim = 1'b0;
  logic [10:0]  alloc_ray = 'x;
  logic         alloc_refill = 'x;
  logic         alloc_wait = 1'b0;
  logic         pin_req_valid = 1'b0;
  logic [1:0]   pin_req_op = 'x;
  logic [7:0]   pin_req_slot = 'x;
  logic [10:0]  pin_req_ray = 'x;
  wire          pin_rsp_valid;
  wire [1:0]    pin_rsp_code;

  // spill and refill idle
  wire          spill_valid;
  wire [10:0]   spill_ray;
  logic         spill_ready = 1'b0;
  wire          spill_beat;
  wire [255:0]  spill_data;
  wire          spill_last;
  logic         refill_valid = 1'b0;
  logic [7:0]   refill_slot = 'x;
  logic [255:0] refill_data = 'x;
  logic         refill_last = 'x;
  wire          refill_ready;
  wire          refill_done;
  wire [7:0]    refill_done_slot;

  // configuration at its reset values
  logic [7:0]   cfg_low_water = 8'd4;
  logic         cfg_spill_enable = 1'b0;
  logic         cfg_quiesce = 1'b0;
  wire          sweep_busy;
  wire          sweep_exhausted;

  // test off, with the chain inputs unknown
  logic         mbist_start = 1'b0;
  wire          mbist_done;
  wire [3:0]    mbist_fail;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = 'x;
  wire  [15:0]  scan_out;

  rpc_bank dut (.*);

  // the control outputs, which must be known from shortly after reset on
  wire [OUTPUTS-1:0] control = {trv_req_credit, trv_rsp_valid, shd_req_credit, shd_rsp_valid,
                                alloc_valid, pin_rsp_valid, spill_valid, spill_beat,
                                refill_ready, refill_done, sweep_busy, sweep_exhausted,
                                mbist_done, |mbist_fail};
  string names [OUTPUTS] = '{"mbist_fail", "mbist_done", "sweep_exhausted", "sweep_busy", "refill_done",
                             "refill_ready", "spill_beat", "spill_valid", "pin_rsp_valid", "alloc_valid",
                             "shd_rsp_valid", "shd_req_credit", "trv_rsp_valid", "trv_req_credit"};

  int unknown [OUTPUTS];
  int first_unknown = -1;
  int checked = 0;

  always begin
    #455 core_clk = 1'b1;
    #454 core_clk = 1'b0;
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

  // the reset asserted from unknown, then released; outputs are read at the falling edge
  initial begin
    int total;
    #1;
    core_rst_n = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == RESET_CYCLES)
        core_rst_n = 1'b1;
      if (cycle >= SETTLE_CYCLES)
        sample(cycle);
    end
    total = 0;
    foreach (unknown[i])
      total += unknown[i];
    $display("RESET %s %0d control outputs read in %0d cycles from cycle %0d of reset, %0d unknown",
             total == 0 ? "PASS" : "FAIL", OUTPUTS, checked, SETTLE_CYCLES, total);
    if (total != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
