module tb_rpc_port;

  import rpc_pkg::*;
  import tb_port_pkg::*;

  localparam int TRAFFIC_RANDOM = 0;
  localparam int TRAFFIC_STREAM = 1;
  localparam int TRAFFIC_SINGLE = 2;
  localparam int TRAFFIC_ONE_BANK = 3;
  localparam int RANDOM_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // settings
  logic accept_enable = 1'b0;
  logic spill_active = 1'b0;
  logic trv_active = 1'b0;
  logic shd_active = 1'b0;
  int request_percent = 0;
  int traffic = TRAFFIC_RANDOM;
  logic bursty_ready = 1'b0;
  logic hold_ready = 1'b0;
  int stall_percent = 0;
  int withheld_credits = 0;
  int credit_delay = 0;
  int ready_percent = 100;
  int answer_percent = 100;
  int free_percent = 100;
  logic random_spill = 1'b0;

  // port pins
  logic                                   trv_req_valid, shd_req_valid;
  logic                                   trv_req_ready, shd_req_ready;
  logic [2:0]                             trv_req_op, shd_req_op;
  logic [HANDLE_BITS-1:0]                 trv_req_handle, shd_req_handle;
  logic [1:0]                             trv_req_word, shd_req_word;
  logic [WORD_BITS-1:0]                   trv_req_data, shd_req_data;
  logic                                   trv_rsp_valid, shd_rsp_valid;
  logic                                   trv_rsp_ready, shd_rsp_ready;
  logic [2:0]                             trv_rsp_op, shd_rsp_op;
  logic [1:0]                             trv_rsp_status, shd_rsp_status;
  logic [HANDLE_BITS-1:0]                 trv_rsp_handle, shd_rsp_handle;
  logic [WORD_BITS-1:0]                   trv_rsp_data, shd_rsp_data;

  // bank side
  logic [1:0][BANKS-1:0]                  bank_req_valid;
  logic [1:0][2:0]                        bank_req_op;
  logic [1:0][SLOT_BITS-1:0]              bank_req_slot;
  logic [1:0][1:0]                        bank_req_word;
  logic [1:0][WORD_BITS-1:0]              bank_req_data;
  logic [1:0][BANKS-1:0]                  bank_req_credit;
  logic [1:0][BANKS-1:0]                  bank_rsp_valid;
  logic [1:0][BANKS-1:0][1:0]             bank_rsp_status;
  logic [1:0][BANKS-1:0][WORD_BITS-1:0]   bank_rsp_data;
  logic [1:0][BANKS-1:0]                  bank_rsp_freed;
  logic [1:0][BANKS-1:0][SLOT_BITS-1:0]   bank_rsp_slot;
  logic [1:0][BANKS-1:0][RAY_BITS-1:0]    bank_rsp_ray;
  int                                     bank_fill [2][BANKS];

  // control side
  logic [1:0]                             act_valid, act_ready, act_rsp_valid;
  logic [1:0][RAY_BITS-1:0]               act_ray, act_rsp_ray;
  logic [1:0][1:0]                        act_rsp_status;
  logic [1:0][HANDLE_BITS-1:0]            act_rsp_handle;
  logic [1:0]                             free_valid, free_ready;
  logic [1:0][RAY_BITS-1:0]               free_ray;
  int                                     control_pending [2];
  logic [1:0]                             idle;
  logic [1:0]                             last_bank_valid;
  logic [1:0][1:0]                        last_bank;

  // configuration
  logic                                   trv_cfg_valid, shd_cfg_valid;
  logic [WORD_BITS-1:0]                   trv_cfg_data, shd_cfg_data;
  logic [1:0]                             cfg_rsp_status;
  logic [WORD_BITS-1:0]                   cfg_rsp_data;
  logic [39:0]                            cfg_base;
  logic [3:0]                             cfg_cache;
  logic [2:0]                             cfg_prot;
  logic [3:0]                             cfg_qos;
  logic [7:0]                             cfg_low_water;
  logic                                   cfg_spill_enable;

  rpc_port #(.SHADER(1'b0)) u_trv (
    .clk             (clk),
    .rst_n           (rst_n),
    .accept_enable   (accept_enable),
    .idle            (idle[0]),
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
    .bank_req_valid  (bank_req_valid[0]),
    .bank_req_op     (bank_req_op[0]),
    .bank_req_slot   (bank_req_slot[0]),
    .bank_req_word   (bank_req_word[0]),
    .bank_req_data   (bank_req_data[0]),
    .bank_req_credit (bank_req_credit[0]),
    .bank_rsp_valid  (bank_rsp_valid[0]),
    .bank_rsp_status (bank_rsp_status[0]),
    .bank_rsp_data   (bank_rsp_data[0]),
    .bank_rsp_freed  (bank_rsp_freed[0]),
    .bank_rsp_slot   (bank_rsp_slot[0]),
    .bank_rsp_ray    (bank_rsp_ray[0]),
    .act_valid       (act_valid[0]),
    .act_ray         (act_ray[0]),
    .act_ready       (act_ready[0]),
    .act_rsp_valid   (act_rsp_valid[0]),
    .act_rsp_status  (act_rsp_status[0]),
    .act_rsp_handle  (act_rsp_handle[0]),
    .act_rsp_ray     (act_rsp_ray[0]),
    .free_valid      (free_valid[0]),
    .free_ray        (free_ray[0]),
    .free_ready      (free_ready[0]),
    .last_bank_valid (last_bank_valid[0]),
    .last_bank       (last_bank[0]),
    .cfg_valid       (trv_cfg_valid),
    .cfg_data        (trv_cfg_data),
    .cfg_rsp_status  (2'b00),
    .cfg_rsp_data    ('0)
  );

  rpc_port #(.SHADER(1'b1)) u_shd (
    .clk             (clk),
    .rst_n           (rst_n),
    .accept_enable   (accept_enable),
    .idle            (idle[1]),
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
    .bank_req_valid  (bank_req_valid[1]),
    .bank_req_op     (bank_req_op[1]),
    .bank_req_slot   (bank_req_slot[1]),
    .bank_req_word   (bank_req_word[1]),
    .bank_req_data   (bank_req_data[1]),
    .bank_req_credit (bank_req_credit[1]),
    .bank_rsp_valid  (bank_rsp_valid[1]),
    .bank_rsp_status (bank_rsp_status[1]),
    .bank_rsp_data   (bank_rsp_data[1]),
    .bank_rsp_freed  (bank_rsp_freed[1]),
    .bank_rsp_slot   (bank_rsp_slot[1]),
    .bank_rsp_ray    (bank_rsp_ray[1]),
    .act_valid       (act_valid[1]),
    .act_ray         (act_ray[1]),
    .act_ready       (act_ready[1]),
    .act_rsp_valid   (act_rsp_valid[1]),
    .act_rsp_status  (act_rsp_status[1]),
    .act_rsp_handle  (act_rsp_handle[1]),
    .act_rsp_ray     (act_rsp_ray[1]),
    .free_valid      (free_valid[1]),
    .free_ray        (free_ray[1]),
    .free_ready      (free_ready[1]),
    .last_bank_valid (last_bank_valid[1]),
    .last_bank       (last_bank[1]),
    .cfg_valid       (shd_cfg_valid),
    .cfg_data        (shd_cfg_data),
    .cfg_rsp_status  (cfg_rsp_status),
    .cfg_rsp_data    (cfg_rsp_data)
  );

  rpc_config u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_valid        (shd_cfg_valid),
    .cfg_data         (shd_cfg_data),
    .cfg_rsp_status   (cfg_rsp_status),
    .cfg_rsp_data     (cfg_rsp_data),
    .spill_active     (spill_active),
    .cfg_base         (cfg_base),
    .cfg_cache        (cfg_cache),
    .cfg_prot         (cfg_prot),
    .cfg_qos          (cfg_qos),
    .cfg_low_water    (cfg_low_water),
    .cfg_spill_enable (cfg_spill_enable)
  );

  // bank and control stand-ins
  for (genvar p = 0; p < 2; p++) begin : g_side
    for (genvar k = 0; k < BANKS; k++) begin : g_bank
      tb_bank_queue #(.BANK(2'(k)), .SEED(32'h1234_0001 + 32'(p * 16 + k))) u_queue (
        .clk              (clk),
        .rst_n            (rst_n),
        .stall_percent    (stall_percent),
        .withheld_credits (withheld_credits),
        .credit_delay     (credit_delay),
        .req_valid        (bank_req_valid[p][k]),
        .req_op           (bank_req_op[p]),
        .req_slot         (bank_req_slot[p]),
        .req_word         (bank_req_word[p]),
        .req_data         (bank_req_data[p]),
        .req_credit       (bank_req_credit[p][k]),
        .rsp_valid        (bank_rsp_valid[p][k]),
        .rsp_status       (bank_rsp_status[p][k]),
        .rsp_data         (bank_rsp_data[p][k]),
        .rsp_freed        (bank_rsp_freed[p][k]),
        .rsp_slot         (bank_rsp_slot[p][k]),
        .rsp_ray          (bank_rsp_ray[p][k]),
        .largest_fill     (bank_fill[p][k])
      );
    end

    tb_control_port #(.SEED(32'h0bad_1000 + 32'(p))) u_control (
      .clk             (clk),
      .rst_n           (rst_n),
      .ready_percent   (ready_percent),
      .answer_percent  (answer_percent),
      .free_percent    (free_percent),
      .act_valid       (act_valid[p]),
      .act_ray         (act_ray[p]),
      .act_ready       (act_ready[p]),
      .act_rsp_valid   (act_rsp_valid[p]),
      .act_rsp_status  (act_rsp_status[p]),
      .act_rsp_handle  (act_rsp_handle[p]),
      .act_rsp_ray     (act_rsp_ray[p]),
      .free_valid      (free_valid[p]),
      .free_ray        (free_ray[p]),
      .free_ready      (free_ready[p]),
      .largest_pending (control_pending[p])
    );
  end

  // requesters
  int accepted [2];
  int answered [2];
  int outstanding [2];
  int free_notices [2];
  int refusals [2];
  int largest_latency [2];
  int smallest_latency [2];
  int frees_owed [2];
  logic [WORD_BITS-1:0] model_config [2];

  tb_port_agent #(.SHADER(1'b0), .SEED(32'h7000_0001)) u_trv_agent (
    .clk              (clk),
    .rst_n            (rst_n),
    .active           (trv_active),
    .request_percent  (request_percent),
    .traffic          (traffic),
    .stream_bank      (2'd0),
    .bursty_ready     (bursty_ready),
    .hold_ready       (hold_ready),
    .req_valid        (trv_req_valid),
    .req_ready        (trv_req_ready),
    .req_op           (trv_req_op),
    .req_handle       (trv_req_handle),
    .req_word         (trv_req_word),
    .req_data         (trv_req_data),
    .rsp_valid        (trv_rsp_valid),
    .rsp_ready        (trv_rsp_ready),
    .rsp_op           (trv_rsp_op),
    .rsp_status       (trv_rsp_status),
    .rsp_handle       (trv_rsp_handle),
    .rsp_data         (trv_rsp_data),
    .free_valid       (free_valid[0]),
    .free_ready       (free_ready[0]),
    .free_ray         (free_ray[0]),
    .cfg_valid        (trv_cfg_valid),
    .cfg_data         (trv_cfg_data),
    .spill_active     (spill_active),
    .accepted         (accepted[0]),
    .answered         (answered[0]),
    .outstanding      (outstanding[0]),
    .free_notices     (free_notices[0]),
    .refusals         (refusals[0]),
    .largest_latency  (largest_latency[0]),
    .smallest_latency (smallest_latency[0]),
    .frees_owed       (frees_owed[0]),
    .model_config     (model_config[0])
  );

  tb_port_agent #(.SHADER(1'b1), .SEED(32'h7000_0002)) u_shd_agent (
    .clk              (clk),
    .rst_n            (rst_n),
    .active           (shd_active),
    .request_percent  (request_percent),
    .traffic          (traffic),
    .stream_bank      (2'd2),
    .bursty_ready     (bursty_ready),
    .hold_ready       (hold_ready),
    .req_valid        (shd_req_valid),
    .req_ready        (shd_req_ready),
    .req_op           (shd_req_op),
    .req_handle       (shd_req_handle),
    .req_word         (shd_req_word),
    .req_data         (shd_req_data),
    .rsp_valid        (shd_rsp_valid),
    .rsp_ready        (shd_rsp_ready),
    .rsp_op           (shd_rsp_op),
    .rsp_status       (shd_rsp_status),
    .rsp_handle       (shd_rsp_handle),
    .rsp_data         (shd_rsp_data),
    .free_valid       (free_valid[1]),
    .free_ready       (free_ready[1]),
    .free_ray         (free_ray[1]),
    .cfg_valid        (shd_cfg_valid),
    .cfg_data         (shd_cfg_data),
    .spill_active     (spill_active),
    .accepted         (accepted[1]),
    .answered         (answered[1]),
    .outstanding      (outstanding[1]),
    .free_notices     (free_notices[1]),
    .refusals         (refusals[1]),
    .largest_latency  (largest_latency[1]),
    .smallest_latency (smallest_latency[1]),
    .frees_owed       (frees_owed[1]),
    .model_config     (model_config[1])
  );

  // checks on every cycle
  logic [WORD_BITS-1:0] decoder_config;
  logic accept_enable_before;
  logic [31:0] spill_random = 32'h00c0_ffee;

  always_comb begin
    decoder_config = '0;
    decoder_config[39:0] = cfg_base;
    decoder_config[43:40] = cfg_cache;
    decoder_config[46:44] = cfg_prot;
    decoder_config[51:48] = cfg_qos;
    decoder_config[59:52] = cfg_low_water;
    decoder_config[60] = cfg_spill_enable;
  end

  always @(posedge clk) begin
    accept_enable_before <= accept_enable && rst_n;
    if (!accept_enable_before) begin
      assert (!trv_req_ready && !shd_req_ready) else fail($sformatf("ready high although the port was closed"));
    end
    if (rst_n) begin
      assert (decoder_config == model_config[1]) else fail($sformatf("decoder fields %h, model %h", decoder_config, model_config[1]));
      assert (!trv_cfg_valid) else fail($sformatf("traversal port sent a CONFIG to the decoder"));
    end
    spill_random <= next_random(spill_random);
    if (random_spill && spill_random[6:0] == 7'd0) begin
      spill_active <= !spill_active;
    end
  end

  // entries held by the tail against the slower of the head and the free walk
  function automatic int occupied(logic [3:0] tail, logic [3:0] head, logic [3:0] free_pointer);
    logic [3:0] to_head;
    logic [3:0] to_free;
    to_head = tail - head;
    to_free = tail - free_pointer;
    return to_head > to_free ? int'(to_head) : int'(to_free);
  endfunction

  // coverage
  int several_banks [2];
  int both_sources [2];
  int buffer_full [2];
  int credit_waits [2];
  int skid_used [2];
  int free_waits [2];
  int activate_full [2];
  int activate_overdue [2];
  int activate_ahead [2];
  int activate_waited [2];

  always @(posedge clk) begin
    logic [1:0] ordered_valid;
    logic [1:0] activate_valid;
    logic [1:0] load;
    logic [1:0] pick;
    logic [1:0] entry_space;
    logic [1:0] activate_space;
    logic [1:0] credit_wait;
    logic [1:0] skid_valid;
    logic [1:0] room;

    ordered_valid = {u_shd.ordered_valid, u_trv.ordered_valid};
    activate_valid = {u_shd.activate_valid, u_trv.activate_valid};
    load = {u_shd.load, u_trv.load};
    pick = {u_shd.pick_activate, u_trv.pick_activate};
    entry_space = {u_shd.entry_space, u_trv.entry_space};
    activate_space = {u_shd.activate_space, u_trv.activate_space};
    credit_wait = {u_shd.main_valid && u_shd.main_to_bank && u_shd.credit[u_shd.main_bank] == '0,
                   u_trv.main_valid && u_trv.main_to_bank && u_trv.credit[u_trv.main_bank] == '0};
    skid_valid = {u_shd.skid_valid, u_trv.skid_valid};
    room = {occupied(u_shd.u_response.tail, u_shd.u_response.head, u_shd.u_response.free_pointer) < RESPONSE_ENTRIES - 1,
            occupied(u_trv.u_response.tail, u_trv.u_response.head, u_trv.u_response.free_pointer) < RESPONSE_ENTRIES - 1};

    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        several_banks[p] = 0;
        both_sources[p] = 0;
        buffer_full[p] = 0;
        credit_waits[p] = 0;
        skid_used[p] = 0;
        free_waits[p] = 0;
        activate_full[p] = 0;
        activate_overdue[p] = 0;
        activate_waited[p] = 0;
        activate_ahead[p] = 0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if ($countones(bank_rsp_valid[p]) > 1) several_banks[p]++;
        if (!entry_space[p]) buffer_full[p]++;
        if (credit_wait[p]) credit_waits[p]++;
        if (skid_valid[p]) skid_used[p]++;
        if (free_valid[p] && !free_ready[p]) free_waits[p]++;
        if (!activate_space[p]) activate_full[p]++;
        // with both sources waiting, the ACTIVATE answer goes first while two response entries
        // are free, and otherwise once it has waited 16 cycles
        if (ordered_valid[p] && activate_valid[p] && load[p]) begin
          if (room[p] || activate_waited[p] >= 15)
            assert (pick[p]) else fail($sformatf("port %0d kept an ACTIVATE answer waiting %0d cycles with room %0d", p, activate_waited[p], room[p]));
          else
            assert (!pick[p]) else fail($sformatf("port %0d served an ACTIVATE answer of %0d cycles ahead of an in-order answer into a full buffer", p, activate_waited[p]));
          if (room[p])
            activate_ahead[p]++;
          else if (activate_waited[p] >= 15)
            activate_overdue[p]++;
          both_sources[p]++;
        end
        if (!activate_valid[p] || (load[p] && pick[p]))
          activate_waited[p] = 0;
        else
          activate_waited[p]++;
      end
    end
  end

  // bank in use of each port: the last bank that took 16 of its requests in a row
  logic [1:0]                             sent_valid;
  logic [1:0][1:0]                        sent_bank;
  logic [1:0][1:0]                        run_bank;
  int                                     run_count [2];
  int                                     bank_moves [2];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst_n && sent_valid[p])
        assert (last_bank_valid[p] && last_bank[p] == sent_bank[p])
          else fail($sformatf("port %0d shows bank %0d valid %b, its last run of 16 requests went to bank %0d", p, last_bank[p], last_bank_valid[p], sent_bank[p]));
      if (rst_n && !sent_valid[p])
        assert (!last_bank_valid[p]) else fail($sformatf("port %0d shows a bank before 16 requests in a row to one bank", p));
      if (!rst_n) begin
        sent_valid[p] = 1'b0;
        run_count[p] = 0;
      end
      for (int k = 0; k < BANKS; k++)
        if (rst_n && bank_req_valid[p][k]) begin
          run_count[p] = run_count[p] > 0 && run_bank[p] == 2'(k) ? run_count[p] + 1 : 1;
          run_bank[p] = 2'(k);
          if (run_count[p] >= 16) begin
            if (!sent_valid[p] || sent_bank[p] != 2'(k))
              bank_moves[p]++;
            sent_valid[p] = 1'b1;
            sent_bank[p] = 2'(k);
          end
        end
    end
  end

  // sequence
  int errors = 0;
  int window_start [2];
  int window_cycles;

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    accept_enable = 1'b0;
    trv_active = 1'b0;
    shd_active = 1'b0;
    cycles(4);
    assert (!trv_req_ready && !shd_req_ready && !trv_rsp_valid && !shd_rsp_valid) else fail($sformatf("port open in reset"));
    rst_n = 1'b1;
    cycles(3);
    assert (!trv_req_ready && !shd_req_ready) else fail($sformatf("port open before accept_enable"));
    accept_enable = 1'b1;
    cycles(2);
  endtask

  task automatic drain(string phase);
    int waited;
    trv_active = 1'b0;
    shd_active = 1'b0;
    bursty_ready = 1'b0;
    stall_percent = 0;
    ready_percent = 100;
    answer_percent = 100;
    free_percent = 100;
    waited = 0;
    while (!(idle == 2'b11 && outstanding[0] == 0 && outstanding[1] == 0 && frees_owed[0] == 0 && frees_owed[1] == 0) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (waited == 2000) begin
      fail($sformatf("%s: not drained, idle %b, owed %0d and %0d, frees %0d and %0d", phase, idle, outstanding[0], outstanding[1], frees_owed[0], frees_owed[1]));
    end
  endtask

  task automatic measure(string phase, int length, output real trv_rate, output real shd_rate);
    cycles(50);
    window_start[0] = accepted[0];
    window_start[1] = accepted[1];
    cycles(length);
    trv_rate = real'(accepted[0] - window_start[0]) / real'(length);
    shd_rate = real'(accepted[1] - window_start[1]) / real'(length);
    $display("%s: traversal %0.3f, shader %0.3f accesses per cycle", phase, trv_rate, shd_rate);
  endtask

  initial begin
    real trv_rate;
    real shd_rate;

    // uncontended READ latency
    restart();
    traffic = TRAFFIC_SINGLE;
    shd_active = 1'b1;
    cycles(300);
    trv_active = 1'b1;
    shd_active = 1'b0;
    cycles(300);
    drain("latency");
    $display("latency: READ %0d to %0d cycles on traversal, %0d to %0d on shader",
             smallest_latency[0], largest_latency[0], smallest_latency[1], largest_latency[1]);
    assert (smallest_latency[0] == 6 && largest_latency[0] == 6 && smallest_latency[1] == 6 && largest_latency[1] == 6)
      else fail($sformatf("uncontended READ latency is not 6 cycles"));
    assert (answered[0] > 20 && answered[1] > 20) else fail($sformatf("latency phase sent too few READs"));

    // both ports streaming to different banks
    restart();
    traffic = TRAFFIC_STREAM;
    request_percent = 100;
    trv_active = 1'b1;
    shd_active = 1'b1;
    measure("stream", 400, trv_rate, shd_rate);
    assert (trv_rate >= 0.999 && shd_rate >= 0.999) else fail($sformatf("streaming below one access per cycle"));
    drain("stream");

    // four credits per bank and a four-cycle credit loop, one bank per port
    restart();
    traffic = TRAFFIC_ONE_BANK;
    withheld_credits = QUEUE_DEPTH - 4;
    credit_delay = 1;
    trv_active = 1'b1;
    shd_active = 1'b1;
    measure("four credits, loop of 4", 400, trv_rate, shd_rate);
    assert (trv_rate >= 0.999 && shd_rate >= 0.999) else fail($sformatf("a four-cycle credit loop does not sustain one access per cycle"));

    // one cycle more in the loop must show, or the measure above proves nothing
    restart();
    credit_delay = 2;
    trv_active = 1'b1;
    shd_active = 1'b1;
    measure("four credits, loop of 5", 400, trv_rate, shd_rate);
    assert (trv_rate < 0.85 && trv_rate > 0.75) else fail($sformatf("five-cycle credit loop measured %0.3f, expected 0.8", trv_rate));
    assert (credit_waits[0] > 0 && credit_waits[1] > 0) else fail($sformatf("no request waited for a credit"));
    withheld_credits = 0;
    credit_delay = 0;
    trv_active = 1'b0;
    shd_active = 1'b0;

    // a slow bank owes every entry of the buffer
    restart();
    traffic = TRAFFIC_ONE_BANK;
    stall_percent = 90;
    bursty_ready = 1'b1;
    trv_active = 1'b1;
    shd_active = 1'b1;
    cycles(2000);
    drain("one slow bank");
    $display("one slow bank: answered %0d and %0d, largest queue %0d and %0d", answered[0], answered[1], bank_fill[0][0], bank_fill[1][2]);
    assert (bank_fill[0][0] == QUEUE_DEPTH && bank_fill[1][2] == QUEUE_DEPTH) else fail($sformatf("the slow bank never held a full queue"));
    assert (answered[0] > 100 && answered[1] > 100) else fail($sformatf("one slow bank: too few responses"));

    // random traffic with stalls everywhere
    restart();
    traffic = TRAFFIC_RANDOM;
    request_percent = 70;
    bursty_ready = 1'b1;
    stall_percent = 30;
    ready_percent = 60;
    answer_percent = 15;
    free_percent = 50;
    random_spill = 1'b1;
    trv_active = 1'b1;
    shd_active = 1'b1;
    cycles(RANDOM_CYCLES / 2);

    // closed port mid-traffic, owed responses still drain
    begin
      int answered_before;
      accept_enable = 1'b0;
      cycles(2);
      answered_before = answered[0] + answered[1];
      cycles(60);
      assert (answered[0] + answered[1] > answered_before) else fail($sformatf("responses stopped while the port was closed"));
      accept_enable = 1'b1;
    end

    // a slow control unit fills the ACTIVATE queue, then answers all at once to a stalled requester
    answer_percent = 2;
    cycles(3000);
    hold_ready = 1'b1;
    answer_percent = 100;
    cycles(100);
    hold_ready = 1'b0;
    answer_percent = 15;
    cycles(RANDOM_CYCLES / 2);
    drain("random");
    random_spill = 1'b0;

    $display("random: accepted %0d and %0d, answered %0d and %0d, free notices %0d and %0d, refusals %0d",
             accepted[0], accepted[1], answered[0], answered[1], free_notices[0], free_notices[1], refusals[1]);
    $display("coverage: several banks in a cycle %0d/%0d, both sources waiting %0d/%0d, buffer full %0d/%0d",
             several_banks[0], several_banks[1], both_sources[0], both_sources[1], buffer_full[0], buffer_full[1]);
    $display("coverage: skid used %0d/%0d, free notice waits %0d/%0d, ACTIVATE queue full %0d/%0d",
             skid_used[0], skid_used[1], free_waits[0], free_waits[1], activate_full[0], activate_full[1]);
    $display("coverage: ACTIVATE answer served after 16 cycles behind in-order answers %0d/%0d, ahead of them %0d/%0d",
             activate_overdue[0], activate_overdue[1], activate_ahead[0], activate_ahead[1]);
    for (int p = 0; p < 2; p++) begin
      assert (several_banks[p] > 0 && both_sources[p] > 0 && buffer_full[p] > 0 &&
              skid_used[p] > 0 && free_waits[p] > 0 && activate_full[p] > 0 && free_notices[p] > 0)
        else fail($sformatf("port %0d: a case was never reached", p));
    end
    $display("coverage: bank in use moved %0d/%0d times", bank_moves[0], bank_moves[1]);
    assert (bank_moves[0] > 1 && bank_moves[1] > 1) else fail($sformatf("a port's bank in use never moved"));
    assert (refusals[1] > 0) else fail($sformatf("no configuration was refused"));
    assert (answered[0] == accepted[0] && answered[1] == accepted[1]) else fail($sformatf("responses and requests differ in number"));

    if (failures == 0) begin
      $display("TOP UNIT PASS");
    end else begin
      $display("TOP UNIT FAIL, %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    fail($sformatf("watchdog"));
    $finish;
  end

endmodule
