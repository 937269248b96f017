`timescale 1ns/1ps

module tb_genista_rpc;

  import tb_rpc_pkg::*;
  import tb_rpc_traffic_pkg::*;

  localparam int CHAINS = rpc_pkg::SCAN_CHAINS;

  // TAP codes
  localparam logic [3:0] TAP_IDCODE = 4'b0001;
  localparam logic [3:0] TAP_MBIST_START = 4'b0100;
  localparam logic [3:0] TAP_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] TAP_BYPASS = 4'b1111;
  localparam logic [31:0] TAP_IDCODE_VALUE = {4'b0001, 16'h5250, 11'd0, 1'b1};

  // clocks, resets and test pins
  logic core_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire tdo_en;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic quiesce_req = 1'b0;
  wire quiesce_ack;

  // request ports, 0 traversal and 1 shader
  logic req_valid [PORTS] = '{default: 1'b0};
  logic [2:0] req_op [PORTS] = '{default: '0};
  logic [9:0] req_handle [PORTS] = '{default: '0};
  logic [1:0] req_word [PORTS] = '{default: '0};
  logic [127:0] req_data [PORTS] = '{default: '0};
  logic rsp_ready [PORTS] = '{default: 1'b0};
  wire req_ready [PORTS];
  wire rsp_valid [PORTS];
  wire [2:0] rsp_op [PORTS];
  wire [1:0] rsp_status [PORTS];
  wire [9:0] rsp_handle [PORTS];
  wire [127:0] rsp_data [PORTS];

  // AXI to L2
  wire axi_awvalid;
  logic axi_awready = 1'b0;
  wire [5:0] axi_awid;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_awlock;
  wire [3:0] axi_awcache;
  wire [2:0] axi_awprot;
  wire [3:0] axi_awqos;
  wire [3:0] axi_awregion;
  wire axi_wvalid;
  logic axi_wready = 1'b0;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  logic axi_bvalid = 1'b0;
  wire axi_bready;
  logic [5:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  wire axi_arvalid;
  logic axi_arready = 1'b0;
  wire [5:0] axi_arid;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire axi_arlock;
  wire [3:0] axi_arcache;
  wire [2:0] axi_arprot;
  wire [3:0] axi_arqos;
  wire [3:0] axi_arregion;
  logic axi_rvalid = 1'b0;
  wire axi_rready;
  logic [5:0] axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;

  genista_rpc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .trv_req_valid(req_valid[0]),
    .trv_req_ready(req_ready[0]),
    .trv_req_op(req_op[0]),
    .trv_req_handle(req_handle[0]),
    .trv_req_word(req_word[0]),
    .trv_req_data(req_data[0]),
    .trv_rsp_valid(rsp_valid[0]),
    .trv_rsp_ready(rsp_ready[0]),
    .trv_rsp_op(rsp_op[0]),
    .trv_rsp_status(rsp_status[0]),
    .trv_rsp_handle(rsp_handle[0]),
    .trv_rsp_data(rsp_data[0]),
    .shd_req_valid(req_valid[1]),
    .shd_req_ready(req_ready[1]),
    .shd_req_op(req_op[1]),
    .shd_req_handle(req_handle[1]),
    .shd_req_word(req_word[1]),
    .shd_req_data(req_data[1]),
    .shd_rsp_valid(rsp_valid[1]),
    .shd_rsp_ready(rsp_ready[1]),
    .shd_rsp_op(rsp_op[1]),
    .shd_rsp_status(rsp_status[1]),
    .shd_rsp_handle(rsp_handle[1]),
    .shd_rsp_data(rsp_data[1]),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awqos(axi_awqos),
    .axi_awregion(axi_awregion),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arqos(axi_arqos),
    .axi_arregion(axi_arregion),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .quiesce_req(quiesce_req),
    .quiesce_ack(quiesce_ack),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 0.909;
  int core_high_ps = 455;
  int core_low_ps = 454;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = int'(period_ns * 500.0);
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #(core_high_ps * 1ps) core_clk = 1'b0;
    end
  end

  initial
    forever
      #10ns tck = ~tck;

  // bench state
  bench_random rng = new(1);
  rpc_model model = new();
  l2_memory l2 = new(model, rng);
  traffic_source traffic = null;
  bench_request send_queue [PORTS][$];
  bench_request presenting [PORTS] = '{default: null};
  bit auto_traffic = 1'b0;
  int rsp_mode [PORTS] = '{default: 0};
  int rsp_low_left [PORTS] = '{default: 0};
  int reset_edges = 0;
  int since_release = 1000000;
  bit reset_acted = 1'b0;
  bit ports_opened = 1'b0;
  int quiesce_edges = 0;
  bit quiesce_acked = 1'b0;
  bit closed_expected = 1'b0;
  bit closed_ready = 1'b0;
  longint last_progress = 0;
  longint cycle_limit = 60000;
  string test_name = "random";
  int seed = 1;
  event cycle_done;

  // spill victims of each bank, in spill order
  int bank_victims [4][$];
  int bank_victim_rays [4][$];
  longint bank_victim_cycles [4][$];

  bit port_open [PORTS] = '{default: 1'b0};
  longint first_ready [PORTS] = '{default: 0};

  // workload counters
  bit window_on = 1'b0;
  longint window_cycles = 0;
  longint window_accesses [PORTS] = '{default: 0};
  longint window_read_write [PORTS] = '{default: 0};
  longint window_spills = 0;
  longint window_refills = 0;
  longint window_activates [PORTS] = '{default: 0};
  longint window_answers = 0;
  longint window_answer_cycles = 0;
  int window_owed_peak [PORTS] = '{default: 0};
  longint window_holds = 0;
  longint window_hold_cycles = 0;
  longint window_hold_to_address = 0;
  longint window_hold_in_l2 = 0;
  longint hold_counted [RAYS];
  longint rsp_rise [PORTS] = '{default: 0};
  bit rsp_valid_last [PORTS] = '{default: 1'b0};

  function automatic axi_master_t sample_axi();
    axi_master_t m;
    m.awvalid = axi_awvalid;
    m.awid = axi_awid;
    m.awaddr = axi_awaddr;
    m.awlen = axi_awlen;
    m.awsize = axi_awsize;
    m.awburst = axi_awburst;
    m.awlock = axi_awlock;
    m.awcache = axi_awcache;
    m.awprot = axi_awprot;
    m.awqos = axi_awqos;
    m.awregion = axi_awregion;
    m.wvalid = axi_wvalid;
    m.wdata = axi_wdata;
    m.wstrb = axi_wstrb;
    m.wlast = axi_wlast;
    m.bready = axi_bready;
    m.arvalid = axi_arvalid;
    m.arid = axi_arid;
    m.araddr = axi_araddr;
    m.arlen = axi_arlen;
    m.arsize = axi_arsize;
    m.arburst = axi_arburst;
    m.arlock = axi_arlock;
    m.arcache = axi_arcache;
    m.arprot = axi_arprot;
    m.arqos = axi_arqos;
    m.arregion = axi_arregion;
    m.rready = axi_rready;
    return m;
  endfunction

  function automatic void trace(string text);
    $display("TRACE %0d %s", cycle, text);
  endfunction

  // closed ports
  function automatic void check_closed(string why);
    for (int p = 0; p < PORTS; p++) begin
      if (req_ready[p] !== 1'b0)
        fail($sformatf("%s_req_ready is %b %s", port_name(p), req_ready[p], why));
      if (rsp_valid[p] !== 1'b0)
        fail($sformatf("%s_rsp_valid is %b %s", port_name(p), rsp_valid[p], why));
    end
    if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0)
      fail($sformatf("an AXI valid is high or unknown %s", why));
  endfunction

  function automatic void port_handshakes();
    for (int p = 0; p < PORTS; p++) begin
      if (req_valid[p] && req_ready[p] === 1'b1) begin
        bench_request q;
        q = presenting[p];
        trace($sformatf("%s REQ op=%0d handle=%03h word=%0d data=%032h", port_name(p), q.op, q.handle, q.word, q.data));
        model.accept(q);
        if (traffic != null)
          traffic.pending[p] = null;
        presenting[p] = null;
        last_progress = cycle;
        if (window_on) begin
          window_accesses[p]++;
          if (q.op == OP_READ || q.op == OP_WRITE)
            window_read_write[p]++;
        end
      end else if (req_ready[p] !== 1'b0 && req_ready[p] !== 1'b1) begin
        fail($sformatf("%s_req_ready is unknown after reset", port_name(p)));
      end

      if (rsp_valid[p] === 1'b1 && !rsp_valid_last[p])
        rsp_rise[p] = cycle;
      rsp_valid_last[p] = rsp_valid[p] === 1'b1;
      if (rsp_valid[p] === 1'b1 && rsp_ready[p]) begin
        trace($sformatf("%s RSP op=%0d status=%0d handle=%03h data=%032h", port_name(p), rsp_op[p], rsp_status[p], rsp_handle[p], rsp_data[p]));
        if ($isunknown({rsp_op[p], rsp_status[p], rsp_handle[p]}))
          fail($sformatf("%s response has unknown op, status or handle bits", port_name(p)));
        begin
          bench_request q;
          q = model.respond(p, rsp_op[p], rsp_status[p], rsp_handle[p], rsp_data[p]);
          last_progress = cycle;
          if (window_on && q != null && q.op == OP_ACTIVATE) begin
            window_answers++;
            window_answer_cycles += cycle - q.accepted;
            if (q.status == STATUS_OK)
              refill_hold(q);
          end
          if (traffic != null && q != null) begin
            if (q.op == OP_ACTIVATE && q.status == STATUS_OK)
              traffic.granted(p, q.ray);
            traffic.answered(q);
          end
        end
      end else if (rsp_valid[p] !== 1'b0 && rsp_valid[p] !== 1'b1) begin
        fail($sformatf("%s_rsp_valid is unknown after reset", port_name(p)));
      end
    end
  endfunction

  // Refill hold runs from the first ACTIVATE's handshake to its answer, so it includes any wait in
  // the port's answer queue.
  function automatic void refill_hold(bench_request q);
    int r;
    r = q.ray;
    if (model.refill_start[r] < q.accepted || hold_counted[r] == model.refill_start[r])
      return;
    hold_counted[r] = model.refill_start[r];
    window_holds++;
    window_hold_cycles += cycle - q.accepted;
    window_hold_to_address += model.refill_start[r] - q.accepted;
    window_hold_in_l2 += model.refill_end[r] - model.refill_start[r];
  endfunction

  function automatic void axi_step();
    string lines[$];
    int spills_before;
    int refills_before;
    spills_before = int'(l2.write_lines);
    refills_before = int'(l2.read_lines);
    l2.step(sample_axi(), lines);
    foreach (lines[i])
      trace(lines[i]);
    if (lines.size() > 0)
      last_progress = cycle;
    if (window_on) begin
      window_spills += int'(l2.write_lines) - spills_before;
      window_refills += int'(l2.read_lines) - refills_before;
    end
  endfunction

  // No burst is raised while the bursts raised before it and not yet answered reach the limit in
  // force when it left its queue, so at every raise the bursts raised and not answered are at most
  // the largest limit in force since the raise before it. Bursts already out when a limit is lowered
  // may stay above the new one, and L2 never holds more than these.
  function automatic void limits_check();
    assert (l2.writes_seen <= l2.writes_allowed)
      else fail($sformatf("%0d writes raised and not answered, the limit allows %0d", l2.writes_seen, l2.writes_allowed));
    assert (l2.reads_seen <= l2.reads_allowed)
      else fail($sformatf("%0d reads raised and not answered, the limit allows %0d", l2.reads_seen, l2.reads_allowed));
  endfunction

  function automatic void quiesce_check();
    if (quiesce_req)
      quiesce_edges++;
    else
      quiesce_edges = 0;
    if (quiesce_edges >= 4)
      for (int p = 0; p < PORTS; p++)
        if (req_ready[p] !== 1'b0)
          fail($sformatf("%s_req_ready high while quiesce_req has been high for %0d cycles", port_name(p), quiesce_edges));
    if (quiesce_ack === 1'b1 && quiesce_req && !quiesce_acked) begin
      if (model.outstanding() != 0)
        fail($sformatf("quiesce_ack rose with %0d requests unanswered", model.outstanding()));
      if (!l2.idle() || l2.writes_outstanding != 0 || l2.reads_outstanding != 0)
        fail("quiesce_ack rose with AXI transactions outstanding");
      quiesce_acked = 1'b1;
    end
    if (!quiesce_req)
      quiesce_acked = 1'b0;
    l2.quiesced = quiesce_acked;
    if (quiesce_ack !== 1'b0 && quiesce_ack !== 1'b1)
      fail("quiesce_ack is unknown after reset");
  endfunction

  // port drivers
  function automatic void drive_ports();
    for (int p = 0; p < PORTS; p++) begin
      if (presenting[p] == null) begin
        if (send_queue[p].size() > 0) begin
          presenting[p] = send_queue[p].pop_front();
        end else if (auto_traffic && traffic != null) begin
          presenting[p] = traffic.next(p);
          traffic.pending[p] = presenting[p];
        end
      end
      if (presenting[p] != null) begin
        req_valid[p] <= 1'b1;
        req_op[p] <= presenting[p].op;
        req_handle[p] <= presenting[p].handle;
        req_word[p] <= presenting[p].word;
        req_data[p] <= presenting[p].data;
      end else begin
        req_valid[p] <= 1'b0;
        req_op[p] <= 3'(rng.below(8));
        req_handle[p] <= 10'(rng.below(1024));
        req_word[p] <= 2'(rng.below(4));
        req_data[p] <= rng.word();
      end

      // bursts of 1 to 20 cycles at 4%, ready low about 30% of the time
      if (rsp_mode[p] == 0) begin
        rsp_ready[p] <= 1'b1;
      end else if (rsp_mode[p] == 2) begin
        rsp_ready[p] <= 1'b0;
      end else begin
        if (rsp_low_left[p] > 0)
          rsp_low_left[p]--;
        else if (rng.chance(4))
          rsp_low_left[p] = rng.range(1, 20);
        rsp_ready[p] <= rsp_low_left[p] == 0;
      end
    end
  endfunction

  function automatic void drive_axi();
    axi_awready <= l2.out.awready;
    axi_wready <= l2.out.wready;
    axi_bvalid <= l2.out.bvalid;
    axi_bid <= l2.out.bid;
    axi_bresp <= l2.out.bresp;
    axi_arready <= l2.out.arready;
    axi_rvalid <= l2.out.rvalid;
    axi_rid <= l2.out.rid;
    axi_rdata <= l2.out.rdata;
    axi_rresp <= l2.out.rresp;
    axi_rlast <= l2.out.rlast;
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;

    if (!core_rst_n) begin
      reset_edges++;
      since_release = 0;
      ports_opened = 1'b0;
      port_open = '{default: 1'b0};
      if (reset_edges >= 2) begin
        reset_acted = 1'b1;
        check_closed("in reset");
      end
    end else begin
      reset_edges = 0;
      if (since_release < 1000000)
        since_release++;
    end

    if (core_rst_n && reset_acted) begin
      if (!ports_opened && since_release <= 128)
        check_closed($sformatf("%0d cycles after the reset release, before the ray table is free", since_release));
      for (int p = 0; p < PORTS; p++)
        if (req_ready[p] === 1'b1 && !port_open[p]) begin
          port_open[p] = 1'b1;
          first_ready[p] = cycle;
        end
      if (req_ready[0] === 1'b1 || req_ready[1] === 1'b1)
        ports_opened = 1'b1;
      if (closed_expected)
        check_closed("while the ports must stay closed");
      if (closed_ready)
        for (int p = 0; p < PORTS; p++)
          if (req_ready[p] !== 1'b0)
            fail($sformatf("%s_req_ready is %b while scan_mode is high", port_name(p), req_ready[p]));
      port_handshakes();
      axi_step();
      limits_check();
      quiesce_check();
      if (window_on) begin
        window_cycles++;
        for (int p = 0; p < PORTS; p++) begin
          window_activates[p] += model.activates[p].size();
          if (model.activates[p].size() > window_owed_peak[p])
            window_owed_peak[p] = model.activates[p].size();
        end
      end
    end

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_run();
    end
    if (model.oldest_age() > 3000) begin
      fail($sformatf("a request has waited %0d cycles for its response: %s", model.oldest_age(), model.oldest().describe()));
      finish_run();
    end
    if (model.outstanding() > 0 && cycle - last_progress > 4000) begin
      fail($sformatf("watchdog: %0d requests outstanding and no transfer for 4000 cycles", model.outstanding()));
      finish_run();
    end
    if (errors > error_limit) begin
      $display("BENCH ERROR: more than %0d errors, stopping", error_limit);
      finish_run();
    end

    drive_ports();
    if (core_rst_n)
      drive_axi();
    -> cycle_done;
  end

  function automatic void finish_run();
    $display("SUMMARY test=%s cycles=%0d requests=%0d/%0d responses=%0d/%0d ok=%0d retry=%0d error=%0d lost=%0d",
             test_name, cycle, model.requests[0], model.requests[1], model.responses[0], model.responses[1],
             model.status_count[0], model.status_count[1], model.status_count[2], model.status_count[3]);
    $display("SUMMARY spills=%0d spill_retries=%0d refills=%0d lost_rays=%0d refill_errors=%0d injected_b=%0d injected_r=%0d max_writes=%0d max_reads=%0d",
             model.spills, model.spill_retries, model.refills, model.lost_rays, model.refill_errors,
             l2.injected_write_errors, l2.injected_read_errors, l2.max_writes, l2.max_reads);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic bench_request send(int port, logic [2:0] op, logic [9:0] handle, logic [1:0] word, logic [127:0] data);
    bench_request q;
    q = new(port, op, handle, word, data);
    send_queue[port].push_back(q);
    return q;
  endfunction

  task automatic wait_done(bench_request q, int limit = 3000);
    int waited;
    waited = 0;
    while (!q.done && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (!q.done)
      fail($sformatf("no response within %0d cycles, %s", limit, q.describe()));
  endtask

  task automatic call(int port, logic [2:0] op, logic [9:0] handle, logic [1:0] word, logic [127:0] data, output bench_request q);
    q = send(port, op, handle, word, data);
    wait_done(q);
  endtask

  task automatic expect_status(bench_request q, logic [1:0] status, string what);
    if (!q.done)
      return;
    if (q.status !== status)
      fail($sformatf("%s: status %0d, expected %0d, %s", what, q.status, status, q.describe()));
  endtask

  // ACTIVATE until OK
  task automatic activate_ray(int port, int ray, output logic [9:0] handle, input int tries = 20);
    bench_request q;
    handle = 'x;
    for (int attempt = 0; attempt < tries; attempt++) begin
      call(port, OP_ACTIVATE, '0, '0, 128'(ray), q);
      if (!q.done)
        return;
      if (q.status == STATUS_OK) begin
        handle = q.rsp_handle;
        return;
      end
      if (q.status != STATUS_RETRY) begin
        fail($sformatf("ACTIVATE of ray %0d answered %0d", ray, q.status));
        return;
      end
      wait_cycles(20);
    end
    fail($sformatf("ACTIVATE of ray %0d still RETRY after %0d attempts", ray, tries));
  endtask

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while ((model.outstanding() > 0 || send_queue[0].size() > 0 || send_queue[1].size() > 0 ||
            presenting[0] != null || presenting[1] != null) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d requests still outstanding after %0d cycles", model.outstanding(), limit));
  endtask

  task automatic configure(config_t value, logic [7:0] mask, logic [1:0] status);
    bench_request q;
    call(1, OP_CONFIG, '0, '0, config_request(value, mask), q);
    expect_status(q, status, "CONFIG");
  endtask

  task automatic enable_spilling(logic [39:0] base, logic [7:0] low_water);
    config_t value;
    value = model.cfg;
    value.base = base;
    value.low_water = low_water;
    value.enable = 1'b1;
    configure(value, 6'b110001, STATUS_OK);
  endtask

  // the base is left alone, because it cannot change while rays are in L2
  task automatic spill_at(logic [7:0] low_water);
    config_t value;
    value = model.cfg;
    value.low_water = low_water;
    value.enable = 1'b1;
    configure(value, 6'b110000, STATUS_OK);
  endtask

  task automatic set_low_water(logic [7:0] low_water);
    config_t value;
    value = model.cfg;
    value.low_water = low_water;
    configure(value, 6'b010000, STATUS_OK);
  endtask

  // core reset pulse
  task automatic pulse_core_reset(int cycles_low, bit reset_l2);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    trace("RESET core");
    model.core_reset();
    if (traffic != null)
      traffic.clear();
    for (int p = 0; p < PORTS; p++) begin
      send_queue[p].delete();
      presenting[p] = null;
    end
    if (reset_l2) begin
      l2.reset();
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end
    repeat (cycles_low) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_open(int limit = 400);
    int waited;
    waited = 0;
    while (!(req_ready[0] === 1'b1 && req_ready[1] === 1'b1) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("the ports did not open within %0d cycles of the reset release", limit));
  endtask

  // TAP driver
  task automatic tap_clock(bit tms_value, bit tdi_value, output bit tdo_value, input bit shifting = 1'b0);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (shifting && tdo_en !== 1'b1)
      fail("tdo_en is not high while shifting");
    if (!shifting && trst_n && tdo_en !== 1'b0)
      fail($sformatf("tdo_en is %b outside Shift-IR and Shift-DR", tdo_en));
  endtask

  task automatic tap_idle(int count);
    bit unused;
    repeat (count) tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    bit unused;
    repeat (5) tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // IR or DR scan from Run-Test/Idle
  task automatic tap_scan(bit instruction, logic [63:0] bits_in, int length, output logic [63:0] bits_out);
    bit unused;
    bit out_bit;
    bits_out = '0;
    tap_clock(1'b1, 1'b0, unused);
    if (instruction)
      tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, bits_in[i], out_bit, 1'b1);
      bits_out[i] = out_bit;
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out_bits;
    tap_scan(1'b1, 64'(code), 4, out_bits);
    captured = out_bits[3:0];
    if (captured[1:0] !== 2'b01)
      fail($sformatf("instruction register captured %04b, the two low bits must be 01", captured));
  endtask

  task automatic tap_data(logic [63:0] bits_in, int length, output logic [63:0] bits_out);
    tap_scan(1'b0, bits_in, length, bits_out);
  endtask

  // shared set-ups

  logic [39:0] spill_base = 40'h12_3450_0000;

  task automatic start_random_traffic(int ray_count, int hold_limit, int ray_first = 0, int limit_percent = 0);
    random_traffic source;
    source = new(model, rng, ray_count);
    source.ray_first = ray_first;
    source.hold_limit = hold_limit;
    source.limit_percent = limit_percent;
    traffic = source;
    auto_traffic = 1'b1;
  endtask

  task automatic stop_traffic();
    auto_traffic = 1'b0;
    drain();
    if (traffic != null)
      traffic.clear();
  endtask

  task automatic l2_fast();
    l2.read_latency_min = 4;
    l2.read_latency_max = 24;
    l2.write_latency_min = 4;
    l2.write_latency_max = 24;
    l2.aw_ready_percent = 100;
    l2.write_answer_period = 0;
    l2.read_answer_period = 0;
    l2.hold_writes = 1'b0;
    l2.hold_reads = 1'b0;
    l2.w_ready_percent = 100;
    l2.ar_ready_percent = 100;
    l2.beat_gap_percent = 0;
  endtask

  task automatic l2_random();
    l2.read_latency_min = 1;
    l2.read_latency_max = 256;
    l2.write_latency_min = 1;
    l2.write_latency_max = 200;
    l2.aw_ready_percent = 70;
    l2.w_ready_percent = 70;
    l2.ar_ready_percent = 70;
    l2.beat_gap_percent = 30;
  endtask

  // read back held rays
  task automatic check_held_rays();
    bench_request q;
    int checked;
    checked = 0;
    for (int r = 0; r < RAYS; r++)
      for (int p = 0; p < PORTS; p++)
        if (model.port_pins[p][r] > 0 && !model.unchecked[r]) begin
          for (int w = 0; w < 4; w++)
            if (model.defined[r][w]) begin
              q = send(p, OP_READ, model.handle_of[r], 2'(w), '0);
              checked++;
            end
          break;
        end
    drain();
    note($sformatf("read back %0d words of held rays", checked));
  endtask

  // pinned rays that keep every bank below a low-water mark of 255
  localparam int BALLAST_FIRST = 2024;

  task automatic add_ballast();
    int banks[4];
    logic [9:0] handle;
    logic [9:0] last;
    bench_request q;
    banks = '{default: 0};
    last = 'x;
    for (int r = BALLAST_FIRST; r < RAYS; r++) begin
      activate_ray(r % 2, r, handle);
      if ($isunknown(handle))
        continue;
      banks[handle[9:8]]++;
      if (banks[0] >= 2 && banks[1] >= 2 && banks[2] >= 2 && banks[3] >= 2)
        break;

      // Allocation avoids the banks that the ports use, so both ports move to the bank just filled.
      q = send(0, OP_READ, handle, '0, '0);
      q = send(1, OP_READ, handle, '0, '0);
      drain();
    end
    if (banks[0] < 2 || banks[1] < 2 || banks[2] < 2 || banks[3] < 2)
      note($sformatf("ballast rays per bank: %0d %0d %0d %0d", banks[0], banks[1], banks[2], banks[3]));
  endtask

  // drop every pin
  task automatic release_all_pins(bit keep_ballast = 1'b1);
    bench_request q;
    for (int r = 0; r < (keep_ballast ? BALLAST_FIRST : RAYS); r++)
      for (int p = 0; p < PORTS; p++)
        for (int n = model.port_pins[p][r]; n > 0; n--)
          q = send(p, OP_DEACTIVATE, model.handle_of[r], '0, '0);
    drain();
  endtask

  // round trips
  task automatic round_trips(int first_ray, int count);
    logic [9:0] handle;
    bench_request q;
    for (int i = 0; i < count; i++) begin
      int port;
      int ray;
      port = i % 2;
      ray = first_ray + i;
      activate_ray(port, ray, handle);
      if ($isunknown(handle))
        continue;
      for (int w = 0; w < 4; w++)
        q = send(port, OP_WRITE, handle, 2'(w), rng.word());
      for (int w = 0; w < 4; w++)
        q = send(port, OP_READ, handle, 2'(w), '0);
      q = send(port, OP_DEACTIVATE, handle, '0, '0);
    end
    drain();
  endtask

  // many ACTIVATEs
  task automatic activate_batch(int rays[$], int port = -1);
    bench_request sent[$];
    int rounds;
    rounds = 0;
    while (rays.size() > 0 && rounds < 20) begin
      sent.delete();
      foreach (rays[i]) begin
        sent.push_back(send(port < 0 ? i % 2 : port, OP_ACTIVATE, '0, '0, 128'(rays[i])));
        while (model.outstanding() + send_queue[0].size() + send_queue[1].size() > 28)
          wait_cycles(1);
      end
      drain();
      rays.delete();
      foreach (sent[i])
        if (sent[i].done && sent[i].status == STATUS_RETRY)
          rays.push_back(sent[i].ray);
      rounds++;
      if (rays.size() > 0)
        wait_cycles(50);
    end
    if (rays.size() > 0)
      fail($sformatf("%0d ACTIVATEs still RETRY after %0d rounds", rays.size(), rounds));
  endtask

  // latency

  task automatic test_latency();
    int rays[$];
    logic [9:0] handles[$];
    int banks[4];
    int worst;
    int count;
    logic [9:0] handle;
    bench_request q;
    model.expect_no_retry = 1'b1;
    banks = '{default: 0};
    for (int r = 0; r < 64; r++) begin
      activate_ray(r % 2, r, handle);
      if ($isunknown(handle))
        continue;
      if (banks[handle[9:8]] < 2) begin
        rays.push_back(r);
        handles.push_back(handle);
      end
      banks[handle[9:8]]++;
      if (banks[0] >= 2 && banks[1] >= 2 && banks[2] >= 2 && banks[3] >= 2)
        break;
    end
    foreach (banks[b])
      if (banks[b] == 0)
        note($sformatf("no ray was placed in bank %0d, so its latency is not measured", b));
    foreach (handles[i])
      for (int w = 0; w < 4; w++)
        q = send(i % 2, OP_WRITE, handles[i], 2'(w), rng.word());
    drain();

    worst = 0;
    count = 0;
    for (int p = 0; p < PORTS; p++)
      foreach (handles[i])
        for (int w = 0; w < 4; w++) begin
          int latency;
          wait_cycles(3);
          call(p, OP_READ, handles[i], 2'(w), '0, q);
          if (!q.done)
            continue;
          latency = int'(rsp_rise[p] - q.accepted);
          if (q.status != STATUS_OK)
            fail($sformatf("uncontended READ answered %0d", q.status));
          if (latency > worst)
            worst = latency;
          count++;
        end
    note($sformatf("%0d uncontended READs, largest latency %0d cycles", count, worst));
    $display("FIGURE read_latency_cycles %0d", worst);
    begin
      int kept[4];
      kept = '{default: -1};
      foreach (handles[i])
        if (kept[handles[i][9:8]] < 0)
          kept[handles[i][9:8]] = rays[i];
      if (kept[0] >= 0 && kept[1] >= 0 && kept[2] >= 0 && kept[3] >= 0)
        latency_while_spilling(kept, worst);
      else
        fail("a bank holds no written ray to read while it spills");
    end
  endtask

  // A spill read takes a port's macro only after waiting 8 cycles, so 7 READs of one word and then
  // the next keep the uncontended latency while the bank spills.
  task automatic latency_while_spilling(int kept[4], int uncontended);
    int fresh[$];
    int resident;
    int slow;
    int per_bank[4];
    bench_request reads[$];
    bench_request q;
    resident = 0;
    for (int r = 0; r < RAYS; r++)
      if (model.live[r])
        resident++;
    for (int r = 0; r < RAYS && resident < HANDLES; r++)
      if (!model.live[r]) begin
        fresh.push_back(r);
        resident++;
      end
    activate_batch(fresh);
    expect_every_slot_pinned("before the spilling banks are read");
    for (int r = 0; r < RAYS; r++)
      if (model.live[r] && r != kept[0] && r != kept[1] && r != kept[2] && r != kept[3])
        for (int p = 0; p < PORTS; p++)
          for (int n = model.port_pins[p][r]; n > 0; n--)
            q = send(p, OP_DEACTIVATE, model.handle_of[r], '0, '0);
    drain();
    enable_spilling(spill_base, 8'd255);
    slow = 0;
    for (int pair = 0; pair < 2; pair++) begin
      int mark;
      mark = model.spill_order.size();
      reads.delete();
      for (int i = 0; i < 1400; i++)
        for (int p = 0; p < PORTS; p++)
          reads.push_back(send(p, OP_READ, model.handle_of[kept[2 * pair + p]], 2'(i / 7), '0));
      drain();
      foreach (reads[i])
        if (reads[i].done && reads[i].answered - reads[i].accepted > uncontended) begin
          if (slow < 5)
            fail($sformatf("READ of bank %0d word %0d took %0d cycles while its bank spilled, %0d uncontended",
                           bank_of(reads[i].handle), reads[i].word, reads[i].answered - reads[i].accepted, uncontended));
          slow++;
        end
      collect_victims(mark);
      for (int b = 2 * pair; b < 2 * pair + 2; b++) begin
        per_bank[b] = bank_victims[b].size();
        if (per_bank[b] < 30)
          fail($sformatf("bank %0d spilled only %0d rays while it was read", b, per_bank[b]));
      end
    end
    note($sformatf("%0d READs slower than uncontended while banks 0 to 3 spilled %0d, %0d, %0d and %0d rays",
                   slow, per_bank[0], per_bank[1], per_bank[2], per_bank[3]));
  endtask

  // random traffic against the model

  task automatic test_random();
    int cycles;
    config_t value;
    cycles = 12000;
    void'($value$plusargs("cycles=%d", cycles));
    cycle_limit = cycle + cycles + 8000;
    rsp_mode = '{1, 1};
    l2_random();
    value = model.cfg;
    value.base = {20'(rng.next()), 14'(rng.next()), 6'b0};
    value.cache = 4'(rng.next());
    value.prot = 3'(rng.next());
    value.qos = 4'(rng.next());
    value.low_water = 8'(rng.range(16, 160));
    value.enable = 1'b1;
    configure(value, 6'b111111, STATUS_OK);
    start_random_traffic(seed == 1 ? 1536 : 2048, seed == 1 ? 140 : 220, 0, seed == 1 ? 0 : 30);
    wait_cycles(cycles);
    stop_traffic();
    check_held_rays();
    note($sformatf("retries with no pinned ray: %0d", model.retry_unforced));
    if (model.spills == 0 || model.refills == 0)
      fail($sformatf("random traffic made %0d spills and %0d refills, both are needed", model.spills, model.refills));
    if (seed == 1)
      limits_at_one();
  endtask

  // spill and refill with L2 errors

  task automatic park_ray(int port, int ray, logic [127:0] first_word, output logic [9:0] handle);
    bench_request q;
    activate_ray(port, ray, handle);
    if ($isunknown(handle))
      return;
    q = send(port, OP_WRITE, handle, 2'd0, first_word);
    for (int w = 1; w < 4; w++)
      q = send(port, OP_WRITE, handle, 2'(w), rng.word());
    q = send(port, OP_DEACTIVATE, handle, '0, '0);
    drain();
  endtask

  task automatic wait_line(int ray, int state, int limit = 6000);
    int waited;
    waited = 0;
    while (model.line_state[ray] != state && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (model.line_state[ray] != state)
      fail($sformatf("ray %0d did not reach line state %0d within %0d cycles", ray, state, limit));
  endtask

  task automatic wait_lost(int ray, int limit = 8000);
    int waited;
    waited = 0;
    while (model.drain_status[ray] != STATUS_LOST && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("ray %0d was not lost within %0d cycles", ray, limit));
  endtask

  task automatic read_words(int port, logic [9:0] handle);
    bench_request q;
    for (int w = 0; w < 4; w++)
      q = send(port, OP_READ, handle, 2'(w), '0);
    drain();
  endtask

  // 32 rays ACTIVATEd together from both ports against a slow L2 take one merge entry each, so
  // every entry answers two waiters of a failed refill
  task automatic refill_errors_every_entry(bit second_beat);
    int rays[$];
    bench_request acts[$];
    logic [9:0] handle;
    int most_reads;
    for (int r = 110; r < 142; r++) begin
      park_ray(r % 2, r, 128'(r), handle);
      rays.push_back(r);
    end
    foreach (rays[i])
      wait_line(rays[i], LINE_SPILLED);
    most_reads = l2.max_reads;
    l2.max_reads = 0;
    l2.read_latency_min = 150;
    l2.read_latency_max = 150;
    foreach (rays[i]) begin
      l2.inject(1'b0, rays[i], 1, i % 2 ? RESP_DECERR : RESP_SLVERR, second_beat, 1'b1);
      acts.push_back(send(i % 2, OP_ACTIVATE, '0, '0, 128'(rays[i])));
      acts.push_back(send(1 - i % 2, OP_ACTIVATE, '0, '0, 128'(rays[i])));
    end
    foreach (acts[i]) begin
      wait_done(acts[i], 4000);
      expect_status(acts[i], STATUS_ERROR, second_beat ? "ACTIVATE whose refill failed on the second beat alone"
                                                       : "ACTIVATE whose refill failed on the first beat alone");
    end
    if (l2.max_reads < 32)
      fail($sformatf("only %0d refills were outstanding at once, so some merge entries went untried", l2.max_reads));
    if (most_reads > l2.max_reads)
      l2.max_reads = most_reads;
    l2_fast();
    activate_batch(rays);
    foreach (rays[i]) begin
      bench_request q;
      q = send(i % 2, OP_READ, model.handle_of[rays[i]], 2'd0, '0);
      q = send(i % 2, OP_DEACTIVATE, model.handle_of[rays[i]], '0, '0);
    end
    drain();
  endtask

  // a failing refill on every slot gives the slot back
  // With all 1,024 slots pinned, so that no sweep finds a victim, each pass releases slot i of every bank, so that
  // it is its bank's only free slot, fails the refill of a spilled ray into each bank, and claims
  // the four slots again with the released rays. A slot that the failed refill kept would leave
  // its ACTIVATE without a slot, answered RETRY.
  task automatic refill_error_every_slot();
    int spilled[$];
    int holder[HANDLES];
    int rays[$];
    logic [9:0] handle;
    stop_traffic();
    rsp_mode = '{0, 0};
    pulse_core_reset(6, 1'b1);
    cycle_limit = cycle + 60000;
    wait_open();
    l2_fast();

    // 32 parked rays, spilled down to the low-water mark of 255 free slots a bank, of which four
    // serve as the spilled rays; then every slot pinned, by the parked rays left and fresh ones
    enable_spilling(spill_base, 8'd255);
    for (int r = 2000; r < 2032; r++)
      park_ray(r % 2, r, 128'(r), handle);
    wait_cycles(2000);
    set_low_water(8'd1);
    wait_cycles(500);
    for (int r = 2000; r < 2032; r++)
      if (model.line_state[r] == LINE_SPILLED && spilled.size() < 4)
        spilled.push_back(r);
      else if (model.line_state[r] != LINE_SPILLED)
        rays.push_back(r);
    if (spilled.size() < 4)
      fail($sformatf("only %0d of 32 parked rays spilled", spilled.size()));
    for (int r = 0; rays.size() < HANDLES; r++)
      rays.push_back(r);
    activate_batch(rays);
    foreach (rays[i])
      holder[model.handle_of[rays[i]]] = rays[i];

    for (int slot = 0; slot < 256; slot++) begin
      bench_request acts[$];
      bench_request q;
      int freed[4];
      for (int b = 0; b < 4; b++) begin
        int r;
        r = holder[b * 256 + slot];
        freed[b] = r;
        q = send(model.port_pins[0][r] > 0 ? 0 : 1, OP_RELEASE, 10'(b * 256 + slot), '0, '0);
      end
      drain();
      foreach (spilled[i]) begin
        l2.inject(1'b0, spilled[i], 1, i % 2 ? RESP_DECERR : RESP_SLVERR, 1'b0, 1'b1);
        acts.push_back(send(i % 2, OP_ACTIVATE, '0, '0, 128'(spilled[i])));
      end
      drain();
      foreach (acts[i])
        expect_status(acts[i], STATUS_ERROR, $sformatf("ACTIVATE whose refill into slot %0d failed", slot));
      acts.delete();
      for (int b = 0; b < 4; b++)
        acts.push_back(send(b % 2, OP_ACTIVATE, '0, '0, 128'(freed[b])));
      drain();
      foreach (acts[i]) begin
        expect_status(acts[i], STATUS_OK, $sformatf("ACTIVATE after a failed refill into slot %0d", slot));
        if (acts[i].done && acts[i].status == STATUS_OK) begin
          if (acts[i].rsp_handle[7:0] != 8'(slot))
            fail($sformatf("ACTIVATE after failed refills into slot %0d got handle %03h", slot, acts[i].rsp_handle));
          holder[acts[i].rsp_handle] = freed[i];
        end
      end
      if (errors > 0)
        break;
    end
    note($sformatf("failed refills into every slot: %0d refill errors in all", model.refill_errors));
    drain();
    l2_fast();
  endtask

  task automatic test_spill_errors();
    logic [9:0] handle;
    bench_request q;
    bench_request waiters[$];
    int retries_before;
    l2_fast();
    add_ballast();
    enable_spilling(spill_base, 8'd255);

    // two failed writes
    l2.inject(1'b1, 100, 2, RESP_SLVERR, 1'b0);
    retries_before = model.spill_retries;
    park_ray(0, 100, 128'h100, handle);
    wait_line(100, LINE_SPILLED);
    if (model.spill_retries - retries_before != 2)
      fail($sformatf("two failed writes gave %0d retries", model.spill_retries - retries_before));
    activate_ray(1, 100, handle);
    read_words(1, handle);

    // lost with no waiter
    l2.inject(1'b1, 101, 2, RESP_SLVERR, 1'b0);
    l2.inject(1'b1, 101, 2, RESP_DECERR, 1'b0);
    park_ray(1, 101, 128'h101, handle);
    wait_lost(101);
    call(0, OP_ACTIVATE, '0, '0, 128'd101, q);
    expect_status(q, STATUS_LOST, "ACTIVATE of a ray whose spill failed four times");
    if (q.done && q.rsp_handle !== '0)
      fail("LOST answer carries a handle");
    activate_ray(0, 101, handle);
    q = send(0, OP_WRITE, handle, 2'd2, 128'h1012);
    q = send(0, OP_READ, handle, 2'd2, '0);
    q = send(0, OP_DEACTIVATE, handle, '0, '0);
    drain();

    // lost with waiters
    l2.write_latency_min = 150;
    l2.write_latency_max = 150;
    l2.inject(1'b1, 102, 4, RESP_DECERR, 1'b0);
    park_ray(0, 102, 128'h102, handle);
    wait_line(102, LINE_SPILLING);
    waiters.delete();
    waiters.push_back(send(0, OP_ACTIVATE, '0, '0, 128'd102));
    waiters.push_back(send(1, OP_ACTIVATE, '0, '0, 128'd102));
    waiters.push_back(send(1, OP_ACTIVATE, '0, '0, 128'd102));
    foreach (waiters[i]) begin
      wait_done(waiters[i], 8000);
      expect_status(waiters[i], STATUS_LOST, "ACTIVATE waiting on a spill that failed four times");
    end
    l2_fast();

    // read error, first beat
    park_ray(1, 103, 128'h103, handle);
    wait_line(103, LINE_SPILLED);
    l2.read_latency_min = 120;
    l2.read_latency_max = 120;
    l2.inject(1'b0, 103, 1, RESP_SLVERR, 1'b0);
    waiters.delete();
    waiters.push_back(send(0, OP_ACTIVATE, '0, '0, 128'd103));
    waiters.push_back(send(1, OP_ACTIVATE, '0, '0, 128'd103));
    foreach (waiters[i]) begin
      wait_done(waiters[i], 4000);
      expect_status(waiters[i], STATUS_ERROR, "ACTIVATE whose refill read failed");
    end
    activate_ray(0, 103, handle);
    read_words(0, handle);

    // read error, second beat
    q = send(0, OP_DEACTIVATE, handle, '0, '0);
    drain();
    wait_line(103, LINE_SPILLED);
    l2.inject(1'b0, 103, 1, RESP_DECERR, 1'b1);
    call(1, OP_ACTIVATE, '0, '0, 128'd103, q);
    expect_status(q, STATUS_ERROR, "ACTIVATE whose refill failed on the second beat");
    activate_ray(1, 103, handle);
    read_words(1, handle);
    l2_fast();

    // one beat failed, in every merge entry
    refill_errors_every_entry(1'b0);
    refill_errors_every_entry(1'b1);

    // random errors
    rsp_mode = '{1, 1};
    l2_random();
    l2.write_error_percent = 40;
    l2.read_error_percent = 10;
    start_random_traffic(1600, 120);
    wait_cycles(9000);
    stop_traffic();
    l2.write_error_percent = 0;
    l2.read_error_percent = 0;
    check_held_rays();
    if (model.lost_rays < 2 || model.refill_errors < 2 || model.spill_retries < 4)
      fail($sformatf("too few error cases: %0d lost rays, %0d refill errors, %0d spill retries",
                     model.lost_rays, model.refill_errors, model.spill_retries));

    refill_error_every_slot();
  endtask

  // configuration

  task automatic test_config();
    config_t value;
    config_t reset_value;
    bench_request q;
    bench_request reads[$];
    logic [9:0] handle;
    logic [9:0] handles[$];
    int spilled;
    int writes_before;
    int mark;
    reset_value = config_reset();

    // reset values
    configure(reset_value, 6'b000000, STATUS_OK);
    call(0, OP_CONFIG, '0, '0, config_request(reset_value, 6'b111111), q);
    expect_status(q, STATUS_ERROR, "CONFIG on the traversal port");

    // each field alone
    value = model.cfg;
    value.cache = 4'b1011;
    configure(value, 6'b000010, STATUS_OK);
    value.prot = 3'b101;
    configure(value, 6'b000100, STATUS_OK);
    value.qos = 4'b1001;
    configure(value, 6'b001000, STATUS_OK);
    value.low_water = 8'd40;
    configure(value, 6'b010000, STATUS_OK);
    value.base = 40'h00_89ab_cdc0 | 40'h3f;
    configure(value, 6'b000001, STATUS_OK);
    value.enable = 1'b1;
    configure(value, 6'b100000, STATUS_OK);
    value.low_water = 8'd0;
    configure(value, 6'b010000, STATUS_ERROR);
    value = model.cfg;
    value.low_water = 8'd0;
    value.qos = 4'd3;
    configure(value, 6'b011000, STATUS_ERROR);
    config_limits();

    // order among READs
    activate_ray(1, 10, handle);
    q = send(1, OP_WRITE, handle, 2'd1, 128'hc0ffee);
    reads.push_back(send(1, OP_READ, handle, 2'd1, '0));
    reads.push_back(send(1, OP_CONFIG, '0, '0, config_request(model.cfg, 6'b000000)));
    reads.push_back(send(1, OP_READ, handle, 2'd1, '0));
    reads.push_back(send(1, OP_CONFIG, '0, '0, config_request(model.cfg, 6'b000000)));
    drain();
    q = send(1, OP_DEACTIVATE, handle, '0, '0);
    drain();

    // mid-traffic with rays spilled
    l2_fast();
    add_ballast();
    value = model.cfg;
    value.low_water = 8'd255;
    configure(value, 6'b010000, STATUS_OK);
    for (int r = 200; r < 240; r++) begin
      park_ray(r % 2, r, 128'(r), handle);
    end
    wait_line(239, LINE_SPILLED);
    rsp_mode = '{1, 1};
    start_random_traffic(600, 80, 600);
    wait_cycles(800);
    value = model.cfg;
    value.base = 40'h00_4000_0000;
    configure(value, 6'b000001, STATUS_ERROR);
    value = model.cfg;
    value.enable = 1'b0;
    configure(value, 6'b100000, STATUS_ERROR);
    value = model.cfg;
    value.enable = 1'b1;
    configure(value, 6'b100000, STATUS_OK);
    for (int i = 0; i < 6; i++) begin
      value = model.cfg;
      value.cache = 4'(rng.next());
      value.prot = 3'(rng.next());
      value.qos = 4'(rng.next());
      value.low_water = 8'(rng.range(1, 255));
      value.max_writes = 6'(rng.range(4, MAX_WRITES));
      value.max_reads = 6'(rng.range(4, MAX_READS));
      configure(value, 8'b11011110, STATUS_OK);
      wait_cycles(300);
    end
    set_limits(MAX_WRITES, MAX_READS);
    stop_traffic();

    // nothing in L2
    value = model.cfg;
    value.low_water = 8'd1;
    configure(value, 6'b010000, STATUS_OK);
    release_all_pins();
    begin
      int parked[$];
      for (int r = 0; r < RAYS; r++)
        if (model.live[r] && model.pins[r] == 0)
          parked.push_back(r);
      activate_batch(parked);
    end
    spilled = 0;
    for (int r = 0; r < RAYS; r++)
      if (model.line_state[r] != LINE_NONE)
        spilled++;
    if (spilled > 0)
      fail($sformatf("%0d rays still in L2 after every parked ray was activated", spilled));
    value = model.cfg;
    value.base = 40'h00_7770_0000;
    configure(value, 6'b000001, STATUS_OK);
    value = model.cfg;
    value.enable = 1'b0;
    configure(value, 6'b100000, STATUS_OK);

    // spilling disabled, every slot parked
    release_all_pins();
    writes_before = l2.write_count;
    begin
      int fresh[$];
      int resident;
      resident = 0;
      for (int r = 0; r < RAYS; r++)
        if (model.live[r])
          resident++;
      for (int r = 0; r < RAYS && resident < HANDLES; r++)
        if (!model.live[r]) begin
          fresh.push_back(r);
          resident++;
        end
      activate_batch(fresh);
      release_all_pins();
      for (int r = RAYS - 1; r >= 0; r--)
        if (!model.live[r]) begin
          call(1, OP_ACTIVATE, '0, '0, 128'(r), q);
          expect_status(q, STATUS_RETRY, "ACTIVATE needing a slot with every slot parked and spilling disabled");
          break;
        end
    end
    wait_cycles(500);
    if (l2.write_count != writes_before)
      fail("a spill started while spilling was disabled");

    // One or two spills a bank at a mark of 1, because the comparison lags the free count.
    mark = model.spill_order.size();
    value = model.cfg;
    value.enable = 1'b1;
    value.low_water = 8'd1;
    configure(value, 6'b110000, STATUS_OK);
    wait_cycles(1500);
    note($sformatf("%0d spills at a low-water mark of 1 with every slot parked", l2.write_count - writes_before));
    if (l2.write_count - writes_before < 4 || l2.write_count - writes_before > 8)
      fail($sformatf("a low-water mark of 1 with no free slot gave %0d spills, expected one or two a bank", l2.write_count - writes_before));
    collect_victims(mark);
    for (int b = 0; b < 4; b++)
      if (bank_victims[b].size() < 1 || bank_victims[b].size() > 2)
        fail($sformatf("bank %0d spilled %0d parked rays at a low-water mark of 1 with no free slot, expected one or two",
                       b, bank_victims[b].size()));
    writes_before = l2.write_count;
    wait_cycles(500);
    if (l2.write_count != writes_before)
      fail("spills went on after every bank had a free slot at a low-water mark of 1");
    value = model.cfg;
    value.low_water = 8'd255;
    configure(value, 6'b010000, STATUS_OK);
    wait_cycles(2500);
    if (l2.write_count - writes_before < 100)
      fail($sformatf("a low-water mark of 255 spilled only %0d parked rays in 2500 cycles", l2.write_count - writes_before));
    value = model.cfg;
    value.low_water = 8'd4;
    configure(value, 6'b010000, STATUS_OK);
    round_trips(0, 16);
  endtask

  task automatic set_limits(int writes, int reads, logic [1:0] status = STATUS_OK);
    config_t value;
    value = model.cfg;
    value.max_writes = 6'(writes);
    value.max_reads = 6'(reads);
    configure(value, 8'b11000000, status);
  endtask

  // Each limit alone and together, refusals beside other fields, values ignored under a clear mask
  // bit, and a CONFIG on the traversal port. Every answer is compared over all 128 bits.
  task automatic config_limits();
    config_t value;
    config_t kept;
    bench_request q;
    int bad_writes[3];
    int bad_reads[3];
    bad_writes = '{0, MAX_WRITES + 1, 63};
    bad_reads = '{0, MAX_READS + 1, 63};
    configure(model.cfg, 8'b0, STATUS_OK);
    if (model.cfg.max_writes != 6'(MAX_WRITES) || model.cfg.max_reads != 6'(MAX_READS))
      fail("the limits do not read back as their reset values");

    // alone and together
    value = model.cfg;
    value.max_writes = 6'd1;
    configure(value, 8'b01000000, STATUS_OK);
    value.max_reads = 6'd1;
    configure(value, 8'b10000000, STATUS_OK);
    value.max_writes = 6'(MAX_WRITES);
    value.max_reads = 6'(MAX_READS);
    configure(value, 8'b11000000, STATUS_OK);
    value.max_writes = 6'd17;
    value.max_reads = 6'd9;
    configure(value, 8'b11000000, STATUS_OK);

    // refused, with another field in the same CONFIG
    foreach (bad_writes[i]) begin
      kept = model.cfg;
      value = model.cfg;
      value.max_writes = 6'(bad_writes[i]);
      value.low_water = 8'd99;
      value.qos = 4'd6;
      configure(value, 8'b01011000, STATUS_ERROR);
      if (model.cfg != kept)
        fail($sformatf("a refused max_writes of %0d changed the configuration", bad_writes[i]));
    end
    foreach (bad_reads[i]) begin
      kept = model.cfg;
      value = model.cfg;
      value.max_reads = 6'(bad_reads[i]);
      value.cache = 4'b0111;
      value.max_writes = 6'd3;
      configure(value, 8'b11000010, STATUS_ERROR);
      if (model.cfg != kept)
        fail($sformatf("a refused max_reads of %0d changed the configuration", bad_reads[i]));
    end

    // out-of-range values with their mask bits clear are not fields written
    value = model.cfg;
    value.max_writes = 6'd0;
    value.max_reads = 6'd63;
    value.low_water = 8'd40;
    configure(value, 8'b00010000, STATUS_OK);
    value = model.cfg;
    value.max_writes = 6'd63;
    value.max_reads = 6'd0;
    configure(value, 8'b00000000, STATUS_OK);
    call(0, OP_CONFIG, '0, '0, config_request(config_reset(), 8'b11111111), q);
    expect_status(q, STATUS_ERROR, "CONFIG with both limits on the traversal port");
    configure(model.cfg, 8'b0, STATUS_OK);
    if (model.cfg.max_writes != 6'd17 || model.cfg.max_reads != 6'd9)
      fail($sformatf("limits read back as %0d and %0d, expected 17 and 9", model.cfg.max_writes, model.cfg.max_reads));
    set_limits(MAX_WRITES, MAX_READS);
  endtask

  // review cases, through the ports only

  task automatic signature_words(int ray, output logic [127:0] words[4]);
    for (int w = 0; w < 4; w++)
      words[w] = {32'h5167_0000 | 32'(ray), 32'(w), 64'(rng.next())};
  endtask

  task automatic write_signature(int port, int ray, logic [9:0] handle);
    logic [127:0] words[4];
    bench_request q;
    signature_words(ray, words);
    for (int w = 0; w < 4; w++)
      q = send(port, OP_WRITE, handle, 2'(w), words[w]);
  endtask

  // R2 sweep against ACTIVATE
  task automatic review_sweep_race();
    logic [9:0] handle;
    bench_request q;
    int rays[$];
    for (int r = 300; r < 364; r++) begin
      activate_ray(r % 2, r, handle);
      write_signature(r % 2, r, handle);
      q = send(r % 2, OP_DEACTIVATE, handle, '0, '0);
      rays.push_back(r);
    end
    drain();
    for (int round = 0; round < 24; round++) begin
      bench_request acts[$];
      for (int i = 0; i < 6; i++) begin
        int r;
        int port;
        r = rays[rng.below(rays.size())];
        if (model.pins[r] > 0 || model.act_inflight[r] > 0)
          continue;
        port = rng.below(2);
        acts.push_back(send(port, OP_ACTIVATE, '0, '0, 128'(r)));
        wait_cycles(rng.range(0, 3));
      end
      drain();
      foreach (acts[i])
        if (acts[i].status == STATUS_OK) begin
          int port;
          port = acts[i].port;
          for (int w = 0; w < 4; w++)
            q = send(port, OP_READ, acts[i].rsp_handle, 2'(w), '0);
          q = send(port, OP_DEACTIVATE, acts[i].rsp_handle, '0, '0);
          if (rng.chance(50)) begin
            wait_cycles(rng.range(0, 12));
            q = send(1 - port, OP_ACTIVATE, '0, '0, 128'(acts[i].ray));
          end
        end
      drain();
      for (int r = 300; r < 364; r++)
        for (int p = 0; p < PORTS; p++)
          while (model.port_pins[p][r] > 0) begin
            for (int w = 0; w < 4; w++)
              q = send(p, OP_READ, model.handle_of[r], 2'(w), '0);
            call(p, OP_DEACTIVATE, model.handle_of[r], '0, '0, q);
          end
    end
  endtask

  // R3 WRITE before DEACTIVATE
  task automatic review_write_then_deactivate();
    logic [9:0] handle;
    bench_request q;
    for (int r = 400; r < 416; r++) begin
      int port;
      port = r % 2;
      activate_ray(port, r, handle);
      for (int w = 0; w < 3; w++)
        q = send(port, OP_WRITE, handle, 2'(w), rng.word());
      q = send(port, OP_WRITE, handle, 2'd3, {32'(r), 96'(rng.word())});
      q = send(port, OP_DEACTIVATE, handle, '0, '0);
    end
    drain();
    for (int r = 400; r < 416; r++)
      wait_line(r, LINE_SPILLED);
    for (int r = 400; r < 416; r++) begin
      activate_ray(1 - r % 2, r, handle);
      q = send(1 - r % 2, OP_READ, handle, 2'd3, '0);
      q = send(1 - r % 2, OP_DEACTIVATE, handle, '0, '0);
    end
    drain();
  endtask

  // R5 and S1 two holders
  task automatic review_two_holders(bit spilled_first);
    logic [9:0] handle;
    bench_request q;
    bench_request acts[$];
    int r;
    r = spilled_first ? 430 : 420;
    activate_ray(0, r, handle);
    write_signature(0, r, handle);
    if (spilled_first) begin
      q = send(0, OP_DEACTIVATE, handle, '0, '0);
      drain();
      wait_line(r, LINE_SPILLED);
      l2.read_latency_min = 80;
      l2.read_latency_max = 80;
      acts.push_back(send(0, OP_ACTIVATE, '0, '0, 128'(r)));
      acts.push_back(send(1, OP_ACTIVATE, '0, '0, 128'(r)));
      acts.push_back(send(1, OP_ACTIVATE, '0, '0, 128'(r)));
      drain();
      l2_fast();
      foreach (acts[i])
        expect_status(acts[i], STATUS_OK, "merged ACTIVATE of a spilled ray");
    end else begin
      acts.push_back(send(1, OP_ACTIVATE, '0, '0, 128'(r)));
      drain();
    end
    handle = model.handle_of[r];
    call(0, OP_DEACTIVATE, handle, '0, '0, q);
    expect_status(q, STATUS_OK, "DEACTIVATE of one holder");
    wait_cycles(1500);
    for (int w = 0; w < 4; w++)
      q = send(1, OP_READ, handle, 2'(w), '0);
    q = send(1, OP_WRITE, handle, 2'd2, rng.word());
    q = send(1, OP_READ, handle, 2'd2, '0);
    drain();
    while (model.port_pins[1][r] > 0)
      call(1, OP_DEACTIVATE, handle, '0, '0, q);
    while (model.port_pins[0][r] > 0)
      call(0, OP_DEACTIVATE, handle, '0, '0, q);
  endtask

  // S2 responses told apart
  task automatic review_response_ops();
    logic [9:0] handle;
    bench_request act;
    bench_request read;
    bench_request q;
    activate_ray(0, 440, handle);
    q = send(0, OP_WRITE, handle, 2'd0, 128'h440);
    act = send(0, OP_ACTIVATE, '0, '0, 128'd440);
    read = send(0, OP_READ, handle, 2'd0, '0);
    drain();
    if (act.rsp_op !== OP_ACTIVATE || read.rsp_op !== OP_READ)
      fail("ACTIVATE and READ of one handle not told apart by rsp_op");
    if (act.rsp_handle !== read.rsp_handle)
      fail("ACTIVATE of a pinned ray and READ of its handle answered different handles");
    q = send(0, OP_DEACTIVATE, handle, '0, '0);
    q = send(0, OP_DEACTIVATE, handle, '0, '0);
    drain();

    // slow refill
    activate_ray(1, 441, handle);
    q = send(1, OP_WRITE, handle, 2'd1, 128'h441);
    q = send(1, OP_DEACTIVATE, handle, '0, '0);
    drain();
    wait_line(441, LINE_SPILLED);
    activate_ray(1, 442, handle);
    q = send(1, OP_WRITE, handle, 2'd1, 128'h442);
    l2.read_latency_min = 60;
    l2.read_latency_max = 60;
    act = send(1, OP_ACTIVATE, '0, '0, 128'd441);
    for (int i = 0; i < 6; i++)
      read = send(1, OP_READ, handle, 2'd1, '0);
    drain();
    l2_fast();
    if (act.answered <= read.answered)
      note("the refilled ACTIVATE was answered before the later READs");
    q = send(1, OP_DEACTIVATE, handle, '0, '0);
    q = send(1, OP_DEACTIVATE, model.handle_of[441], '0, '0);
    drain();
  endtask

  // S3 RELEASE meets ACTIVATE
  task automatic review_release_meets_activate();
    logic [9:0] handle;
    bench_request release_q;
    bench_request act;
    bench_request q;
    for (int offset = -10; offset <= 3; offset++) begin
      int r;
      r = 450 + offset + 10;
      activate_ray(0, r, handle);
      q = send(0, OP_WRITE, handle, 2'd0, 128'(r));
      drain();
      model.unchecked[r] = 1'b1;
      if (offset < 0) begin
        act = send(1, OP_ACTIVATE, '0, '0, 128'(r));
        wait_cycles(-offset);
        release_q = send(0, OP_RELEASE, handle, '0, '0);
      end else begin
        release_q = send(0, OP_RELEASE, handle, '0, '0);
        wait_cycles(offset);
        act = send(1, OP_ACTIVATE, '0, '0, 128'(r));
      end
      drain();
      if (act.status != STATUS_OK) begin
        fail($sformatf("ACTIVATE meeting a RELEASE at offset %0d answered %0d", offset, act.status));
        model.adopt(r, 0, 0, '0);
        continue;
      end
      if (release_q.status == STATUS_OK) begin
        model.adopt(r, 1, 1, act.rsp_handle);
      end else if (release_q.status == STATUS_ERROR) begin
        if (act.rsp_handle !== handle)
          fail($sformatf("RELEASE refused for a second holder, but the ACTIVATE moved the ray to %03h from %03h", act.rsp_handle, handle));
        model.adopt(r, 1, 2, handle);
      end else begin
        fail($sformatf("RELEASE meeting an ACTIVATE answered %0d", release_q.status));
        model.adopt(r, 1, 1, act.rsp_handle);
      end
      note($sformatf("offset %0d: RELEASE %0d, ACTIVATE handle %03h (was %03h)", offset, release_q.status, act.rsp_handle, handle));
      q = send(1, OP_WRITE, act.rsp_handle, 2'd1, rng.word());
      q = send(1, OP_READ, act.rsp_handle, 2'd1, '0);
      drain();
      while (model.port_pins[1][r] > 1)
        call(1, OP_DEACTIVATE, act.rsp_handle, '0, '0, q);
      call(1, OP_RELEASE, act.rsp_handle, '0, '0, q);
      expect_status(q, STATUS_OK, "RELEASE by the last holder");
    end
  endtask

  // S6 pin limits
  task automatic review_pin_limits();
    logic [9:0] handle;
    bench_request acts[$];
    bench_request q;
    int ok;
    int retry;
    for (int i = 0; i < 8; i++) begin
      call(i % 2, OP_ACTIVATE, '0, '0, 128'd460, q);
      if (i < 7)
        expect_status(q, STATUS_OK, "ACTIVATE of a resident ray up to the seventh holder");
      else
        expect_status(q, STATUS_RETRY, "ACTIVATE as the eighth holder");
    end
    handle = model.handle_of[460];
    for (int p = 0; p < PORTS; p++)
      while (model.port_pins[p][460] > 0)
        call(p, OP_DEACTIVATE, handle, '0, '0, q);

    activate_ray(0, 461, handle);
    write_signature(0, 461, handle);
    q = send(0, OP_DEACTIVATE, handle, '0, '0);
    drain();
    wait_line(461, LINE_SPILLED);
    l2.read_latency_min = 150;
    l2.read_latency_max = 150;
    for (int i = 0; i < 7; i++)
      acts.push_back(send(i % 2, OP_ACTIVATE, '0, '0, 128'd461));
    drain();
    l2_fast();
    ok = 0;
    retry = 0;
    foreach (acts[i]) begin
      if (acts[i].status == STATUS_OK)
        ok++;
      if (acts[i].status == STATUS_RETRY)
        retry++;
    end
    if (ok != 6 || retry != 1)
      fail($sformatf("seven ACTIVATEs of one spilled ray gave %0d OK and %0d RETRY, expected 6 and 1", ok, retry));
    call(1, OP_ACTIVATE, '0, '0, 128'd461, q);
    expect_status(q, STATUS_OK, "seventh holder of a refilled ray");
    call(0, OP_ACTIVATE, '0, '0, 128'd461, q);
    expect_status(q, STATUS_RETRY, "eighth holder of a refilled ray");
    handle = model.handle_of[461];
    read_words(1, handle);
    for (int p = 0; p < PORTS; p++)
      while (model.port_pins[p][461] > 0)
        call(p, OP_DEACTIVATE, handle, '0, '0, q);
  endtask

  // S4 every slot pinned
  task automatic review_full_cache();
    int fresh[$];
    bench_request acts[$];
    bench_request q;
    int next_ray;
    logic [9:0] freed;
    pulse_core_reset(4, 1'b1);
    wait_open();
    l2_fast();
    enable_spilling(spill_base, 8'd4);
    for (int r = 0; r < HANDLES; r++)
      fresh.push_back(r);
    activate_batch(fresh);
    next_ray = HANDLES;
    for (int i = 0; i < 20; i++)
      acts.push_back(send(1, OP_ACTIVATE, '0, '0, 128'(next_ray + i)));
    wait_cycles(200);
    freed = model.handle_of[5];
    q = send(1, OP_DEACTIVATE, freed, '0, '0);
    wait_done(q, 6000);
    expect_status(q, STATUS_OK, "DEACTIVATE behind ACTIVATEs that wait for a slot");
    drain();
    foreach (acts[i])
      if (acts[i].status != STATUS_RETRY && acts[i].status != STATUS_OK)
        fail($sformatf("ACTIVATE with every slot pinned answered %0d", acts[i].status));

    // the same under quiesce
    begin
      int more[$];
      int resident;
      resident = 0;
      for (int r = 0; r < RAYS; r++)
        if (model.pins[r] > 0)
          resident++;
      for (int r = HANDLES + 40; r < RAYS && resident < HANDLES; r++) begin
        more.push_back(r);
        resident++;
      end
      activate_batch(more);
    end
    acts.delete();
    for (int i = 0; i < 24; i++)
      acts.push_back(send(i % 2, OP_ACTIVATE, '0, '0, 128'(HANDLES + 20 + i)));
    wait_cycles(100);
    @(negedge core_clk);
    quiesce_req = 1'b1;
    wait_quiesce_ack(8000);
    foreach (acts[i])
      if (acts[i].done && acts[i].status != STATUS_RETRY && acts[i].status != STATUS_OK)
        fail($sformatf("ACTIVATE waiting under quiesce answered %0d", acts[i].status));
    @(negedge core_clk);
    quiesce_req = 1'b0;
    drain();
  endtask

  task automatic wait_quiesce_ack(int limit);
    int waited;
    waited = 0;
    while (quiesce_ack !== 1'b1 && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (quiesce_ack !== 1'b1)
      fail($sformatf("quiesce_ack did not rise within %0d cycles (%0d requests open)", limit, model.outstanding()));
  endtask

  // S4 full merge table and quiesce
  task automatic review_merge_table_quiesce();
    bench_request acts[$];
    logic [9:0] handle;
    bench_request q;
    int rays[$];
    l2_fast();
    for (int r = 500; r < 534; r++)
      rays.push_back(r);
    activate_batch(rays);
    for (int r = 500; r < 534; r++)
      q = send(r % 2, OP_DEACTIVATE, model.handle_of[r], '0, '0);
    drain();
    for (int r = 500; r < 534; r++)
      wait_line(r, LINE_SPILLED);
    l2.read_latency_min = 250;
    l2.read_latency_max = 250;
    for (int r = 500; r < 534; r++)
      acts.push_back(send(r % 2, OP_ACTIVATE, '0, '0, 128'(r)));
    wait_cycles(60);
    @(negedge core_clk);
    quiesce_req = 1'b1;
    wait_quiesce_ack(8000);
    @(negedge core_clk);
    quiesce_req = 1'b0;
    drain();
    l2_fast();
    foreach (acts[i])
      if (acts[i].status != STATUS_OK && acts[i].status != STATUS_RETRY)
        fail($sformatf("ACTIVATE of a spilled ray under quiesce answered %0d", acts[i].status));
    release_all_pins();

    // a refill whose waiters were all answered RETRY leaves its ray with no pin
    foreach (acts[i])
      if (acts[i].status == STATUS_RETRY) begin
        activate_ray(acts[i].port, acts[i].ray, handle);
        if ($isunknown(handle))
          continue;
        call(acts[i].port, OP_RELEASE, handle, '0, '0, q);
        expect_status(q, STATUS_OK, "RELEASE of a ray refilled under quiesce with no waiter left");
      end
  endtask

  // S5 quiesce against a busy sweep
  task automatic review_quiesce_sweep();
    int rays[$];
    bench_request q;
    int writes_before;
    pulse_core_reset(4, 1'b1);
    wait_open();
    l2_fast();
    enable_spilling(spill_base, 8'd4);
    for (int r = 0; r < 600; r++)
      rays.push_back(r);
    activate_batch(rays);
    release_all_pins();
    set_low_water(8'd255);
    writes_before = l2.write_count;
    while (l2.write_count - writes_before < 20)
      wait_cycles(1);

    // repeated quiesce
    for (int round = 0; round < 24; round++) begin
      @(negedge core_clk);
      quiesce_req = 1'b1;
      wait_quiesce_ack(6000);
      wait_cycles(rng.range(20, 60));
      if (!l2.idle())
        fail("L2 transactions remain after quiesce_ack");
      @(negedge core_clk);
      quiesce_req = 1'b0;
      while (quiesce_ack !== 1'b0)
        @(cycle_done);
      wait_cycles(rng.range(2, 40));
    end
    @(negedge core_clk);
    quiesce_req = 1'b1;
    wait_quiesce_ack(6000);
    wait_cycles(300);
    pulse_core_reset(6, 1'b0);
    quiesce_req = 1'b0;
    wait_open();
    add_ballast();
    enable_spilling(spill_base + 40'h10_0000, 8'd255);
    round_trips(700, 40);
    for (int r = 700; r < 740; r++)
      if (model.line_state[r] == LINE_NONE && model.live[r])
        wait_line(r, LINE_SPILLED);
    rays.delete();
    for (int r = 700; r < 740; r++)
      rays.push_back(r);
    activate_batch(rays);
    for (int r = 700; r < 740; r++)
      read_words(r % 2, model.handle_of[r]);
    release_all_pins();
  endtask

  task automatic test_review();
    l2_fast();
    add_ballast();
    enable_spilling(spill_base, 8'd255);
    review_sweep_race();
    review_write_then_deactivate();
    review_two_holders(1'b0);
    review_two_holders(1'b1);
    review_response_ops();
    review_release_meets_activate();
    review_pin_limits();
    review_merge_table_quiesce();
    review_full_cache();
    review_quiesce_sweep();
    held_victims();
    limits_lowered();
    limits_lowered_before_ready();
  endtask

  // ACTIVATE of every victim held behind a full line buffer
  // L2 gives one write response in 8 cycles, so once the 64 buffer lines are taken each bank
  // holds its victim for about 32 cycles until a line frees. After a core reset the hands take
  // the parked slots in order from slot 0 in their second turn, so the write address of one
  // victim names the slot that its bank holds next. Its ACTIVATE must wait for the spill and a
  // refill, or be answered RETRY.
  task automatic held_victims();
    int slot_rays[HANDLES];
    int rays[$];
    int seen;
    int quiet;
    bench_request q;
    stop_traffic();
    rsp_mode = '{0, 0};
    pulse_core_reset(6, 1'b1);
    cycle_limit = cycle + 24000;
    wait_open();
    l2_fast();

    for (int r = 0; r < HANDLES; r++)
      rays.push_back(r);
    activate_batch(rays);
    foreach (rays[i]) begin
      slot_rays[model.handle_of[rays[i]]] = rays[i];
      q = send(model.port_pins[0][rays[i]] > 0 ? 0 : 1, OP_DEACTIVATE, model.handle_of[rays[i]], '0, '0);
    end
    drain();

    l2.write_answer_period = 8;
    seen = model.spill_order.size();
    enable_spilling(spill_base, 8'd255);
    quiet = 0;
    while (quiet < 600) begin
      wait_cycles(1);
      quiet++;
      while (seen < model.spill_order.size()) begin
        logic [9:0] handle;
        handle = model.handle_of[model.spill_order[seen]];
        if (handle[7:0] != 8'hff)
          q = send(seen % 2, OP_ACTIVATE, '0, '0, 128'(slot_rays[handle + 1]));
        seen++;
        quiet = 0;
      end
    end
    drain();
    l2_fast();
  endtask

  // resets

  task automatic first_access_after_reset();
    bench_request act;
    bench_request read_config;
    bench_request q;
    act = send(0, OP_ACTIVATE, '0, '0, 128'd77);
    read_config = send(1, OP_CONFIG, '0, '0, config_request(config_reset(), 6'b0));
    wait_open();
    drain();
    for (int p = 0; p < PORTS; p++) begin
      bench_request first;
      first = p == 0 ? act : read_config;
      if (first.accepted != first_ready[p])
        fail($sformatf("the first %s request after reset was taken at cycle %0d, its ready rose at %0d", port_name(p), first.accepted, first_ready[p]));
    end
    expect_status(act, STATUS_OK, "first ACTIVATE after reset");
    expect_status(read_config, STATUS_OK, "first CONFIG after reset");
    if (act.status == STATUS_OK) begin
      q = send(0, OP_WRITE, act.rsp_handle, 2'd3, 128'h77);
      q = send(0, OP_READ, act.rsp_handle, 2'd3, '0);
      q = send(0, OP_DEACTIVATE, act.rsp_handle, '0, '0);
      drain();
    end
  endtask

  task automatic wait_mid_burst(int limit);
    int waited;
    waited = 0;
    while (!(l2.write_address.size() > 0 && l2.write_address[0].beats == 1) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (waited >= limit)
      fail("no write burst was caught between its beats");
  endtask

  task automatic test_core_reset();
    rsp_mode = '{1, 1};
    l2_random();
    l2.w_ready_percent = 40;
    enable_spilling(spill_base, 8'd200);
    start_random_traffic(1500, 150);
    wait_cycles(2500);

    // reset mid-burst, L2 port reset too
    wait_mid_burst(6000);
    auto_traffic = 1'b0;
    pulse_core_reset(5, 1'b1);
    first_access_after_reset();
    enable_spilling(spill_base + 40'h20_0000, 8'd200);
    start_random_traffic(1500, 150);
    wait_cycles(3000);

    // reset after quiesce
    @(negedge core_clk);
    quiesce_req = 1'b1;
    wait_quiesce_ack(6000);
    if (!l2.idle())
      fail("L2 transactions remain after quiesce_ack");
    auto_traffic = 1'b0;
    pulse_core_reset(5, 1'b0);
    quiesce_req = 1'b0;
    first_access_after_reset();
    enable_spilling(spill_base + 40'h40_0000, 8'd200);
    start_random_traffic(1500, 150);
    wait_cycles(3000);
    stop_traffic();
    check_held_rays();
    if (model.refills == 0)
      fail("no refill after the resets");
    limits_reset();
  endtask

  // quiesce

  task automatic test_quiesce();
    int writes_seen;
    rsp_mode = '{1, 1};
    l2_random();
    enable_spilling(spill_base, 8'd180);
    start_random_traffic(1500, 150);
    wait_cycles(1500);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(rng.range(200, 900));
      @(negedge core_clk);
      quiesce_req = 1'b1;
      if (round == 1) begin
        rsp_mode = '{2, 2};
        wait_cycles(300);
        if (quiesce_ack === 1'b1 && model.outstanding() > 0)
          fail("quiesce_ack high while responses wait to be taken");
        rsp_mode = '{1, 1};
      end
      wait_quiesce_ack(8000);
      writes_seen = l2.write_count + l2.read_count;
      wait_cycles(rng.range(50, 400));
      if (l2.write_count + l2.read_count != writes_seen)
        fail("an AXI transaction started after quiesce_ack");
      @(negedge core_clk);
      quiesce_req = 1'b0;
    end
    wait_cycles(1500);
    stop_traffic();
    check_held_rays();
    limits_quiesce();
  endtask

  // R19 write failed as quiesce_req rises
  task automatic test_quiesce_retry();
    int forced;
    int retries_before;
    int waited;
    rsp_mode = '{1, 1};
    l2_random();
    l2.write_latency_min = 60;
    l2.write_latency_max = 242;
    enable_spilling(spill_base, 8'd180);
    start_random_traffic(1500, 150);
    wait_cycles(1500);
    forced = 0;
    retries_before = model.spill_retries;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(rng.range(100, 400));
      waited = 0;
      while (l2.writes_outstanding < 2 && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      @(negedge core_clk);
      quiesce_req = 1'b1;
      if (l2.fail_last_write())
        forced++;
      wait_quiesce_ack(8000);
      wait_cycles(rng.range(50, 300));
      @(negedge core_clk);
      quiesce_req = 1'b0;
    end
    wait_cycles(1000);
    stop_traffic();
    check_held_rays();
    if (forced < 6 || model.spill_retries - retries_before < forced)
      fail($sformatf("%0d writes failed as quiesce_req rose and %0d were retried, 6 of each are needed",
                     forced, model.spill_retries - retries_before));
  endtask

  // A merge entry with a waiter on each port, behind as many single-waiter entries as the owed
  // answers allow, so that the shared entry stands at a chosen place in the table.
  task automatic shared_entry(int rays[$], int place);
    bench_request singles[$];
    bench_request pair[2];
    bench_request q;
    for (int i = 0; i < place; i++)
      singles.push_back(send(i % 2, OP_ACTIVATE, '0, '0, 128'(rays[i])));
    foreach (singles[i])
      while (singles[i].accepted == 0)
        wait_cycles(1);
    wait_cycles(4);
    pair[0] = send(0, OP_ACTIVATE, '0, '0, 128'(rays[place]));
    pair[1] = send(1, OP_ACTIVATE, '0, '0, 128'(rays[place]));
    drain();
    foreach (singles[i])
      expect_status(singles[i], STATUS_OK, "ACTIVATE alone in its merge entry");
    foreach (pair[i])
      expect_status(pair[i], STATUS_OK, $sformatf("ACTIVATE sharing merge entry %0d with the other port", place));
    if (pair[0].rsp_handle !== pair[1].rsp_handle)
      fail($sformatf("ACTIVATEs sharing a merge entry answered handles %03h and %03h", pair[0].rsp_handle, pair[1].rsp_handle));
    for (int i = 0; i <= place; i++)
      for (int p = 0; p < PORTS; p++)
        for (int n = model.port_pins[p][rays[i]]; n > 0; n--)
          q = send(p, OP_DEACTIVATE, model.handle_of[rays[i]], '0, '0);
    drain();
    for (int i = 0; i <= place; i++)
      wait_line(rays[i], LINE_SPILLED);
  endtask

  task automatic test_merge_entries();
    int rays[$];
    logic [9:0] handle;
    int places[$] = '{0, 7, 15, 23, 29, 30};
    l2_fast();
    add_ballast();
    enable_spilling(spill_base, 8'd255);
    for (int r = 300; r < 331; r++) begin
      park_ray(r % 2, r, 128'(r), handle);
      rays.push_back(r);
    end
    foreach (rays[i])
      wait_line(rays[i], LINE_SPILLED);
    l2.read_latency_min = 150;
    l2.read_latency_max = 150;
    foreach (places[i])
      shared_entry(rays, places[i]);
    l2_fast();
  endtask

  // allocation away from the banks in use

  // rays in every bank, each pinned by both ports and with its four words written
  task automatic pin_rays_per_bank(allocation_traffic load, int per_bank);
    logic [9:0] handle;
    logic [9:0] second;
    bench_request q;
    int ray;
    ray = 0;
    for (int attempt = 0; attempt < 256; attempt++) begin
      int port;
      int b;
      int missing;
      missing = 0;
      for (int k = 0; k < 4; k++)
        if (load.bank_rays[k].size() < per_bank)
          missing++;
      if (missing == 0)
        break;
      port = attempt % 2;

      activate_ray(port, ray, handle);
      ray++;
      if ($isunknown(handle))
        continue;
      b = int'(handle[9:8]);
      if (load.bank_rays[b].size() < per_bank) begin
        activate_ray(1 - port, ray - 1, second);
        if (second !== handle)
          fail($sformatf("second ACTIVATE of resident ray %0d answered handle %03h, expected %03h", ray - 1, second, handle));
        load.bank_rays[b].push_back(ray - 1);
        for (int w = 0; w < 4; w++)
          q = send(port, OP_WRITE, handle, 2'(w), rng.word());
      end else begin
        q = send(port, OP_RELEASE, handle, '0, '0);
      end

      // Both ports end on the bank just used, so that the next ray can land in any other bank.
      for (int p = 0; p < PORTS; p++)
        q = send(p, OP_READ, model.handle_of[load.bank_rays[b][0]], 2'(p), '0);
      drain();
    end
    for (int k = 0; k < 4; k++)
      if (load.bank_rays[k].size() < per_bank)
        fail($sformatf("%0d pinned rays in bank %0d after %0d ACTIVATEs, expected %0d",
                       load.bank_rays[k].size(), k, ray, per_bank));
  endtask

  // Every bank offers a slot throughout, so each fresh ray must land in a bank that neither
  // port is reading.
  task automatic allocation_pass(int trv_bank, int shd_bank);
    allocation_traffic load;
    int placed[4];
    int misplaced;
    int waited;
    stop_traffic();
    rsp_mode = '{0, 0};
    pulse_core_reset(6, 1'b1);
    wait_open();
    l2_fast();
    enable_spilling(spill_base, 8'd4);

    load = new(model, rng);
    pin_rays_per_bank(load, 2);
    load.read_bank = '{trv_bank, shd_bank};
    load.fresh_next = 1000;
    load.fresh_end = 1100;
    load.requests = 4200;
    load.running = 1'b1;
    traffic = load;
    auto_traffic = 1'b1;
    waited = 0;
    while (load.running && waited < 6000) begin
      wait_cycles(1);
      waited++;
    end
    if (load.running)
      fail($sformatf("the traversal port sent %0d of its %0d requests in %0d cycles", load.sent, load.requests, waited));
    stop_traffic();

    placed = '{default: 0};
    misplaced = 0;
    foreach (load.activations[i]) begin
      bench_request q;
      int b;
      q = load.activations[i];
      if (!q.done)
        continue;
      if (q.status != STATUS_OK) begin
        fail($sformatf("ACTIVATE of fresh ray %0d answered %0d with every bank offering a slot", q.ray, q.status));
        continue;
      end
      b = int'(q.rsp_handle[9:8]);
      placed[b]++;
      if (b == trv_bank || b == shd_bank)
        misplaced++;
    end
    note($sformatf("ports reading banks %0d and %0d over %0d cycles: fresh rays placed in banks 0 to 3 %0d %0d %0d %0d",
                   trv_bank, shd_bank, waited, placed[0], placed[1], placed[2], placed[3]));
    if (load.activations.size() != 100)
      fail($sformatf("%0d fresh ACTIVATEs sent, expected 100", load.activations.size()));
    if (misplaced > 0)
      fail($sformatf("%0d of %0d fresh rays placed in bank %0d or %0d, which the ports were reading",
                     misplaced, load.activations.size(), trv_bank, shd_bank));
  endtask

  task automatic test_allocation();
    allocation_pass(0, 1);
    allocation_pass(2, 3);
    allocation_pass(3, 0);
  endtask

  // R16 DECERR on every write
  localparam int DECERR_RAYS = 1000;

  task automatic test_spill_decerr();
    int cycles;
    int rays[$];
    int spills_before;
    bench_request q;
    cycles = 20000;
    void'($value$plusargs("cycles=%d", cycles));
    cycle_limit = cycle + cycles + 20000;
    rsp_mode = '{1, 1};
    l2_random();
    enable_spilling(spill_base, 8'd128);
    l2.inject(1'b1, -1, 1 << 30, RESP_DECERR, 1'b0);
    start_random_traffic(DECERR_RAYS, 150);
    wait_cycles(cycles);
    stop_traffic();
    if (model.lost_rays == 0 || model.status_count[STATUS_LOST] == 0)
      fail($sformatf("the DECERR phase lost %0d rays and answered %0d ACTIVATEs LOST",
                     model.lost_rays, model.status_count[STATUS_LOST]));
    note($sformatf("DECERR phase: %0d rays lost, %0d write responses, %0d ACTIVATEs answered LOST",
                   model.lost_rays, l2.injected_write_errors, model.status_count[STATUS_LOST]));
    l2.faults.delete();
    l2_fast();
    release_all_pins(1'b0);

    // every slot comes back
    for (int r = DECERR_RAYS; r < DECERR_RAYS + HANDLES; r++)
      rays.push_back(r);
    activate_batch(rays);
    expect_every_slot_pinned("after every write failed");

    // every line comes back
    spills_before = model.spills;
    set_low_water(8'd64);
    for (int r = DECERR_RAYS; r < DECERR_RAYS + HANDLES; r++)
      for (int p = 0; p < PORTS; p++)
        for (int n = model.port_pins[p][r]; n > 0; n--)
          q = send(p, OP_DEACTIVATE, model.handle_of[r], '0, '0);
    drain();
    wait_cycles(2000);
    if (model.spills - spills_before < 4 * 64)
      fail($sformatf("%0d spills after the DECERR phase, %0d expected", model.spills - spills_before, 4 * 64));
    @(negedge core_clk);
    quiesce_req = 1'b1;
    wait_quiesce_ack(4000);
    @(negedge core_clk);
    quiesce_req = 1'b0;
  endtask

  // workload

  task automatic measure(int cycles);
    window_cycles = 0;
    window_accesses = '{0, 0};
    window_read_write = '{0, 0};
    window_spills = 0;
    window_refills = 0;
    window_activates = '{0, 0};
    window_answers = 0;
    window_answer_cycles = 0;
    window_owed_peak = '{0, 0};
    window_holds = 0;
    window_hold_cycles = 0;
    window_hold_to_address = 0;
    window_hold_in_l2 = 0;
    window_on = 1'b1;
    wait_cycles(cycles);
    window_on = 1'b0;
  endtask

  task automatic report_window(string what, output real trv_rate, output real shd_rate, output real line_rate);
    trv_rate = real'(window_accesses[0]) / real'(window_cycles);
    shd_rate = real'(window_accesses[1]) / real'(window_cycles);
    line_rate = real'(window_spills + window_refills) / real'(window_cycles);
    note($sformatf("%s, %0d cycles: requests %0d and %0d (READ and WRITE %0d and %0d), spill lines %0d, refill lines %0d",
                   what, window_cycles, window_accesses[0], window_accesses[1], window_read_write[0], window_read_write[1],
                   window_spills, window_refills));
    note($sformatf("%s: %0.4f and %0.4f requests per cycle, %0.4f spill and %0.4f refill lines per cycle",
                   what, trv_rate, shd_rate, real'(window_spills) / real'(window_cycles), real'(window_refills) / real'(window_cycles)));
    note($sformatf("%s: %0.2f and %0.2f ACTIVATEs outstanding on average, %0d answered after %0.1f cycles on average",
                   what, real'(window_activates[0]) / real'(window_cycles), real'(window_activates[1]) / real'(window_cycles),
                   window_answers, real'(window_answer_cycles) / real'(window_answers > 0 ? window_answers : 1)));
  endtask

  task automatic test_workload(int activate_port = -1);
    workload_traffic load;
    int spills_before;
    int refills_before;
    int allocations_before;
    int releases_before;
    int spills;
    int allocations;
    int releases;
    int free_pool;
    int owed_peak;
    bit stated_latency;
    int fresh;
    int window;
    real trv_rate;
    real shd_rate;
    real line_rate;
    int r4_cycles;
    realtime window_start;
    int fresh_share;
    int read_bound;
    int write_bound;
    window = 4000;
    r4_cycles = 2000;
    fresh_share = 10;

    // L2 latency bound of the specification
    read_bound = 256 - 53;
    write_bound = 256 - 14;
    void'($value$plusargs("read_latency=%d", read_bound));
    void'($value$plusargs("write_latency=%d", write_bound));
    stated_latency = read_bound == 256 - 53 && write_bound == 256 - 14;
    void'($value$plusargs("window=%d", window));
    cycle_limit += window - 4000;
    load = new(model, rng);
    void'($value$plusargs("act_limit=%d", load.activate_limit));
    void'($value$plusargs("fresh=%d", fresh_share));
    l2_fast();
    enable_spilling(spill_base, 8'd16);
    free_pool = 4 * 16;

    // banks 1 to 3 pinned full, so every allocation lands in bank 0
    fresh = 0;
    while ((load.other_rays.size() < 3 * 256 || load.churn.size() < 700) && fresh < RAYS - 400) begin
      bench_request acts[$];
      bench_request q;
      for (int i = 0; i < 24 && fresh < RAYS - 400; i++) begin
        acts.push_back(send(i % 2, OP_ACTIVATE, '0, '0, 128'(fresh)));
        fresh++;
      end
      drain();
      foreach (acts[i]) begin
        int r;
        r = acts[i].ray;
        if (acts[i].status != STATUS_OK)
          continue;
        if (acts[i].rsp_handle[9:8] != 2'd0) begin
          load.other_rays.push_back(r);
        end else if (load.read_rays.size() < 16) begin
          load.read_rays.push_back(r);
          q = send(acts[i].port, OP_WRITE, acts[i].rsp_handle, 2'd0, rng.word());
        end else begin
          load.add_churn(r);
          q = send(acts[i].port, OP_WRITE, acts[i].rsp_handle, 2'd0, rng.word());
          q = send(acts[i].port, OP_DEACTIVATE, acts[i].rsp_handle, '0, '0);
        end
      end
      drain();
    end
    note($sformatf("set-up: %0d rays in banks 1 to 3, %0d read in bank 0, %0d cycling through bank 0, %0d used",
                   load.other_rays.size(), load.read_rays.size(), load.churn.size(), fresh));
    if (load.other_rays.size() < 3 * 256 || load.read_rays.size() < 16)
      fail("the set-up did not fill banks 1 to 3 with pinned rays");

    l2.read_latency_min = read_bound;
    l2.read_latency_max = read_bound;
    l2.write_latency_min = write_bound;
    l2.write_latency_max = write_bound;
    load.fresh_next = fresh;
    load.fresh_end = RAYS;
    load.fresh_percent = fresh_share;
    load.running = 1'b1;
    traffic = load;
    auto_traffic = 1'b1;

    // R4 word 0 of the refill bank
    wait_cycles(600);
    measure(r4_cycles);
    report_window("word 0 of the refill bank", trv_rate, shd_rate, line_rate);

    // 8 pinned rays a port in every bank, the rest parked
    load.running = 1'b0;
    auto_traffic = 1'b0;
    drain();
    begin
      int candidates[$];
      bench_request q;
      candidates = load.read_rays;
      foreach (load.other_rays[i])
        candidates.push_back(load.other_rays[i]);
      foreach (candidates[i]) begin
        int r;
        int b;
        r = candidates[i];
        b = int'(model.handle_of[r][9:8]);
        if (load.bank_rays[i % 2][b].size() < 8) begin
          load.bank_rays[i % 2][b].push_back(r);
        end else if (load.bank_rays[1 - i % 2][b].size() < 8) begin
          load.bank_rays[1 - i % 2][b].push_back(r);
        end else begin
          q = send(i % 2, OP_DEACTIVATE, model.handle_of[r], '0, '0);
          load.add_churn(r);
        end
      end
      drain();
      for (int p = 0; p < PORTS; p++)
        for (int b = 0; b < 4; b++)
          if (load.bank_rays[p][b].size() < 8)
            fail($sformatf("%s port has %0d rays in bank %0d for the steady window, expected 8",
                           port_name(p), load.bank_rays[p][b].size(), b));
    end

    // the ports that issue ACTIVATEs share the merge table between them
    // a requester that keeps more outstanding than the table holds only meets RETRY answers
    load.activate_limit = activate_port < 0 ? rpc_pkg::MERGE_ENTRIES / PORTS : rpc_pkg::MERGE_ENTRIES;
    void'($value$plusargs("act_limit=%d", load.activate_limit));
    void'($value$plusargs("window_act_limit=%d", load.activate_limit));
    load.spread_banks = 1'b1;
    load.choose_banks();
    void'($value$plusargs("activate_order=%d", load.activate_order));
    void'($value$plusargs("order_period=%d", load.order_period));
    load.activate_port = activate_port;
    load.running = 1'b1;
    auto_traffic = 1'b1;
    wait_cycles(1500);
    window_start = $realtime;
    fresh = load.fresh_next;
    load.placed = 0;
    load.placed_in_port_banks = 0;
    spills_before = model.spills;
    refills_before = model.refills;
    allocations_before = model.allocations;
    releases_before = model.releases;
    measure(window);
    spills = model.spills - spills_before;
    allocations = model.allocations - allocations_before;
    releases = model.releases - releases_before;
    $display("FIGURE workload_window_start_ns %0.1f", window_start);
    $display("FIGURE workload_window_end_ns %0.1f", $realtime);
    report_window("steady window", trv_rate, shd_rate, line_rate);
    note($sformatf("steady window: the traversal port in bank %0d and the shader port in bank %0d, ACTIVATE order %0d, %0d fresh rays",
                   load.port_bank[0], load.port_bank[1], load.activate_order, load.fresh_next - fresh));
    note($sformatf("steady window: %0d rays placed, %0d of them in the ports' banks", load.placed, load.placed_in_port_banks));
    owed_peak = window_owed_peak[0] > window_owed_peak[1] ? window_owed_peak[0] : window_owed_peak[1];
    note($sformatf("steady window: spills %0d, refills %0d, slots taken %0d (%0d by fresh rays), releases %0d",
                   spills, model.refills - refills_before, allocations, allocations - (model.refills - refills_before), releases));
    note($sformatf("steady window: %0d refills held %0.1f cycles on average, %0.1f to the read address and %0.1f in L2",
                   window_holds, real'(window_hold_cycles) / real'(window_holds > 0 ? window_holds : 1),
                   real'(window_hold_to_address) / real'(window_holds > 0 ? window_holds : 1),
                   real'(window_hold_in_l2) / real'(window_holds > 0 ? window_holds : 1)));
    note($sformatf("steady window: at most %0d and %0d ACTIVATE answers owed", window_owed_peak[0], window_owed_peak[1]));
    $display("FIGURE trv_accesses_per_cycle %0.4f", trv_rate);
    $display("FIGURE shd_accesses_per_cycle %0.4f", shd_rate);
    $display("FIGURE lines_per_cycle %0.4f", line_rate);
    $display("FIGURE spill_lines_per_cycle %0.4f", real'(window_spills) / real'(window_cycles));
    $display("FIGURE refill_lines_per_cycle %0.4f", real'(window_refills) / real'(window_cycles));
    $display("FIGURE refill_hold_cycles %0.1f", real'(window_hold_cycles) / real'(window_holds > 0 ? window_holds : 1));
    $display("FIGURE owed_answers_peak %0d", owed_peak);

    // R15 spills against slots taken and released
    if (spills > allocations + releases + free_pool)
      fail($sformatf("%0d spills against %0d slots taken and %0d released, more than the free pool of %0d over",
                     spills, allocations, releases, free_pool));
    if (stated_latency && line_rate < 0.25)
      fail($sformatf("%0.4f lines per cycle at read %0d and write %0d cycles, below 0.25", line_rate, read_bound, write_bound));
    // Specification, Allocation: a claim waits for a bank that no port uses while one can free a slot
    if (load.placed == 0)
      fail("no ray was placed in the steady window");
    if (load.placed_in_port_banks > 0)
      fail($sformatf("%0d of %0d rays placed in the steady window went to a bank that a port uses",
                     load.placed_in_port_banks, load.placed));
    if (activate_port >= 0 && (trv_rate < 1.0 || shd_rate < 1.0))
      fail($sformatf("%0.4f and %0.4f requests per cycle on the traversal and shader ports, below 1.0", trv_rate, shd_rate));
    if (activate_port >= 0 && model.activates[1 - activate_port].size() + window_owed_peak[1 - activate_port] > 0)
      fail($sformatf("the %s port issued ACTIVATEs in the one-port window", port_name(1 - activate_port)));
    if (activate_port < 0)
      rate_at_limits(load);

    load.running = 1'b0;
    auto_traffic = 1'b0;
    drain();
    l2_fast();
    check_held_rays();
  endtask

  // Little's law gives min(max_reads / 205, max_writes / 245) lines a cycle in each direction, since
  // every refill needs a slot that a spill freed. L2 holds a write 242 cycles and a read 203, so a
  // window can count at most the limit times (cycles / latency + 1) lines while the limit holds.
  // The free slots left from the full rate let refill run ahead of spill for about 2,000 cycles at
  // a write limit of 4, so that setting comes last and settles longest.
  task automatic rate_at_limits(workload_traffic load);
    int settings[3][3];
    settings = '{'{56, 4, 1000}, '{16, 8, 1000}, '{4, 32, 3000}};

    // ACTIVATE answers wait on the slow direction, so fewer are kept open to stay within the request watchdog
    load.activate_limit = 6;
    foreach (settings[i]) begin
      int writes;
      int reads;
      real spill_rate;
      real refill_rate;
      real formula;
      writes = settings[i][0];
      reads = settings[i][1];
      set_limits(writes, reads);
      wait_cycles(settings[i][2]);
      measure(2500);
      spill_rate = real'(window_spills) / real'(window_cycles);
      refill_rate = real'(window_refills) / real'(window_cycles);
      formula = real'(reads) / 205.0 < real'(writes) / 245.0 ? real'(reads) / 205.0 : real'(writes) / 245.0;
      note($sformatf("limits %0d and %0d: %0.4f spill and %0.4f refill lines per cycle, %0.4f by the formula, %0.4f and %0.4f requests per cycle",
                     writes, reads, spill_rate, refill_rate, formula,
                     real'(window_accesses[0]) / real'(window_cycles), real'(window_accesses[1]) / real'(window_cycles)));
      $display("RATE max_writes=%0d max_reads=%0d spill=%0.4f refill=%0.4f formula=%0.4f", writes, reads, spill_rate, refill_rate, formula);
      if (window_spills > longint'(writes) * (window_cycles / 242 + 1))
        fail($sformatf("%0d write responses in %0d cycles, more than %0d writes outstanding allow", window_spills, window_cycles, writes));
      if (window_refills > longint'(reads) * (window_cycles / 203 + 1))
        fail($sformatf("%0d refills in %0d cycles, more than %0d reads outstanding allow", window_refills, window_cycles, reads));
      if (window_spills == 0 || window_refills == 0)
        fail($sformatf("no spill or no refill at limits %0d and %0d", writes, reads));
    end
    set_limits(MAX_WRITES, MAX_READS);
  endtask

  // TAP

  // TAP controller walk

  typedef enum int {
    TAP_TEST_LOGIC_RESET, TAP_RUN_TEST_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR,
    TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_TEST_LOGIC_RESET;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms_value);
    case (state)
      TAP_TEST_LOGIC_RESET: return tms_value ? TAP_TEST_LOGIC_RESET : TAP_RUN_TEST_IDLE;
      TAP_RUN_TEST_IDLE: return tms_value ? TAP_SELECT_DR : TAP_RUN_TEST_IDLE;
      TAP_SELECT_DR: return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms_value ? TAP_SELECT_DR : TAP_RUN_TEST_IDLE;
      TAP_SELECT_IR: return tms_value ? TAP_TEST_LOGIC_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms_value ? TAP_SELECT_DR : TAP_RUN_TEST_IDLE;
    endcase
  endfunction

  // one tck cycle, tracking the controller's state
  task automatic tap_go(bit tms_value, bit tdi_value, output bit tdo_value);
    tap_clock(tms_value, tdi_value, tdo_value, tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR);
    tap_state = tap_next(tap_state, tms_value);
  endtask

  task automatic tap_path(string moves);
    bit unused;
    foreach (moves[i])
      tap_go(moves[i] == "1", 1'b0, unused);
  endtask

  // shift from a Shift state, the last bit leaving it for Exit1
  task automatic tap_shift(logic [63:0] bits_in, int length, output logic [63:0] bits_out);
    bit out_bit;
    bits_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_go(i == length - 1, bits_in[i], out_bit);
      bits_out[i] = out_bit;
    end
  endtask

  task automatic expect_tap_state(tap_state_t state, string where);
    if (tap_state != state)
      fail($sformatf("TAP walk out of step at %s", where));
  endtask

  // every state and transition of the controller
  task automatic test_tap_walk();
    logic [63:0] low;
    logic [63:0] high;
    logic [63:0] bits_out;
    tap_logic_reset();
    tap_state = TAP_RUN_TEST_IDLE;

    // idle, both select states and the reset loop
    tap_path("00111100");
    expect_tap_state(TAP_RUN_TEST_IDLE, "the reset loop");

    // BYPASS in two halves across Pause-IR, then straight on to Select-DR
    tap_path("1100");
    tap_shift(64'b11, 2, low);
    tap_path("0010");
    tap_shift(64'b11, 2, high);
    if ({high[1:0], low[1:0]} !== 4'b0001)
      fail($sformatf("instruction register shifted out %04b across Pause-IR, expected 0001", {high[1:0], low[1:0]}));
    tap_path("1100");
    expect_tap_state(TAP_SHIFT_DR, "Update-IR to Select-DR");
    tap_shift(64'h1a5, 9, bits_out);
    if (bits_out[8:0] !== 9'h14a)
      fail($sformatf("BYPASS entered from Update-IR shifted out %03h, expected 14a", bits_out[8:0]));

    // the remaining transitions, and an IR update of the captured 0001 (IDCODE)
    tap_path("001111010110");
    expect_tap_state(TAP_RUN_TEST_IDLE, "the captured instruction");

    // IDCODE in two halves across Pause-DR, then again from Update-DR
    tap_path("100");
    tap_shift('0, 16, low);
    tap_path("010");
    tap_shift('0, 16, high);
    check_idcode({high[15:0], low[15:0]}, "IDCODE shifted across Pause-DR");
    tap_path("1100");
    tap_shift('0, 32, bits_out);
    check_idcode(bits_out[31:0], "IDCODE from Update-DR to Select-DR");

    // Capture-DR to Exit1-DR, and back to idle
    tap_path("1101100");
    expect_tap_state(TAP_RUN_TEST_IDLE, "the end of the walk");
    tap_data('0, 32, bits_out);
    check_idcode(bits_out[31:0], "IDCODE after the walk");
  endtask

  task automatic test_tap_basics();
    logic [3:0] captured;
    logic [63:0] bits_out;
    tap_logic_reset();
    tap_data('0, 32, bits_out);
    check_idcode(bits_out[31:0], "IDCODE selected by the TAP reset");
    tap_instruction(TAP_BYPASS, captured);
    tap_data(64'h0000_0000_0000_b5a3, 17, bits_out);
    if (bits_out[0] !== 1'b0 || bits_out[16:1] !== 16'hb5a3)
      fail($sformatf("BYPASS shifted out %05h, expected a 0 then the input", bits_out[16:0]));
    tap_instruction(TAP_IDCODE, captured);
    tap_data('0, 32, bits_out);
    check_idcode(bits_out[31:0], "IDCODE instruction");
  endtask

  task automatic test_tap_reset();
    logic [63:0] bits_out;
    logic [3:0] captured;
    bit unused;
    int answered_before;
    rsp_mode = '{1, 1};
    l2_random();
    enable_spilling(spill_base, 8'd180);
    start_random_traffic(1500, 150);
    wait_cycles(1000);

    // reset mid-scan
    tap_logic_reset();
    tap_instruction(TAP_BYPASS, captured);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 5; i++)
      tap_clock(1'b0, 1'(i), unused, 1'b1);
    #7ns;
    trst_n = 1'b0;
    trace("RESET tap");
    answered_before = model.responses[0] + model.responses[1];
    repeat (4) @(posedge tck);
    #3ns;
    trst_n = 1'b1;
    if (model.responses[0] + model.responses[1] == answered_before)
      fail("the ports stopped answering while trst_n was low");

    // first access after it
    tap_clock(1'b0, 1'b0, unused);
    tap_data('0, 32, bits_out);
    check_idcode(bits_out[31:0], "IDCODE after a TAP reset in mid-scan");
    wait_cycles(1500);
    stop_traffic();
    check_held_rays();

    // reset during MBIST
    begin
      logic [23:0] status;
      longint started;
      longint used;
      @(negedge core_clk);
      quiesce_req = 1'b1;
      wait_quiesce_ack(4000);
      started = cycle;
      mbist_start();
      wait_mbist_busy();
      closed_expected = 1'b1;
      #5ns;
      trst_n = 1'b0;
      trace("RESET tap");
      repeat (3) @(posedge tck);
      #9ns;
      trst_n = 1'b1;
      tap_clock(1'b0, 1'b0, unused);
      tap_data('0, 32, bits_out);
      check_idcode(bits_out[31:0], "IDCODE after a TAP reset during MBIST");
      tap_instruction(TAP_MBIST_STATUS, captured);
      mbist_finish(started, used, status);
      check_mbist_pass(status, used, "MBIST run across a TAP reset");
      closed_expected = 1'b0;
      @(negedge core_clk);
      quiesce_req = 1'b0;
      pulse_core_reset(6, 1'b0);
      first_access_after_reset();

      // reset alone starts nothing
      @(negedge tck);
      trst_n = 1'b0;
      trace("RESET tap");
      repeat (2) @(posedge tck);
      @(negedge tck);
      trst_n = 1'b1;
      tap_clock(1'b0, 1'b0, unused);
      tap_instruction(TAP_MBIST_STATUS, captured);
      mbist_status(status);
      if (status !== '0)
        fail($sformatf("MBIST status %06h after a TAP reset alone, expected 0", status));
      round_trips(300, 8);
    end
  endtask

  // MBIST
  task automatic mbist_status(output logic [23:0] status);
    logic [63:0] bits_out;
    tap_data('0, 24, bits_out);
    status = bits_out[23:0];
  endtask

  task automatic mbist_start();
    logic [3:0] captured;
    logic [63:0] bits_out;
    tap_instruction(TAP_MBIST_START, captured);
    tap_data(64'd1, 1, bits_out);
    tap_instruction(TAP_MBIST_STATUS, captured);
  endtask

  // poll until done
  task automatic mbist_finish(longint started, output longint used, output logic [23:0] status);
    int reads;
    tap_idle(119);
    reads = 0;
    mbist_status(status);
    while (status[0] !== 1'b1 && reads < 200) begin
      tap_idle(20);
      mbist_status(status);
      reads++;
    end
    used = cycle - started;
    if (status[0] !== 1'b1)
      fail($sformatf("MBIST did not finish, status %06h after %0d core cycles", status, used));
  endtask

  task automatic wait_mbist_busy();
    logic [23:0] status;
    int reads;
    reads = 0;
    mbist_status(status);
    while (status[1] !== 1'b1 && status[0] !== 1'b1 && reads < 20) begin
      mbist_status(status);
      reads++;
    end
    if (status[1] !== 1'b1)
      fail($sformatf("MBIST busy never read 1 (status %06h)", status));
  endtask

  task automatic check_mbist_pass(logic [23:0] status, longint used, string what);
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[23:2] !== '0)
      fail($sformatf("%s: status %06h, expected done with every fail flag clear", what, status));
    if (used > 50000)
      fail($sformatf("%s took %0d core cycles, over 50,000", what, used));
    note($sformatf("%s: status %06h after %0d core cycles", what, status, used));
  endtask

  task automatic test_mbist();
    logic [23:0] status;
    longint started;
    longint used;
    bench_request blocked [PORTS];
    logic [3:0] captured;
    logic [63:0] bits_out;
    test_tap_basics();
    test_tap_walk();
    tap_instruction(4'b0110, captured);
    tap_data(64'h5, 3, bits_out);
    if (bits_out[2:0] !== 3'b010)
      fail($sformatf("an unused instruction does not select BYPASS (shifted %03b)", bits_out[2:0]));

    // scan mode
    begin
      bench_request held [PORTS];
      @(negedge core_clk);
      scan_mode = 1'b1;
      wait_cycles(2);
      closed_ready = 1'b1;
      held[0] = send(0, OP_ACTIVATE, '0, '0, 128'd30);
      held[1] = send(1, OP_ACTIVATE, '0, '0, 128'd31);
      wait_cycles(60);
      closed_ready = 1'b0;
      @(negedge core_clk);
      scan_mode = 1'b0;
      pulse_core_reset(6, 1'b0);
      first_access_after_reset();
    end

    // nothing has run since the core reset
    tap_instruction(TAP_MBIST_STATUS, captured);
    mbist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST status %06h before any run, expected 0", status));
    round_trips(0, 8);

    // full run, requests waiting
    started = cycle;
    mbist_start();
    wait_mbist_busy();
    closed_expected = 1'b1;
    blocked[0] = send(0, OP_ACTIVATE, '0, '0, 128'd20);
    blocked[1] = send(1, OP_CONFIG, '0, '0, config_request(model.cfg, 6'b0));
    mbist_finish(started, used, status);
    check_mbist_pass(status, used, "MBIST run");
    wait_cycles(200);

    // core reset after the run
    closed_expected = 1'b0;
    pulse_core_reset(6, 1'b0);
    first_access_after_reset();
    mbist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST status %06h after a core reset, expected 0", status));

    // core reset cuts a run
    started = cycle;
    mbist_start();
    wait_mbist_busy();
    tap_idle(20);
    pulse_core_reset(6, 1'b0);
    wait_open();
    mbist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST status %06h after a core reset cut a run, expected 0", status));
    round_trips(100, 8);

    // a second full run still passes
    started = cycle;
    mbist_start();
    wait_mbist_busy();
    closed_expected = 1'b1;
    mbist_finish(started, used, status);
    check_mbist_pass(status, used, "MBIST run after a cut run");
    closed_expected = 1'b0;
    pulse_core_reset(6, 1'b0);
    first_access_after_reset();
  endtask

  // every slot of every bank

  function automatic int bank_of(logic [9:0] handle);
    return int'(handle[9:8]);
  endfunction

  // victims of each bank in spill order, from an index of the spill log on
  function automatic void collect_victims(int from);
    for (int b = 0; b < 4; b++) begin
      bank_victims[b].delete();
      bank_victim_rays[b].delete();
      bank_victim_cycles[b].delete();
    end
    for (int i = from; i < model.spill_order.size(); i++) begin
      logic [9:0] h;
      h = model.handle_of[model.spill_order[i]];
      bank_victims[bank_of(h)].push_back(int'(h[7:0]));
      bank_victim_rays[bank_of(h)].push_back(model.spill_order[i]);
      bank_victim_cycles[bank_of(h)].push_back(model.spill_cycles[i]);
    end
  endfunction

  task automatic expect_every_slot_pinned(string what);
    int empty;
    empty = 0;
    for (int h = 0; h < HANDLES; h++)
      if (model.slot_ray[h] < 0)
        empty++;
    if (empty > 0)
      fail($sformatf("%s: %0d slots hold no pinned ray", what, empty));
  endtask

  task automatic read_every_handle();
    bench_request q;
    for (int h = 0; h < HANDLES; h++)
      q = send(h % 2, OP_READ, 10'(h), 2'(h / 2), '0);
    drain();
  endtask

  // second holder, words across ports, DEACTIVATE and RELEASE for every slot
  task automatic walk_slots(bit variant, int words);
    bench_request q;
    for (int first = 0; first < HANDLES; first += 64) begin
      int rays[64];
      int holder[64];
      for (int i = 0; i < 64; i++) begin
        rays[i] = model.slot_ray[first + i];
        holder[i] = ((first + i) % 2) ^ variant;
        if (rays[i] < 0)
          fail($sformatf("slot %03h holds no pinned ray before the walk", first + i));
      end

      for (int i = 0; i < 64; i++)
        if (rays[i] >= 0)
          q = send(1 - holder[i], OP_ACTIVATE, '0, '0, 128'(rays[i]));
      drain();
      for (int i = 0; i < 64; i++)
        if (rays[i] >= 0)
          for (int w = 0; w < words; w++)
            q = send(holder[i], OP_WRITE, 10'(first + i), 2'(w), {32'h5107_0000 | 32'(first + i), 32'(w), 64'(rng.next())});
      drain();
      // Counts are lowered in ascending order in one walk and descending in the other, so every
      // slot loses a pin beside neighbours on both sides that hold one pin less.
      for (int n = 0; n < 64; n++) begin
        int i;
        i = variant ? 63 - n : n;
        if (rays[i] >= 0) begin
          for (int w = 0; w < words; w++)
            q = send(1 - holder[i], OP_READ, 10'(first + i), 2'(w), '0);
          q = send(holder[i], OP_DEACTIVATE, 10'(first + i), '0, '0);
        end
      end
      drain();
      for (int i = 0; i < 64; i++)
        if (rays[i] >= 0)
          q = send(1 - holder[i], OP_RELEASE, 10'(first + i), '0, '0);

      // released slots
      for (int i = 0; i < 64; i++)
        for (int p = 0; p < PORTS; p++)
          q = send(p, OP_READ, 10'(first + i), 2'(i), '0);
      drain();
    end
  endtask

  // fill every slot with a new ray and write its words
  task automatic fill_slots(int first_ray, int words);
    int rays[$];
    bench_request q;
    for (int r = first_ray; r < first_ray + HANDLES; r++)
      rays.push_back(r);
    activate_batch(rays);
    expect_every_slot_pinned("after filling the cache");
    for (int h = 0; h < HANDLES; h++)
      for (int w = 0; w < words; w++)
        q = send(h % 2, OP_WRITE, 10'(h), 2'(w), {32'h5107_0000 | 32'(h), 32'(w), 64'(rng.next())});
    drain();
  endtask

  // no victim before the hand has cleared every reference bit in its first turn
  task automatic check_first_turn(longint start, string what);
    for (int b = 0; b < 4; b++) begin
      if (bank_victims[b].size() == 0)
        fail($sformatf("%s: bank %0d spilled nothing", what, b));
      else if (bank_victim_cycles[b][0] - start < 256)
        fail($sformatf("%s: bank %0d spilled slot %02h %0d cycles after the sweep started, before its hand had passed every slot",
                       what, b, bank_victims[b][0], bank_victim_cycles[b][0] - start));
    end
  endtask

  // wait until the sweeps have stopped spilling
  task automatic wait_sweeps(int limit);
    int waited;
    int quiet;
    int seen;
    waited = 0;
    quiet = 0;
    seen = model.spill_order.size();
    while (quiet < 400 && waited < limit) begin
      wait_cycles(20);
      waited += 20;
      quiet += 20;
      if (model.spill_order.size() != seen || !l2.idle()) begin
        seen = model.spill_order.size();
        quiet = 0;
      end
    end
    if (quiet < 400)
      fail($sformatf("the sweeps were still spilling after %0d cycles", limit));
  endtask

  task automatic set_spilling(bit enable, logic [7:0] low_water, output longint accepted);
    config_t value;
    bench_request q;
    value = model.cfg;
    value.low_water = low_water;
    value.enable = enable;
    call(1, OP_CONFIG, '0, '0, config_request(value, enable ? 6'b110000 : 6'b100000), q);
    expect_status(q, STATUS_OK, "CONFIG of the spill enable");
    accepted = q.accepted;
  endtask

  // READs refused while a slot is refilled
  task automatic refill_with_probes(int rays[$]);
    int claimed[4];
    bench_request probes[$];
    int probed;
    l2.read_latency_min = 100;
    l2.read_latency_max = 100;
    claimed = '{default: 0};
    while (rays.size() > 0) begin
      bench_request acts[$];
      while (acts.size() < 32 && rays.size() > 0)
        acts.push_back(send(acts.size() % 2, OP_ACTIVATE, '0, '0, 128'(rays.pop_front())));
      wait_cycles(40);
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < 12; k++)
          if (claimed[b] + k < 256)
            probes.push_back(send((b + k) % 2, OP_READ, {2'(b), 8'(claimed[b] + k)}, 2'(k), '0));
      drain();
      foreach (acts[i])
        if (acts[i].status == STATUS_OK)
          claimed[bank_of(acts[i].rsp_handle)]++;
        else
          rays.push_back(acts[i].ray);
    end
    l2_fast();
    probed = 0;
    foreach (probes[i])
      if (probes[i].done && probes[i].status == STATUS_OK) begin
        int r;
        r = model.slot_ray[probes[i].handle];
        probed++;
        if (r < 0)
          fail($sformatf("READ of slot %03h answered OK, but no refill ended there", probes[i].handle));
        else if (probes[i].answered <= model.refill_end[r])
          fail($sformatf("READ of slot %03h answered OK at cycle %0d, before the refill of ray %0d ended at cycle %0d",
                         probes[i].handle, probes[i].answered, r, model.refill_end[r]));
      end
    note($sformatf("%0d READs probed slots under refill, %0d answered OK after their refill", probes.size(), probed));
  endtask

  // slots of failed refills counted free again
  task automatic check_returned_slots(int spilled[$]);
    bench_request q;
    longint unused;
    set_spilling(1'b1, 8'd1, unused);
    for (int b = 0; b < 4; b++) begin
      int in_bank[$];
      int released[$];
      int parked[$];
      int writes_before;
      for (int r = 0; r < RAYS; r++)
        if (model.live[r] && model.pins[r] == 1 && bank_of(model.handle_of[r]) == b)
          in_bank.push_back(r);
      if (in_bank.size() < 12) begin
        fail($sformatf("bank %0d holds only %0d pinned rays", b, in_bank.size()));
        continue;
      end
      for (int i = 0; i < 12; i++) begin
        int r;
        r = in_bank[i];
        q = send(model.port_pins[0][r] > 0 ? 0 : 1, i < 4 ? OP_RELEASE : OP_DEACTIVATE, model.handle_of[r], '0, '0);
        if (i < 4)
          released.push_back(r);
        else
          parked.push_back(r);
      end
      drain();
      wait_cycles(50);
      writes_before = l2.write_count;
      foreach (spilled[i]) begin
        l2.inject(1'b0, spilled[i], 1, i % 2 ? RESP_DECERR : RESP_SLVERR, 1'(i / 2), 1'b1);
        call(i % 2, OP_ACTIVATE, '0, '0, 128'(spilled[i]), q);
        expect_status(q, STATUS_ERROR, "ACTIVATE whose refill failed into the only bank with free slots");
      end
      // a sweep that wrongly ran would find a victim within two turns of its hand
      wait_cycles(1200);
      if (l2.write_count != writes_before)
        fail($sformatf("bank %0d spilled %0d rays with its free slots above the low-water mark after failed refills returned them",
                       b, l2.write_count - writes_before));
      foreach (released[i])
        parked.push_back(released[i]);
      activate_batch(parked);
    end
  endtask

  // DEACTIVATE and RELEASE of one slot from both ports in one cycle
  task automatic state_clashes();
    int by_bank[4][$];
    int rays[$];
    bench_request q;
    for (int r = 100; r < 164; r++)
      rays.push_back(r);
    activate_batch(rays);
    foreach (rays[i])
      if (model.pins[rays[i]] == 1)
        by_bank[bank_of(model.handle_of[rays[i]])].push_back(rays[i]);
    for (int b = 0; b < 4; b++)
      for (int round = 0; round < 4 && round < by_bank[b].size(); round++) begin
        int r;
        logic [9:0] h;
        bench_request first;
        bench_request second;
        logic [2:0] trv_op;
        logic [2:0] shd_op;
        r = by_bank[b][round];
        h = model.handle_of[r];
        call(model.port_pins[0][r] > 0 ? 1 : 0, OP_ACTIVATE, '0, '0, 128'(r), q);
        expect_status(q, STATUS_OK, "second holder before a clash");
        trv_op = round == 0 ? OP_RELEASE : OP_DEACTIVATE;
        shd_op = round == 1 ? OP_RELEASE : OP_DEACTIVATE;
        if (trv_op != shd_op)
          model.unchecked[r] = 1'b1;
        first = send(0, trv_op, h, '0, '0);
        second = send(1, shd_op, h, '0, '0);
        drain();
        if (first.accepted != second.accepted)
          note($sformatf("the clash on slot %03h was taken in cycles %0d and %0d, not in one", h, first.accepted, second.accepted));
        // A RELEASE taken apart from the DEACTIVATE and before it finds two holders and is refused.
        if (trv_op == shd_op) begin
          if (first.status != STATUS_OK || second.status != STATUS_OK)
            fail($sformatf("DEACTIVATEs of slot %03h with two holders from both ports in one cycle answered %0d and %0d, expected both OK",
                           h, first.status, second.status));
        end else begin
          bench_request released;
          bench_request lowered;
          released = trv_op == OP_RELEASE ? first : second;
          lowered = trv_op == OP_RELEASE ? second : first;
          if (lowered.status != STATUS_OK || (released.status != STATUS_OK && released.status != STATUS_ERROR))
            fail($sformatf("%s on the traversal port and %s on the shader port of slot %03h with two holders in one cycle answered %0d and %0d, expected DEACTIVATE OK and RELEASE OK or ERROR",
                           op_name(trv_op), op_name(shd_op), h, first.status, second.status));
          if (first.accepted == second.accepted && released.status != STATUS_OK)
            fail($sformatf("RELEASE of slot %03h taken in the cycle of a DEACTIVATE on the other port answered %0d, expected OK after the DEACTIVATE",
                           h, released.status));
          if (released.status == STATUS_OK)
            model.adopt(r, 0, 0, '0);
          else
            model.adopt(r, released.port, 1, h);
        end
        for (int p = 0; p < PORTS; p++)
          q = send(p, OP_READ, h, 2'(p), '0);
        drain();
        while (model.pins[r] > 0)
          call(model.port_pins[0][r] > 0 ? 0 : 1, OP_DEACTIVATE, h, '0, '0, q);
      end
  endtask

  // answer queue full of untaken ACTIVATE answers
  task automatic answers_held(int port, int first_ray);
    bench_request acts[$];
    bench_request q;
    int taken;
    rsp_mode[port] = 2;
    for (int i = 0; i < rpc_pkg::ACTIVATE_ENTRIES + 8; i++)
      acts.push_back(send(port, OP_ACTIVATE, '0, '0, 128'(first_ray + i)));
    wait_cycles(300);
    taken = 0;
    foreach (acts[i])
      if (acts[i].accepted != 0)
        taken++;
    if (taken == acts.size())
      fail($sformatf("%s port took all %0d ACTIVATEs with rsp_ready low, more than its answer queue holds",
                     port_name(port), taken));
    rsp_mode[port] = 0;
    drain();
    foreach (acts[i]) begin
      expect_status(acts[i], STATUS_OK, "ACTIVATE answered after its port held rsp_ready low");
      if (acts[i].status == STATUS_OK)
        q = send(port, OP_RELEASE, acts[i].rsp_handle, '0, '0);
    end
    drain();
  endtask

  // victims of one turn in the hand's order
  function automatic int travelled(int slots[$]);
    int distance;
    distance = 0;
    for (int i = 1; i < slots.size(); i++)
      distance += (slots[i] - slots[i - 1] + 256) % 256;
    return distance;
  endfunction

  task automatic test_slots();
    bench_request fresh;
    int kept[$];
    int rays[$];
    int parked[$];
    int spilled[$];
    bit unused_since[RAYS];
    longint start;
    longint stop;
    int mark;
    int waited;
    bench_request q;
    config_t value;
    l2_fast();
    value = model.cfg;
    value.base = spill_base;
    configure(value, 6'b000001, STATUS_OK);

    // walk with spilling off
    fill_slots(0, 0);
    walk_slots(1'b0, 4);

    // first turn of the hand over parked slots
    // Slots 0 to 63 of every bank stay pinned, so each hand, which starts at slot 0, passes 64
    // slots without a victim at the start of its second turn.
    fill_slots(1024, 4);
    kept.delete();
    for (int r = 1024; r < RAYS; r++)
      if (model.handle_of[r][7:0] < 64)
        kept.push_back(r);
      else
        q = send(model.port_pins[0][r] > 0 ? 0 : 1, OP_DEACTIVATE, model.handle_of[r], '0, '0);
    drain();
    read_every_handle();
    mark = model.spill_order.size();
    set_spilling(1'b1, 8'd255, start);

    // a fresh ray waiting through one whole turn and 64 slots of the next
    fresh = send(0, OP_ACTIVATE, '0, '0, 128'd0);
    waited = 0;
    collect_victims(mark);
    while ((bank_victims[0].size() == 0 || bank_victims[1].size() == 0 || bank_victims[2].size() == 0 ||
            bank_victims[3].size() == 0) && waited < 2000) begin
      wait_cycles(1);
      waited++;
      collect_victims(mark);
    end
    set_spilling(1'b1, 8'd1, stop);
    wait_cycles(200);
    collect_victims(mark);
    check_first_turn(start, "parked slots after use");
    wait_done(fresh);
    expect_status(fresh, STATUS_OK, "ACTIVATE of a fresh ray while every hand passed a turn and 64 pinned slots");
    if (fresh.done && fresh.status == STATUS_OK)
      q = send(0, OP_RELEASE, fresh.rsp_handle, '0, '0);
    foreach (kept[i])
      q = send(model.port_pins[0][kept[i]] > 0 ? 0 : 1, OP_DEACTIVATE, model.handle_of[kept[i]], '0, '0);
    drain();

    // Resident rays are pinned before the refills, so that no refill makes the sweep spill them.
    // The hand then runs over pinned slots with clear reference bits.
    rays.delete();
    for (int r = 1024; r < RAYS; r++)
      if (model.line_state[r] == LINE_NONE)
        rays.push_back(r);
    activate_batch(rays);
    rays.delete();
    for (int r = 1024; r < RAYS; r++)
      if (model.line_state[r] != LINE_NONE) begin
        wait_line(r, LINE_SPILLED);
        rays.push_back(r);
      end
    activate_batch(rays);
    expect_every_slot_pinned("after pinning every parked ray");
    wait_cycles(600);

    // a refill claims its slot, which sets the reference bit
    for (int r = 1024; r < RAYS; r++)
      unused_since[r] = model.refill_end[r] < start;

    // the kept slots were never candidates, so they keep the reference bit of their claim
    foreach (kept[i])
      unused_since[kept[i]] = 1'b0;

    // odd slots used, even slots not
    for (int h = 1; h < HANDLES; h += 2) begin
      q = send(0, OP_READ, 10'(h), 2'd0, '0);
      q = send(1, OP_WRITE, 10'(h), 2'd1, rng.word());
      unused_since[model.slot_ray[h]] = 1'b0;
    end
    drain();

    // unused slots in the first turn, used ones in the second
    set_spilling(1'b0, 8'd1, start);
    parked.delete();
    for (int r = 1024; r < RAYS; r++) begin
      q = send(model.port_pins[0][r] > 0 ? 0 : 1, OP_DEACTIVATE, model.handle_of[r], '0, '0);
      parked.push_back(r);
    end
    drain();
    mark = model.spill_order.size();
    set_spilling(1'b1, 8'd255, start);
    wait_sweeps(12000);
    collect_victims(mark);

    // The sweep stops at 255 free slots, so the last slot in the order of the hand may stay.
    for (int b = 0; b < 4; b++) begin
      int unused_slots[$];
      int used_slots[$];
      int left_rays[$];
      int first_used;
      first_used = -1;
      foreach (parked[i])
        if (model.line_state[parked[i]] != LINE_SPILLED && bank_of(model.handle_of[parked[i]]) == b)
          left_rays.push_back(parked[i]);
      foreach (bank_victims[b][i]) begin
        if (unused_since[bank_victim_rays[b][i]]) begin
          unused_slots.push_back(bank_victims[b][i]);
          if (first_used >= 0)
            fail($sformatf("bank %0d spilled unused slot %02h after used slot %02h", b, bank_victims[b][i], first_used));
        end else begin
          used_slots.push_back(bank_victims[b][i]);
          if (first_used < 0)
            first_used = bank_victims[b][i];
        end
      end
      if (travelled(unused_slots) >= 256 || travelled(used_slots) >= 256)
        fail($sformatf("the victims of bank %0d are not in the order of the hand", b));
      if (left_rays.size() > 1) begin
        fail($sformatf("bank %0d kept %0d parked slots with a low-water mark of 255", b, left_rays.size()));
      end else if (left_rays.size() == 1) begin
        int slot;
        slot = int'(model.handle_of[left_rays[0]][7:0]);
        if (unused_since[left_rays[0]])
          fail($sformatf("bank %0d kept unused slot %02h through two turns of the hand", b, slot));
        else if (used_slots.size() > 0 && (slot - used_slots[0] + 256) % 256 < travelled(used_slots))
          fail($sformatf("bank %0d kept slot %02h, which its hand passes before its last victim %02h", b, slot,
                         used_slots[used_slots.size() - 1]));
      end
      note($sformatf("bank %0d spilled %0d unused and %0d used slots", b, unused_slots.size(), used_slots.size()));
      if (errors > 0) begin
        string order;
        order = "";
        foreach (bank_victims[b][i])
          order = {order, $sformatf(" %02h%s@%0d", bank_victims[b][i], unused_since[bank_victim_rays[b][i]] ? "u" : "", bank_victim_cycles[b][i])};
        note($sformatf("bank %0d victims (u unused):%s", b, order));
      end
    end

    // refill into every slot
    spilled.delete();
    rays.delete();
    for (int r = 1024; r < RAYS; r++)
      if (r < 1028)
        spilled.push_back(r);
      else
        rays.push_back(r);
    refill_with_probes(rays);
    foreach (rays[i])
      for (int w = 0; w < 4; w++)
        q = send(i % 2, OP_READ, model.handle_of[rays[i]], 2'(w), '0);
    drain();
    rays.delete();
    for (int r = 0; r < 4; r++)
      rays.push_back(r);
    activate_batch(rays);
    expect_every_slot_pinned("after the refills");

    check_returned_slots(spilled);

    // walk with the ports swapped
    walk_slots(1'b1, 1);

    state_clashes();
    answers_held(0, 200);
    answers_held(1, 250);
  endtask

  // slot walks after a core reset, with every slot free and spilling off
  task automatic slots_after_reset();
    stop_traffic();
    rsp_mode = '{0, 0};
    pulse_core_reset(6, 1'b1);
    cycle_limit = cycle + 60000;
    wait_open();
    test_slots();
  endtask

  task automatic check_idcode(logic [31:0] value, string what);
    if (value !== TAP_IDCODE_VALUE)
      fail($sformatf("%s read %08h, expected %08h", what, value, TAP_IDCODE_VALUE));
  endtask

  // outstanding limits

  task automatic park_rays(int first, int count);
    int rays[$];
    bench_request q;
    for (int r = first; r < first + count; r++)
      rays.push_back(r);
    activate_batch(rays);
    foreach (rays[i]) begin
      int r;
      int port;
      r = rays[i];
      if (model.pins[r] == 0)
        continue;
      port = model.port_pins[0][r] > 0 ? 0 : 1;
      for (int w = 0; w < 4; w++)
        q = send(port, OP_WRITE, model.handle_of[r], 2'(w), rng.word());
      q = send(port, OP_DEACTIVATE, model.handle_of[r], '0, '0);
    end
    drain();
  endtask

  task automatic wait_raised(bit write, int count, int limit = 4000);
    int waited;
    waited = 0;
    while ((write ? l2.writes_raised : l2.reads_raised) < count && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d %s outstanding after %0d cycles, %0d expected", write ? l2.writes_raised : l2.reads_raised,
                     write ? "writes" : "reads", limit, count));
  endtask

  // a spilled ray's words come back through a refill and a READ of each
  task automatic refill_and_read(int rays[$]);
    bench_request q;
    activate_batch(rays);
    foreach (rays[i])
      if (model.pins[rays[i]] > 0) begin
        int port;
        port = model.port_pins[0][rays[i]] > 0 ? 0 : 1;
        for (int w = 0; w < 4; w++)
          q = send(port, OP_READ, model.handle_of[rays[i]], 2'(w), '0);
        q = send(port, OP_DEACTIVATE, model.handle_of[rays[i]], '0, '0);
      end
    drain();
  endtask

  // L2 with random readies and gaps and a short latency, so that ACTIVATEs waiting on one or two
  // bursts at a time stay within the request watchdog
  task automatic l2_short(int latency);
    l2_random();
    void'($value$plusargs("l2_latency=%d", latency));
    l2.read_latency_max = latency;
    l2.write_latency_max = latency;
  endtask

  task automatic limits_at_one();
    int spills_before;
    int refills_before;
    rsp_mode = '{1, 1};
    l2_short(48);
    spill_at(8'd180);
    start_random_traffic(1500, 150);
    wait_cycles(1500);
    set_limits(1, 1);
    l2.clear_peaks();
    spills_before = model.spills;
    refills_before = model.refills;
    wait_cycles(3000);
    note($sformatf("limits 1 and 1: %0d spills and %0d refills, at most %0d writes and %0d reads out",
                   model.spills - spills_before, model.refills - refills_before, l2.writes_raised_peak, l2.reads_raised_peak));
    if (l2.writes_raised_peak != 1 || l2.reads_raised_peak != 1)
      fail($sformatf("at limits of 1, %0d writes and %0d reads were out together", l2.writes_raised_peak, l2.reads_raised_peak));
    if (model.spills - spills_before < 20 || model.refills - refills_before < 5)
      fail($sformatf("limits of 1 gave only %0d spills and %0d refills", model.spills - spills_before, model.refills - refills_before));

    // raised again in mid-traffic
    set_limits(MAX_WRITES, MAX_READS);
    l2.clear_peaks();
    wait_cycles(1500);
    if (l2.writes_raised_peak < 2 || l2.reads_raised_peak < 2)
      fail($sformatf("back at %0d and %0d, at most %0d writes and %0d reads were out", MAX_WRITES, MAX_READS,
                     l2.writes_raised_peak, l2.reads_raised_peak));
    stop_traffic();
    check_held_rays();
  endtask

  // A lowered limit cancels nothing and starts no burst until the count falls below it.
  task automatic limits_lowered();
    int spilled[$];
    int later;
    int sent;
    int waited;
    bench_request acts[$];
    stop_traffic();
    rsp_mode = '{1, 1};
    pulse_core_reset(6, 1'b1);
    cycle_limit = cycle + 12000;
    wait_open();
    l2_fast();
    enable_spilling(spill_base, 8'd16);
    park_rays(0, 120);

    // 56 writes held in L2, then max_writes 1
    l2.hold_writes = 1'b1;
    set_low_water(8'd255);
    wait_raised(1'b1, SPILL_LINES);
    wait_cycles(50);
    if (l2.writes_outstanding != SPILL_LINES)
      fail($sformatf("%0d writes outstanding with every spill line held, expected %0d", l2.writes_outstanding, SPILL_LINES));
    set_limits(1, MAX_READS);
    l2.clear_peaks();
    l2.write_answer_period = 8;
    l2.hold_writes = 1'b0;
    waited = 0;
    while (l2.write_raises < 50 && waited < 6000) begin
      @(cycle_done);
      waited++;
    end
    note($sformatf("max_writes lowered to 1 with %0d writes out: %0d spills after it, at most %0d out at a raise",
                   SPILL_LINES, l2.write_raises, l2.writes_raised_peak));
    if (l2.write_raises < 50 || l2.writes_raised_peak != 1)
      fail($sformatf("after max_writes fell to 1 under %0d writes, %0d were raised with up to %0d out",
                     SPILL_LINES, l2.write_raises, l2.writes_raised_peak));
    set_low_water(8'd16);
    set_limits(MAX_WRITES, MAX_READS);
    l2.write_answer_period = 0;
    wait_cycles(300);
    for (int r = 0; r < 120; r++)
      if (model.line_state[r] == LINE_SPILLED)
        spilled.push_back(r);
    if (spilled.size() < 32 + 16)
      fail($sformatf("only %0d rays spilled for the read limit", spilled.size()));

    // 32 reads held in L2, then max_reads 1; new refills start as entries free
    l2.hold_reads = 1'b1;
    for (int i = 0; i < 32; i++)
      acts.push_back(send(i % 2, OP_ACTIVATE, '0, '0, 128'(spilled[i])));
    wait_raised(1'b0, 32);
    set_limits(MAX_WRITES, 1);
    l2.clear_peaks();
    l2.read_answer_period = 16;
    l2.hold_reads = 1'b0;
    sent = 0;
    waited = 0;
    while (sent < 16 && waited < 3000) begin
      if (model.outstanding() + send_queue[0].size() + send_queue[1].size() < 32) begin
        acts.push_back(send(sent % 2, OP_ACTIVATE, '0, '0, 128'(spilled[32 + sent])));
        sent++;
      end
      @(cycle_done);
      waited++;
    end
    drain();
    begin
      int again[$];
      foreach (acts[i])
        if (acts[i].done && acts[i].status == STATUS_RETRY)
          again.push_back(acts[i].ray);
      activate_batch(again);
    end
    later = 0;
    foreach (acts[i])
      if (acts[i].done && acts[i].status == STATUS_OK)
        later++;
    note($sformatf("max_reads lowered to 1 with 32 reads out: %0d refills after it, at most %0d out at a raise, %0d of %0d ACTIVATEs OK",
                   l2.read_raises, l2.reads_raised_peak, later, acts.size()));
    if (l2.read_raises < 16 || l2.reads_raised_peak != 1)
      fail($sformatf("after max_reads fell to 1 under 32 reads, %0d were raised with up to %0d out", l2.read_raises, l2.reads_raised_peak));
    set_limits(MAX_WRITES, MAX_READS);
    l2.read_answer_period = 0;
    release_all_pins();
    spilled.delete();
    for (int r = 0; r < 120; r++)
      if (model.live[r] && model.pins[r] == 0)
        spilled.push_back(r);
    refill_and_read(spilled);
  endtask

  // The second burst under a lowered limit of 1 is raised after the first one's B handshake or
  // last R beat, and within a few cycles of it, because it waited only for the limit.
  task automatic raised_after_answer(bit write, longint first_raised);
    string channel;
    string answer;
    longint raised;
    longint answered;
    int waited;
    channel = write ? "AW" : "AR";
    answer = write ? "B handshake" : "last R beat";
    waited = 0;
    while ((write ? l2.write_raises : l2.read_raises) == 0 && waited < 2000) begin
      @(cycle_done);
      waited++;
    end
    raised = write ? l2.write_raised_at : l2.read_raised_at;
    answered = write ? l2.write_answered_at : l2.read_answered_at;
    if ((write ? l2.write_raises : l2.read_raises) == 0)
      fail($sformatf("no second %s within %0d cycles of the ready", channel, waited));
    else if (answered <= first_raised || answered >= raised)
      fail($sformatf("second %s raised at cycle %0d under a limit of 1, before the first burst's %s", channel, raised, answer));
    else if (raised - answered > 8)
      fail($sformatf("second %s raised %0d cycles after the first burst's %s, so the limit did not hold it", channel,
                     raised - answered, answer));
    else
      note($sformatf("limit lowered to 1 behind a waiting %s: the second raised %0d cycles after the first burst's %s",
                     channel, raised - answered, answer));
  endtask

  // The protocol model's trace on each channel: the first burst is raised and waits for its ready,
  // the limit falls from 2 to 1, and a second burst starts after that CONFIG's answer. The limit
  // assertion still allows the old limit at that raise, so the task above judges it.
  task automatic limits_lowered_before_ready();
    int rays[2];
    logic [9:0] handles[2];
    bench_request activates[2];
    bench_request q;
    longint first_raised;
    stop_traffic();
    pulse_core_reset(6, 1'b1);
    cycle_limit = cycle + 5000;
    wait_open();
    l2_fast();
    add_ballast();
    enable_spilling(spill_base, 8'd255);
    rays = '{300, 301};
    for (int i = 0; i < 2; i++) begin
      activate_ray(i, rays[i], handles[i]);
      for (int w = 0; w < 4; w++)
        q = send(i, OP_WRITE, handles[i], 2'(w), rng.word());
    end
    drain();

    // writes, with the ballast pinned so that each DEACTIVATE gives the sweeps one victim
    set_limits(2, MAX_READS);
    l2.aw_ready_percent = 0;
    q = send(0, OP_DEACTIVATE, handles[0], '0, '0);
    wait_raised(1'b1, 1);
    first_raised = l2.write_raised_at;
    set_limits(1, MAX_READS);
    l2.clear_peaks();
    q = send(1, OP_DEACTIVATE, handles[1], '0, '0);
    drain();

    // Two turns of the hand (512 cycles) and the spill take well under 800 cycles, so the second
    // line waits for its AW before awready rises.
    wait_cycles(800);
    l2.aw_ready_percent = 100;
    raised_after_answer(1'b1, first_raised);
    wait_line(rays[1], LINE_SPILLED);

    // reads
    set_limits(MAX_WRITES, 2);
    l2.ar_ready_percent = 0;
    activates[0] = send(0, OP_ACTIVATE, '0, '0, 128'(rays[0]));
    wait_raised(1'b0, 1);
    first_raised = l2.read_raised_at;
    set_limits(MAX_WRITES, 1);
    l2.clear_peaks();
    activates[1] = send(1, OP_ACTIVATE, '0, '0, 128'(rays[1]));
    wait_cycles(100);
    l2.ar_ready_percent = 100;
    raised_after_answer(1'b0, first_raised);
    drain();
    for (int i = 0; i < 2; i++) begin
      expect_status(activates[i], STATUS_OK, "ACTIVATE under a lowered read limit");
      if (activates[i].done && activates[i].status == STATUS_OK)
        read_words(i, activates[i].rsp_handle);
    end
    set_limits(MAX_WRITES, MAX_READS);
  endtask

  // quiesce_ack waits for bursts held back by a limit as well as for those out
  task automatic limits_quiesce();
    int transfers;
    random_traffic source;
    rsp_mode = '{1, 1};
    l2_short(32);
    spill_at(8'd180);
    set_limits(2, 2);
    start_random_traffic(1500, 150);
    void'($cast(source, traffic));
    source.config_requests = 1'b0;
    wait_cycles(1200);
    for (int round = 0; round < 4; round++) begin
      int waited;
      wait_cycles(rng.range(100, 400));

      // at the limit, with more bursts waiting behind it
      waited = 0;
      while (!(l2.writes_raised >= 2 || l2.reads_raised >= 2) && waited < 2000) begin
        @(cycle_done);
        waited++;
      end
      if (round == 2)
        set_limits(1, 1);
      @(negedge core_clk);
      quiesce_req = 1'b1;
      wait_quiesce_ack(8000);
      transfers = l2.write_count + l2.read_count;
      wait_cycles(rng.range(50, 300));
      if (l2.write_count + l2.read_count != transfers)
        fail("an AXI transaction started after quiesce_ack");
      @(negedge core_clk);
      quiesce_req = 1'b0;
    end
    wait_cycles(800);
    stop_traffic();
    check_held_rays();
  endtask

  // The core reset clears both counts and sets the limits back to 56 and 32. Random CONFIGs are left
  // out, because a low-water mark that they lower would stop the spills.
  task automatic limits_reset();
    random_traffic source;
    rsp_mode = '{1, 1};
    l2_short(32);
    l2.w_ready_percent = 40;
    spill_at(8'd255);
    set_limits(1, 1);
    start_random_traffic(1500, 150);
    void'($cast(source, traffic));
    source.config_requests = 1'b0;
    wait_cycles(1500);

    // a read held in L2 and a write between its beats when the reset comes
    wait_raised(1'b0, 1);
    l2.hold_reads = 1'b1;
    wait_mid_burst(4000);
    auto_traffic = 1'b0;
    pulse_core_reset(5, 1'b1);
    l2.hold_reads = 1'b0;
    first_access_after_reset();

    // a count left over from before the reset would stop every burst at a limit of 1
    enable_spilling(spill_base + 40'h20_0000, 8'd255);
    set_limits(1, 1);
    l2.clear_peaks();
    start_random_traffic(1500, 150);
    void'($cast(source, traffic));
    source.config_requests = 1'b0;
    wait_cycles(2500);
    if (l2.write_raises < 10 || l2.read_raises < 2)
      fail($sformatf("after the reset at limits of 1, only %0d writes and %0d reads", l2.write_raises, l2.read_raises));
    @(negedge core_clk);
    quiesce_req = 1'b1;
    wait_quiesce_ack(6000);
    @(negedge core_clk);
    quiesce_req = 1'b0;
    stop_traffic();
    check_held_rays();
  endtask

  // Every run is bounded at about twice its length in cycles, so that a hang ends on this watchdog
  // and never on a host's time limit, whatever the machine's load.
  function automatic longint cycle_budget(string name);
    case (name)
      "workload": return 45000;
      "one_port": return 30000;
      "latency": return 12000;
      "random": return seed == 1 ? 30000 : 20000;
      "spill_errors": return 28000;
      "config": return 20000;
      "mbist": return 30000;
      "core_reset": return 24000;
      "tap_reset": return 18000;
      "review": return 32000;
      "quiesce": return 24000;
      "quiesce_retry": return 14000;
      "merge_entries": return 16000;
      "allocation": return 28000;
      "spill_decerr": return 40000;
      default: return 60000;
    endcase
  endfunction

  task automatic run_test();
    cycle_limit = cycle_budget(test_name);
    case (test_name)
      "workload": test_workload();
      "one_port": test_workload(0);
      "latency": test_latency();
      "random": test_random();
      "spill_errors": test_spill_errors();
      "config": begin
        test_config();
        slots_after_reset();
      end
      "mbist": test_mbist();
      "core_reset": test_core_reset();
      "tap_reset": test_tap_reset();
      "review": test_review();
      "quiesce": test_quiesce();
      "quiesce_retry": test_quiesce_retry();
      "spill_decerr": test_spill_decerr();
      "merge_entries": test_merge_entries();
      "allocation": test_allocation();
      "slots": test_slots();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) * 7919 + 17);
    l2.rng = rng;
    $display("RUN test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    // resets asserted with an edge, nothing judged before they act
    #1ps;
    core_rst_n = 1'b0;
    trst_n = 1'b0;
    trace("RESET core");
    trace("RESET tap");
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    wait_open();
    run_test();
    finish_run();
  end

endmodule
