`timescale 1ns / 1ps

module tb_rpc_control;
  import rpc_pkg::*;

  localparam int TRV = 0;
  localparam int SHD = 1;
  localparam logic [39:0] BASE = 40'h00_8765_4000;

  typedef struct packed {
    logic [RAY_BITS-1:0]    ray;
    logic [1:0]             status;
    logic [HANDLE_BITS-1:0] handle;
  } answer_t;

  typedef struct packed {
    logic        valid;
    logic [5:0]  id;
    logic [1:0]  resp;
    int          due;
  } write_response_t;

  typedef struct packed {
    logic        valid;
    logic [5:0]  id;
    logic [39:0] addr;
    int          due;
    logic        beat;
    logic [1:0]  failing_beat;
    logic [1:0]  error_resp;
  } read_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // unit under test
  logic                                trv_act_valid;
  logic [RAY_BITS-1:0]                 trv_act_ray;
  logic                                trv_act_ready;
  logic                                trv_act_rsp_valid;
  logic [1:0]                          trv_act_rsp_status;
  logic [HANDLE_BITS-1:0]              trv_act_rsp_handle;
  logic [RAY_BITS-1:0]                 trv_act_rsp_ray;
  logic                                trv_free_valid;
  logic [RAY_BITS-1:0]                 trv_free_ray;
  logic                                trv_free_ready;
  logic                                shd_act_valid;
  logic [RAY_BITS-1:0]                 shd_act_ray;
  logic                                shd_act_ready;
  logic                                shd_act_rsp_valid;
  logic [1:0]                          shd_act_rsp_status;
  logic [HANDLE_BITS-1:0]              shd_act_rsp_handle;
  logic [RAY_BITS-1:0]                 shd_act_rsp_ray;
  logic                                shd_free_valid;
  logic [RAY_BITS-1:0]                 shd_free_ray;
  logic                                shd_free_ready;
  logic [BANKS-1:0]                    bank_alloc_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]     bank_alloc_slot;
  logic [BANKS-1:0]                    bank_alloc_claim;
  logic [RAY_BITS-1:0]                 bank_alloc_ray;
  logic                                bank_alloc_refill;
  logic                                bank_alloc_wait;
  logic [BANKS-1:0]                    bank_pin_req_valid;
  logic [1:0]                          bank_pin_req_op;
  logic [SLOT_BITS-1:0]                bank_pin_req_slot;
  logic [RAY_BITS-1:0]                 bank_pin_req_ray;
  logic [BANKS-1:0]                    bank_pin_rsp_valid;
  logic [BANKS-1:0][1:0]               bank_pin_rsp_code;
  logic [BANKS-1:0]                    bank_sweep_exhausted;
  logic [BANKS-1:0]                    bank_sweep_busy;
  logic [BANKS-1:0]                    bank_spill_valid;
  logic [BANKS-1:0][RAY_BITS-1:0]      bank_spill_ray;
  logic [BANKS-1:0]                    bank_spill_beat;
  logic [BANKS-1:0][BEAT_BITS-1:0]     bank_spill_data;
  logic [BANKS-1:0]                    bank_spill_last;
  logic [BANKS-1:0]                    bank_spill_ready;
  logic [BANKS-1:0]                    bank_refill_valid;
  logic [SLOT_BITS-1:0]                bank_refill_slot;
  logic [BEAT_BITS-1:0]                bank_refill_data;
  logic                                bank_refill_last;
  logic [BANKS-1:0]                    bank_refill_ready;
  logic [BANKS-1:0]                    bank_refill_done;
  logic [BANKS-1:0][SLOT_BITS-1:0]     bank_refill_done_slot;
  logic                                axi_awvalid;
  logic                                axi_awready;
  logic [5:0]                          axi_awid;
  logic [39:0]                         axi_awaddr;
  logic [7:0]                          axi_awlen;
  logic [2:0]                          axi_awsize;
  logic [1:0]                          axi_awburst;
  logic                                axi_awlock;
  logic [3:0]                          axi_awcache;
  logic [2:0]                          axi_awprot;
  logic [3:0]                          axi_awqos;
  logic [3:0]                          axi_awregion;
  logic                                axi_wvalid;
  logic                                axi_wready;
  logic [BEAT_BITS-1:0]                axi_wdata;
  logic [BEAT_BITS/8-1:0]              axi_wstrb;
  logic                                axi_wlast;
  logic                                axi_bvalid;
  logic                                axi_bready;
  logic [5:0]                          axi_bid;
  logic [1:0]                          axi_bresp;
  logic                                axi_arvalid;
  logic                                axi_arready;
  logic [5:0]                          axi_arid;
  logic [39:0]                         axi_araddr;
  logic [7:0]                          axi_arlen;
  logic [2:0]                          axi_arsize;
  logic [1:0]                          axi_arburst;
  logic                                axi_arlock;
  logic [3:0]                          axi_arcache;
  logic [2:0]                          axi_arprot;
  logic [3:0]                          axi_arqos;
  logic [3:0]                          axi_arregion;
  logic                                axi_rvalid;
  logic                                axi_rready;
  logic [5:0]                          axi_rid;
  logic [BEAT_BITS-1:0]                axi_rdata;
  logic [1:0]                          axi_rresp;
  logic                                axi_rlast;
  logic                                cfg_spill_enable;
  logic                                spill_active;
  logic                                quiesce;
  logic                                idle;
  logic                                table_ready;
  logic                                mbist_start;
  logic                                mbist_done;
  logic [5:0]                          mbist_fail;

  rpc_control dut (
    .core_clk              (clk),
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
    .trv_last_bank_valid   (1'b0),
    .trv_last_bank         (2'd0),
    .shd_last_bank_valid   (1'b0),
    .shd_last_bank         (2'd0),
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
    .cfg_base              (BASE),
    .cfg_cache             (4'b0011),
    .cfg_prot              (3'b010),
    .cfg_qos               (4'b0101),
    .cfg_spill_enable      (cfg_spill_enable),
    .spill_active          (spill_active),
    .quiesce               (quiesce),
    .idle                  (idle),
    .table_ready           (table_ready),
    .mbist_start           (mbist_start),
    .mbist_done            (mbist_done),
    .mbist_fail            (mbist_fail)
  );

  task automatic fail(input string message);
    errors++;
    $display("error at cycle %0d: %s", cycle, message);
  endtask

  // request drivers, one queue a port
  int trv_act_queue[$];
  int shd_act_queue[$];
  int trv_free_queue[$];
  int shd_free_queue[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      trv_act_valid <= 1'b0;
      shd_act_valid <= 1'b0;
      trv_free_valid <= 1'b0;
      shd_free_valid <= 1'b0;
    end
    else begin
      if (trv_act_valid && trv_act_ready)
        void'(trv_act_queue.pop_front());
      if (shd_act_valid && shd_act_ready)
        void'(shd_act_queue.pop_front());
      if (trv_free_valid && trv_free_ready)
        void'(trv_free_queue.pop_front());
      if (shd_free_valid && shd_free_ready)
        void'(shd_free_queue.pop_front());
      trv_act_valid <= trv_act_queue.size() != 0;
      shd_act_valid <= shd_act_queue.size() != 0;
      trv_free_valid <= trv_free_queue.size() != 0;
      shd_free_valid <= shd_free_queue.size() != 0;
      if (trv_act_queue.size() != 0)
        trv_act_ray <= RAY_BITS'(trv_act_queue[0]);
      if (shd_act_queue.size() != 0)
        shd_act_ray <= RAY_BITS'(shd_act_queue[0]);
      if (trv_free_queue.size() != 0)
        trv_free_ray <= RAY_BITS'(trv_free_queue[0]);
      if (shd_free_queue.size() != 0)
        shd_free_ray <= RAY_BITS'(shd_free_queue[0]);
    end
  end

  task automatic activate(input int port, input int ray);
    if (port == TRV)
      trv_act_queue.push_back(ray);
    else
      shd_act_queue.push_back(ray);
  endtask

  task automatic notify_free(input int port, input int ray);
    if (port == TRV)
      trv_free_queue.push_back(ray);
    else
      shd_free_queue.push_back(ray);
  endtask

  // answers by ray, in any order
  answer_t trv_answers[$];
  answer_t shd_answers[$];
  int      answers_seen = 0;

  always @(posedge clk) begin
    if (rst_n && trv_act_rsp_valid) begin
      trv_answers.push_back({trv_act_rsp_ray, trv_act_rsp_status, trv_act_rsp_handle});
      answers_seen++;
    end
    if (rst_n && shd_act_rsp_valid) begin
      shd_answers.push_back({shd_act_rsp_ray, shd_act_rsp_status, shd_act_rsp_handle});
      answers_seen++;
    end
  end

  function automatic bit take_answer(input int port, input int ray, output answer_t answer);
    if (port == TRV) begin
      foreach (trv_answers[i])
        if (int'(trv_answers[i].ray) == ray) begin
          answer = trv_answers[i];
          trv_answers.delete(i);
          return 1'b1;
        end
    end
    else begin
      foreach (shd_answers[i])
        if (int'(shd_answers[i].ray) == ray) begin
          answer = shd_answers[i];
          shd_answers.delete(i);
          return 1'b1;
        end
    end
    return 1'b0;
  endfunction

  function automatic string status_name(input logic [1:0] status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_RETRY: return "RETRY";
      STATUS_ERROR: return "ERROR";
      default: return "LOST";
    endcase
  endfunction

  task automatic expect_answer(input int port, input int ray, input logic [1:0] status,
                               output logic [HANDLE_BITS-1:0] handle, input int limit = 3000);
    answer_t answer;
    bit      found = 1'b0;
    handle = '0;
    for (int wait_cycles = 0; wait_cycles < limit && !found; wait_cycles++) begin
      @(negedge clk);
      found = take_answer(port, ray, answer);
    end
    if (!found) begin
      fail($sformatf("no answer for ray %0d on port %0d", ray, port));
    end
    else begin
      if (answer.status != status)
        fail($sformatf("ray %0d on port %0d answered %s, expected %s", ray, port,
                       status_name(answer.status), status_name(status)));
      if (answer.status != STATUS_OK && answer.handle != '0)
        fail($sformatf("ray %0d answered %s with a nonzero handle", ray, status_name(answer.status)));
      handle = answer.handle;
    end
  endtask

  task automatic expect_silence(input int cycles);
    int previous = answers_seen;
    repeat (cycles) @(negedge clk);
    if (answers_seen != previous)
      fail($sformatf("%0d unexpected answers", answers_seen - previous));
  endtask

  // bank stand-ins
  bit              slot_valid [BANKS][SLOTS];
  int              slot_ray   [BANKS][SLOTS];
  int              slot_count [BANKS][SLOTS];
  int              slot_busy  [BANKS][SLOTS];
  logic [511:0]    slot_data  [BANKS][SLOTS];
  logic [511:0]    spilled_data [int];
  bit              offer_on [BANKS];
  bit              exhausted_on [BANKS];
  int              generation = 1;
  int              refill_delay = 3;
  bit              auto_sweep = 1'b0;
  int              slot_limit = SLOTS;
  int              error_percent = 0;
  bit              lost_expected [int];
  bit              error_expected [int];

  // test commands to the stand-ins
  localparam int COMMAND_SPILL = 1;
  localparam int COMMAND_DEACTIVATE = 2;
  localparam int COMMAND_RELEASE = 3;

  int              command_kind = 0;
  bit              release_done;
  int              command_bank;
  int              command_slot;

  logic [BANKS-1:0]                claim_q;
  logic [RAY_BITS-1:0]             claim_ray_q;
  logic                            claim_refill_q;
  logic [BANKS-1:0]                claim_waits_low;
  logic [BANKS-1:0]                pin_q;
  logic [1:0]                      pin_op_q;
  logic [SLOT_BITS-1:0]            pin_slot_q;
  logic [RAY_BITS-1:0]             pin_ray_q;
  logic [BANKS-1:0]                grant_q;
  int                              spill_step [BANKS];
  int                              spill_slot [BANKS];
  bit                              staged [BANKS];
  bit                              refill_low_seen [BANKS];
  logic [255:0]                    refill_low [BANKS];
  logic [255:0]                    refill_high [BANKS];
  int                              refill_target [BANKS];
  int                              refill_wait [BANKS];

  int pins_granted = 0;
  int pins_full = 0;
  int pins_spilling = 0;
  int pins_gone = 0;
  int unpins = 0;
  int drops = 0;
  int spills_done = 0;
  int refills_done = 0;

  function automatic logic [511:0] pattern(input int ray, input int version);
    logic [511:0] value;
    for (int w = 0; w < 16; w++)
      value[32*w +: 32] = {RAY_BITS'(ray), 21'(version * 16 + w)};
    return value;
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_sweep_exhausted[b] = exhausted_on[b];
      bank_sweep_busy[b] = staged[b];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_alloc_valid <= '0;
      bank_pin_rsp_valid <= '0;
      bank_spill_valid <= '0;
      bank_spill_beat <= '0;
      bank_spill_last <= '0;
      bank_refill_ready <= '1;
      bank_refill_done <= '0;
      claim_q <= '0;
      claim_waits_low <= '0;
      pin_q <= '0;
      grant_q <= '0;
      for (int b = 0; b < BANKS; b++) begin
        spill_step[b] = 0;
        staged[b] = 1'b0;
        refill_low_seen[b] = 1'b0;
        refill_wait[b] = 0;
        for (int s = 0; s < SLOTS; s++) begin
          slot_valid[b][s] = 1'b0;
          slot_count[b][s] = 0;
          slot_busy[b][s] = 0;
        end
      end
    end
    else begin
      claim_q <= bank_alloc_claim;
      if (|bank_alloc_claim) begin
        claim_ray_q <= bank_alloc_ray;
        claim_refill_q <= bank_alloc_refill;
      end
      pin_q <= bank_pin_req_valid;
      if (|bank_pin_req_valid) begin
        pin_op_q <= bank_pin_req_op;
        pin_slot_q <= bank_pin_req_slot;
        pin_ray_q <= bank_pin_req_ray;
      end
      grant_q <= bank_spill_ready;
      if ($countones(bank_pin_req_valid) > 1)
        fail("pin request to more than one bank");

      for (int b = 0; b < BANKS; b++) begin
        // one claim per offer
        if (bank_alloc_claim[b] && claim_waits_low[b])
          fail($sformatf("bank %0d claimed again before its offer fell", b));
        if (bank_alloc_claim[b])
          claim_waits_low[b] <= 1'b1;
        else if (!bank_alloc_valid[b])
          claim_waits_low[b] <= 1'b0;

        // allocation
        if (claim_q[b]) begin
          if (!bank_alloc_valid[b]) begin
            fail($sformatf("claim of bank %0d without an offer", b));
          end
          else begin
            for (int o = 0; o < BANKS; o++)
              for (int t = 0; t < SLOTS; t++)
                if (slot_valid[o][t] && slot_ray[o][t] == int'(claim_ray_q))
                  fail($sformatf("ray %0d claimed in bank %0d while bank %0d slot %0d holds it",
                                 claim_ray_q, b, o, t));
            slot_valid[b][bank_alloc_slot[b]] = 1'b1;
            slot_ray[b][bank_alloc_slot[b]] = int'(claim_ray_q);
            slot_count[b][bank_alloc_slot[b]] = 1;
            slot_busy[b][bank_alloc_slot[b]] = claim_refill_q ? 2 : 0;
            if (!claim_refill_q) begin
              slot_data[b][bank_alloc_slot[b]] = pattern(int'(claim_ray_q), generation);
              generation++;
            end
          end
          bank_alloc_valid[b] <= 1'b0;
        end
        else if (!bank_alloc_valid[b] && offer_on[b]) begin
          for (int s = slot_limit - 1; s >= 0; s--)
            if (!slot_valid[b][s]) begin
              bank_alloc_valid[b] <= 1'b1;
              bank_alloc_slot[b] <= SLOT_BITS'(s);
            end
        end
        else if (bank_alloc_valid[b] && !offer_on[b] && !bank_alloc_claim[b]) begin
          bank_alloc_valid[b] <= 1'b0;
        end

        // pin answers after two cycles
        bank_pin_rsp_valid[b] <= pin_q[b];
        if (pin_q[b]) begin
          int  s;
          bit  holds;
          s = int'(pin_slot_q);
          holds = slot_valid[b][s] && slot_ray[b][s] == int'(pin_ray_q);
          bank_pin_rsp_code[b] <= PIN_GONE;
          case (pin_op_q)
            PIN_OP_PIN: begin
              if (holds && slot_busy[b][s] == 0 && slot_count[b][s] < PIN_MAX) begin
                slot_count[b][s]++;
                bank_pin_rsp_code[b] <= PIN_GRANT;
                pins_granted++;
              end
              else if (holds && slot_busy[b][s] != 0) begin
                bank_pin_rsp_code[b] <= PIN_SPILLING;
                pins_spilling++;
              end
              else if (holds) begin
                bank_pin_rsp_code[b] <= PIN_FULL;
                pins_full++;
              end
              else begin
                pins_gone++;
              end
            end
            PIN_OP_UNPIN: begin
              if (holds && slot_count[b][s] > 0) begin
                slot_count[b][s]--;
                bank_pin_rsp_code[b] <= PIN_GRANT;
                unpins++;
              end
              else begin
                fail($sformatf("unpin of bank %0d slot %0d that does not hold ray %0d", b, s, pin_ray_q));
              end
            end
            PIN_OP_DROP: begin
              if (holds && slot_busy[b][s] == 2) begin
                slot_valid[b][s] = 1'b0;
                slot_busy[b][s] = 0;
                slot_count[b][s] = 0;
                bank_pin_rsp_code[b] <= PIN_GRANT;
                drops++;
              end
              else begin
                fail($sformatf("drop of bank %0d slot %0d that is not being refilled", b, s));
              end
            end
            default: fail("reserved pin operation");
          endcase
        end

        // spill beats
        if (bank_spill_ready[b] && !bank_spill_valid[b])
          fail($sformatf("spill grant to bank %0d without a staged line", b));
        if (grant_q[b]) begin
          bank_spill_valid[b] <= 1'b0;
          bank_spill_beat[b] <= 1'b1;
          bank_spill_last[b] <= 1'b0;
          bank_spill_data[b] <= slot_data[b][spill_slot[b]][255:0];
          spill_step[b] = 2;
        end
        else if (spill_step[b] == 2) begin
          bank_spill_last[b] <= 1'b1;
          bank_spill_data[b] <= slot_data[b][spill_slot[b]][511:256];
          spill_step[b] = 3;
        end
        else if (spill_step[b] == 3) begin
          bank_spill_beat[b] <= 1'b0;
          bank_spill_last[b] <= 1'b0;
          slot_valid[b][spill_slot[b]] = 1'b0;
          slot_busy[b][spill_slot[b]] = 0;
          staged[b] = 1'b0;
          spill_step[b] = 0;
          spills_done++;
        end

        // refill beats and done
        bank_refill_done[b] <= 1'b0;
        if (bank_refill_valid[b]) begin
          if (!bank_refill_last) begin
            if (!bank_refill_ready[b] || refill_low_seen[b])
              fail($sformatf("refill beat 0 to bank %0d while its buffer is full", b));
            refill_low[b] = bank_refill_data;
            refill_target[b] = int'(bank_refill_slot);
            refill_low_seen[b] = 1'b1;
            bank_refill_ready[b] <= 1'b0;
          end
          else begin
            if (!refill_low_seen[b] || refill_target[b] != int'(bank_refill_slot))
              fail($sformatf("refill beat 1 to bank %0d without its beat 0", b));
            refill_high[b] = bank_refill_data;
            refill_wait[b] = refill_delay;
          end
        end
        else if (refill_wait[b] > 1) begin
          refill_wait[b]--;
        end
        else if (refill_wait[b] == 1) begin
          int s;
          s = refill_target[b];
          refill_wait[b] = 0;
          refill_low_seen[b] = 1'b0;
          if (!slot_valid[b][s] || slot_busy[b][s] != 2) begin
            fail($sformatf("refill of bank %0d slot %0d that was not claimed for it", b, s));
          end
          else begin
            slot_data[b][s] = {refill_high[b], refill_low[b]};
            slot_busy[b][s] = 0;
            if (!spilled_data.exists(slot_ray[b][s]))
              fail($sformatf("refill of ray %0d that was never spilled", slot_ray[b][s]));
            else if (slot_data[b][s] !== spilled_data[slot_ray[b][s]])
              fail($sformatf("refill of ray %0d brought the wrong line", slot_ray[b][s]));
          end
          bank_refill_done[b] <= 1'b1;
          bank_refill_done_slot[b] <= SLOT_BITS'(s);
          bank_refill_ready[b] <= 1'b1;
          refills_done++;
        end
      end

      // sweep stand-in
      if (auto_sweep && bank_alloc_wait) begin
        for (int b = 0; b < BANKS; b++) begin
          int victim;
          victim = -1;
          if (!staged[b] && !(command_kind == COMMAND_SPILL && command_bank == b))
            for (int t = 0; t < SLOTS; t++)
              if (slot_valid[b][t] && slot_count[b][t] == 0 && slot_busy[b][t] == 0 &&
                  (victim < 0 || $urandom_range(3) == 0))
                victim = t;
          if (victim >= 0) begin
            slot_busy[b][victim] = 1;
            staged[b] = 1'b1;
            spill_slot[b] = victim;
            spilled_data[slot_ray[b][victim]] = slot_data[b][victim];
            plan_write_failures(slot_ray[b][victim]);
            bank_spill_valid[b] <= 1'b1;
            bank_spill_ray[b] <= RAY_BITS'(slot_ray[b][victim]);
          end
        end
      end

      // test commands
      if (command_kind == COMMAND_SPILL) begin
        int b;
        int s;
        b = command_bank;
        s = command_slot;
        if (!slot_valid[b][s] || slot_count[b][s] != 0 || slot_busy[b][s] != 0 || staged[b])
          fail($sformatf("bank %0d slot %0d cannot be a victim", b, s));
        slot_busy[b][s] = 1;
        staged[b] = 1'b1;
        spill_slot[b] = s;
        spilled_data[slot_ray[b][s]] = slot_data[b][s];
        bank_spill_valid[b] <= 1'b1;
        bank_spill_ray[b] <= RAY_BITS'(slot_ray[b][s]);
      end
      else if (command_kind == COMMAND_DEACTIVATE) begin
        if (slot_count[command_bank][command_slot] == 0)
          fail("deactivate of an unpinned slot");
        else
          slot_count[command_bank][command_slot]--;
      end
      else if (command_kind == COMMAND_RELEASE) begin
        // refused with another holder
        release_done = slot_count[command_bank][command_slot] == 1 &&
                       slot_busy[command_bank][command_slot] == 0;
        if (release_done) begin
          slot_valid[command_bank][command_slot] = 1'b0;
          slot_count[command_bank][command_slot] = 0;
        end
      end
    end
  end

  task automatic bank_command(input int kind, input logic [HANDLE_BITS-1:0] handle);
    @(posedge clk);
    command_kind <= kind;
    command_bank <= int'(handle[9:8]);
    command_slot <= int'(handle[7:0]);
    @(posedge clk);
    command_kind <= 0;
    @(negedge clk);
  endtask

  function automatic int count_of(input logic [HANDLE_BITS-1:0] handle);
    return slot_count[handle[9:8]][handle[7:0]];
  endfunction

  task automatic check_slot(input logic [HANDLE_BITS-1:0] handle, input int ray, input int count);
    @(negedge clk);
    if (!slot_valid[handle[9:8]][handle[7:0]] || slot_ray[handle[9:8]][handle[7:0]] != ray)
      fail($sformatf("handle %03x does not hold ray %0d", handle, ray));
    else if (count_of(handle) != count)
      fail($sformatf("handle %03x has %0d pins, expected %0d", handle, count_of(handle), count));
  endtask

  task automatic deactivate_all(input logic [HANDLE_BITS-1:0] handle);
    while (count_of(handle) != 0)
      bank_command(COMMAND_DEACTIVATE, handle);
    @(negedge clk);
  endtask

  task automatic spill(input logic [HANDLE_BITS-1:0] handle);
    bank_command(COMMAND_SPILL, handle);
  endtask

  // L2 stand-in
  logic [39:0]       id_address [64];
  logic [39:0]       outstanding_address [64];
  logic [511:0]      memory [longint];
  int                write_failures [longint];
  int                read_failure [longint];
  int                writes_done [int];
  int                write_attempts [int];
  int                read_count [int];
  int                b_latency = 12;
  int                r_latency = 16;
  int                ready_percent = 80;
  logic [45:0]       aw_queue [$];
  logic [256:0]      w_queue [$];
  write_response_t   write_responses [64];
  read_t             reads [64];
  int                write_count = 0;
  int                error_toggle = 0;
  bit                write_outstanding [64];
  int                writes_outstanding = 0;
  int                writes_peak = 0;
  bit                hold_writes = 1'b0;
  bit                writes_behind_reads = 1'b0;
  bit                reads_whole = 1'b0;
  bit                reads_low_first = 1'b0;
  int                read_error_toggle = 0;
  int                reads_outstanding = 0;

  function automatic void plan_write_failures(input int ray);
    int roll;
    if (error_percent == 0)
      return;
    roll = $urandom_range(99);
    if (roll < error_percent) begin
      write_failures[BASE + 40'(ray * 64)] = 4;
      lost_expected[ray] = 1'b1;
    end
    else if (roll < 3 * error_percent) begin
      write_failures[BASE + 40'(ray * 64)] = 1 + $urandom_range(2);
    end
  endfunction

  function automatic int ray_of(input logic [39:0] addr);
    return int'((addr - BASE) >> 6);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      for (int i = 0; i < 64; i++) begin
        write_responses[i].valid = 1'b0;
        reads[i].valid = 1'b0;
      end
    end
    else begin
      axi_awready <= $urandom_range(99) < ready_percent;
      axi_wready <= $urandom_range(99) < ready_percent;
      axi_arready <= $urandom_range(99) < ready_percent;

      // write address and data
      if (axi_awvalid && axi_awready) begin
        if (axi_awlen != 8'd1 || axi_awsize != 3'd5 || axi_awburst != 2'b01 || axi_awlock ||
            axi_awregion != 4'd0 || axi_awcache != 4'b0011 || axi_awprot != 3'b010 || axi_awqos != 4'b0101)
          fail("write burst fields");
        if (write_outstanding[axi_awid])
          fail($sformatf("write ID %0d reused while outstanding", axi_awid));
        write_outstanding[axi_awid] = 1'b1;
        outstanding_address[axi_awid] = axi_awaddr;
        writes_outstanding++;
        if (writes_outstanding > writes_peak)
          writes_peak = writes_outstanding;
        if (axi_awaddr[5:0] != 6'd0 || axi_awaddr < BASE || !spilled_data.exists(ray_of(axi_awaddr)))
          fail($sformatf("write address %010x", axi_awaddr));
        aw_queue.push_back({axi_awid, axi_awaddr});
      end
      if (axi_wvalid && axi_wready) begin
        if (axi_wstrb != '1)
          fail("write strobes");
        w_queue.push_back({axi_wlast, axi_wdata});
      end
      if (aw_queue.size() != 0 && w_queue.size() >= 2) begin
        logic [45:0]  address;
        logic [256:0] low;
        logic [256:0] high;
        int           free;
        address = aw_queue.pop_front();
        low = w_queue.pop_front();
        high = w_queue.pop_front();
        if (low[256] || !high[256])
          fail("wlast on the wrong beat");
        free = -1;
        for (int i = 63; i >= 0; i--)
          if (!write_responses[i].valid)
            free = i;
        write_responses[free].valid = 1'b1;
        write_responses[free].id = address[45:40];
        write_responses[free].due = cycle + b_latency + $urandom_range(4);
        write_attempts[ray_of(address[39:0])] = attempts_of(ray_of(address[39:0])) + 1;
        if (write_failures.exists(address[39:0]) && write_failures[address[39:0]] > 0) begin
          write_failures[address[39:0]]--;
          write_responses[free].resp = error_toggle[0] ? 2'b11 : 2'b10;
          error_toggle++;
        end
        else begin
          write_responses[free].resp = 2'b00;
          memory[address[39:0]] = {high[255:0], low[255:0]};
          if (memory[address[39:0]] !== spilled_data[ray_of(address[39:0])])
            fail($sformatf("ray %0d written to L2 with the wrong data: %0h expected %0h", ray_of(address[39:0]), memory[address[39:0]], spilled_data[ray_of(address[39:0])]));
        end
      end

      // write responses in any order
      if (axi_bvalid && axi_bready)
        axi_bvalid <= 1'b0;
      if (axi_bvalid && axi_bready) begin
        write_outstanding[axi_bid] = 1'b0;
        writes_outstanding--;
      end
      if (!axi_bvalid || axi_bready) begin
        int pick;
        int seen;
        pick = -1;
        seen = 0;
        for (int i = 0; i < 64; i++)
          if (write_responses[i].valid && write_responses[i].due <= cycle && !hold_writes &&
              !(writes_behind_reads && reads_outstanding != 0)) begin
            seen++;
            if ($urandom_range(seen - 1) == 0)
              pick = i;
          end
        if (pick >= 0) begin
          axi_bvalid <= 1'b1;
          axi_bid <= write_responses[pick].id;
          axi_bresp <= write_responses[pick].resp;
          write_responses[pick].valid = 1'b0;
        end
      end

      // read address
      if (axi_arvalid && axi_arready) begin
        int free;
        if (axi_arlen != 8'd1 || axi_arsize != 3'd5 || axi_arburst != 2'b01 || axi_arlock ||
            axi_arregion != 4'd0 || axi_arcache != 4'b0011 || axi_arprot != 3'b010 || axi_arqos != 4'b0101)
          fail("read burst fields");
        if (axi_arid >= 6'd32)
          fail("read ID beyond the merge entries");
        for (int i = 0; i < 64; i++)
          if (write_outstanding[i] && outstanding_address[i] == axi_araddr)
            fail("refill read issued before the OKAY of the ray's own spill");
        if (!memory.exists(axi_araddr))
          fail($sformatf("refill of %010x that L2 does not hold", axi_araddr));
        for (int i = 0; i < 64; i++)
          if (reads[i].valid && reads[i].id == axi_arid)
            fail("read ID reused while outstanding");
        free = -1;
        for (int i = 63; i >= 0; i--)
          if (!reads[i].valid)
            free = i;
        reads[free].valid = 1'b1;
        reads[free].id = axi_arid;
        reads[free].addr = axi_araddr;
        reads[free].due = cycle + r_latency + $urandom_range(4);
        reads[free].beat = 1'b0;
        reads[free].failing_beat = 2'd0;
        reads[free].error_resp = read_error_toggle[0] ? 2'b11 : 2'b10;
        reads_outstanding++;
        if (error_percent != 0 && $urandom_range(99) < error_percent) begin
          read_failure[axi_araddr] = 1 + $urandom_range(1);
          error_expected[ray_of(axi_araddr)] = 1'b1;
        end
        if (read_failure.exists(axi_araddr)) begin
          reads[free].failing_beat = 2'(read_failure[axi_araddr]);
          read_failure.delete(axi_araddr);
          read_error_toggle++;
        end
        read_count[ray_of(axi_araddr)] = reads_of(ray_of(axi_araddr)) + 1;
      end

      // read data, IDs interleaved unless whole bursts are asked for
      if (!axi_rvalid || axi_rready) begin
        int pick;
        int seen;
        pick = -1;
        seen = 0;
        axi_rvalid <= 1'b0;
        for (int i = 0; i < 64; i++)
          if (reads[i].valid && reads[i].due <= cycle) begin
            seen++;
            if ($urandom_range(seen - 1) == 0)
              pick = i;
          end
        if (reads_whole || reads_low_first)
          for (int i = 0; i < 64; i++)
            if (reads[i].valid && reads[i].due <= cycle && reads[i].beat == reads_whole)
              pick = i;
        if (reads_low_first && pick >= 0 && reads[pick].beat)
          for (int i = 0; i < 64; i++)
            if (reads[i].valid && !reads[i].beat)
              pick = -1;
        if (pick >= 0) begin
          logic [511:0] line;
          line = memory.exists(reads[pick].addr) ? memory[reads[pick].addr] : '0;
          axi_rvalid <= 1'b1;
          axi_rid <= reads[pick].id;
          axi_rdata <= reads[pick].beat ? line[511:256] : line[255:0];
          axi_rlast <= reads[pick].beat;
          axi_rresp <= reads[pick].failing_beat == 2'(reads[pick].beat) + 2'd1 ? reads[pick].error_resp : 2'b00;
          if (reads[pick].beat) begin
            reads[pick].valid = 1'b0;
            reads_outstanding--;
          end
          else
            reads[pick].beat = 1'b1;
        end
      end
    end
  end

  // completed writes by ray
  always @(posedge clk) begin
    if (rst_n && axi_bvalid && axi_bready && axi_bresp == 2'b00)
      writes_done[ray_of(memory_address(axi_bid))] = written_of(ray_of(memory_address(axi_bid))) + 1;
  end

  always @(posedge clk) begin
    if (rst_n && axi_awvalid && axi_awready)
      id_address[axi_awid] <= axi_awaddr;
  end

  function automatic logic [39:0] memory_address(input logic [5:0] id);
    return id_address[id];
  endfunction

  task automatic wait_written(input int ray, input int count, input int limit = 2000);
    for (int t = 0; t < limit; t++) begin
      if (written_of(ray) >= count)
        return;
      @(negedge clk);
    end
    fail($sformatf("the spill of ray %0d never finished", ray));
  endtask

  task automatic wait_spilled(input int ray);
    wait_written(ray, written_of(ray) + 1);
  endtask

  function automatic int attempts_of(input int ray);
    return write_attempts.exists(ray) ? write_attempts[ray] : 0;
  endfunction

  function automatic int written_of(input int ray);
    return writes_done.exists(ray) ? writes_done[ray] : 0;
  endfunction

  function automatic int reads_of(input int ray);
    return read_count.exists(ray) ? read_count[ray] : 0;
  endfunction

  // AXI payload stability
  logic         aw_waiting;
  logic [45:0]  aw_held;
  logic         w_waiting;
  logic [256:0] w_held;
  logic         ar_waiting;
  logic [45:0]  ar_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
      ar_waiting <= 1'b0;
    end
    else begin
      if (aw_waiting && (!axi_awvalid || {axi_awid, axi_awaddr} != aw_held))
        fail("write address changed before its handshake");
      if (w_waiting && (!axi_wvalid || {axi_wlast, axi_wdata} != w_held))
        fail("write data changed before its handshake");
      if (ar_waiting && (!axi_arvalid || {axi_arid, axi_araddr} != ar_held))
        fail("read address changed before its handshake");
      aw_waiting <= axi_awvalid && !axi_awready;
      aw_held <= {axi_awid, axi_awaddr};
      w_waiting <= axi_wvalid && !axi_wready;
      w_held <= {axi_wlast, axi_wdata};
      ar_waiting <= axi_arvalid && !axi_arready;
      ar_held <= {axi_arid, axi_araddr};
    end
  end

  // no address once quiesced, as quiesce_ack would show it
  logic quiesced;

  always @(posedge clk) begin
    if (!rst_n) begin
      quiesced <= 1'b0;
    end
    else begin
      if (quiesced && (axi_awvalid || axi_arvalid))
        fail("AXI address after the unit was quiesced");
      quiesced <= quiesce && idle && !(|bank_sweep_busy);
    end
  end

  // tests
  logic [HANDLE_BITS-1:0] handle;
  logic [HANDLE_BITS-1:0] other;

  task automatic new_ray(input int port, input int ray, output logic [HANDLE_BITS-1:0] result);
    activate(port, ray);
    expect_answer(port, ray, STATUS_OK, result);
    check_slot(result, ray, 1);
  endtask

  task automatic spilled_ray(input int ray);
    logic [HANDLE_BITS-1:0] result;
    new_ray(TRV, ray, result);
    deactivate_all(result);
    spill(result);
    wait_spilled(ray);
  endtask

  task automatic test_resident;
    logic [HANDLE_BITS-1:0] first;
    $display("- new ray and resident pins");
    new_ray(TRV, 10, first);
    activate(SHD, 10);
    expect_answer(SHD, 10, STATUS_OK, handle);
    if (handle != first)
      fail("a resident ray answered another handle");
    check_slot(first, 10, 2);
    for (int i = 0; i < 5; i++)
      activate(i % 2, 10);
    for (int i = 0; i < 5; i++)
      expect_answer(i % 2, 10, STATUS_OK, handle);
    check_slot(first, 10, 7);
    activate(TRV, 10);
    expect_answer(TRV, 10, STATUS_RETRY, handle);
    check_slot(first, 10, 7);
    deactivate_all(first);
  endtask

  task automatic test_burst;
    logic [HANDLE_BITS-1:0] handles [40];
    $display("- burst of new rays with spilling disabled, no RETRY while slots are free");
    cfg_spill_enable = 1'b0;
    for (int i = 0; i < 40; i++)
      activate(i % 2, 60 + i);
    for (int i = 0; i < 40; i++) begin
      expect_answer(i % 2, 60 + i, STATUS_OK, handles[i]);
      if (bank_alloc_wait)
        fail("bank_alloc_wait high while banks offer slots");
    end
    cfg_spill_enable = 1'b1;
    for (int i = 0; i < 40; i++) begin
      check_slot(handles[i], 60 + i, 1);
      bank_command(COMMAND_RELEASE, handles[i]);
      notify_free(i % 2, 60 + i);
    end
    repeat (40) @(negedge clk);
  endtask

  task automatic test_spill_and_merge;
    logic [HANDLE_BITS-1:0] first;
    int reads_before;
    $display("- spill with OKAY, refill merged from both ports");
    new_ray(TRV, 11, first);
    deactivate_all(first);
    spill(first);
    wait_spilled(11);
    repeat (4) @(negedge clk);
    if (!spill_active)
      fail("spill_active low with a spilled ray");
    reads_before = reads_of(11);
    activate(TRV, 11);
    activate(SHD, 11);
    activate(SHD, 11);
    expect_answer(TRV, 11, STATUS_OK, handle);
    expect_answer(SHD, 11, STATUS_OK, other);
    if (other != handle)
      fail("merged ACTIVATEs answered different handles");
    expect_answer(SHD, 11, STATUS_OK, other);
    if (other != handle)
      fail("merged ACTIVATEs answered different handles");
    if (reads_of(11) != reads_before + 1)
      fail($sformatf("%0d refills for three merged ACTIVATEs", reads_of(11) - reads_before));
    repeat (8) @(negedge clk);
    check_slot(handle, 11, 3);
    deactivate_all(handle);
  endtask

  task automatic test_activate_while_spilling;
    logic [HANDLE_BITS-1:0] first;
    int done_before;
    $display("- ACTIVATE while the spill is in flight");
    new_ray(SHD, 12, first);
    deactivate_all(first);
    b_latency = 80;
    done_before = written_of(12);
    spill(first);
    while (attempts_of(12) == 0)
      @(negedge clk);
    activate(TRV, 12);
    activate(SHD, 12);
    expect_answer(TRV, 12, STATUS_OK, handle);
    if (written_of(12) == done_before)
      fail("answered before the spill's write response");
    expect_answer(SHD, 12, STATUS_OK, other);
    if (other != handle)
      fail("merged ACTIVATEs answered different handles");
    b_latency = 12;
    repeat (8) @(negedge clk);
    check_slot(handle, 12, 2);
    deactivate_all(handle);
  endtask

  task automatic test_spill_errors;
    logic [HANDLE_BITS-1:0] first;
    $display("- spill errors: retried, then lost with and without a waiter");
    new_ray(TRV, 20, first);
    deactivate_all(first);
    write_failures[BASE + 40'(20 * 64)] = 4;
    b_latency = 30;
    spill(first);
    while (attempts_of(20) == 0)
      @(negedge clk);
    activate(SHD, 20);
    expect_answer(SHD, 20, STATUS_LOST, handle);
    if (attempts_of(20) != 4)
      fail($sformatf("%0d write attempts for a lost ray", attempts_of(20)));
    b_latency = 12;
    new_ray(SHD, 20, first);
    deactivate_all(first);

    new_ray(TRV, 21, first);
    deactivate_all(first);
    write_failures[BASE + 40'(21 * 64)] = 4;
    spill(first);
    while (attempts_of(21) != 4)
      @(negedge clk);
    repeat (60) @(negedge clk);
    activate(TRV, 21);
    expect_answer(TRV, 21, STATUS_LOST, handle);
    new_ray(TRV, 21, first);
    deactivate_all(first);

    new_ray(TRV, 22, first);
    deactivate_all(first);
    write_failures[BASE + 40'(22 * 64)] = 3;
    spill(first);
    wait_spilled(22);
    if (attempts_of(22) != 4)
      fail($sformatf("%0d write attempts for three failures", attempts_of(22)));
    activate(SHD, 22);
    expect_answer(SHD, 22, STATUS_OK, handle);
    deactivate_all(handle);
  endtask

  task automatic test_read_error;
    int drops_before;
    $display("- RRESP error answers every waiter ERROR and drops the slot");
    spilled_ray(23);
    read_failure[BASE + 40'(23 * 64)] = 2;
    drops_before = drops;
    activate(TRV, 23);
    activate(SHD, 23);
    expect_answer(TRV, 23, STATUS_ERROR, handle);
    expect_answer(SHD, 23, STATUS_ERROR, handle);
    repeat (8) @(negedge clk);
    if (drops != drops_before + 1)
      fail("the claimed slot was not dropped");
    read_failure[BASE + 40'(23 * 64)] = 1;
    activate(SHD, 23);
    expect_answer(SHD, 23, STATUS_ERROR, handle);
    activate(SHD, 23);
    expect_answer(SHD, 23, STATUS_OK, handle);
    repeat (8) @(negedge clk);
    check_slot(handle, 23, 1);
    deactivate_all(handle);
  endtask

  task automatic set_offers(input bit on);
    repeat (4) @(negedge clk);
    for (int b = 0; b < BANKS; b++)
      offer_on[b] = on;
    repeat (4) @(negedge clk);
  endtask

  task automatic test_retry;
    logic [HANDLE_BITS-1:0] first;
    $display("- RETRY without a slot: spilling disabled, sweeps exhausted, quiesce");
    set_offers(1'b0);
    cfg_spill_enable = 1'b0;
    activate(TRV, 30);
    expect_answer(TRV, 30, STATUS_RETRY, handle);
    cfg_spill_enable = 1'b1;
    for (int b = 0; b < BANKS; b++)
      exhausted_on[b] = 1'b1;
    activate(SHD, 30);
    expect_answer(SHD, 30, STATUS_RETRY, handle);
    exhausted_on[0] = 1'b0;
    quiesce = 1'b1;
    activate(SHD, 30);
    expect_answer(SHD, 30, STATUS_RETRY, handle);
    quiesce = 1'b0;
    for (int b = 0; b < BANKS; b++)
      exhausted_on[b] = 1'b0;

    $display("- a waiting allocation: six waiters, the seventh RETRY");
    for (int i = 0; i < 6; i++)
      activate(i % 2, 30);
    repeat (20) @(negedge clk);
    if (!bank_alloc_wait)
      fail("bank_alloc_wait low while an allocation waits");
    activate(TRV, 30);
    expect_answer(TRV, 30, STATUS_RETRY, handle);
    set_offers(1'b1);
    expect_answer(TRV, 30, STATUS_OK, first);
    for (int i = 1; i < 6; i++) begin
      expect_answer(i % 2, 30, STATUS_OK, handle);
      if (handle != first)
        fail("waiters of one ray answered different handles");
    end
    repeat (8) @(negedge clk);
    if (bank_alloc_wait)
      fail("bank_alloc_wait high after the allocation");
    check_slot(first, 30, 6);
    deactivate_all(first);

    $display("- merge table full, then waiting allocations answered RETRY on quiesce");
    set_offers(1'b0);
    for (int i = 0; i < 32; i++)
      activate(i % 2, 100 + i);
    repeat (80) @(negedge clk);
    activate(TRV, 200);
    expect_answer(TRV, 200, STATUS_RETRY, handle);
    quiesce = 1'b1;
    for (int i = 0; i < 32; i++)
      expect_answer(i % 2, 100 + i, STATUS_RETRY, handle);
    repeat (20) @(negedge clk);
    if (!idle)
      fail("not idle after the waiting allocations were answered");
    quiesce = 1'b0;
    set_offers(1'b1);
  endtask

  task automatic test_waiting_turns;
    int rays[$];
    int ports[$];
    int issued[$];
    int next_ray = 300;
    int served = 0;
    int longest = 0;
    bit started[$];
    $display("- waiting allocations served in turn on one offer at a time");
    set_offers(1'b0);
    for (int i = 0; i < 27; i++) begin
      activate(i % 2, next_ray);
      rays.push_back(next_ray);
      ports.push_back(i % 2);
      issued.push_back(cycle);
      started.push_back(1'b1);
      next_ray++;
    end
    repeat (80) @(negedge clk);

    // bank 0 offers one slot every 20 cycles, and each answer brings a new ACTIVATE 250 cycles
    // later, as a refill would
    fork
      begin
        for (int offer = 0; offer < 150; offer++) begin
          offer_on[0] = 1'b1;
          for (int t = 0; t < 100 && !bank_alloc_claim[0]; t++)
            @(negedge clk);
          offer_on[0] = 1'b0;
          repeat (20) @(negedge clk);
        end
      end
      begin
        for (int t = 0; t < 150 * 40 && served < 150; t++) begin
          @(negedge clk);
          foreach (rays[i])
            if (!started[i] && cycle >= issued[i]) begin
              activate(ports[i], rays[i]);
              started[i] = 1'b1;
            end
          foreach (rays[i]) begin
            answer_t answer;
            if (started[i] && take_answer(ports[i], rays[i], answer)) begin
              if (answer.status != STATUS_OK)
                fail($sformatf("waiting ray %0d answered %s", rays[i], status_name(answer.status)));
              if (int'(cycle - issued[i]) > longest)
                longest = int'(cycle - issued[i]);
              bank_command(COMMAND_RELEASE, answer.handle);
              notify_free(ports[i], rays[i]);
              rays[i] = next_ray;
              issued[i] = cycle + 250;
              started[i] = 1'b0;
              next_ray++;
              served++;
              break;
            end
          end
        end
      end
    join

    // 27 waiting entries served in turn wait about 800 cycles
    if (served < 140)
      fail($sformatf("%0d waiting allocations served on 150 offers", served));
    if (longest > 1200)
      fail($sformatf("a waiting allocation took %0d cycles", longest));
    $display("  %0d served, longest wait %0d cycles", served, longest);

    set_offers(1'b1);
    foreach (rays[i])
      if (!started[i])
        activate(ports[i], rays[i]);
    foreach (rays[i]) begin
      expect_answer(ports[i], rays[i], STATUS_OK, handle);
      bank_command(COMMAND_RELEASE, handle);
      notify_free(ports[i], rays[i]);
    end
    repeat (40) @(negedge clk);
  endtask

  task automatic test_replay;
    logic [HANDLE_BITS-1:0] first;
    answer_t early;
    int gone_before;
    $display("- replay on GONE until the free notice arrives");
    new_ray(TRV, 40, first);
    bank_command(COMMAND_RELEASE, first);
    if (!release_done)
      fail("the stand-in refused a release");
    gone_before = pins_gone;
    activate(SHD, 40);
    repeat (60) @(negedge clk);
    if (pins_gone == gone_before)
      fail("no pin answered GONE");
    if (take_answer(SHD, 40, early))
      fail("answered before the free notice");
    notify_free(TRV, 40);
    expect_answer(SHD, 40, STATUS_OK, handle);
    check_slot(handle, 40, 1);
    deactivate_all(handle);

    $display("- ACTIVATE from four cycles before to four after the victim choice");
    for (int offset = -4; offset <= 4; offset++) begin
      new_ray(SHD, 41, first);
      deactivate_all(first);
      fork
        begin
          repeat (offset < 0 ? 0 : offset) @(posedge clk);
          spill(first);
        end
        begin
          repeat (offset < 0 ? -offset : 0) @(posedge clk);
          activate(TRV, 41);
        end
      join
      expect_answer(TRV, 41, STATUS_OK, handle);
      repeat (8) @(negedge clk);
      check_slot(handle, 41, 1);
      bank_command(COMMAND_RELEASE, handle);
      notify_free(TRV, 41);
      repeat (20) @(negedge clk);
    end

    $display("- refill that waits for a slot");
    spilled_ray(42);
    set_offers(1'b0);
    activate(TRV, 42);
    repeat (30) @(negedge clk);
    if (!bank_alloc_wait)
      fail("bank_alloc_wait low while a refill waits for a slot");
    set_offers(1'b1);
    expect_answer(TRV, 42, STATUS_OK, handle);
    repeat (8) @(negedge clk);
    check_slot(handle, 42, 1);
    deactivate_all(handle);
  endtask

  task automatic test_handover;
    answer_t first_answer;
    int      first_port;
    bit      found;
    $display("- RELEASE at once after the first answer of a merged refill");
    spilled_ray(45);
    activate(TRV, 45);
    activate(SHD, 45);
    found = 1'b0;
    for (int t = 0; t < 3000 && !found; t++) begin
      @(negedge clk);
      first_port = TRV;
      found = take_answer(TRV, 45, first_answer);
      if (!found) begin
        first_port = SHD;
        found = take_answer(SHD, 45, first_answer);
      end
    end
    if (!found) begin
      fail("no answer for a merged refill");
      return;
    end
    bank_command(COMMAND_RELEASE, first_answer.handle);
    if (release_done)
      fail("RELEASE of one of two merged holders accepted before the other was pinned");
    expect_answer(first_port == TRV ? SHD : TRV, 45, STATUS_OK, handle);
    if (handle != first_answer.handle)
      fail("merged ACTIVATEs answered different handles");
    repeat (8) @(negedge clk);
    check_slot(handle, 45, 2);
    deactivate_all(handle);
  endtask

  task automatic test_quiesce_retry;
    logic [HANDLE_BITS-1:0] first;
    int written_before;
    $display("- idle waits for the retry of a failed write under quiesce");
    new_ray(TRV, 46, first);
    deactivate_all(first);
    write_failures[BASE + 40'(46 * 64)] = 1;
    written_before = written_of(46);
    b_latency = 40;
    spill(first);
    while (attempts_of(46) == 0)
      @(negedge clk);
    quiesce = 1'b1;
    while (written_of(46) == written_before) begin
      @(negedge clk);
      if (idle)
        fail("idle with a spill line held for its retry");
    end
    repeat (20) @(negedge clk);
    if (!idle)
      fail("not idle after the retried write completed");
    quiesce = 1'b0;
    b_latency = 12;
  endtask

  task automatic test_line_pool;
    logic [HANDLE_BITS-1:0] handles [64];
    logic [HANDLE_BITS-1:0] refilled;
    int granted;
    int stalled;
    $display("- line pool: spills stop at 56 held lines, refills use the reserve");
    for (int i = 0; i < 4; i++)
      spilled_ray(460 + i);
    ready_percent = 100;
    hold_writes = 1'b1;
    writes_peak = writes_outstanding;
    for (int i = 0; i < 60; i++) begin
      new_ray(i % 2, 400 + i, handles[i]);
      deactivate_all(handles[i]);
    end
    granted = 0;
    for (int i = 0; i < 60; i++) begin
      stalled = 0;
      while (staged[handles[i][9:8]] && stalled < 200) begin
        @(negedge clk);
        stalled++;
      end
      if (stalled < 200) begin
        spill(handles[i]);
        granted++;
      end
    end
    repeat (200) @(negedge clk);
    if (writes_peak != 56)
      fail($sformatf("%0d writes outstanding with responses held, expected 56", writes_peak));
    for (int i = 0; i < 4; i++)
      activate(i % 2, 460 + i);
    for (int i = 0; i < 4; i++) begin
      expect_answer(i % 2, 460 + i, STATUS_OK, refilled);
      deactivate_all(refilled);
    end
    hold_writes = 1'b0;
    for (int i = 0; i < 60; i++)
      wait_written(400 + i, 1, 4000);
    ready_percent = 80;
    repeat (20) @(negedge clk);
  endtask

  task automatic test_failed_refills;
    logic [HANDLE_BITS-1:0] handles [60];
    int ray;
    $display("- 70 refills answered SLVERR or DECERR free their lines");
    for (int i = 0; i < 70; i++)
      spilled_ray(600 + i);
    for (int group = 0; group < 5; group++) begin
      for (int i = 14 * group; i < 14 * group + 14; i++) begin
        read_failure[BASE + 40'((600 + i) * 64)] = 1 + i % 2;
        activate(i % 2, 600 + i);
      end
      for (int i = 14 * group; i < 14 * group + 14; i++)
        expect_answer(i % 2, 600 + i, STATUS_ERROR, handle);
    end
    repeat (20) @(negedge clk);
    if (dut.u_engine.free_count != 7'd64)
      fail($sformatf("%0d lines free after the failed refills", dut.u_engine.free_count));

    $display("- a spill burst then takes 56 lines, and quiesce finds the pool free");
    ready_percent = 100;
    hold_writes = 1'b1;
    writes_peak = writes_outstanding;
    for (int i = 0; i < 60; i++) begin
      new_ray(i % 2, 680 + i, handles[i]);
      deactivate_all(handles[i]);
    end
    for (int i = 0; i < 60; i++) begin
      for (int t = 0; t < 200 && staged[handles[i][9:8]]; t++)
        @(negedge clk);
      if (!staged[handles[i][9:8]])
        spill(handles[i]);
    end
    repeat (200) @(negedge clk);
    if (writes_peak != 56)
      fail($sformatf("%0d writes outstanding with responses held, expected 56", writes_peak));
    hold_writes = 1'b0;
    quiesce = 1'b1;
    for (int i = 0; i < 60; i++)
      wait_written(680 + i, 1, 4000);
    for (int t = 0; t < 200 && !idle; t++)
      @(negedge clk);
    if (!idle)
      fail("not idle under quiesce after the spill burst");
    if (dut.u_engine.free_count != 7'd64)
      fail($sformatf("%0d lines free under quiesce", dut.u_engine.free_count));
    quiesce = 1'b0;
    ready_percent = 80;
  endtask

  task automatic test_reads_before_writes;
    logic [HANDLE_BITS-1:0] handles [56];
    logic [HANDLE_BITS-1:0] refilled [32];
    int start;
    int longest;
    $display("- L2 holds write responses behind reads: 56 spills, then 32 refills");
    for (int i = 0; i < 32; i++)
      spilled_ray(760 + i);
    ready_percent = 100;
    hold_writes = 1'b1;
    writes_peak = writes_outstanding;
    for (int i = 0; i < 56; i++) begin
      new_ray(i % 2, 800 + i, handles[i]);
      deactivate_all(handles[i]);
    end
    for (int i = 0; i < 56; i++) begin
      while (staged[handles[i][9:8]])
        @(negedge clk);
      spill(handles[i]);
    end
    repeat (200) @(negedge clk);
    if (writes_peak != 56)
      fail($sformatf("%0d spill lines held before the refills, expected 56", writes_peak));

    // whole read bursts unless +interleaved_l2 sends every first beat ahead
    reads_whole = !$test$plusargs("interleaved_l2");
    reads_low_first = !reads_whole;
    writes_behind_reads = 1'b1;
    r_latency = 203;
    start = cycle;
    for (int i = 0; i < 32; i++)
      activate(i % 2, 760 + i);
    while (reads_outstanding == 0)
      @(negedge clk);
    hold_writes = 1'b0;
    longest = 0;
    for (int i = 0; i < 32; i++) begin
      expect_answer(i % 2, 760 + i, STATUS_OK, refilled[i], 2000);
      if (cycle - start > longest)
        longest = cycle - start;
    end
    $display("- 32 refills answered within %0d cycles of the first ACTIVATE", longest);
    for (int i = 0; i < 56; i++)
      wait_written(800 + i, 1, 4000);
    reads_whole = 1'b0;
    reads_low_first = 1'b0;
    writes_behind_reads = 1'b0;
    r_latency = 16;
    ready_percent = 80;
    repeat (8) @(negedge clk);
    for (int i = 0; i < 32; i++)
      deactivate_all(refilled[i]);
  endtask

  // line-rate window
  int window_first = 0;
  int window_last = 0;
  int window_from;
  int window_to;

  always @(posedge clk) begin
    if (spills_done + refills_done - window_from >= 8 && window_first < 0)
      window_first <= cycle;
    if (spills_done + refills_done - window_from >= window_to && window_last < 0)
      window_last <= cycle;
  end

  task automatic test_line_rate;
    logic [HANDLE_BITS-1:0] handles [128];
    int rays;
    real rate;
    $display("- line rate with spill and refill together");
    rays = 96;
    ready_percent = 100;
    for (int i = 0; i < rays; i++) begin
      new_ray(i % 2, 300 + i, handles[i]);
      deactivate_all(handles[i]);
    end
    for (int i = 0; i < rays / 2; i++) begin
      while (staged[handles[i][9:8]])
        @(negedge clk);
      spill(handles[i]);
    end
    for (int i = 0; i < rays / 2; i++)
      wait_written(300 + i, 1);
    repeat (50) @(negedge clk);

    // refill one half, spill the other
    window_first = -1;
    window_last = -1;
    window_from = spills_done + refills_done;
    window_to = rays - 8;
    fork
      begin
        for (int i = 0; i < rays / 2; i++) begin
          if (i >= 24)
            expect_answer((i - 24) % 2, 300 + i - 24, STATUS_OK, handles[i - 24]);
          activate(i % 2, 300 + i);
        end
      end
      begin
        bit sent [128];
        int left = rays / 2;
        while (left != 0) begin
          int pick = -1;
          for (int i = rays / 2; i < rays; i++)
            if (!sent[i] && !staged[handles[i][9:8]] && pick < 0)
              pick = i;
          if (pick < 0) begin
            @(negedge clk);
          end
          else begin
            sent[pick] = 1'b1;
            left--;
            spill(handles[pick]);
          end
        end
      end
    join
    for (int i = rays / 2 - 24; i < rays / 2; i++)
      expect_answer(i % 2, 300 + i, STATUS_OK, handles[i]);
    for (int i = rays / 2; i < rays; i++)
      wait_written(300 + i, 1);
    repeat (20) @(negedge clk);
    rate = real'(rays - 16) / real'(window_last - window_first);
    $display("- %0d lines in %0d cycles, %0.3f lines per cycle", rays - 16, window_last - window_first, rate);
    if (rate < 0.25)
      fail("spill and refill together below one line per four cycles");
    for (int i = 0; i < rays / 2; i++)
      deactivate_all(handles[i]);
    ready_percent = 80;
  endtask

  // random traffic
  typedef struct packed {
    logic                   port;
    logic [RAY_BITS-1:0]    ray;
    logic [HANDLE_BITS-1:0] handle;
  } holder_t;

  typedef struct packed {
    int                     due;
    logic                   port;
    logic [RAY_BITS-1:0]    ray;
  } notice_t;

  holder_t holders [$];
  notice_t notices [$];
  int      outstanding [2][int];
  int      random_answers [4];
  int      pending_total = 0;
  bit      random_running;

  function automatic int waiting_of(input int port, input int ray);
    return outstanding[port].exists(ray) ? outstanding[port][ray] : 0;
  endfunction

  function automatic int holders_of(input logic [HANDLE_BITS-1:0] handle);
    int n = 0;
    foreach (holders[i])
      if (holders[i].handle == handle)
        n++;
    return n;
  endfunction

  task automatic random_answer(input int port, input answer_t answer);
    int ray = int'(answer.ray);
    logic [1:0] b = answer.handle[9:8];
    logic [7:0] t = answer.handle[7:0];
    if (waiting_of(port, ray) == 0) begin
      fail($sformatf("answer %s %03x for ray %0d on port %0d that nobody asked", status_name(answer.status), answer.handle, ray, port));
      return;
    end
    outstanding[port][ray]--;
    pending_total--;
    random_answers[answer.status]++;
    case (answer.status)
      STATUS_OK: begin
        if (!slot_valid[b][t] || slot_ray[b][t] != ray || slot_busy[b][t] != 0)
          fail($sformatf("ray %0d answered handle %03x that does not hold it", ray, answer.handle));
        else if (slot_count[b][t] < holders_of(answer.handle) + 1)
          fail($sformatf("ray %0d answered handle %03x without its pin", ray, answer.handle));
        holders.push_back({1'(port), RAY_BITS'(ray), answer.handle});
        lost_expected.delete(ray);
        error_expected.delete(ray);
      end
      STATUS_LOST: begin
        if (!lost_expected.exists(ray))
          fail($sformatf("ray %0d answered LOST without a lost spill", ray));
      end
      STATUS_ERROR: begin
        if (!error_expected.exists(ray))
          fail($sformatf("ray %0d answered ERROR without a read error", ray));
      end
      default: begin
      end
    endcase
  endtask

  task automatic collect_answers;
    answer_t answer;
    while (random_running) begin
      @(negedge clk);
      while (trv_answers.size() != 0) begin
        answer = trv_answers.pop_front();
        random_answer(TRV, answer);
      end
      while (shd_answers.size() != 0) begin
        answer = shd_answers.pop_front();
        random_answer(SHD, answer);
      end
      while (notices.size() != 0 && notices[0].due <= cycle) begin
        notice_t notice = notices.pop_front();
        notify_free(int'(notice.port), int'(notice.ray));
      end
    end
  endtask

  task automatic random_step(input int rays);
    int roll = $urandom_range(99);
    if (roll < 30 && rays != 0) begin
      int port = $urandom_range(1);
      int ray = 500 + $urandom_range(rays - 1);
      if (waiting_of(port, ray) < 2) begin
        outstanding[port][ray] = waiting_of(port, ray) + 1;
        pending_total++;
        activate(port, ray);
      end
    end
    else if (roll < 55 && holders.size() != 0) begin
      int pick = $urandom_range(holders.size() - 1);
      holder_t holder = holders[pick];
      holders.delete(pick);
      bank_command(COMMAND_DEACTIVATE, holder.handle);
    end
    else if (roll < 62 && holders.size() != 0) begin
      int pick = $urandom_range(holders.size() - 1);
      holder_t holder = holders[pick];
      if (count_of(holder.handle) == 1 && holders_of(holder.handle) == 1 &&
          slot_busy[holder.handle[9:8]][holder.handle[7:0]] == 0) begin
        bank_command(COMMAND_RELEASE, holder.handle);
        if (release_done) begin
          holders.delete(pick);
          notices.push_back({cycle + $urandom_range(30), holder.port, holder.ray});
        end
      end
    end
    else begin
      @(negedge clk);
    end
  endtask

  task automatic test_random(input int steps);
    int rays = 64;
    $display("- random traffic with small banks and L2 errors");
    repeat (50) @(negedge clk);
    slot_limit = 6;
    auto_sweep = 1'b1;
    error_percent = 3;
    b_latency = 20;
    r_latency = 40;
    ready_percent = 70;
    random_running = 1'b1;
    fork
      collect_answers();
      begin
        for (int i = 0; i < steps; i++)
          random_step(rays);
        // drain the ACTIVATEs
        for (int t = 0; t < 20000 && pending_total != 0; t++) begin
          if (holders.size() > 8)
            random_step(0);
          else
            @(negedge clk);
        end
        if (pending_total != 0)
          fail($sformatf("%0d ACTIVATEs never answered", pending_total));
        while (holders.size() != 0) begin
          holder_t holder = holders.pop_front();
          bank_command(COMMAND_DEACTIVATE, holder.handle);
        end
        repeat (200) @(negedge clk);
        random_running = 1'b0;
      end
    join
    $display("- answers: %0d OK, %0d RETRY, %0d ERROR, %0d LOST", random_answers[0],
             random_answers[1], random_answers[2], random_answers[3]);
    if (random_answers[0] < steps / 10)
      fail("too few ACTIVATEs answered OK");
    auto_sweep = 1'b0;
    error_percent = 0;
    slot_limit = SLOTS;
    b_latency = 12;
    r_latency = 16;
    ready_percent = 80;
  endtask

  task automatic test_mbist;
    $display("- MBIST of the ray table and the line buffer");
    @(posedge clk);
    mbist_start <= 1'b1;
    @(posedge clk);
    mbist_start <= 1'b0;
    for (int t = 0; t < 3000 && !mbist_done; t++)
      @(negedge clk);
    if (!mbist_done)
      fail("MBIST did not finish");
    if (mbist_fail != '0)
      fail($sformatf("MBIST failed: %b", mbist_fail));
  endtask

  int steps;

  initial begin
    cfg_spill_enable = 1'b1;
    quiesce = 1'b0;
    mbist_start = 1'b0;
    command_kind = 0;
    for (int b = 0; b < BANKS; b++) begin
      offer_on[b] = 1'b1;
      exhausted_on[b] = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (trv_act_ready || shd_act_ready)
      fail("ACTIVATE accepted previous the ray table is written");
    while (!table_ready)
      @(posedge clk);
    repeat (4) @(posedge clk);

    test_resident();
    test_burst();
    test_spill_and_merge();
    test_activate_while_spilling();
    test_spill_errors();
    test_read_error();
    test_retry();
    test_waiting_turns();
    test_replay();
    test_handover();
    test_quiesce_retry();
    test_line_pool();
    test_line_rate();
    test_failed_refills();
    test_reads_before_writes();
    if (!$value$plusargs("steps=%d", steps))
      steps = 3000;
    test_random(steps);

    repeat (100) @(negedge clk);
    if (!idle)
      fail("not idle at the end");
    if (trv_answers.size() != 0 || shd_answers.size() != 0)
      fail($sformatf("%0d unexpected answers", trv_answers.size() + shd_answers.size()));
    test_mbist();

    if (errors == 0) begin
      $display("CONTROL UNIT PASS");
    end
    else begin
      $display("CONTROL UNIT FAIL: %0d errors", errors);
      $error("CONTROL UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("CONTROL UNIT FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
