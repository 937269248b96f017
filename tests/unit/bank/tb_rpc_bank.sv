`timescale 1ns / 1ps

module tb_rpc_bank;
  import rpc_pkg::*;

  localparam int TRV = 0;
  localparam int SHD = 1;

  typedef struct {
    logic [2:0]   op;
    logic [7:0]   slot;
    logic [1:0]   word;
    logic [127:0] data;
    logic [1:0]   status;
    logic [127:0] read_data;
    logic         freed;
    logic [10:0]  ray;
    bit           exact;
    int           sent;
  } request_t;

  typedef struct {
    logic [1:0]  op;
    logic [7:0]  slot;
    logic [10:0] ray;
    logic [1:0]  code;
    int          sent;
  } pin_t;

  typedef struct {
    logic [7:0]   slot;
    logic [255:0] data;
    logic         last;
  } beat_t;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   since_reset = 0;

  // bank ports
  logic [1:0]        req_valid = '0;
  logic [1:0][2:0]   req_op;
  logic [1:0][7:0]   req_slot;
  logic [1:0][1:0]   req_word;
  logic [1:0][127:0] req_data;
  logic [1:0]        req_credit;
  logic [1:0]        rsp_valid;
  logic [1:0][1:0]   rsp_status;
  logic [1:0][127:0] rsp_data;
  logic [1:0]        rsp_freed;
  logic [1:0][7:0]   rsp_slot;
  logic [1:0][10:0]  rsp_ray;

  logic         alloc_valid;
  logic [7:0]   alloc_slot;
  logic         alloc_claim = 1'b0;
  logic [10:0]  alloc_ray = '0;
  logic         alloc_refill = 1'b0;
  logic         alloc_wait = 1'b0;

  logic         pin_req_valid = 1'b0;
  logic [1:0]   pin_req_op = '0;
  logic [7:0]   pin_req_slot = '0;
  logic [10:0]  pin_req_ray = '0;
  logic         pin_rsp_valid;
  logic [1:0]   pin_rsp_code;

  logic         spill_valid;
  logic [10:0]  spill_ray;
  logic         spill_ready = 1'b0;
  logic         spill_beat;
  logic [255:0] spill_data;
  logic         spill_last;

  logic         refill_valid = 1'b0;
  logic [7:0]   refill_slot = '0;
  logic [255:0] refill_data = '0;
  logic         refill_last = 1'b0;
  logic         refill_ready;
  logic         refill_done;
  logic [7:0]   refill_done_slot;

  logic [7:0]   cfg_low_water = 8'd4;
  logic         cfg_spill_enable = 1'b0;
  logic         cfg_quiesce = 1'b0;
  logic         sweep_busy;
  logic         sweep_exhausted;

  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic [3:0]   mbist_fail;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  rpc_bank dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .trv_req_valid    (req_valid[TRV]),
    .trv_req_op       (req_op[TRV]),
    .trv_req_slot     (req_slot[TRV]),
    .trv_req_word     (req_word[TRV]),
    .trv_req_data     (req_data[TRV]),
    .trv_req_credit   (req_credit[TRV]),
    .trv_rsp_valid    (rsp_valid[TRV]),
    .trv_rsp_status   (rsp_status[TRV]),
    .trv_rsp_data     (rsp_data[TRV]),
    .trv_rsp_freed    (rsp_freed[TRV]),
    .trv_rsp_slot     (rsp_slot[TRV]),
    .trv_rsp_ray      (rsp_ray[TRV]),
    .shd_req_valid    (req_valid[SHD]),
    .shd_req_op       (req_op[SHD]),
    .shd_req_slot     (req_slot[SHD]),
    .shd_req_word     (req_word[SHD]),
    .shd_req_data     (req_data[SHD]),
    .shd_req_credit   (req_credit[SHD]),
    .shd_rsp_valid    (rsp_valid[SHD]),
    .shd_rsp_status   (rsp_status[SHD]),
    .shd_rsp_data     (rsp_data[SHD]),
    .shd_rsp_freed    (rsp_freed[SHD]),
    .shd_rsp_slot     (rsp_slot[SHD]),
    .shd_rsp_ray      (rsp_ray[SHD]),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_claim      (alloc_claim),
    .alloc_ray        (alloc_ray),
    .alloc_refill     (alloc_refill),
    .alloc_wait       (alloc_wait),
    .pin_req_valid    (pin_req_valid),
    .pin_req_op       (pin_req_op),
    .pin_req_slot     (pin_req_slot),
    .pin_req_ray      (pin_req_ray),
    .pin_rsp_valid    (pin_rsp_valid),
    .pin_rsp_code     (pin_rsp_code),
    .spill_valid      (spill_valid),
    .spill_ray        (spill_ray),
    .spill_ready      (spill_ready),
    .spill_beat       (spill_beat),
    .spill_data       (spill_data),
    .spill_last       (spill_last),
    .refill_valid     (refill_valid),
    .refill_slot      (refill_slot),
    .refill_data      (refill_data),
    .refill_last      (refill_last),
    .refill_ready     (refill_ready),
    .refill_done      (refill_done),
    .refill_done_slot (refill_done_slot),
    .cfg_low_water    (cfg_low_water),
    .cfg_spill_enable (cfg_spill_enable),
    .cfg_quiesce      (cfg_quiesce),
    .sweep_busy       (sweep_busy),
    .sweep_exhausted  (sweep_exhausted),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  always #5 core_clk = !core_clk;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // expected slot state
  logic [127:0] model_data [256][4];
  logic [10:0]  model_ray [256];

  // traffic queues
  request_t pending_trv[$];
  request_t pending_shd[$];
  request_t expected_trv[$];
  request_t expected_shd[$];
  pin_t     pending_pins[$];
  pin_t     expected_pins[$];
  beat_t    pending_beats[$];
  int       credits [2];
  int       responses [2];
  int       worst_latency [2];

  bit           claim_asked = 1'b0;
  logic [10:0]  claim_ask_ray;
  logic         claim_ask_refill;
  logic [7:0]   claimed_slot;
  int           claim_cycle = -100;
  bit           offer_seen_low = 1'b1;
  bit           grant_asked = 1'b0;
  int           grant_cycle = -100;
  beat_t        spill_beats[$];
  int           spill_beat_cycles[$];
  int           refill_dones = 0;
  int           met_hand = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // responses, credits and pin answers
  task automatic check_port(input int p);
    request_t expect_entry;

    if (req_credit[p])
      credits[p]++;
    if (credits[p] > QUEUE_DEPTH)
      fail($sformatf("port %0d has more credits than the queue depth", p));
    if (rsp_valid[p] !== 1'b1)
      return;
    responses[p]++;
    if (p == TRV) begin
      if (expected_trv.size() == 0) begin
        fail("traversal response without a request");
        return;
      end
      expect_entry = expected_trv.pop_front();
    end
    else begin
      if (expected_shd.size() == 0) begin
        fail("shader response without a request");
        return;
      end
      expect_entry = expected_shd.pop_front();
    end
    if (cycle - expect_entry.sent > worst_latency[p])
      worst_latency[p] = cycle - expect_entry.sent;
    if (rsp_status[p] !== expect_entry.status)
      fail($sformatf("port %0d op %0d slot %0d: status %0d, expected %0d", p, expect_entry.op,
                     expect_entry.slot, rsp_status[p], expect_entry.status));
    if (rsp_data[p] !== expect_entry.read_data)
      fail($sformatf("port %0d op %0d slot %0d word %0d: data %h, expected %h", p, expect_entry.op,
                     expect_entry.slot, expect_entry.word, rsp_data[p], expect_entry.read_data));
    if (rsp_slot[p] !== expect_entry.slot)
      fail($sformatf("port %0d: response slot %0d, expected %0d", p, rsp_slot[p], expect_entry.slot));
    if (rsp_freed[p] !== expect_entry.freed)
      fail($sformatf("port %0d slot %0d: freed %0d, expected %0d", p, expect_entry.slot, rsp_freed[p],
                     expect_entry.freed));
    if (expect_entry.freed && rsp_ray[p] !== expect_entry.ray)
      fail($sformatf("port %0d slot %0d: freed ray %0d, expected %0d", p, expect_entry.slot, rsp_ray[p],
                     expect_entry.ray));
    if (expect_entry.exact && cycle - expect_entry.sent != 3)
      fail($sformatf("port %0d slot %0d: latency %0d cycles, expected 3", p, expect_entry.slot,
                     cycle - expect_entry.sent));
  endtask

  task automatic check_outputs();
    pin_t pin_entry;

    check_port(TRV);
    check_port(SHD);

    if (expected_pins.size() > 0 && expected_pins[0].sent + 2 < cycle)
      fail("pin answer missing two cycles after its request");
    if (pin_rsp_valid === 1'b1) begin
      if (expected_pins.size() == 0) begin
        fail("pin answer without a request");
      end
      else begin
        pin_entry = expected_pins.pop_front();
        if (cycle != pin_entry.sent + 2)
          fail($sformatf("pin answer %0d cycles after its request", cycle - pin_entry.sent));
        if (pin_rsp_code !== pin_entry.code)
          fail($sformatf("pin op %0d slot %0d ray %0d: code %0d, expected %0d", pin_entry.op, pin_entry.slot,
                         pin_entry.ray, pin_rsp_code, pin_entry.code));
      end
    end

    if (spill_beat === 1'b1 && spill_valid !== 1'b0)
      fail("spill_valid high during a beat");
    if (spill_beat === 1'b1) begin
      beat_t beat;
      beat.slot = '0;
      beat.data = spill_data;
      beat.last = spill_last;
      spill_beats.push_back(beat);
      spill_beat_cycles.push_back(cycle);
    end
    else if (spill_last === 1'b1) begin
      fail("spill_last without spill_beat");
    end

    if (refill_done === 1'b1) begin
      refill_dones++;
    end

    // offer held until claimed
    if (cycle == claim_cycle + 2 && alloc_valid !== 1'b0)
      fail("alloc_valid still high two cycles after a claim");

    // no unknown control output after reset
    if ($isunknown({req_credit, rsp_valid, rsp_status, rsp_freed, rsp_slot, rsp_ray, alloc_valid, alloc_slot,
                    pin_rsp_valid, pin_rsp_code, spill_valid, spill_ray, spill_beat, spill_last, refill_ready,
                    refill_done, refill_done_slot, sweep_busy, sweep_exhausted, mbist_done, mbist_fail, scan_out}))
      fail("a control output is unknown");

    // pin against sweep
    if (dut.pin_active && dut.pin_slot == dut.hand && dut.u_sweep.run) begin
      met_hand++;
      if (dut.sweep_take)
        fail("the sweep took the slot of a pin in the same cycle");
    end
    if (dut.victim_held && dut.u_slots.count[dut.victim_slot] != 3'd0)
      fail($sformatf("victim slot %0d pinned", dut.victim_slot));

    if (core_rst_n && dut.free_count != 9'($countones(dut.free_map)))
      fail($sformatf("free count %0d against %0d free slots", dut.free_count, $countones(dut.free_map)));
  endtask

  task automatic drive_inputs();
    request_t entry;

    for (int p = 0; p < 2; p++) begin
      req_valid[p] = 1'b0;
      if (p == TRV ? pending_trv.size() > 0 : pending_shd.size() > 0) begin
        if (credits[p] > 0) begin
          entry = p == TRV ? pending_trv.pop_front() : pending_shd.pop_front();
          entry.sent = cycle;
          req_valid[p] = 1'b1;
          req_op[p] = entry.op;
          req_slot[p] = entry.slot;
          req_word[p] = entry.word;
          req_data[p] = entry.data;
          credits[p]--;
          if (p == TRV)
            expected_trv.push_back(entry);
          else
            expected_shd.push_back(entry);
        end
      end
    end

    pin_req_valid = 1'b0;
    if (pending_pins.size() > 0) begin
      pin_t pin_entry;
      pin_entry = pending_pins.pop_front();
      pin_entry.sent = cycle;
      pin_req_valid = 1'b1;
      pin_req_op = pin_entry.op;
      pin_req_slot = pin_entry.slot;
      pin_req_ray = pin_entry.ray;
      expected_pins.push_back(pin_entry);
    end

    refill_valid = 1'b0;
    if (pending_beats.size() > 0) begin
      beat_t beat;
      beat = pending_beats.pop_front();
      refill_valid = 1'b1;
      refill_slot = beat.slot;
      refill_data = beat.data;
      refill_last = beat.last;
    end

    // one claim per offer
    alloc_claim = 1'b0;
    if (alloc_valid !== 1'b1)
      offer_seen_low = 1'b1;
    if (claim_asked && alloc_valid === 1'b1 && offer_seen_low) begin
      alloc_claim = 1'b1;
      alloc_ray = claim_ask_ray;
      alloc_refill = claim_ask_refill;
      claimed_slot = alloc_slot;
      claim_cycle = cycle;
      claim_asked = 1'b0;
      offer_seen_low = 1'b0;
    end

    spill_ready = 1'b0;
    if (grant_asked) begin
      spill_ready = 1'b1;
      grant_cycle = cycle;
      grant_asked = 1'b0;
    end
  endtask

  // requests from the second cycle after reset
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      since_reset = 0;
    end
    else begin
      if (since_reset > 0) begin
        check_outputs();
        drive_inputs();
      end
      since_reset++;
    end
  end

  // requests
  task automatic push(input int p, input logic [2:0] op, input logic [7:0] slot, input logic [1:0] word,
                      input logic [127:0] data, input logic [1:0] status, input logic [127:0] read_data,
                      input logic freed = 1'b0, input logic [10:0] ray = '0, input bit exact = 1'b0);
    request_t entry;
    entry.op = op;
    entry.slot = slot;
    entry.word = word;
    entry.data = data;
    entry.status = status;
    entry.read_data = read_data;
    entry.freed = freed;
    entry.ray = ray;
    entry.exact = exact;
    entry.sent = 0;
    if (p == TRV)
      pending_trv.push_back(entry);
    else
      pending_shd.push_back(entry);
  endtask

  task automatic write_word(input int p, input logic [7:0] slot, input logic [1:0] word, input logic [127:0] data);
    push(p, OP_WRITE, slot, word, data, STATUS_OK, '0);
    model_data[slot][word] = data;
  endtask

  task automatic read_word(input int p, input logic [7:0] slot, input logic [1:0] word, input bit exact = 1'b0);
    push(p, OP_READ, slot, word, '0, STATUS_OK, model_data[slot][word], 1'b0, '0, exact);
  endtask

  task automatic refused(input int p, input logic [2:0] op, input logic [7:0] slot, input logic [1:0] word = 2'd0);
    push(p, op, slot, word, {4{32'hdead_beef}}, STATUS_ERROR, '0);
  endtask

  task automatic pin(input logic [1:0] op, input logic [7:0] slot, input logic [10:0] ray, input logic [1:0] code);
    pin_t entry;
    entry.op = op;
    entry.slot = slot;
    entry.ray = ray;
    entry.code = code;
    entry.sent = 0;
    pending_pins.push_back(entry);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (pending_trv.size() > 0 || pending_shd.size() > 0 || expected_trv.size() > 0 ||
           expected_shd.size() > 0 || pending_pins.size() > 0 || expected_pins.size() > 0 ||
           pending_beats.size() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("requests still outstanding after 2000 cycles");
        return;
      end
    end
    @(negedge core_clk);
  endtask

  task automatic claim(input logic [10:0] ray, input logic refill, output logic [7:0] slot);
    claim_ask_ray = ray;
    claim_ask_refill = refill;
    claim_asked = 1'b1;
    while (claim_asked)
      @(negedge core_clk);
    slot = claimed_slot;
    model_ray[slot] = ray;
    @(negedge core_clk);
  endtask

  task automatic reset_bank();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    req_valid = '0;
    alloc_claim = 1'b0;
    alloc_wait = 1'b0;
    pin_req_valid = 1'b0;
    refill_valid = 1'b0;
    spill_ready = 1'b0;
    mbist_start = 1'b0;
    cfg_low_water = 8'd4;
    cfg_spill_enable = 1'b0;
    cfg_quiesce = 1'b0;
    pending_trv.delete();
    pending_shd.delete();
    expected_trv.delete();
    expected_shd.delete();
    pending_pins.delete();
    expected_pins.delete();
    pending_beats.delete();
    spill_beats.delete();
    spill_beat_cycles.delete();
    refill_dones = 0;
    claim_asked = 1'b0;
    grant_asked = 1'b0;
    offer_seen_low = 1'b1;
    credits[TRV] = QUEUE_DEPTH;
    credits[SHD] = QUEUE_DEPTH;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  function automatic logic [127:0] pattern(input int slot, input int word, input int salt);
    return {32'(salt), 32'(slot), 32'(word), 32'(slot * 4 + word) ^ 32'h5a5a_0000};
  endfunction

  task automatic clear_latency();
    worst_latency[TRV] = 0;
    worst_latency[SHD] = 0;
  endtask

  task automatic fill_slot(input int p, input logic [7:0] slot, input int salt);
    for (int w = 0; w < 4; w++)
      write_word(p, slot, 2'(w), pattern(slot, w, salt));
  endtask

  function automatic logic level(input string name);
    case (name)
      "alloc_valid": return alloc_valid;
      "refill_ready": return refill_ready;
      "refill_done": return refill_done;
      "spill_valid": return spill_valid;
      "sweep_busy": return sweep_busy;
      "sweep_exhausted": return sweep_exhausted;
      "mbist_done": return mbist_done;
      default: return 1'bx;
    endcase
  endfunction

  task automatic wait_for(input string name, input int limit);
    int waited;
    waited = 0;
    while (level(name) !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s not high within %0d cycles", name, limit));
        return;
      end
    end
  endtask

  task automatic wait_hand(input logic [7:0] slot);
    int waited;
    waited = 0;
    while (dut.hand != slot) begin
      @(negedge core_clk);
      waited++;
      if (waited > 600) begin
        fail($sformatf("the sweep hand did not reach slot %0d", slot));
        return;
      end
    end
  endtask

  // spill of the staged line
  task automatic take_spill(input logic [7:0] slot, input logic [10:0] ray, input int delay);
    wait_for("spill_valid", 3000);
    if (spill_ray !== ray)
      fail($sformatf("spill ray %0d, expected %0d", spill_ray, ray));
    repeat (delay) begin
      @(negedge core_clk);
      if (spill_valid !== 1'b1)
        fail("spill_valid dropped before the grant");
    end
    spill_beats.delete();
    spill_beat_cycles.delete();
    grant_asked = 1'b1;
    repeat (6) @(negedge core_clk);
    if (spill_beats.size() != 2) begin
      fail($sformatf("%0d spill beats, expected 2", spill_beats.size()));
      return;
    end
    if (spill_beat_cycles[0] != grant_cycle + 2 || spill_beat_cycles[1] != grant_cycle + 3)
      fail($sformatf("spill beats %0d and %0d cycles after the grant", spill_beat_cycles[0] - grant_cycle,
                     spill_beat_cycles[1] - grant_cycle));
    if (spill_beats[0].last !== 1'b0 || spill_beats[1].last !== 1'b1)
      fail("spill_last not on the second beat alone");
    if (spill_beats[0].data !== {model_data[slot][1], model_data[slot][0]})
      fail($sformatf("spill beat 0 of slot %0d: %h", slot, spill_beats[0].data));
    if (spill_beats[1].data !== {model_data[slot][3], model_data[slot][2]})
      fail($sformatf("spill beat 1 of slot %0d: %h", slot, spill_beats[1].data));
  endtask

  task automatic send_line(input logic [7:0] slot, input logic [127:0] words [4], input int gap);
    beat_t beat;
    for (int w = 0; w < 4; w++)
      model_data[slot][w] = words[w];
    beat.slot = slot;
    beat.data = {words[1], words[0]};
    beat.last = 1'b0;
    pending_beats.push_back(beat);
    while (pending_beats.size() > 0)
      @(negedge core_clk);
    repeat (gap) @(negedge core_clk);
    beat.data = {words[3], words[2]};
    beat.last = 1'b1;
    pending_beats.push_back(beat);
    while (pending_beats.size() > 0)
      @(negedge core_clk);
  endtask

  // tests
  task automatic test_access();
    logic [7:0] slots [4];

    $display("test: allocation, READ and WRITE");
    reset_bank();

    // request right after reset
    refused(TRV, OP_READ, 8'd9);
    wait_for("alloc_valid", 4);
    for (int i = 0; i < 4; i++) begin
      claim(11'(100 + i), 1'b0, slots[i]);
      if (slots[i] != 8'(i))
        fail($sformatf("claim %0d took slot %0d", i, slots[i]));
    end
    if (dut.free_count != 9'd252)
      fail($sformatf("free count %0d after four claims", dut.free_count));

    for (int i = 0; i < 4; i++)
      fill_slot(i % 2, slots[i], 1);
    drain();
    clear_latency();
    for (int i = 0; i < 4; i++)
      for (int w = 0; w < 4; w++)
        read_word(TRV, slots[i], 2'(w), 1'b1);
    drain();
    if (worst_latency[TRV] != 3)
      fail($sformatf("uncontended READ took %0d cycles", worst_latency[TRV]));

    // both ports, different macros
    for (int i = 0; i < 8; i++) begin
      read_word(TRV, slots[i % 4], 2'(i % 4), 1'b1);
      read_word(SHD, slots[(i + 1) % 4], 2'((i + 1) % 4), 1'b1);
    end
    drain();
  endtask

  task automatic test_checks();
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] c;
    logic [7:0] d;

    $display("test: slot checks and errors");
    reset_bank();
    claim(11'd7, 1'b0, a);
    fill_slot(TRV, a, 2);
    read_word(TRV, a, 2'd2);
    push(TRV, OP_DEACTIVATE, a, 2'd0, '0, STATUS_OK, '0);
    refused(TRV, OP_READ, a, 2'd1);
    refused(TRV, OP_WRITE, a, 2'd1);
    refused(TRV, OP_DEACTIVATE, a);
    refused(TRV, OP_RELEASE, a);
    drain();

    pin(PIN_OP_PIN, a, 11'd7, PIN_GRANT);
    drain();
    read_word(SHD, a, 2'd1);
    pin(PIN_OP_PIN, a, 11'd7, PIN_GRANT);
    drain();
    refused(SHD, OP_RELEASE, a);
    push(SHD, OP_DEACTIVATE, a, 2'd0, '0, STATUS_OK, '0);
    push(SHD, OP_RELEASE, a, 2'd0, '0, STATUS_OK, '0, 1'b1, 11'd7);
    refused(SHD, OP_READ, a);
    refused(SHD, OP_RELEASE, a);
    refused(SHD, OP_DEACTIVATE, a);
    drain();

    // unknown operations
    refused(TRV, OP_ACTIVATE, a);
    refused(TRV, OP_CONFIG, a);
    refused(TRV, 3'd6, a);
    refused(TRV, 3'd7, a);
    refused(TRV, OP_READ, 8'd200);

    // a slot waiting for its refill
    claim(11'd8, 1'b1, b);
    refused(TRV, OP_READ, b);
    refused(TRV, OP_WRITE, b, 2'd3);
    refused(TRV, OP_DEACTIVATE, b);
    refused(TRV, OP_RELEASE, b);
    drain();

    // freed slot offered again
    claim(11'd9, 1'b0, c);
    claim(11'd10, 1'b0, d);
    if (c != a && d != a)
      fail($sformatf("freed slot %0d not offered again, got %0d and %0d", a, c, d));
    push(TRV, OP_RELEASE, c, 2'd0, '0, STATUS_OK, '0, 1'b1, 11'd9);
    push(SHD, OP_RELEASE, d, 2'd0, '0, STATUS_OK, '0, 1'b1, 11'd10);
    drain();
  endtask

  task automatic test_pins();
    logic [7:0] a;
    logic [7:0] b;
    int free_before;

    $display("test: pin arbiter");
    reset_bank();
    claim(11'd20, 1'b0, a);
    pin(PIN_OP_PIN, a, 11'd21, PIN_GONE);
    pin(PIN_OP_PIN, 8'd77, 11'd20, PIN_GONE);
    for (int i = 0; i < 6; i++)
      pin(PIN_OP_PIN, a, 11'd20, PIN_GRANT);
    pin(PIN_OP_PIN, a, 11'd20, PIN_FULL);
    pin(PIN_OP_UNPIN, a, 11'd21, PIN_GONE);
    for (int i = 0; i < 7; i++)
      pin(PIN_OP_UNPIN, a, 11'd20, PIN_GRANT);
    pin(PIN_OP_UNPIN, a, 11'd20, PIN_GONE);
    pin(PIN_OP_DROP, a, 11'd20, PIN_GONE);
    pin(2'd3, a, 11'd20, PIN_GONE);
    drain();
    refused(TRV, OP_READ, a);
    pin(PIN_OP_PIN, a, 11'd20, PIN_GRANT);
    drain();
    fill_slot(TRV, a, 3);
    read_word(TRV, a, 2'd0);
    drain();

    // failed refill
    claim(11'd30, 1'b1, b);
    pin(PIN_OP_PIN, b, 11'd30, PIN_SPILLING);
    pin(PIN_OP_DROP, b, 11'd31, PIN_GONE);
    drain();
    free_before = dut.free_count;
    pin(PIN_OP_DROP, b, 11'd30, PIN_GRANT);
    pin(PIN_OP_PIN, b, 11'd30, PIN_GONE);
    drain();
    if (dut.free_count != free_before + 1)
      fail("DROP did not free the slot");

    // a pin request every cycle
    for (int i = 0; i < 5; i++) begin
      pin(PIN_OP_PIN, a, 11'd20, PIN_GRANT);
      pin(PIN_OP_UNPIN, a, 11'd20, PIN_GRANT);
    end
    drain();
  endtask

  task automatic test_order();
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] c;
    logic [7:0] d;

    $display("test: PIN, DEACTIVATE and RELEASE of one slot in one cycle");
    reset_bank();
    claim(11'd40, 1'b0, a);
    claim(11'd41, 1'b0, b);
    claim(11'd42, 1'b0, c);
    fill_slot(TRV, a, 4);
    drain();

    // PIN before RELEASE
    pin(PIN_OP_PIN, a, 11'd40, PIN_GRANT);
    refused(TRV, OP_RELEASE, a);
    drain();

    // DEACTIVATE before RELEASE
    push(TRV, OP_DEACTIVATE, a, 2'd0, '0, STATUS_OK, '0);
    push(SHD, OP_RELEASE, a, 2'd0, '0, STATUS_OK, '0, 1'b1, 11'd40);
    drain();
    pin(PIN_OP_PIN, b, 11'd41, PIN_GRANT);
    drain();
    push(TRV, OP_RELEASE, b, 2'd0, '0, STATUS_OK, '0, 1'b1, 11'd41);
    push(SHD, OP_DEACTIVATE, b, 2'd0, '0, STATUS_OK, '0);
    drain();

    // again, turn reversed
    claim(11'd43, 1'b0, d);
    pin(PIN_OP_PIN, d, 11'd43, PIN_GRANT);
    drain();
    push(TRV, OP_RELEASE, d, 2'd0, '0, STATUS_OK, '0, 1'b1, 11'd43);
    push(SHD, OP_DEACTIVATE, d, 2'd0, '0, STATUS_OK, '0);
    drain();

    // two DEACTIVATEs, then PIN with DEACTIVATE
    pin(PIN_OP_PIN, c, 11'd42, PIN_GRANT);
    drain();
    push(TRV, OP_DEACTIVATE, c, 2'd0, '0, STATUS_OK, '0);
    push(SHD, OP_DEACTIVATE, c, 2'd0, '0, STATUS_OK, '0);
    drain();
    refused(TRV, OP_READ, c);
    drain();
    pin(PIN_OP_PIN, c, 11'd42, PIN_GRANT);
    push(SHD, OP_DEACTIVATE, c, 2'd0, '0, STATUS_OK, '0);
    drain();
    refused(TRV, OP_READ, c);
    drain();

    // UNPIN with RELEASE
    pin(PIN_OP_PIN, c, 11'd42, PIN_GRANT);
    drain();
    pin(PIN_OP_PIN, c, 11'd42, PIN_GRANT);
    drain();
    pin(PIN_OP_UNPIN, c, 11'd42, PIN_GRANT);
    push(TRV, OP_RELEASE, c, 2'd0, '0, STATUS_OK, '0, 1'b1, 11'd42);
    drain();
  endtask

  task automatic test_sweep();
    logic [7:0] slots [6];
    logic [7:0] extra;
    int started;

    $display("test: sweep by low-water mark, spill on grant, exhaustion");
    reset_bank();
    cfg_spill_enable = 1'b1;
    for (int i = 0; i < 6; i++) begin
      claim(11'(50 + i), 1'b0, slots[i]);
      fill_slot(i % 2, slots[i], 5);
    end
    push(TRV, OP_DEACTIVATE, slots[1], 2'd0, '0, STATUS_OK, '0);
    push(SHD, OP_DEACTIVATE, slots[3], 2'd0, '0, STATUS_OK, '0);
    drain();

    // 250 free slots against a mark of 4
    repeat (40) @(negedge core_clk);
    if (sweep_busy !== 1'b0 || dut.hand != 8'd0)
      fail("the sweep ran above the low-water mark");

    // second pass takes slot 1
    cfg_low_water = 8'd255;
    started = cycle;
    wait_for("sweep_busy", 600);
    if (dut.u_spill.victim_slot != slots[1])
      fail($sformatf("victim %0d, expected slot %0d", dut.u_spill.victim_slot, slots[1]));
    if (cycle - started < 256)
      fail("victim taken with its reference bit set");
    refused(TRV, OP_READ, slots[1]);
    pin(PIN_OP_PIN, slots[1], 11'd51, PIN_SPILLING);
    pin(PIN_OP_DROP, slots[1], 11'd51, PIN_GONE);
    drain();
    take_spill(slots[1], 11'd51, 5);
    refused(TRV, OP_READ, slots[1]);
    pin(PIN_OP_PIN, slots[1], 11'd51, PIN_GONE);
    drain();

    take_spill(slots[3], 11'd53, 0);

    // every other slot pinned
    wait_for("sweep_exhausted", 600);
    if (sweep_busy !== 1'b0)
      fail("victim with every slot pinned");
    push(SHD, OP_DEACTIVATE, slots[4], 2'd0, '0, STATUS_OK, '0);
    drain();
    if (sweep_exhausted !== 1'b0)
      fail("sweep_exhausted held after a DEACTIVATE to zero");
    take_spill(slots[4], 11'd54, 2);

    // PIN wins over the hand
    push(TRV, OP_DEACTIVATE, slots[5], 2'd0, '0, STATUS_OK, '0);
    drain();
    wait_hand(slots[5] + 8'd1);
    wait_hand(slots[5] - 8'd2);
    @(posedge core_clk);
    pin(PIN_OP_PIN, slots[5], 11'd55, PIN_GRANT);
    met_hand = 0;
    drain();
    repeat (10) @(negedge core_clk);
    if (met_hand == 0)
      fail("the PIN did not meet the hand");
    if (sweep_busy !== 1'b0)
      fail("the sweep took a slot that a PIN won");
    read_word(SHD, slots[5], 2'd3);
    push(SHD, OP_DEACTIVATE, slots[5], 2'd0, '0, STATUS_OK, '0);
    drain();
    take_spill(slots[5], 11'd55, 0);

    // READ renews the reference bit
    claim(11'd56, 1'b0, extra);
    fill_slot(TRV, extra, 15);
    push(TRV, OP_DEACTIVATE, extra, 2'd0, '0, STATUS_OK, '0);
    drain();
    wait_hand(extra + 8'd1);
    pin(PIN_OP_PIN, extra, 11'd56, PIN_GRANT);
    drain();
    read_word(SHD, extra, 2'd2);
    drain();
    pin(PIN_OP_UNPIN, extra, 11'd56, PIN_GRANT);
    drain();
    wait_hand(extra + 8'd2);
    if (sweep_busy !== 1'b0)
      fail("slot taken on the pass after a READ");
    take_spill(extra, 11'd56, 0);
  endtask

  task automatic test_sweep_modes();
    logic [7:0] a;

    $display("test: sweep with alloc_wait, quiesce and spilling disabled");
    reset_bank();
    cfg_low_water = 8'd1;
    claim(11'd70, 1'b0, a);
    fill_slot(TRV, a, 6);
    push(TRV, OP_DEACTIVATE, a, 2'd0, '0, STATUS_OK, '0);
    drain();

    // above the mark with nothing waiting
    cfg_spill_enable = 1'b1;
    repeat (20) @(negedge core_clk);
    if (dut.hand != 8'd0)
      fail("sweep ran with nothing waiting above the mark");

    // spilling disabled
    cfg_spill_enable = 1'b0;
    alloc_wait = 1'b1;
    repeat (20) @(negedge core_clk);
    if (dut.hand != 8'd0)
      fail("sweep ran with spilling disabled");

    // quiesce: sweep only for a waiting allocation
    cfg_spill_enable = 1'b1;
    cfg_quiesce = 1'b1;
    cfg_low_water = 8'd255;
    alloc_wait = 1'b0;
    repeat (20) @(negedge core_clk);
    if (dut.hand != 8'd0)
      fail("sweep ran under quiesce with nothing waiting");
    alloc_wait = 1'b1;
    cfg_low_water = 8'd1;
    wait_for("sweep_busy", 600);
    take_spill(a, 11'd70, 1);
    alloc_wait = 1'b0;
  endtask

  task automatic test_refill();
    logic [7:0]   a;
    logic [7:0]   b;
    logic [127:0] words [4];
    int           beat_start;

    $display("test: refill");
    reset_bank();
    wait_for("refill_ready", 4);
    claim(11'd60, 1'b1, a);
    for (int w = 0; w < 4; w++)
      words[w] = pattern(a, w, 7);
    send_line(a, words, 3);
    wait_for("refill_done", 40);
    if (refill_done_slot !== a)
      fail($sformatf("refill_done_slot %0d, expected %0d", refill_done_slot, a));
    @(negedge core_clk);
    if (refill_done !== 1'b0)
      fail("refill_done longer than one cycle");
    if (refill_ready !== 1'b1)
      fail("refill_ready low after refill_done");
    for (int w = 0; w < 4; w++)
      read_word(w % 2, a, 2'(w), 1'b1);
    drain();

    // back-to-back beats, words written as their macros come free
    claim(11'd61, 1'b1, b);
    for (int w = 0; w < 4; w++)
      words[w] = pattern(b, w, 8);
    beat_start = cycle;
    send_line(b, words, 0);
    @(negedge core_clk);
    if (refill_ready !== 1'b0)
      fail("refill_ready high with a line in the buffer");
    wait_for("refill_done", 40);
    if (cycle - beat_start > 4)
      fail($sformatf("refill_done %0d cycles after beat 0 with the macros free", cycle - beat_start));
    for (int w = 0; w < 4; w++)
      read_word(SHD, b, 2'(w));
    drain();
    if (refill_dones != 2)
      fail($sformatf("%0d refill_done pulses for two lines", refill_dones));
  endtask

  // 8-cycle rule under port pressure
  task automatic test_pressure();
    logic [7:0]   busy_slots [2];
    logic [7:0]   line_slot;
    logic [7:0]   victim;
    logic [127:0] words [4];
    int           start;
    int           finish;

    $display("test: refill and spill under port pressure");
    reset_bank();
    claim(11'd80, 1'b0, busy_slots[0]);
    claim(11'd81, 1'b0, busy_slots[1]);
    fill_slot(TRV, busy_slots[0], 9);
    fill_slot(SHD, busy_slots[1], 9);
    drain();

    for (int target = 0; target < 4; target++) begin
      claim(11'(90 + target), 1'b1, line_slot);
      for (int w = 0; w < 4; w++)
        words[w] = pattern(line_slot, w, 10 + target);
      for (int i = 0; i < 60; i++) begin
        read_word(TRV, busy_slots[0], 2'(target));
        read_word(SHD, busy_slots[1], 2'(target));
      end
      repeat (4) @(negedge core_clk);
      start = cycle;
      send_line(line_slot, words, 0);
      wait_for("refill_done", 40);
      finish = cycle;
      if (pending_trv.size() == 0 || pending_shd.size() == 0)
        fail("port pressure ended before the refill");
      if (finish - start < 9)
        fail($sformatf("refill of word %0d done after %0d cycles with the macro busy", target, finish - start));
      drain();
      for (int w = 0; w < 4; w++)
        read_word(TRV, line_slot, 2'(w));
      drain();
    end

    // a spill read under the same pressure
    cfg_spill_enable = 1'b1;
    cfg_low_water = 8'd255;
    claim(11'd99, 1'b0, victim);
    fill_slot(TRV, victim, 11);
    push(TRV, OP_DEACTIVATE, victim, 2'd0, '0, STATUS_OK, '0);
    drain();
    for (int i = 0; i < 500; i++) begin
      read_word(TRV, busy_slots[0], 2'd3);
      read_word(SHD, busy_slots[1], 2'd3);
    end
    take_spill(victim, 11'd99, 0);
    if (pending_trv.size() == 0 || pending_shd.size() == 0)
      fail("port pressure ended before the spill");
    drain();
  endtask

  task automatic test_shared_macro();
    logic [7:0] a;
    logic [7:0] b;
    int         previous [2];

    $display("test: both ports on one macro");
    reset_bank();
    claim(11'd110, 1'b0, a);
    claim(11'd111, 1'b0, b);
    fill_slot(TRV, a, 12);
    fill_slot(SHD, b, 12);
    drain();

    clear_latency();
    read_word(TRV, a, 2'd1);
    read_word(SHD, b, 2'd1);
    drain();
    if (worst_latency[TRV] + worst_latency[SHD] != 7)
      fail($sformatf("latencies %0d and %0d on one macro, expected 3 and 4", worst_latency[TRV],
                     worst_latency[SHD]));

    // fair turns over a long run
    for (int i = 0; i < 100; i++) begin
      read_word(TRV, a, 2'd2);
      read_word(SHD, b, 2'd2);
    end
    repeat (20) @(negedge core_clk);
    previous[TRV] = responses[TRV];
    previous[SHD] = responses[SHD];
    repeat (60) @(negedge core_clk);
    if (responses[TRV] - previous[TRV] != 30 || responses[SHD] - previous[SHD] != 30)
      fail($sformatf("shared macro gave %0d and %0d responses in 60 cycles", responses[TRV] - previous[TRV],
                     responses[SHD] - previous[SHD]));
    drain();

    // full port rate on three macros
    for (int i = 0; i < 40; i++) begin
      read_word(TRV, a, 2'd0);
      read_word(SHD, b, 2'(2 + i % 2));
    end
    repeat (10) @(negedge core_clk);
    previous[TRV] = responses[TRV];
    previous[SHD] = responses[SHD];
    repeat (20) @(negedge core_clk);
    if (responses[TRV] - previous[TRV] != 20 || responses[SHD] - previous[SHD] != 20)
      fail("ports on different macros did not reach one access a cycle each");
    drain();
  endtask

  task automatic test_mbist();
    int start;

    $display("test: MBIST");
    reset_bank();
    @(negedge core_clk);
    mbist_start = 1'b1;
    start = cycle;
    @(negedge core_clk);
    mbist_start = 1'b0;
    repeat (3) @(negedge core_clk);
    if (refill_ready !== 1'b0)
      fail("refill_ready high during MBIST");
    wait_for("mbist_done", 4000);
    $display("MBIST done after %0d cycles, fail %b", cycle - start, mbist_fail);
    if (mbist_fail !== 4'b0000)
      fail($sformatf("MBIST fail flags %b", mbist_fail));
    repeat (10) @(negedge core_clk);
    if (mbist_done !== 1'b1 || mbist_fail !== 4'b0000)
      fail("MBIST results not held");
  endtask

  // random traffic with spill and refill
  task automatic test_random();
    logic [7:0]   owned [2][8];
    logic [7:0]   line_slot;
    logic [7:0]   victim;
    logic [127:0] words [4];
    int           spilled;
    int           refilled;

    $display("test: random traffic with spill and refill");
    reset_bank();
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 8; i++) begin
        claim(11'(200 + p * 8 + i), 1'b0, owned[p][i]);
        fill_slot(p, owned[p][i], 13);
      end
    drain();
    cfg_spill_enable = 1'b1;
    cfg_low_water = 8'd255;

    spilled = 0;
    refilled = 0;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 150; i++)
        for (int p = 0; p < 2; p++) begin
          logic [7:0] slot;
          logic [1:0] word;
          slot = owned[p][$urandom_range(7)];
          word = 2'($urandom_range(3));
          if ($urandom_range(1))
            write_word(p, slot, word, {$urandom(), $urandom(), $urandom(), $urandom()});
          else
            read_word(p, slot, word);
        end

      // a victim to spill
      claim(11'(300 + round), 1'b0, victim);
      fill_slot(TRV, victim, 14 + round);
      push(TRV, OP_DEACTIVATE, victim, 2'd0, '0, STATUS_OK, '0);
      take_spill(victim, 11'(300 + round), $urandom_range(4));
      spilled++;

      // and a line to refill
      claim(11'(400 + round), 1'b1, line_slot);
      for (int w = 0; w < 4; w++)
        words[w] = {$urandom(), $urandom(), $urandom(), $urandom()};
      send_line(line_slot, words, $urandom_range(3));
      wait_for("refill_done", 60);
      if (refill_done === 1'b1 && refill_done_slot === line_slot)
        refilled++;
      drain();
      for (int w = 0; w < 4; w++)
        read_word(SHD, line_slot, 2'(w));
      push(SHD, OP_RELEASE, line_slot, 2'd0, '0, STATUS_OK, '0, 1'b1, 11'(400 + round));
      drain();
    end
    if (spilled != 6 || refilled != 6)
      fail($sformatf("%0d spills and %0d refills, expected 6 each", spilled, refilled));
  endtask

  initial begin
    for (int s = 0; s < 256; s++)
      for (int w = 0; w < 4; w++)
        model_data[s][w] = '0;
    credits[TRV] = QUEUE_DEPTH;
    credits[SHD] = QUEUE_DEPTH;
    responses[TRV] = 0;
    responses[SHD] = 0;

    clear_latency();
    test_access();
    test_checks();
    test_pins();
    test_order();
    test_sweep();
    test_sweep_modes();
    test_refill();
    test_pressure();
    test_shared_macro();
    test_random();
    test_mbist();

    if (errors == 0)
      $display("BANK UNIT PASS");
    else
      $error("BANK UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog: the bench did not finish");
    $finish;
  end

endmodule
