module rpc_activation
  import rpc_pkg::*;
#(
  parameter int ENTRY_BITS = $clog2(MERGE_ENTRIES)
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // traversal port
  input  logic                                      trv_act_valid,
  input  logic [RAY_BITS-1:0]                       trv_act_ray,
  output logic                                      trv_act_ready,
  output logic                                      trv_act_rsp_valid,
  output logic [1:0]                                trv_act_rsp_status,
  output logic [HANDLE_BITS-1:0]                    trv_act_rsp_handle,
  output logic [RAY_BITS-1:0]                       trv_act_rsp_ray,
  input  logic                                      trv_free_valid,
  input  logic [RAY_BITS-1:0]                       trv_free_ray,
  output logic                                      trv_free_ready,

  // shader port
  input  logic                                      shd_act_valid,
  input  logic [RAY_BITS-1:0]                       shd_act_ray,
  output logic                                      shd_act_ready,
  output logic                                      shd_act_rsp_valid,
  output logic [1:0]                                shd_act_rsp_status,
  output logic [HANDLE_BITS-1:0]                    shd_act_rsp_handle,
  output logic [RAY_BITS-1:0]                       shd_act_rsp_ray,
  input  logic                                      shd_free_valid,
  input  logic [RAY_BITS-1:0]                       shd_free_ray,
  output logic                                      shd_free_ready,

  // banks that the ports send their requests to
  input  logic                                      trv_last_bank_valid,
  input  logic [1:0]                                trv_last_bank,
  input  logic                                      shd_last_bank_valid,
  input  logic [1:0]                                shd_last_bank,

  // allocation
  input  logic [BANKS-1:0]                          bank_alloc_valid,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]           bank_alloc_slot,
  output logic [BANKS-1:0]                          bank_alloc_claim,
  output logic [RAY_BITS-1:0]                       bank_alloc_ray,
  output logic                                      bank_alloc_refill,
  output logic [BANKS-1:0]                          bank_alloc_wait,
  input  logic [BANKS-1:0]                          bank_sweep_exhausted,

  // pins
  output logic [BANKS-1:0]                          bank_pin_req_valid,
  output logic [1:0]                                bank_pin_req_op,
  output logic [SLOT_BITS-1:0]                      bank_pin_req_slot,
  output logic [RAY_BITS-1:0]                       bank_pin_req_ray,
  input  logic [BANKS-1:0]                          bank_pin_rsp_valid,
  input  logic [BANKS-1:0][1:0]                     bank_pin_rsp_code,

  input  logic                                      cfg_spill_enable,
  input  logic                                      quiesce,

  // events from the spill engine
  input  logic                                      take_valid,
  input  logic [RAY_BITS-1:0]                       take_ray,
  output logic                                      take_accept,
  input  logic                                      result_valid,
  input  logic [RAY_BITS-1:0]                       result_ray,
  input  logic                                      result_lost,
  output logic                                      result_accept,
  input  logic                                      done_valid,
  input  logic [ENTRY_BITS-1:0]                     done_entry,
  input  logic [RAY_BITS-1:0]                       done_ray,
  output logic                                      done_accept,
  input  logic                                      refill_error,
  input  logic [ENTRY_BITS-1:0]                     refill_error_entry,

  // refills started, and the merge entries that the engine reads
  output logic                                      refill_start,
  output logic [ENTRY_BITS-1:0]                     refill_start_entry,
  output logic [MERGE_ENTRIES-1:0][RAY_BITS-1:0]    entry_ray,
  output logic [MERGE_ENTRIES-1:0][1:0]             entry_bank,
  output logic [MERGE_ENTRIES-1:0][SLOT_BITS-1:0]   entry_slot,

  output logic                                      spilled_rays,
  output logic                                      idle,
  output logic                                      table_ready,

  input  logic                                      mbist_active,
  input  logic                                      mbist_ce,
  input  logic                                      mbist_we,
  input  logic [6:0]                                mbist_addr,
  input  logic [63:0]                               mbist_wdata,
  output logic [4*64-1:0]                           mbist_rdata
);

  localparam int ENTRIES = MERGE_ENTRIES;
  // an ACTIVATE queue holds a burst of ACTIVATEs sent at one a cycle while the unit's
  // command slot serves the spill engine's events and the merge entries in turn
  localparam int ACT_QUEUE_DEPTH = 8;
  localparam int FREE_QUEUE_DEPTH = 2;
  localparam int PIN_RESULTS = 8;
  localparam int CREDIT_BITS = $clog2(PIN_RESULTS + 1);

  // command kinds
  localparam logic [2:0] KIND_ACTIVATE = 3'd0;
  localparam logic [2:0] KIND_FREE = 3'd1;
  localparam logic [2:0] KIND_PIN_RESULT = 3'd2;
  localparam logic [2:0] KIND_SPILL_TAKEN = 3'd3;
  localparam logic [2:0] KIND_SPILL_DONE = 3'd4;
  localparam logic [2:0] KIND_SPILL_LOST = 3'd5;
  localparam logic [2:0] KIND_REFILL_DONE = 3'd6;
  localparam logic [2:0] KIND_ENTRY = 3'd7;

  // merge entry phases
  localparam logic [2:0] PHASE_WAIT_SPILL = 3'd0;
  localparam logic [2:0] PHASE_WAIT_SLOT = 3'd1;
  localparam logic [2:0] PHASE_REFILL = 3'd2;
  localparam logic [2:0] PHASE_PIN = 3'd3;
  localparam logic [2:0] PHASE_DRAIN = 3'd4;

  typedef struct packed {
    logic [2:0]             kind;
    logic                   port;
    logic [RAY_BITS-1:0]    ray;
    logic [ENTRY_BITS-1:0]  entry;
    logic [1:0]             code;
    logic [HANDLE_BITS-1:0] handle;
    logic                   from_entry;
    logic                   credit;
  } command_t;

  typedef struct packed {
    logic                   port;
    logic [RAY_BITS-1:0]    ray;
    logic [1:0]             code;
    logic [HANDLE_BITS-1:0] handle;
    logic                   from_entry;
  } pin_result_t;

  typedef struct packed {
    logic                   port;
    logic [RAY_BITS-1:0]    ray;
    logic [HANDLE_BITS-1:0] handle;
    logic                   from_entry;
  } pin_track_t;

  function automatic logic [ENTRY_BITS-1:0] entry_index(input logic [ENTRIES-1:0] onehot);
    entry_index = '0;
    for (int i = 0; i < ENTRIES; i++)
      entry_index = entry_index | ({ENTRY_BITS{onehot[i]}} & ENTRY_BITS'(i));
  endfunction

  function automatic logic [ENTRIES-1:0] waiting_slot(input logic [ENTRIES-1:0][2:0] phase);
    for (int i = 0; i < ENTRIES; i++)
      waiting_slot[i] = phase[i] == PHASE_WAIT_SLOT;
  endfunction

  function automatic logic counted(input logic [2:0] state);
    return state == RAY_SPILLING || state == RAY_SPILLED || state == RAY_REFILLING;
  endfunction

  // bank inputs
  logic [BANKS-1:0]                 alloc_valid_q;
  logic [BANKS-1:0][SLOT_BITS-1:0]  alloc_slot_q;
  logic [BANKS-1:0]                 exhausted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid_q <= '0;
      exhausted_q <= '0;
    end
    else begin
      alloc_valid_q <= bank_alloc_valid;
      exhausted_q <= bank_sweep_exhausted;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot_q <= bank_alloc_slot;
  end

  // merge table
  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0]                  entry_busy;
  logic [ENTRIES-1:0][2:0]             entry_phase;
  logic [ENTRIES-1:0]                  entry_refill;
  logic [ENTRIES-1:0][1:0]             entry_status;
  logic [ENTRIES-1:0][2:0]             entry_trv;
  logic [ENTRIES-1:0][2:0]             entry_shd;

  // port queues
  logic [3:0]                          queue_push;
  logic [3:0]                          queue_pop;
  logic [3:0]                          queue_empty;
  logic [3:0][RAY_BITS-1:0]            queue_head;
  logic [3:0][RAY_BITS-1:0]            queue_in;
  logic [3:0]                          queue_ready;

  assign queue_in = {shd_free_ray, trv_free_ray, shd_act_ray, trv_act_ray};
  assign queue_push = {shd_free_valid, trv_free_valid, shd_act_valid, trv_act_valid} & queue_ready;
  assign trv_act_ready = queue_ready[0];
  assign shd_act_ready = queue_ready[1];
  assign trv_free_ready = queue_ready[2];
  assign shd_free_ready = queue_ready[3];

  for (genvar q = 0; q < 4; q++) begin : gen_queue
    localparam int DEPTH = q < 2 ? ACT_QUEUE_DEPTH : FREE_QUEUE_DEPTH;
    localparam int COUNT_BITS = $clog2(DEPTH + 1);
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] count_next;

    rpc_control_fifo #(
      .WIDTH (RAY_BITS),
      .DEPTH (DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (queue_push[q]),
      .push_data (queue_in[q]),
      .pop       (queue_pop[q]),
      .head      (queue_head[q]),
      .empty     (queue_empty[q]),
      .count     (count)
    );

    assign count_next = count + COUNT_BITS'(queue_push[q]) - COUNT_BITS'(queue_pop[q]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        queue_ready[q] <= 1'b0;
      else
        queue_ready[q] <= table_ready && count_next != COUNT_BITS'(DEPTH);
    end
  end

  // pin results, room reserved by credits
  logic                      result_push;
  pin_result_t               result_in;
  logic                      result_pop;
  pin_result_t               result_head;
  logic                      result_empty;
  logic [CREDIT_BITS-1:0]    result_count;
  logic [2:0]                track_valid;
  pin_track_t [2:0]          track;

  rpc_control_fifo #(
    .WIDTH ($bits(pin_result_t)),
    .DEPTH (PIN_RESULTS)
  ) u_results (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (result_push),
    .push_data (result_in),
    .pop       (result_pop),
    .head      (result_head),
    .empty     (result_empty),
    .count     (result_count)
  );

  // the answer is at the bank pins two cycles after the request
  assign result_push = track_valid[2];
  assign result_in.port = track[2].port;
  assign result_in.ray = track[2].ray;
  assign result_in.code = bank_pin_rsp_valid[track[2].handle[9:8]] ? bank_pin_rsp_code[track[2].handle[9:8]] : PIN_GONE;
  assign result_in.handle = track[2].handle;
  assign result_in.from_entry = track[2].from_entry;

  // offers
  // A bank withdraws its offer for a few cycles after each claim. It counts as offering while
  // it is blocked after a claim or has offered in the last three cycles, so that a burst of
  // claims is neither answered RETRY nor raises bank_alloc_wait while slots are free.
  logic [BANKS-1:0]          claim_block;
  logic                      claim_next;
  logic [BANKS-1:0]          in_use;
  logic                      hold_away;
  logic [BANKS-1:0]          eligible;
  logic [BANKS-1:0]          offer;
  logic                      any_offer;
  logic [BANKS-1:0][1:0]     offer_age;
  logic                      offer_expected;
  logic                      give_up;

  // A bank that is neither port's bank in use takes every claim while one of them can
  // still free a slot, so a claim waits for such a bank rather than take a slot in a bank that
  // a port streams to. A claim may take any bank once each of the others has swept its slots
  // twice without a victim, and while spilling is off or quiesce is high.
  assign in_use = ({BANKS{trv_last_bank_valid}} & (BANKS'(1) << trv_last_bank)) |
                  ({BANKS{shd_last_bank_valid}} & (BANKS'(1) << shd_last_bank));
  assign hold_away = cfg_spill_enable && !quiesce && |(~in_use & ~exhausted_q);
  assign eligible = hold_away ? ~in_use : '1;
  assign offer = alloc_valid_q & ~claim_block & eligible;
  assign any_offer = |offer;
  assign give_up = !cfg_spill_enable || &exhausted_q || quiesce;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_age <= '0;
      offer_expected <= 1'b0;
    end
    else begin
      offer_expected <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (alloc_valid_q[b])
          offer_age[b] <= 2'd3;
        else if (offer_age[b] != '0)
          offer_age[b] <= offer_age[b] - 1'b1;
        if (eligible[b] && (alloc_valid_q[b] || offer_age[b] > 2'd1 || claim_block[b]) || claim_next)
          offer_expected <= 1'b1;
      end
    end
  end

  // entry scheduler
  logic [ENTRIES-1:0]        candidate;
  logic [ENTRIES-1:0]        schedule_grant;
  logic [ENTRIES-1:0]        schedule_pick;
  logic                      schedule_valid;
  logic [ENTRY_BITS-1:0]     schedule_entry;
  logic [RAY_BITS-1:0]       schedule_ray;
  logic [RAY_BITS-1:0]       schedule_ray_next;
  logic                      schedule_accept;

  // WAIT_SLOT commands in flight, at most one per offering bank
  // A command sent on an offer that an earlier one will claim finds it withdrawn, and the
  // round robin has passed its entry by then. With three commands per offer the same entries
  // kept missing for thousands of cycles, so no more are sent than banks are offering.
  logic [2:0]                slot_pending;
  logic [2:0]                offer_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_pending <= '0;
    else
      slot_pending <= 3'($countones(entry_valid & entry_busy & waiting_slot(entry_phase)));
  end

  assign offer_count = 3'($countones(offer));

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_candidate
    assign candidate[i] = entry_valid[i] && !entry_busy[i] &&
                          ((entry_phase[i] == PHASE_WAIT_SLOT &&
                            (slot_pending < offer_count || (give_up && !offer_expected))) ||
                           entry_phase[i] == PHASE_PIN || entry_phase[i] == PHASE_DRAIN);
  end

  rpc_control_arbiter #(
    .WIDTH (ENTRIES)
  ) u_schedule (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate),
    .advance (!schedule_valid),
    .grant   (schedule_grant)
  );

  assign schedule_pick = schedule_valid ? '0 : schedule_grant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      schedule_valid <= 1'b0;
    else if (!schedule_valid)
      schedule_valid <= |candidate;
    else if (schedule_accept)
      schedule_valid <= 1'b0;
  end

  always_comb begin
    schedule_ray_next = '0;
    for (int i = 0; i < ENTRIES; i++)
      schedule_ray_next = schedule_ray_next | ({RAY_BITS{schedule_grant[i]}} & entry_ray[i]);
  end

  always_ff @(posedge clk) begin
    if (!schedule_valid) begin
      schedule_entry <= entry_index(schedule_grant);
      schedule_ray <= schedule_ray_next;
    end
  end

  // waiter pins of a freed entry, then the own pin's handover to the last waiter
  logic                      burst_valid;
  logic [2:0]                burst_trv;
  logic [2:0]                burst_shd;
  logic                      burst_last;
  logic                      burst_pins;
  logic                      burst_port;
  logic [RAY_BITS-1:0]       burst_ray;
  logic [HANDLE_BITS-1:0]    burst_handle;

  assign burst_pins = burst_trv != '0 || burst_shd != '0;
  assign burst_port = burst_trv != '0 ? 1'b0 : burst_shd != '0 ? 1'b1 : burst_last;

  // command arbiter
  logic [CREDIT_BITS-1:0]    credits;
  logic                      credit_ok;
  logic                      credit_take;
  logic                      credit_back;
  logic [3:0]                port_request;
  logic [3:0]                port_grant;
  logic                      port_any;
  logic                      port_turn;
  logic                      pick_take;
  logic                      pick_done;
  logic                      pick_result;
  logic                      pick_schedule;
  logic                      pick_burst;
  logic                      pick_pin;
  logic                      pick_port;
  command_t                  command;

  assign credit_ok = credits != '0;
  assign port_request = ~queue_empty & {2'b11, credit_ok, credit_ok};
  assign port_any = |port_request;

  rpc_control_arbiter #(
    .WIDTH (4)
  ) u_ports (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (port_request),
    .advance (pick_port),
    .grant   (port_grant)
  );

  // engine events first, then port requests and entry work in turn
  // A port request waits behind at most one burst pin, entry command or pin result, so an
  // ACTIVATE taken by its port reaches the tables within a few cycles even while a drain
  // or a burst runs. Entry work still has every other cycle, so nothing starves.
  logic                      internal_valid;

  assign internal_valid = ((burst_valid || schedule_valid) && credit_ok) || !result_empty;

  assign pick_take = take_valid;
  assign pick_done = !pick_take && done_valid && credit_ok;
  assign pick_result = !pick_take && !pick_done && result_valid;
  assign pick_port = !pick_take && !pick_done && !pick_result && port_any && (port_turn || !internal_valid);
  assign pick_burst = !pick_take && !pick_done && !pick_result && !pick_port && burst_valid && credit_ok;
  assign pick_schedule = !pick_take && !pick_done && !pick_result && !pick_port && !pick_burst &&
                         schedule_valid && credit_ok;
  assign pick_pin = !pick_take && !pick_done && !pick_result && !pick_port && !pick_burst && !pick_schedule &&
                    !result_empty;

  assign take_accept = pick_take;
  assign done_accept = pick_done;
  assign result_accept = pick_result;
  assign schedule_accept = pick_schedule;
  assign result_pop = pick_pin;
  assign queue_pop = pick_port ? port_grant : 4'b0000;
  assign credit_take = pick_done || pick_burst || pick_schedule || (pick_port && |port_grant[1:0]);

  always_comb begin
    command = '0;
    if (pick_take) begin
      command.kind = KIND_SPILL_TAKEN;
      command.ray = take_ray;
    end
    else if (pick_done) begin
      command.kind = KIND_REFILL_DONE;
      command.ray = done_ray;
      command.entry = done_entry;
      command.credit = 1'b1;
    end
    else if (pick_result) begin
      command.kind = result_lost ? KIND_SPILL_LOST : KIND_SPILL_DONE;
      command.ray = result_ray;
    end
    else if (pick_burst) begin
      command.kind = KIND_ENTRY;
      command.port = burst_port;
      command.ray = burst_ray;
      command.handle = burst_handle;
      command.code = burst_pins ? 2'd0 : 2'd1;
      command.from_entry = 1'b1;
      command.credit = 1'b1;
    end
    else if (pick_schedule) begin
      command.kind = KIND_ENTRY;
      command.ray = schedule_ray;
      command.entry = schedule_entry;
      command.credit = 1'b1;
    end
    else if (pick_pin) begin
      command.kind = KIND_PIN_RESULT;
      command.port = result_head.port;
      command.ray = result_head.ray;
      command.code = result_head.code;
      command.handle = result_head.handle;
      command.from_entry = result_head.from_entry;
      command.credit = 1'b1;
    end
    else begin
      command.kind = |port_grant[1:0] ? KIND_ACTIVATE : KIND_FREE;
      command.port = port_grant[1] || port_grant[3];
      command.credit = |port_grant[1:0];
      for (int q = 0; q < 4; q++)
        if (port_grant[q])
          command.ray = queue_head[q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_turn <= 1'b0;
    else if (pick_port)
      port_turn <= 1'b0;
    else if ((pick_burst || pick_schedule || pick_pin) && port_any)
      port_turn <= 1'b1;
  end

  // pipeline: p0 reads the ray table, p1 compares, p2 acts
  logic                      p0_valid;
  command_t                  p0;
  logic                      p1_valid;
  command_t                  p1;
  logic                      p2_valid;
  command_t                  p2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end
    else begin
      p0_valid <= pick_take || pick_done || pick_result || pick_burst || pick_schedule || pick_pin || pick_port;
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p0 <= command;
    p1 <= p0;
    p2 <= p1;
  end

  // ray table, entry = {handle, state}
  logic [15:0]               table_read;
  logic                      write_valid;
  logic [RAY_BITS-1:0]       write_ray;
  logic [15:0]               write_value;
  logic                      older_valid;
  logic [RAY_BITS-1:0]       older_ray;
  logic [15:0]               older_value;

  rpc_ray_table u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (p0_valid),
    .read_ray     (p0.ray),
    .read_entry   (table_read),
    .write_enable (write_valid),
    .write_ray    (write_ray),
    .write_entry  (write_value),
    .ready        (table_ready),
    .mbist_active (mbist_active),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .mbist_rdata  (mbist_rdata)
  );

  // p1: bypass the two writes that the read missed, compare the merge table
  logic [15:0]               p1_value;
  logic [ENTRIES-1:0]        p1_match;
  logic [ENTRIES-1:0]        p1_onehot;
  logic [15:0]               p2_value;
  logic [ENTRIES-1:0]        p2_match;
  logic [ENTRIES-1:0]        p2_onehot;
  logic                      p2_same;

  always_comb begin
    if (write_valid && write_ray == p1.ray)
      p1_value = write_value;
    else if (older_valid && older_ray == p1.ray)
      p1_value = older_value;
    else
      p1_value = table_read;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_match
    assign p1_match[i] = entry_valid[i] && entry_ray[i] == p1.ray;
    assign p1_onehot[i] = p1.entry == ENTRY_BITS'(i);
  end

  always_ff @(posedge clk) begin
    p2_value <= p1_value;
    p2_match <= p1_match;
    p2_onehot <= p1_onehot;
    p2_same <= p2_valid && p1.ray == p2.ray;
  end

  // p2: the command ahead may have written the table or changed the merge table
  logic                      last_allocate;
  logic [ENTRIES-1:0]        last_vector;
  logic                      last_release;
  logic [ENTRIES-1:0]        hit_vector;
  logic                      hit;
  logic                      entry_command;
  logic [ENTRIES-1:0]        select;
  logic [ENTRY_BITS-1:0]     select_index;
  logic [15:0]               value;
  logic [2:0]                table_state;
  logic [HANDLE_BITS-1:0]    table_handle;

  always_comb begin
    if (p2_same && last_allocate)
      hit_vector = last_vector;
    else if (p2_same && last_release)
      hit_vector = '0;
    else
      hit_vector = p2_match;
  end

  assign hit = |hit_vector;
  assign entry_command = p2.kind == KIND_REFILL_DONE || p2.kind == KIND_ENTRY;
  assign select = entry_command ? p2_onehot : hit_vector;
  assign select_index = entry_command ? p2.entry : entry_index(hit_vector);
  assign value = p2_same && write_valid ? write_value : p2_value;
  assign table_state = value[2:0];
  assign table_handle = value[12:3];

  // selected entry
  logic [2:0]                selected_phase;
  logic                      selected_refill;
  logic [1:0]                selected_status;
  logic [1:0]                selected_bank;
  logic [SLOT_BITS-1:0]      selected_slot;
  logic [2:0]                selected_trv;
  logic [2:0]                selected_shd;
  logic [2:0]                selected_waiters;
  logic                      next_port;

  always_comb begin
    selected_phase = '0;
    selected_refill = 1'b0;
    selected_status = '0;
    selected_bank = '0;
    selected_slot = '0;
    selected_trv = '0;
    selected_shd = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      selected_phase = selected_phase | ({3{select[i]}} & entry_phase[i]);
      selected_refill = selected_refill | (select[i] & entry_refill[i]);
      selected_status = selected_status | ({2{select[i]}} & entry_status[i]);
      selected_bank = selected_bank | ({2{select[i]}} & entry_bank[i]);
      selected_slot = selected_slot | ({SLOT_BITS{select[i]}} & entry_slot[i]);
      selected_trv = selected_trv | ({3{select[i]}} & entry_trv[i]);
      selected_shd = selected_shd | ({3{select[i]}} & entry_shd[i]);
    end
  end

  assign selected_waiters = selected_trv + selected_shd;
  assign next_port = selected_trv == '0;

  // free entry and bank choice
  logic [ENTRIES-1:0]        free_vector;
  logic [ENTRIES-1:0]        free_onehot;
  logic [ENTRY_BITS-1:0]     free_index;
  logic                      merge_full;
  logic                      slot_waiters;
  logic [BANKS-1:0]          preferred;
  logic [BANKS-1:0]          claim_grant;
  logic [1:0]                claim_bank;
  logic [SLOT_BITS-1:0]      claim_slot;

  assign free_vector = ~entry_valid;
  assign free_onehot = free_vector & (~free_vector + 1'b1);
  assign free_index = entry_index(free_onehot);
  assign merge_full = &entry_valid;
  // while an entry waits for a slot, only the scheduler's entry commands claim, so that the
  // round robin hands each offer to the next waiting entry and a newer ACTIVATE does not pass it
  assign slot_waiters = |(entry_valid & waiting_slot(entry_phase));

  // among the offers, a bank that is neither port's bank in use is preferred
  assign preferred = |(offer & ~in_use) ? offer & ~in_use : offer;

  rpc_control_arbiter #(
    .WIDTH (BANKS)
  ) u_banks (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (preferred),
    .advance (claim_next),
    .grant   (claim_grant)
  );

  always_comb begin
    claim_bank = '0;
    for (int b = 0; b < BANKS; b++)
      if (claim_grant[b])
        claim_bank = 2'(b);
  end

  assign claim_slot = alloc_slot_q[claim_bank];

  // p2 decision
  logic                      activate;
  logic                      write_next;
  logic [2:0]                write_state;
  logic [HANDLE_BITS-1:0]    write_handle;
  logic                      answer_next;
  logic                      answer_port;
  logic [1:0]                answer_status;
  logic [HANDLE_BITS-1:0]    answer_handle;
  logic                      pin_next;
  logic [1:0]                pin_op;
  logic [HANDLE_BITS-1:0]    pin_handle;
  logic                      pin_port;
  logic                      pin_from_entry;
  logic                      claim_refill;
  logic                      allocate;
  logic [2:0]                allocate_phase;
  logic                      allocate_refill;
  logic                      join_waiter;
  logic                      take_waiter;
  logic                      set_phase;
  logic [2:0]                new_phase;
  logic                      new_refill;
  logic [1:0]                new_status;
  logic                      place;
  logic                      release_entry;
  logic                      busy_clear;
  logic                      start_next;
  logic [ENTRY_BITS-1:0]     start_entry;
  logic                      pin_or_close;
  logic                      burst_load;

  assign activate = p2_valid && (p2.kind == KIND_ACTIVATE ||
                                 (p2.kind == KIND_PIN_RESULT && !p2.from_entry && p2.code[1]));

  always_comb begin
    write_next = 1'b0;
    write_state = RAY_FREE;
    write_handle = '0;
    answer_next = 1'b0;
    answer_port = p2.port;
    answer_status = STATUS_RETRY;
    answer_handle = '0;
    pin_next = 1'b0;
    pin_op = PIN_OP_PIN;
    pin_handle = table_handle;
    pin_port = p2.port;
    pin_from_entry = 1'b0;
    claim_next = 1'b0;
    claim_refill = 1'b0;
    allocate = 1'b0;
    allocate_phase = PHASE_WAIT_SLOT;
    allocate_refill = 1'b0;
    join_waiter = 1'b0;
    take_waiter = 1'b0;
    set_phase = 1'b0;
    new_phase = PHASE_PIN;
    new_refill = 1'b0;
    new_status = STATUS_RETRY;
    place = 1'b0;
    release_entry = 1'b0;
    busy_clear = 1'b0;
    start_next = 1'b0;
    start_entry = select_index;
    pin_or_close = 1'b0;
    burst_load = 1'b0;

    if (activate) begin
      if (hit && selected_phase != PHASE_PIN) begin
        if (selected_waiters == 3'd6)
          answer_next = 1'b1;
        else
          join_waiter = 1'b1;
      end
      else begin
        case (table_state)
          RAY_FREE: begin
            if (hit) begin
              answer_next = 1'b1;
            end
            else if (any_offer && !slot_waiters) begin
              claim_next = 1'b1;
              write_next = 1'b1;
              write_state = RAY_RESIDENT;
              write_handle = {claim_bank, claim_slot};
              answer_next = 1'b1;
              answer_status = STATUS_OK;
              answer_handle = {claim_bank, claim_slot};
            end
            else if ((give_up && !offer_expected) || merge_full) begin
              answer_next = 1'b1;
            end
            else begin
              allocate = 1'b1;
            end
          end
          RAY_RESIDENT: begin
            pin_next = 1'b1;
          end
          RAY_SPILLING: begin
            if (hit || merge_full) begin
              answer_next = 1'b1;
            end
            else begin
              allocate = 1'b1;
              allocate_phase = PHASE_WAIT_SPILL;
            end
          end
          RAY_SPILLED: begin
            if (hit || merge_full) begin
              answer_next = 1'b1;
            end
            else if (any_offer && !slot_waiters) begin
              allocate = 1'b1;
              allocate_phase = PHASE_REFILL;
              claim_next = 1'b1;
              claim_refill = 1'b1;
              start_next = 1'b1;
              start_entry = free_index;
            end
            else if (give_up && !offer_expected) begin
              answer_next = 1'b1;
            end
            else begin
              allocate = 1'b1;
              allocate_refill = 1'b1;
            end
          end
          RAY_LOST: begin
            answer_next = 1'b1;
            answer_status = STATUS_LOST;
            write_next = 1'b1;
            write_state = RAY_FREE;
          end
          default: begin
            answer_next = 1'b1;
          end
        endcase
      end
    end

    if (p2_valid) begin
      case (p2.kind)
        KIND_PIN_RESULT: begin
          if (p2.from_entry || !p2.code[1]) begin
            answer_next = 1'b1;
            if (p2.code == PIN_GRANT) begin
              answer_status = STATUS_OK;
              answer_handle = p2.handle;
            end
          end
        end
        KIND_FREE: begin
          write_next = 1'b1;
          write_state = RAY_FREE;
        end
        KIND_SPILL_TAKEN: begin
          write_next = 1'b1;
          write_state = RAY_SPILLING;
        end
        KIND_SPILL_DONE: begin
          write_next = 1'b1;
          write_state = RAY_SPILLED;
          if (hit && selected_phase == PHASE_WAIT_SPILL) begin
            set_phase = 1'b1;
            if (any_offer && !slot_waiters) begin
              new_phase = PHASE_REFILL;
              claim_next = 1'b1;
              claim_refill = 1'b1;
              place = 1'b1;
              start_next = 1'b1;
            end
            else if (give_up && !offer_expected) begin
              new_phase = PHASE_DRAIN;
            end
            else begin
              new_phase = PHASE_WAIT_SLOT;
              new_refill = 1'b1;
            end
          end
        end
        KIND_SPILL_LOST: begin
          write_next = 1'b1;
          if (hit && selected_phase == PHASE_WAIT_SPILL) begin
            write_state = RAY_FREE;
            set_phase = 1'b1;
            new_phase = PHASE_DRAIN;
            new_status = STATUS_LOST;
          end
          else begin
            write_state = RAY_LOST;
          end
        end
        KIND_REFILL_DONE: begin
          write_next = 1'b1;
          write_state = RAY_RESIDENT;
          write_handle = {selected_bank, selected_slot};
          set_phase = 1'b1;
          new_phase = PHASE_PIN;
          pin_or_close = 1'b1;
        end
        KIND_ENTRY: begin
          if (p2.from_entry && p2.code == 2'd0) begin
            pin_next = 1'b1;
            pin_handle = p2.handle;
            pin_from_entry = 1'b1;
          end
          else if (p2.from_entry) begin
            answer_next = 1'b1;
            answer_status = STATUS_OK;
            answer_handle = p2.handle;
          end
          else case (selected_phase)
            PHASE_WAIT_SLOT: begin
              busy_clear = 1'b1;
              if (any_offer) begin
                claim_next = 1'b1;
                claim_refill = selected_refill;
                place = 1'b1;
                set_phase = 1'b1;
                if (selected_refill) begin
                  new_phase = PHASE_REFILL;
                  start_next = 1'b1;
                end
                else begin
                  new_phase = PHASE_PIN;
                  write_next = 1'b1;
                  write_state = RAY_RESIDENT;
                  write_handle = {claim_bank, claim_slot};
                end
              end
              else if (give_up && !offer_expected) begin
                set_phase = 1'b1;
                new_phase = PHASE_DRAIN;
              end
            end
            PHASE_PIN: begin
              pin_or_close = 1'b1;
            end
            PHASE_DRAIN: begin
              busy_clear = 1'b1;
              if (selected_waiters != '0) begin
                answer_next = 1'b1;
                answer_port = next_port;
                answer_status = selected_status;
                take_waiter = 1'b1;
              end
              if (selected_waiters <= 3'd1) begin
                release_entry = 1'b1;
                if (selected_status == STATUS_ERROR) begin
                  pin_next = 1'b1;
                  pin_op = PIN_OP_DROP;
                  pin_handle = {selected_bank, selected_slot};
                end
              end
            end
            default: begin
              busy_clear = 1'b1;
            end
          endcase
        end
        default: begin
        end
      endcase
    end

    // The waiters but the last are pinned by a burst, one command a cycle, and the last then
    // takes over the unit's own pin, so no UNPIN is left in flight when a waiter is answered.
    // The entry is freed as the burst is loaded. One burst runs at a time, and an entry that
    // finds it running keeps its turn.
    if (pin_or_close && selected_waiters == 3'd1) begin
      answer_next = 1'b1;
      answer_port = next_port;
      answer_status = STATUS_OK;
      answer_handle = {selected_bank, selected_slot};
      take_waiter = 1'b1;
      release_entry = 1'b1;
    end
    else if (pin_or_close && selected_waiters != '0 && burst_valid) begin
      busy_clear = 1'b1;
    end
    else if (pin_or_close && selected_waiters != '0) begin
      burst_load = 1'b1;
      release_entry = 1'b1;
    end
    else if (pin_or_close) begin
      pin_next = 1'b1;
      pin_handle = {selected_bank, selected_slot};
      pin_op = PIN_OP_UNPIN;
      release_entry = 1'b1;
    end
  end

  // table writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      older_valid <= 1'b0;
    end
    else begin
      write_valid <= write_next;
      older_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_ray <= p2.ray;
    write_value <= {3'b000, write_handle, write_state};
    older_ray <= write_ray;
    older_value <= write_value;
  end

  // rays that are spilling or spilled
  logic [RAY_BITS:0]         spilled_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      spilled_count <= '0;
    else if (write_next && counted(write_state) && !counted(table_state))
      spilled_count <= spilled_count + 1'b1;
    else if (write_next && !counted(write_state) && counted(table_state))
      spilled_count <= spilled_count - 1'b1;
  end

  assign spilled_rays = spilled_count != '0;

  // merge table effects of the command in p2
  logic [ENTRIES-1:0]        error_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_allocate <= 1'b0;
      last_release <= 1'b0;
    end
    else begin
      last_allocate <= allocate;
      last_release <= release_entry;
    end
  end

  always_ff @(posedge clk) begin
    last_vector <= free_onehot;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic allocated;
    logic selected;

    assign allocated = allocate && free_onehot[i];
    assign selected = select[i] && p2_valid;
    assign error_vector[i] = refill_error && refill_error_entry == ENTRY_BITS'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_busy[i] <= 1'b0;
        entry_phase[i] <= PHASE_WAIT_SPILL;
        entry_refill[i] <= 1'b0;
        entry_status[i] <= STATUS_RETRY;
        entry_trv[i] <= '0;
        entry_shd[i] <= '0;
      end
      else if (allocated) begin
        entry_valid[i] <= 1'b1;
        entry_busy[i] <= 1'b0;
        entry_phase[i] <= allocate_phase;
        entry_refill[i] <= allocate_refill;
        entry_status[i] <= STATUS_RETRY;
        entry_trv[i] <= p2.port ? 3'd0 : 3'd1;
        entry_shd[i] <= p2.port ? 3'd1 : 3'd0;
      end
      else begin
        if (selected && release_entry)
          entry_valid[i] <= 1'b0;

        if (schedule_pick[i])
          entry_busy[i] <= 1'b1;
        else if (selected && (busy_clear || release_entry))
          entry_busy[i] <= 1'b0;

        if (selected && set_phase) begin
          entry_phase[i] <= new_phase;
          entry_refill[i] <= new_refill;
          entry_status[i] <= new_status;
        end
        else if (error_vector[i]) begin
          entry_phase[i] <= PHASE_DRAIN;
          entry_status[i] <= STATUS_ERROR;
        end

        if (selected && join_waiter && !p2.port)
          entry_trv[i] <= entry_trv[i] + 1'b1;
        else if (selected && take_waiter && !next_port)
          entry_trv[i] <= entry_trv[i] - 1'b1;

        if (selected && join_waiter && p2.port)
          entry_shd[i] <= entry_shd[i] + 1'b1;
        else if (selected && take_waiter && next_port)
          entry_shd[i] <= entry_shd[i] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (allocated) begin
        entry_ray[i] <= p2.ray;
        entry_bank[i] <= claim_bank;
        entry_slot[i] <= claim_slot;
      end
      else if (selected && place) begin
        entry_bank[i] <= claim_bank;
        entry_slot[i] <= claim_slot;
      end
    end
  end

  // the shader waiter, when there is one, takes the own pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
      burst_trv <= '0;
      burst_shd <= '0;
    end
    else if (burst_load) begin
      burst_valid <= 1'b1;
      burst_trv <= selected_shd != '0 ? selected_trv : selected_trv - 1'b1;
      burst_shd <= selected_shd != '0 ? selected_shd - 1'b1 : '0;
    end
    else if (pick_burst) begin
      if (burst_trv != '0)
        burst_trv <= burst_trv - 1'b1;
      else if (burst_shd != '0)
        burst_shd <= burst_shd - 1'b1;
      else
        burst_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_load) begin
      burst_last <= selected_shd != '0;
      burst_ray <= p2.ray;
      burst_handle <= {selected_bank, selected_slot};
    end
  end

  // refill start
  always_ff @(posedge clk) begin
    if (!rst_n)
      refill_start <= 1'b0;
    else
      refill_start <= start_next;
  end

  always_ff @(posedge clk) begin
    if (start_next)
      refill_start_entry <= start_entry;
  end

  // claims
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_alloc_claim <= '0;
      bank_alloc_refill <= 1'b0;
      bank_alloc_wait <= '0;
      claim_block <= '0;
    end
    else begin
      bank_alloc_claim <= claim_next ? claim_grant : '0;
      if (claim_next)
        bank_alloc_refill <= claim_refill;
      bank_alloc_wait <= {BANKS{!offer_expected && |(entry_valid & waiting_slot(entry_phase))}} & eligible;
      claim_block <= (claim_block & alloc_valid_q) | (claim_next ? claim_grant : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (claim_next)
      bank_alloc_ray <= p2.ray;
  end

  // pins and their tracking until the answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pin_req_valid <= '0;
      bank_pin_req_op <= PIN_OP_PIN;
      track_valid <= '0;
    end
    else begin
      bank_pin_req_valid <= pin_next ? BANKS'(1) << pin_handle[9:8] : '0;
      if (pin_next)
        bank_pin_req_op <= pin_op;
      track_valid <= {track_valid[1:0], pin_next && pin_op == PIN_OP_PIN};
    end
  end

  always_ff @(posedge clk) begin
    if (pin_next) begin
      bank_pin_req_slot <= pin_handle[7:0];
      bank_pin_req_ray <= p2.ray;
    end
    track[0].port <= pin_port;
    track[0].ray <= p2.ray;
    track[0].handle <= pin_handle;
    track[0].from_entry <= pin_from_entry;
    track[1] <= track[0];
    track[2] <= track[1];
  end

  // pin credits
  assign credit_back = p2_valid && p2.credit && !(pin_next && pin_op == PIN_OP_PIN);

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_BITS'(PIN_RESULTS);
    else
      credits <= credits - CREDIT_BITS'(credit_take) + CREDIT_BITS'(credit_back);
  end

  // answers leave a cycle after a claim has reached the bank
  logic                      answer_valid;
  logic                      answer_to_shd;
  logic [1:0]                answer_status_q;
  logic [HANDLE_BITS-1:0]    answer_handle_q;
  logic [RAY_BITS-1:0]       answer_ray_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      trv_act_rsp_valid <= 1'b0;
      shd_act_rsp_valid <= 1'b0;
    end
    else begin
      answer_valid <= answer_next;
      trv_act_rsp_valid <= answer_valid && !answer_to_shd;
      shd_act_rsp_valid <= answer_valid && answer_to_shd;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_next) begin
      answer_to_shd <= answer_port;
      answer_status_q <= answer_status;
      answer_handle_q <= answer_handle;
      answer_ray_q <= p2.ray;
    end
    if (answer_valid && !answer_to_shd) begin
      trv_act_rsp_status <= answer_status_q;
      trv_act_rsp_handle <= answer_handle_q;
      trv_act_rsp_ray <= answer_ray_q;
    end
    if (answer_valid && answer_to_shd) begin
      shd_act_rsp_status <= answer_status_q;
      shd_act_rsp_handle <= answer_handle_q;
      shd_act_rsp_ray <= answer_ray_q;
    end
  end

  // idle
  // A bank may choose a victim for a few cycles after bank_alloc_wait falls, so idle waits
  // until the wait has been low for four cycles.
  logic [3:0]                wait_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_history <= '0;
      idle <= 1'b0;
    end
    else begin
      wait_history <= {wait_history[2:0], |bank_alloc_wait};
      idle <= !(|wait_history) && !(|bank_alloc_wait) && !(|entry_valid) && &queue_empty &&
              result_empty && !schedule_valid && !burst_valid && !p0_valid && !p1_valid && !p2_valid && !(|track_valid) && !answer_valid &&
              !trv_act_rsp_valid && !shd_act_rsp_valid;
    end
  end

endmodule
