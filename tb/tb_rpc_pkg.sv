`timescale 1ns/1ps

package tb_rpc_pkg;

  localparam int PORTS = 2;
  localparam int RAYS = 2048;
  localparam int HANDLES = 1024;
  localparam int MAX_PINS = 7;
  localparam int SPILL_ATTEMPTS = 4;

  // AXI ID spaces, buffer lines for writes and merge entries for reads
  localparam int WRITE_IDS = 64;
  localparam int READ_IDS = 32;

  // a spill takes a line only while more than 8 are free
  localparam int SPILL_LINES = 56;

  // outstanding AXI limits, largest values
  localparam int MAX_WRITES = 56;
  localparam int MAX_READS = 32;

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_ACTIVATE = 3'd2;
  localparam logic [2:0] OP_DEACTIVATE = 3'd3;
  localparam logic [2:0] OP_RELEASE = 3'd4;
  localparam logic [2:0] OP_CONFIG = 3'd5;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_LOST = 2'd3;

  // allowed status masks
  localparam logic [3:0] ALLOW_OK = 4'b0001;
  localparam logic [3:0] ALLOW_RETRY = 4'b0010;
  localparam logic [3:0] ALLOW_ERROR = 4'b0100;
  localparam logic [3:0] ALLOW_LOST = 4'b1000;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // configuration mask bits
  localparam int MASK_BASE = 0;
  localparam int MASK_CACHE = 1;
  localparam int MASK_PROT = 2;
  localparam int MASK_QOS = 3;
  localparam int MASK_LOW_WATER = 4;
  localparam int MASK_ENABLE = 5;
  localparam int MASK_MAX_WRITES = 6;
  localparam int MASK_MAX_READS = 7;

  // line state in L2
  localparam int LINE_NONE = 0;
  localparam int LINE_SPILLING = 1;
  localparam int LINE_SPILLED = 2;
  localparam int LINE_REFILLING = 3;

  longint cycle = 0;
  int errors = 0;
  int error_limit = 40;

  function automatic string port_name(int port);
    return port == 0 ? "trv" : "shd";
  endfunction

  function automatic string op_name(logic [2:0] op);
    case (op)
      OP_READ: return "READ";
      OP_WRITE: return "WRITE";
      OP_ACTIVATE: return "ACTIVATE";
      OP_DEACTIVATE: return "DEACTIVATE";
      OP_RELEASE: return "RELEASE";
      OP_CONFIG: return "CONFIG";
      default: return $sformatf("op%0d", op);
    endcase
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit)
      $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  typedef struct packed {
    logic [39:0] base;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
    logic [7:0] low_water;
    logic enable;
    logic [5:0] max_writes;
    logic [5:0] max_reads;
  } config_t;

  function automatic config_t config_reset();
    config_t value;
    value.base = '0;
    value.cache = 4'b0011;
    value.prot = '0;
    value.qos = '0;
    value.low_water = 8'd4;
    value.enable = 1'b0;
    value.max_writes = 6'(MAX_WRITES);
    value.max_reads = 6'(MAX_READS);
    return value;
  endfunction

  function automatic logic [127:0] config_word(config_t value);
    logic [127:0] word;
    word = '0;
    word[39:0] = value.base;
    word[43:40] = value.cache;
    word[46:44] = value.prot;
    word[51:48] = value.qos;
    word[59:52] = value.low_water;
    word[60] = value.enable;
    word[77:72] = value.max_writes;
    word[85:80] = value.max_reads;
    return word;
  endfunction

  function automatic logic [127:0] config_request(config_t value, logic [7:0] mask);
    logic [127:0] word;
    word = config_word(value);
    word[71:64] = mask;
    return word;
  endfunction

  // a limit of 0 or above its largest value is refused, like a low-water mark of 0
  function automatic bit config_value_refused(logic [127:0] request);
    logic [7:0] mask;
    mask = request[71:64];
    return (mask[MASK_LOW_WATER] && request[59:52] == 8'd0) ||
           (mask[MASK_MAX_WRITES] && (request[77:72] == 6'd0 || request[77:72] > 6'(MAX_WRITES))) ||
           (mask[MASK_MAX_READS] && (request[85:80] == 6'd0 || request[85:80] > 6'(MAX_READS)));
  endfunction

  function automatic config_t config_apply(config_t old, logic [127:0] request);
    config_t value;
    logic [7:0] mask;
    value = old;
    mask = request[71:64];
    if (mask[MASK_BASE])
      value.base = {request[39:6], 6'b0};
    if (mask[MASK_CACHE])
      value.cache = request[43:40];
    if (mask[MASK_PROT])
      value.prot = request[46:44];
    if (mask[MASK_QOS])
      value.qos = request[51:48];
    if (mask[MASK_LOW_WATER])
      value.low_water = request[59:52];
    if (mask[MASK_ENABLE])
      value.enable = request[60];
    if (mask[MASK_MAX_WRITES])
      value.max_writes = request[77:72];
    if (mask[MASK_MAX_READS])
      value.max_reads = request[85:80];
    return value;
  endfunction

  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] word();
      return {next(), next()};
    endfunction
  endclass

  class bench_request;
    int id;
    int port;
    logic [2:0] op;
    logic [9:0] handle;
    logic [1:0] word;
    logic [127:0] data;
    longint accepted;
    int ray;
    logic [3:0] allowed;
    bit check_handle;
    bit check_data;
    bit zero_data;
    logic [127:0] expect_data;
    bit write_uncertain;
    bit config_uncertain;
    bit applied;
    logic [1:0] must_status;
    config_t config_before;
    config_t config_after;
    bit done;
    logic [2:0] rsp_op;
    logic [1:0] status;
    logic [9:0] rsp_handle;
    logic [127:0] rsp_data;
    longint answered;

    function new(int port, logic [2:0] op, logic [9:0] handle, logic [1:0] word, logic [127:0] data);
      this.id = 0;
      this.port = port;
      this.op = op;
      this.handle = handle;
      this.word = word;
      this.data = data;
      this.accepted = 0;
      this.ray = -1;
      this.allowed = 4'b1111;
      this.check_handle = 1'b0;
      this.check_data = 1'b0;
      this.zero_data = 1'b0;
      this.expect_data = '0;
      this.write_uncertain = 1'b0;
      this.config_uncertain = 1'b0;
      this.applied = 1'b0;
      this.must_status = STATUS_OK;
      this.config_before = config_reset();
      this.config_after = config_reset();
      this.done = 1'b0;
      this.rsp_op = '0;
      this.status = '0;
      this.rsp_handle = '0;
      this.rsp_data = '0;
      this.answered = 0;
    endfunction

    function string describe();
      return $sformatf("%s %s handle=%03h word=%0d data=%032h (id %0d, accepted at %0d)",
                       port_name(port), op_name(op), handle, word, data, id, accepted);
    endfunction
  endclass

  // model of rays, slots and configuration
  class rpc_model;
    // rays
    bit live[RAYS];
    int pins[RAYS];
    int port_pins[PORTS][RAYS];
    logic [9:0] handle_of[RAYS];
    logic [127:0] words[RAYS][4];
    bit defined[RAYS][4];
    int act_inflight[RAYS];
    int dec_inflight[RAYS];
    int rel_inflight[RAYS];
    int rw_inflight[PORTS][RAYS];
    int write_inflight[PORTS][RAYS];
    int line_state[RAYS];
    int writes_open[RAYS];
    int reads_open[RAYS];
    int spill_failures[RAYS];
    bit lost_next[RAYS];
    logic [1:0] drain_status[RAYS];
    longint drain_cycle[RAYS];
    bit unchecked[RAYS];

    // slots
    int slot_ray[HANDLES];
    int slot_pending[HANDLES];

    // requests
    bench_request inorder[PORTS][$];
    bench_request activates[PORTS][$];
    int next_id;

    // configuration
    config_t cfg;
    config_t cfg_previous;
    longint cfg_changed;
    bit cfg_pending;
    config_t cfg_pending_value;

    // counters
    int responses[PORTS];
    int requests[PORTS];
    int status_count[4];
    int retry_unforced;
    int spills;
    int refills;
    int allocations;
    int releases;
    int spill_retries;
    int lost_rays;
    int refill_errors;
    bit expect_no_retry;

    // spill order and refill completion
    int spill_order[$];
    longint spill_cycles[$];
    longint refill_end[RAYS];
    longint refill_start[RAYS];

    function new();
      next_id = 1;
      expect_no_retry = 1'b0;
      clear();
    endfunction

    function void clear();
      for (int r = 0; r < RAYS; r++) begin
        live[r] = 1'b0;
        pins[r] = 0;
        port_pins[0][r] = 0;
        port_pins[1][r] = 0;
        handle_of[r] = '0;
        for (int w = 0; w < 4; w++) begin
          words[r][w] = '0;
          defined[r][w] = 1'b0;
        end
        act_inflight[r] = 0;
        dec_inflight[r] = 0;
        rel_inflight[r] = 0;
        rw_inflight[0][r] = 0;
        rw_inflight[1][r] = 0;
        write_inflight[0][r] = 0;
        write_inflight[1][r] = 0;
        line_state[r] = LINE_NONE;
        writes_open[r] = 0;
        reads_open[r] = 0;
        spill_failures[r] = 0;
        lost_next[r] = 1'b0;
        drain_status[r] = STATUS_OK;
        drain_cycle[r] = 0;
        unchecked[r] = 1'b0;
        refill_end[r] = 0;
        refill_start[r] = -1;
      end
      spill_order.delete();
      spill_cycles.delete();
      for (int h = 0; h < HANDLES; h++) begin
        slot_ray[h] = -1;
        slot_pending[h] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        inorder[p].delete();
        activates[p].delete();
      end
      cfg = config_reset();
      cfg_previous = cfg;
      cfg_changed = -1000;
      cfg_pending = 1'b0;
      cfg_pending_value = cfg;
    endfunction

    // core reset
    function void core_reset();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < inorder[p].size(); i++) begin
          inorder[p][i].done = 1'b1;
          inorder[p][i].status = 2'bxx;
        end
        for (int i = 0; i < activates[p].size(); i++) begin
          activates[p][i].done = 1'b1;
          activates[p][i].status = 2'bxx;
        end
      end
      clear();
    endfunction

    function int outstanding();
      return inorder[0].size() + inorder[1].size() + activates[0].size() + activates[1].size();
    endfunction

    function bench_request oldest();
      bench_request found;
      found = null;
      for (int p = 0; p < PORTS; p++) begin
        if (inorder[p].size() > 0 && (found == null || inorder[p][0].accepted < found.accepted))
          found = inorder[p][0];
        for (int i = 0; i < activates[p].size(); i++)
          if (found == null || activates[p][i].accepted < found.accepted)
            found = activates[p][i];
      end
      return found;
    endfunction

    function longint oldest_age();
      bench_request found;
      found = oldest();
      return found == null ? 0 : cycle - found.accepted;
    endfunction

    // unpinned ACTIVATE in flight
    function bit unpinned_activation_open();
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < activates[p].size(); i++)
          if (pins[activates[p][i].ray] == 0)
            return 1'b1;
      return 1'b0;
    endfunction

    function bit any_line_in_l2();
      for (int r = 0; r < RAYS; r++)
        if (line_state[r] != LINE_NONE)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit any_parked();
      for (int r = 0; r < RAYS; r++)
        if (live[r] && pins[r] == 0 && line_state[r] == LINE_NONE)
          return 1'b1;
      return 1'b0;
    endfunction

    function void drop_pin(int port, int ray);
      pins[ray]--;
      if (port_pins[port][ray] > 0)
        port_pins[port][ray]--;
      else
        port_pins[1 - port][ray]--;
    endfunction

    // request handshake
    function void accept(bench_request q);
      int r;
      q.id = next_id++;
      q.accepted = cycle;
      requests[q.port]++;
      if (q.op == OP_ACTIVATE) begin
        q.ray = int'(q.data[10:0]);
        act_inflight[q.ray]++;
        activates[q.port].push_back(q);
        if (pins[q.ray] == 0)
          for (int p = 0; p < PORTS; p++)
            for (int i = 0; i < inorder[p].size(); i++)
              if (inorder[p][i].op <= OP_RELEASE && inorder[p][i].ray < 0 && inorder[p][i].allowed == ALLOW_ERROR) begin
                inorder[p][i].allowed = ALLOW_OK | ALLOW_ERROR;
                inorder[p][i].zero_data = 1'b0;
                if (inorder[p][i].op != OP_READ)
                  note($sformatf("an ACTIVATE may take the slot of a stale %s in flight, %s", op_name(inorder[p][i].op), inorder[p][i].describe()));
              end
        if (rel_inflight[q.ray] > 0 && !unchecked[q.ray]) begin
          note($sformatf("ACTIVATE of ray %0d meets its RELEASE; the test judges the pair", q.ray));
          unchecked[q.ray] = 1'b1;
          for (int p = 0; p < PORTS; p++)
            for (int i = 0; i < inorder[p].size(); i++)
              if (inorder[p][i].op == OP_RELEASE && inorder[p][i].ray == q.ray)
                inorder[p][i].allowed = ALLOW_OK | ALLOW_ERROR;
        end
        return;
      end

      inorder[q.port].push_back(q);
      q.check_handle = (q.op <= OP_RELEASE);
      q.zero_data = 1'b1;
      if (q.op == OP_CONFIG) begin
        accept_config(q);
        return;
      end
      if (q.op > OP_CONFIG) begin
        q.allowed = ALLOW_ERROR;
        return;
      end

      r = slot_ray[q.handle];
      q.ray = r;
      if (r < 0) begin
        accept_unpinned(q);
        return;
      end
      if (unchecked[r]) begin
        q.allowed = ALLOW_OK | ALLOW_ERROR;
        q.zero_data = 1'b0;
        q.ray = -1;
        return;
      end

      case (q.op)
        OP_READ: begin
          q.allowed = ALLOW_OK;
          q.zero_data = 1'b0;
          q.check_data = defined[r][q.word];
          q.expect_data = words[r][q.word];
          rw_inflight[q.port][r]++;
        end
        OP_WRITE: begin
          q.allowed = ALLOW_OK;
          words[r][q.word] = q.data;
          defined[r][q.word] = 1'b1;
          rw_inflight[q.port][r]++;
          write_inflight[q.port][r]++;
        end
        OP_DEACTIVATE: begin
          q.allowed = ALLOW_OK;
          for (int i = 0; i < inorder[1 - q.port].size(); i++)
            if (inorder[1 - q.port][i].op == OP_RELEASE && inorder[1 - q.port][i].ray == r && !unchecked[r]) begin
              note($sformatf("DEACTIVATE of ray %0d meets its RELEASE on the other port; the test judges the pair", r));
              unchecked[r] = 1'b1;
              inorder[1 - q.port][i].allowed = ALLOW_OK | ALLOW_ERROR;
            end
          drop_pin(q.port, r);
          dec_inflight[r]++;
          slot_pending[q.handle]++;
          if (pins[r] == 0) begin
            slot_ray[q.handle] = -1;
            doubt_other_port(q);
          end
        end
        OP_RELEASE: begin
          if (pins[r] != 1) begin
            q.allowed = ALLOW_ERROR;
          end else if (act_inflight[r] > 0) begin
            note($sformatf("RELEASE of ray %0d meets its ACTIVATE; the test judges the pair", r));
            unchecked[r] = 1'b1;
            q.allowed = ALLOW_OK | ALLOW_ERROR;
          end else begin
            q.allowed = ALLOW_OK;
            q.applied = 1'b1;
            drop_pin(q.port, r);
            rel_inflight[r]++;
            slot_pending[q.handle]++;
            slot_ray[q.handle] = -1;
            live[r] = 1'b0;
            for (int w = 0; w < 4; w++)
              defined[r][w] = 1'b0;
            doubt_other_port(q);
          end
        end
        default: ;
      endcase
    endfunction

    // unpinned handle
    function void accept_unpinned(bench_request q);
      bit doubtful;
      doubtful = unpinned_activation_open() || slot_pending[q.handle] > 0;
      q.allowed = ALLOW_ERROR;
      if (doubtful) begin
        q.allowed = ALLOW_OK | ALLOW_ERROR;
        q.zero_data = 1'b0;
      end
    endfunction

    // Requests of the other port to a slot losing its last pin may act before or after it, so they
    // may be refused. Two DEACTIVATEs of two pins succeed in either order.
    function void doubt_other_port(bench_request q);
      int other;
      other = 1 - q.port;
      for (int i = 0; i < inorder[other].size(); i++)
        if (inorder[other][i].handle == q.handle && inorder[other][i].op <= OP_RELEASE &&
            !(inorder[other][i].op == OP_DEACTIVATE && inorder[other][i].ray == q.ray && q.ray >= 0 &&
              inorder[other][i].allowed == ALLOW_OK)) begin
          inorder[other][i].allowed = inorder[other][i].allowed | ALLOW_ERROR;
          inorder[other][i].zero_data = 1'b0;
          if (inorder[other][i].op == OP_WRITE)
            inorder[other][i].write_uncertain = 1'b1;
        end
    endfunction

    function void accept_config(bench_request q);
      logic [7:0] mask;
      bit refused;
      bit doubtful;
      config_t start;
      mask = q.data[71:64];
      q.check_handle = 1'b0;
      q.zero_data = 1'b0;
      if (q.port == 0) begin
        q.allowed = ALLOW_ERROR;
        return;
      end
      start = cfg_pending ? cfg_pending_value : cfg;
      q.config_before = start;
      q.config_after = config_apply(start, q.data);
      refused = config_value_refused(q.data);
      doubtful = 1'b0;
      if (mask[MASK_BASE] || (mask[MASK_ENABLE] && !q.data[60])) begin
        if (any_line_in_l2())
          refused = 1'b1;
        else if (start.enable && any_parked())
          doubtful = 1'b1;
      end
      if (refused) begin
        q.allowed = ALLOW_ERROR;
        q.config_after = start;
      end else if (doubtful) begin
        q.allowed = ALLOW_OK | ALLOW_ERROR;
        q.config_uncertain = 1'b1;
      end else begin
        q.allowed = ALLOW_OK;
      end
      cfg_pending = 1'b1;
      cfg_pending_value = q.config_after;
    endfunction

    // response handshake
    function bench_request respond(int port, logic [2:0] op, logic [1:0] status, logic [9:0] handle, logic [127:0] data);
      bench_request q;
      responses[port]++;
      status_count[status]++;
      if (op == OP_ACTIVATE) begin
        int ray;
        int index;
        ray = int'(data[10:0]);
        index = -1;
        for (int i = 0; i < activates[port].size(); i++)
          if (index < 0 && activates[port][i].ray == ray)
            index = i;
        if (index < 0) begin
          fail($sformatf("%s ACTIVATE response for ray %0d with no ACTIVATE of it outstanding on the port", port_name(port), ray));
          return null;
        end
        q = activates[port][index];
        activates[port].delete(index);
        if ($isunknown(data))
          fail($sformatf("ACTIVATE response data %032h has unknown bits", data));
        record(q, op, status, handle, data);
        answer_activate(q);
        return q;
      end

      if (inorder[port].size() == 0) begin
        fail($sformatf("%s response op=%0d status=%0d handle=%03h with no request outstanding", port_name(port), op, status, handle));
        return null;
      end
      q = inorder[port].pop_front();
      record(q, op, status, handle, data);
      if (op != q.op)
        fail($sformatf("response op=%0d does not answer the oldest request, %s", op, q.describe()));
      if (!q.allowed[status])
        fail($sformatf("status %0d where %04b is allowed, %s", status, q.allowed, q.describe()));
      if (q.check_handle && handle != q.handle)
        fail($sformatf("response handle %03h, %s", handle, q.describe()));
      // An unwritten word of a new slot may read as anything, unknown bits included.
      if ($isunknown(data) && !(q.op == OP_READ && status == STATUS_OK && !q.check_data))
        fail($sformatf("response data %032h has unknown bits, %s", data, q.describe()));
      if (q.op == OP_READ && status == STATUS_OK && q.check_data && data !== q.expect_data)
        fail($sformatf("READ data %032h, expected %032h, %s", data, q.expect_data, q.describe()));
      if (status != STATUS_OK && q.op <= OP_RELEASE && data !== '0)
        fail($sformatf("refused request answered with data %032h, %s", data, q.describe()));
      if (q.zero_data && status == STATUS_OK && q.op != OP_READ && data !== '0)
        fail($sformatf("response data %032h should be zero, %s", data, q.describe()));
      if (q.op > OP_CONFIG && data !== '0)
        fail($sformatf("reserved operation answered with data %032h, %s", data, q.describe()));
      settle(q, status, data);
      return q;
    endfunction

    function void record(bench_request q, logic [2:0] op, logic [1:0] status, logic [9:0] handle, logic [127:0] data);
      q.done = 1'b1;
      q.rsp_op = op;
      q.status = status;
      q.rsp_handle = handle;
      q.rsp_data = data;
      q.answered = cycle;
    endfunction

    // in-order bookkeeping
    function void settle(bench_request q, logic [1:0] status, logic [127:0] data);
      int r;
      r = q.ray;
      case (q.op)
        OP_READ: begin
          if (r >= 0)
            rw_inflight[q.port][r]--;
        end
        OP_WRITE: begin
          if (r >= 0) begin
            rw_inflight[q.port][r]--;
            write_inflight[q.port][r]--;
            if (q.write_uncertain)
              defined[r][q.word] = 1'b0;
          end
        end
        OP_DEACTIVATE: begin
          if (r >= 0 && q.allowed == ALLOW_OK) begin
            dec_inflight[r]--;
            slot_pending[q.handle]--;
          end
        end
        OP_RELEASE: begin
          if (q.applied) begin
            releases++;
            rel_inflight[r]--;
            slot_pending[q.handle]--;
          end else if (r >= 0 && unchecked[r] && status == STATUS_OK) begin
            pins[r] = 0;
            port_pins[0][r] = 0;
            port_pins[1][r] = 0;
            live[r] = 1'b0;
            if (slot_ray[q.handle] == r)
              slot_ray[q.handle] = -1;
          end
        end
        OP_CONFIG: begin
          if (q.port == 1)
            settle_config(q, status, data);
        end
        default: ;
      endcase
    endfunction

    function void settle_config(bench_request q, logic [1:0] status, logic [127:0] data);
      config_t result;
      result = (status == STATUS_OK) ? q.config_after : q.config_before;
      if (q.config_uncertain && status != STATUS_OK)
        result = q.config_before;
      if (data !== config_word(result))
        fail($sformatf("CONFIG answered %032h, expected %032h, %s", data, config_word(result), q.describe()));
      if (result != cfg) begin
        cfg_previous = cfg;
        cfg_changed = cycle;
        cfg = result;
      end
      if (inorder[1].size() == 0 || !pending_config())
        cfg_pending = 1'b0;
      if (cfg_pending && q.config_uncertain)
        cfg_pending_value = result;
    endfunction

    function bit pending_config();
      for (int i = 0; i < inorder[1].size(); i++)
        if (inorder[1][i].op == OP_CONFIG)
          return 1'b1;
      return 1'b0;
    endfunction

    // A limit may act from the CONFIG's handshake to its response, so the largest value in force
    // is that of the last answer or of any CONFIG still open.
    function int write_limit_bound();
      int bound;
      bound = int'(cfg.max_writes);
      for (int i = 0; i < inorder[1].size(); i++)
        if (inorder[1][i].op == OP_CONFIG && int'(inorder[1][i].config_after.max_writes) > bound)
          bound = int'(inorder[1][i].config_after.max_writes);
      return bound;
    endfunction

    function int read_limit_bound();
      int bound;
      bound = int'(cfg.max_reads);
      for (int i = 0; i < inorder[1].size(); i++)
        if (inorder[1][i].op == OP_CONFIG && int'(inorder[1][i].config_after.max_reads) > bound)
          bound = int'(inorder[1][i].config_after.max_reads);
      return bound;
    endfunction

    function void answer_activate(bench_request q);
      int r;
      logic [1:0] status;
      r = q.ray;
      status = q.status;
      act_inflight[r]--;
      if (q.rsp_data[127:11] !== '0)
        fail($sformatf("ACTIVATE response data %032h has bits above the ray set, %s", q.rsp_data, q.describe()));
      if (status != STATUS_OK && q.rsp_handle !== '0)
        fail($sformatf("ACTIVATE answered status %0d with handle %03h, not zero, %s", status, q.rsp_handle, q.describe()));

      if (unchecked[r]) begin
        if (status == STATUS_OK) begin
          if (pins[r] == 0 || handle_of[r] != q.rsp_handle) begin
            if (pins[r] > 0 && slot_ray[handle_of[r]] == r)
              slot_ray[handle_of[r]] = -1;
            pins[r] = 0;
            port_pins[0][r] = 0;
            port_pins[1][r] = 0;
            if (!live[r])
              for (int w = 0; w < 4; w++)
                defined[r][w] = 1'b0;
          end
          live[r] = 1'b1;
          handle_of[r] = q.rsp_handle;
          slot_ray[q.rsp_handle] = r;
          pins[r]++;
          port_pins[q.port][r]++;
        end
        return;
      end

      // an ACTIVATE that arrives while a failed entry drains may share its failure
      if (q.must_status != STATUS_OK && status != q.must_status)
        fail($sformatf("ACTIVATE waiting on a failed %s answered %0d, %s", q.must_status == STATUS_LOST ? "spill" : "refill", status, q.describe()));
      // A rival ACTIVATE taken up to 4 cycles later may reach the ray first and answer LOST later.
      if (lost_next[r] && status != STATUS_LOST && !rival_activate_open(q))
        fail($sformatf("first ACTIVATE after ray %0d was lost answered %0d, %s", r, status, q.describe()));
      if (status == STATUS_LOST || status == STATUS_ERROR) begin
        if (q.must_status != status && !(status == STATUS_LOST && lost_next[r]) &&
            !(drain_status[r] == status && q.accepted >= drain_cycle[r] - 16))
          fail($sformatf("ACTIVATE answered %s with no %s failure of its ray, %s", status == STATUS_LOST ? "LOST" : "ERROR",
                         status == STATUS_LOST ? "spill" : "refill", q.describe()));
        if (status == STATUS_LOST)
          lost_next[r] = 1'b0;
        return;
      end
      if (!rival_activate_open(q))
        lost_next[r] = 1'b0;

      case (status)
        STATUS_OK: activate_granted(q);
        STATUS_RETRY: begin
          if (pins[r] > 0 && pins[r] + act_inflight[r] < MAX_PINS)
            fail($sformatf("RETRY for a pinned ray with %0d pins and %0d more ACTIVATEs open, %s", pins[r], act_inflight[r], q.describe()));
          if (pins[r] == 0) begin
            retry_unforced++;
            if (expect_no_retry)
              fail($sformatf("RETRY where resources were free, %s", q.describe()));
          end
        end
        default: ;
      endcase
    endfunction

    function bit rival_activate_open(bench_request q);
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < activates[p].size(); i++)
          if (activates[p][i].ray == q.ray && activates[p][i].accepted <= q.accepted + 4)
            return 1'b1;
      return 1'b0;
    endfunction

    function void activate_granted(bench_request q);
      int r;
      int holder;
      logic [9:0] h;
      r = q.ray;
      h = q.rsp_handle;
      if (pins[r] > 0) begin
        if (h !== handle_of[r])
          fail($sformatf("ACTIVATE of pinned ray %0d answered handle %03h, the ray holds %03h, %s", r, h, handle_of[r], q.describe()));
        if (pins[r] >= MAX_PINS)
          fail($sformatf("ACTIVATE granted an eighth pin on ray %0d, %s", r, q.describe()));
      end else begin
        holder = slot_ray[h];
        if (holder >= 0 && holder != r && !unchecked[holder])
          fail($sformatf("ACTIVATE of ray %0d answered handle %03h, which ray %0d holds pinned, %s", r, h, holder, q.describe()));
        if (line_state[r] != LINE_NONE)
          fail($sformatf("ACTIVATE of ray %0d answered OK while its line is %0d in L2 (spilling 1, spilled 2, refilling 3), %s", r, line_state[r], q.describe()));
        if (!live[r])
          for (int w = 0; w < 4; w++)
            defined[r][w] = 1'b0;
        live[r] = 1'b1;
        handle_of[r] = h;
        slot_ray[h] = r;
        allocations++;
      end
      pins[r]++;
      port_pins[q.port][r]++;
      drain_status[r] = STATUS_OK;
    endfunction

    function void adopt(int r, int port, int count, logic [9:0] handle);
      for (int h = 0; h < HANDLES; h++)
        if (slot_ray[h] == r)
          slot_ray[h] = -1;
      unchecked[r] = 1'b0;
      pins[r] = count;
      port_pins[0][r] = 0;
      port_pins[1][r] = 0;
      port_pins[port][r] = count;
      live[r] = count > 0;
      handle_of[r] = handle;
      if (count > 0)
        slot_ray[handle] = r;
      else
        for (int w = 0; w < 4; w++)
          defined[r][w] = 1'b0;
    endfunction

    // AXI events

    // A CONFIG acts before its response, so AXI may show any value still in flight.
    function void config_options(ref config_t options[$], input bit recent = 1'b1);
      options.push_back(cfg);
      if (recent && cycle - cfg_changed < 64)
        options.push_back(cfg_previous);
      for (int i = 0; i < inorder[1].size(); i++)
        if (inorder[1][i].op == OP_CONFIG)
          options.push_back(inorder[1][i].config_after);
    endfunction

    function bit config_field_allowed(logic [3:0] cache, logic [2:0] prot, logic [3:0] qos);
      config_t options[$];
      config_options(options);
      foreach (options[i])
        if (options[i].cache == cache && options[i].prot == prot && options[i].qos == qos)
          return 1'b1;
      return 1'b0;
    endfunction

    function int ray_of(logic [39:0] address);
      config_t options[$];
      logic [39:0] offset;
      config_options(options);
      foreach (options[i]) begin
        offset = address - options[i].base;
        if (offset[5:0] == 0 && offset < 40'(RAYS * 64))
          return int'(offset >> 6);
      end
      return -1;
    endfunction

    function bit spill_enabled_recently();
      config_t options[$];
      config_options(options, 1'b0);
      foreach (options[i])
        if (options[i].enable)
          return 1'b1;
      return 1'b0;
    endfunction

    function int spill_address(logic [39:0] address, logic [3:0] cache, logic [2:0] prot, logic [3:0] qos);
      int r;
      r = ray_of(address);
      if (!config_field_allowed(cache, prot, qos))
        fail($sformatf("AW cache %0h prot %0h qos %0h differ from the configuration", cache, prot, qos));
      if (r < 0) begin
        fail($sformatf("AW address %010h is not base %010h + 64 x ray", address, cfg.base));
        return -1;
      end
      if (!spill_enabled_recently())
        fail($sformatf("spill of ray %0d while spilling is disabled", r));
      if (unchecked[r]) begin
        if (line_state[r] != LINE_SPILLING)
          spills++;
        writes_open[r]++;
        line_state[r] = LINE_SPILLING;
        return r;
      end
      if (pins[r] > 0)
        fail($sformatf("spill of ray %0d, which holds %0d pins at handle %03h", r, pins[r], handle_of[r]));
      if (!live[r])
        fail($sformatf("spill of ray %0d, which is free", r));
      if (writes_open[r] > 0)
        fail($sformatf("second spill write of ray %0d while one is outstanding", r));
      if (line_state[r] == LINE_SPILLED || line_state[r] == LINE_REFILLING)
        fail($sformatf("spill of ray %0d, whose line is already in L2", r));
      if (line_state[r] == LINE_SPILLING) begin
        if (spill_failures[r] == 0)
          fail($sformatf("spill of ray %0d repeated with no failed write response", r));
        else
          spill_retries++;
      end else begin
        spill_failures[r] = 0;
        spills++;
        spill_order.push_back(r);
        spill_cycles.push_back(cycle);
      end
      writes_open[r]++;
      line_state[r] = LINE_SPILLING;
      return r;
    endfunction

    function void spill_data(int r, logic [511:0] line);
      if (unchecked[r])
        return;
      for (int w = 0; w < 4; w++)
        if (defined[r][w] && line[w * 128 +: 128] !== words[r][w])
          fail($sformatf("spill of ray %0d wrote word %0d as %032h, expected %032h", r, w, line[w * 128 +: 128], words[r][w]));
    endfunction

    function void spill_response(int r, logic [1:0] resp);
      if (r < 0)
        return;
      writes_open[r]--;
      if (resp == RESP_OKAY) begin
        line_state[r] = LINE_SPILLED;
        spill_failures[r] = 0;
        return;
      end
      spill_failures[r]++;
      if (spill_failures[r] >= SPILL_ATTEMPTS) begin
        lost_rays++;
        line_state[r] = LINE_NONE;
        live[r] = 1'b0;
        for (int w = 0; w < 4; w++)
          defined[r][w] = 1'b0;
        drain_status[r] = STATUS_LOST;
        drain_cycle[r] = cycle;
        if (!mark_waiters(r, STATUS_LOST, cycle))
          lost_next[r] = 1'b1;
      end
    endfunction

    function int refill_address(logic [39:0] address, logic [3:0] cache, logic [2:0] prot, logic [3:0] qos);
      int r;
      r = ray_of(address);
      if (!config_field_allowed(cache, prot, qos))
        fail($sformatf("AR cache %0h prot %0h qos %0h differ from the configuration", cache, prot, qos));
      if (r < 0) begin
        fail($sformatf("AR address %010h is not base %010h + 64 x ray", address, cfg.base));
        return -1;
      end
      if (unchecked[r]) begin
        reads_open[r]++;
        line_state[r] = LINE_REFILLING;
        refills++;
        return r;
      end
      if (line_state[r] != LINE_SPILLED || writes_open[r] > 0)
        fail($sformatf("refill of ray %0d before an OKAY write response of its spill (line state %0d)", r, line_state[r]));
      if (reads_open[r] > 0)
        fail($sformatf("second refill of ray %0d while one is outstanding", r));
      if (act_inflight[r] == 0)
        fail($sformatf("refill of ray %0d with no ACTIVATE of it outstanding", r));
      if (pins[r] > 0)
        fail($sformatf("refill of ray %0d, which holds %0d pins", r, pins[r]));
      reads_open[r]++;
      line_state[r] = LINE_REFILLING;
      drain_status[r] = STATUS_OK;
      refill_start[r] = cycle;
      refills++;
      return r;
    endfunction

    // waiters of a failed line
    function bit mark_waiters(int r, logic [1:0] status, longint latest);
      bit any;
      any = 1'b0;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < activates[p].size(); i++)
          if (activates[p][i].ray == r) begin
            any = 1'b1;
            if (activates[p][i].accepted <= latest)
              activates[p][i].must_status = status;
          end
      return any;
    endfunction

    function void refill_response(int r, bit failed);
      if (r < 0)
        return;
      reads_open[r]--;
      refill_end[r] = cycle;
      if (failed) begin
        refill_errors++;
        line_state[r] = LINE_SPILLED;
        drain_status[r] = STATUS_ERROR;
        drain_cycle[r] = cycle;
        void'(mark_waiters(r, STATUS_ERROR, cycle - 16));
      end else begin
        line_state[r] = LINE_NONE;
      end
    endfunction
  endclass

  // AXI transaction
  class axi_burst;
    bit write;
    logic [5:0] id;
    logic [39:0] address;
    int ray;
    logic [511:0] line;
    int beats;
    longint due;
    logic [1:0] resp;
    logic [1:0] first_resp;
    bit forced;
  endclass

  typedef struct {
    logic awvalid;
    logic [5:0] awid;
    logic [39:0] awaddr;
    logic [7:0] awlen;
    logic [2:0] awsize;
    logic [1:0] awburst;
    logic awlock;
    logic [3:0] awcache;
    logic [2:0] awprot;
    logic [3:0] awqos;
    logic [3:0] awregion;
    logic wvalid;
    logic [255:0] wdata;
    logic [31:0] wstrb;
    logic wlast;
    logic bready;
    logic arvalid;
    logic [5:0] arid;
    logic [39:0] araddr;
    logic [7:0] arlen;
    logic [2:0] arsize;
    logic [1:0] arburst;
    logic arlock;
    logic [3:0] arcache;
    logic [2:0] arprot;
    logic [3:0] arqos;
    logic [3:0] arregion;
    logic rready;
  } axi_master_t;

  typedef struct {
    logic awready;
    logic wready;
    logic bvalid;
    logic [5:0] bid;
    logic [1:0] bresp;
    logic arready;
    logic rvalid;
    logic [5:0] rid;
    logic [255:0] rdata;
    logic [1:0] rresp;
    logic rlast;
  } axi_slave_t;

  // injected error
  class axi_fault;
    bit write;
    int ray;
    int count;
    logic [1:0] resp;
    bit second_beat;
    bit first_only;
  endclass

  // L2 model and AXI checker
  class l2_memory;
    rpc_model model;
    bench_random rng;

    logic [511:0] lines[logic [39:0]];
    axi_burst write_address[$];
    logic [255:0] write_beats[$];
    bit write_lasts[$];
    axi_burst write_wait[$];
    axi_burst read_wait[$];
    axi_burst read_current;
    axi_burst write_current;
    axi_fault faults[$];

    // settings
    int read_latency_min;
    int read_latency_max;
    int write_latency_min;
    int write_latency_max;
    int aw_ready_percent;
    int write_answer_period;
    int read_answer_period;
    bit hold_writes;
    bit hold_reads;
    int w_ready_percent;
    int ar_ready_percent;
    int beat_gap_percent;
    int write_error_percent;
    int read_error_percent;

    // protocol state
    axi_master_t last;
    axi_slave_t out;
    bit held_aw;
    bit held_w;
    bit held_ar;
    int writes_outstanding;
    int reads_outstanding;
    int max_writes;
    int max_reads;
    bit ids_write[64];
    bit ids_read[64];

    // bursts raised and not yet answered, against the limits
    int writes_raised;
    int reads_raised;
    int write_window;
    int read_window;
    int writes_allowed;
    int reads_allowed;
    int writes_raised_peak;
    int reads_raised_peak;
    int writes_seen;
    int reads_seen;
    int write_raises;
    int read_raises;
    longint write_raised_at;
    longint write_answered_at;
    longint read_raised_at;
    longint read_answered_at;
    bit quiesced;
    int write_count;
    int read_count;
    longint write_lines;
    longint read_lines;
    int injected_write_errors;
    int injected_read_errors;

    function new(rpc_model model, bench_random rng);
      this.model = model;
      this.rng = rng;
      read_latency_min = 20;
      read_latency_max = 60;
      write_latency_min = 10;
      write_latency_max = 40;
      aw_ready_percent = 100;
      write_answer_period = 0;
      read_answer_period = 0;
      hold_writes = 1'b0;
      hold_reads = 1'b0;
      w_ready_percent = 100;
      ar_ready_percent = 100;
      beat_gap_percent = 0;
      write_error_percent = 0;
      read_error_percent = 0;
      max_writes = 0;
      max_reads = 0;
      clear_peaks();
      write_count = 0;
      read_count = 0;
      write_lines = 0;
      read_lines = 0;
      injected_write_errors = 0;
      injected_read_errors = 0;
      reset();
    endfunction

    // port reset, lines kept
    function void reset();
      write_address.delete();
      write_beats.delete();
      write_lasts.delete();
      write_wait.delete();
      read_wait.delete();
      read_current = null;
      write_current = null;
      held_aw = 1'b0;
      held_w = 1'b0;
      held_ar = 1'b0;
      writes_outstanding = 0;
      reads_outstanding = 0;
      writes_raised = 0;
      reads_raised = 0;
      writes_seen = 0;
      reads_seen = 0;
      write_window = MAX_WRITES;
      read_window = MAX_READS;
      writes_allowed = MAX_WRITES;
      reads_allowed = MAX_READS;
      write_raised_at = 0;
      write_answered_at = 0;
      read_raised_at = 0;
      read_answered_at = 0;
      quiesced = 1'b0;
      for (int i = 0; i < 64; i++) begin
        ids_write[i] = 1'b0;
        ids_read[i] = 1'b0;
      end
      out.awready = 1'b0;
      out.wready = 1'b0;
      out.bvalid = 1'b0;
      out.bid = '0;
      out.bresp = '0;
      out.arready = 1'b0;
      out.rvalid = 1'b0;
      out.rid = '0;
      out.rdata = '0;
      out.rresp = '0;
      out.rlast = 1'b0;
    endfunction

    // most bursts raised and not answered, seen at a raise
    function void clear_peaks();
      writes_raised_peak = 0;
      reads_raised_peak = 0;
      write_raises = 0;
      read_raises = 0;
    endfunction

    function int idle();
      return write_address.size() == 0 && write_beats.size() == 0 && write_wait.size() == 0 &&
             read_wait.size() == 0 && read_current == null && write_current == null &&
             !out.bvalid && !out.rvalid;
    endfunction

    // a first-beat fault fails the second beat too at random, unless first_only
    function void inject(bit write, int ray, int count, logic [1:0] resp, bit second_beat, bit first_only = 1'b0);
      axi_fault f;
      f = new();
      f.first_only = first_only;
      f.write = write;
      f.ray = ray;
      f.count = count;
      f.resp = resp;
      f.second_beat = second_beat;
      faults.push_back(f);
    endfunction

    function logic [1:0] fault_for(bit write, int ray, output bit second_beat, output bit first_only);
      second_beat = 1'b0;
      first_only = 1'b0;
      foreach (faults[i])
        if (faults[i].write == write && (faults[i].ray == ray || faults[i].ray < 0) && faults[i].count > 0) begin
          faults[i].count--;
          second_beat = faults[i].second_beat;
          first_only = faults[i].first_only;
          return faults[i].resp;
        end
      if (write && write_error_percent > 0 && rng.chance(write_error_percent))
        return rng.chance(50) ? RESP_SLVERR : RESP_DECERR;
      if (!write && read_error_percent > 0 && rng.chance(read_error_percent)) begin
        second_beat = rng.chance(50);
        return rng.chance(50) ? RESP_SLVERR : RESP_DECERR;
      end
      return RESP_OKAY;
    endfunction

    // SLVERR on the youngest write whose response has not been presented
    function bit fail_last_write();
      if (write_address.size() > 0) begin
        write_address[write_address.size() - 1].forced = 1'b1;
        return 1'b1;
      end
      if (write_wait.size() > 0) begin
        axi_burst t;
        t = write_wait[write_wait.size() - 1];
        if (t.resp == RESP_OKAY) begin
          t.resp = RESP_SLVERR;
          injected_write_errors++;
        end
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function longint due(int low, int high);
      return cycle + longint'(rng.range(low, high));
    endfunction

    function void check_burst_fields(string channel, logic [7:0] len, logic [2:0] size, logic [1:0] burst, logic lock, logic [3:0] region);
      if (len !== 8'd1 || size !== 3'd5 || burst !== 2'b01 || lock !== 1'b0 || region !== 4'd0)
        fail($sformatf("%s burst fields len=%0d size=%0d burst=%0d lock=%0d region=%0d, expected 1, 5, INCR, 0, 0",
                       channel, len, size, burst, lock, region));
    endfunction

    // valid and payload stable until ready
    function void check_stable(axi_master_t m);
      if (held_aw) begin
        if (!m.awvalid)
          fail("awvalid fell before awready");
        else if (m.awid !== last.awid || m.awaddr !== last.awaddr || m.awlen !== last.awlen || m.awcache !== last.awcache ||
                 m.awprot !== last.awprot || m.awqos !== last.awqos || m.awsize !== last.awsize || m.awburst !== last.awburst)
          fail("AW payload changed while awvalid waited for awready");
      end
      if (held_w) begin
        if (!m.wvalid)
          fail("wvalid fell before wready");
        else if (m.wdata !== last.wdata || m.wstrb !== last.wstrb || m.wlast !== last.wlast)
          fail("W payload changed while wvalid waited for wready");
      end
      if (held_ar) begin
        if (!m.arvalid)
          fail("arvalid fell before arready");
        else if (m.arid !== last.arid || m.araddr !== last.araddr || m.arlen !== last.arlen || m.arcache !== last.arcache ||
                 m.arprot !== last.arprot || m.arqos !== last.arqos || m.arsize !== last.arsize || m.arburst !== last.arburst)
          fail("AR payload changed while arvalid waited for arready");
      end
    endfunction

    // The design counts a burst from the cycle in which it leaves its address queue, which comes
    // after the raise of the burst before it, so each raise is judged against the largest limit
    // in force since the previous raise.
    function void count_raised(axi_master_t m);
      int bound;
      bound = model.write_limit_bound();
      if (bound > write_window)
        write_window = bound;
      if (m.awvalid === 1'b1 && !held_aw) begin
        writes_raised++;
        write_raises++;
        write_raised_at = cycle;
        writes_allowed = write_window;
        write_window = bound;
        if (writes_raised > writes_raised_peak)
          writes_raised_peak = writes_raised;
      end
      bound = model.read_limit_bound();
      if (bound > read_window)
        read_window = bound;
      if (m.arvalid === 1'b1 && !held_ar) begin
        reads_raised++;
        read_raises++;
        read_raised_at = cycle;
        reads_allowed = read_window;
        read_window = bound;
        if (reads_raised > reads_raised_peak)
          reads_raised_peak = reads_raised;
      end
      writes_seen = writes_raised;
      reads_seen = reads_raised;
    endfunction

    // one rising edge
    function void step(axi_master_t m, ref string trace[$]);
      bit aw_fire;
      bit w_fire;
      bit b_fire;
      bit ar_fire;
      bit r_fire;
      if (m.awvalid !== 1'b0 && m.awvalid !== 1'b1 || m.wvalid !== 1'b0 && m.wvalid !== 1'b1 || m.arvalid !== 1'b0 && m.arvalid !== 1'b1 ||
          m.bready !== 1'b0 && m.bready !== 1'b1 || m.rready !== 1'b0 && m.rready !== 1'b1)
        fail("an AXI valid or ready of the master is unknown after reset");
      check_stable(m);
      count_raised(m);
      aw_fire = m.awvalid === 1'b1 && out.awready;
      w_fire = m.wvalid === 1'b1 && out.wready;
      ar_fire = m.arvalid === 1'b1 && out.arready;
      b_fire = out.bvalid && m.bready === 1'b1;
      r_fire = out.rvalid && m.rready === 1'b1;
      if (quiesced && (m.awvalid === 1'b1 || m.arvalid === 1'b1))
        fail("an AXI address was presented after quiesce_ack");

      if (aw_fire) begin
        axi_burst t;
        check_burst_fields("AW", m.awlen, m.awsize, m.awburst, m.awlock, m.awregion);
        if (int'(m.awid) >= WRITE_IDS)
          fail($sformatf("write ID %0d is not a buffer line (0 to %0d)", m.awid, WRITE_IDS - 1));
        if (ids_write[m.awid])
          fail($sformatf("write ID %0d reused while outstanding", m.awid));
        ids_write[m.awid] = 1'b1;
        t = new();
        t.write = 1'b1;
        t.id = m.awid;
        t.address = m.awaddr;
        t.beats = 0;
        t.line = '0;
        t.ray = model.spill_address(m.awaddr, m.awcache, m.awprot, m.awqos);
        write_address.push_back(t);
        writes_outstanding++;
        if (writes_outstanding > max_writes)
          max_writes = writes_outstanding;
        if (writes_outstanding > SPILL_LINES)
          fail($sformatf("more than %0d writes outstanding, the pool less the lines kept for refills", SPILL_LINES));
        write_count++;
      end

      if (w_fire) begin
        if (m.wstrb !== '1)
          fail($sformatf("write strobes %08h are not all set", m.wstrb));
        write_beats.push_back(m.wdata);
        write_lasts.push_back(m.wlast);
      end

      // W beats to write addresses
      while (write_address.size() > 0 && write_beats.size() > 0) begin
        axi_burst t;
        bit beat_last;
        t = write_address[0];
        t.line[t.beats * 256 +: 256] = write_beats.pop_front();
        beat_last = write_lasts.pop_front();
        t.beats++;
        if (beat_last !== (t.beats == 2))
          fail($sformatf("wlast %0d on beat %0d of the write to %010h", beat_last, t.beats, t.address));
        if (t.beats == 2) begin
          bit unused;
          bit unused_first;
          void'(write_address.pop_front());
          if (t.ray >= 0)
            model.spill_data(t.ray, t.line);
          t.resp = fault_for(1'b1, t.ray, unused, unused_first);
          if (t.forced)
            t.resp = RESP_SLVERR;
          if (t.resp != RESP_OKAY)
            injected_write_errors++;
          else
            lines[t.address] = t.line;
          t.due = due(write_latency_min, write_latency_max);
          write_wait.push_back(t);
        end
      end

      if (b_fire) begin
        trace.push_back($sformatf("AXI B id=%02h resp=%0d", out.bid, out.bresp));
        ids_write[out.bid] = 1'b0;
        writes_outstanding--;
        writes_raised--;
        write_answered_at = cycle;
        model.spill_response(write_current.ray, out.bresp);
        write_lines++;
        write_current = null;
      end

      if (ar_fire) begin
        axi_burst t;
        check_burst_fields("AR", m.arlen, m.arsize, m.arburst, m.arlock, m.arregion);
        if (int'(m.arid) >= READ_IDS)
          fail($sformatf("read ID %0d is not a merge entry (0 to %0d)", m.arid, READ_IDS - 1));
        if (ids_read[m.arid])
          fail($sformatf("read ID %0d reused while outstanding", m.arid));
        ids_read[m.arid] = 1'b1;
        t = new();
        t.write = 1'b0;
        t.id = m.arid;
        t.address = m.araddr;
        t.ray = model.refill_address(m.araddr, m.arcache, m.arprot, m.arqos);
        if (lines.exists(m.araddr))
          t.line = lines[m.araddr];
        else
          t.line = {rng.word(), rng.word(), rng.word(), rng.word()};
        begin
          bit second;
          bit first_only;
          t.first_resp = RESP_OKAY;
          t.resp = fault_for(1'b0, t.ray, second, first_only);
          if (t.resp != RESP_OKAY) begin
            injected_read_errors++;
            if (!second) begin
              t.first_resp = t.resp;
              t.resp = RESP_OKAY;
              if (!first_only && rng.chance(50))
                t.resp = t.first_resp;
            end
          end
        end
        t.due = due(read_latency_min, read_latency_max);
        t.beats = 0;
        read_wait.push_back(t);
        reads_outstanding++;
        if (reads_outstanding > max_reads)
          max_reads = reads_outstanding;
        if (reads_outstanding > READ_IDS)
          fail($sformatf("more than %0d reads outstanding", READ_IDS));
        read_count++;
      end

      if (r_fire) begin
        trace.push_back($sformatf("AXI R id=%02h resp=%0d last=%0d", out.rid, out.rresp, out.rlast));
        read_current.beats++;
        if (read_current.beats == 2) begin
          ids_read[read_current.id] = 1'b0;
          reads_outstanding--;
          reads_raised--;
          read_answered_at = cycle;
          model.refill_response(read_current.ray, read_current.first_resp != RESP_OKAY || read_current.resp != RESP_OKAY);
          read_lines++;
          read_current = null;
        end
      end

      last = m;
      held_aw = m.awvalid === 1'b1 && !aw_fire;
      held_w = m.wvalid === 1'b1 && !w_fire;
      held_ar = m.arvalid === 1'b1 && !ar_fire;
      drive(r_fire);
    endfunction

    function int pick(ref axi_burst list[$]);
      int choices[$];
      foreach (list[i])
        if (list[i].due <= cycle) begin
          bit older_same_id;
          older_same_id = 1'b0;
          for (int j = 0; j < i; j++)
            if (list[j].id == list[i].id)
              older_same_id = 1'b1;
          if (!older_same_id)
            choices.push_back(i);
        end
      if (choices.size() == 0)
        return -1;
      // random order, but a burst due for 1,000 cycles goes first, so that none starves
      // behind later ones while responses are paced
      foreach (choices[k])
        if (cycle - list[choices[k]].due > 1000)
          return choices[k];
      return choices[rng.below(choices.size())];
    endfunction

    // outputs for the next cycle
    function void drive(bit r_taken);
      out.awready = rng.chance(aw_ready_percent);
      out.wready = rng.chance(w_ready_percent);
      out.arready = rng.chance(ar_ready_percent);

      if (write_current == null) begin
        int index;
        // a period, where set, gives at most one write response in that many cycles
        if (hold_writes || write_answer_period > 0 && cycle % write_answer_period != 0)
          index = -1;
        else
          index = pick(write_wait);
        out.bvalid = 1'b0;
        if (index >= 0) begin
          write_current = write_wait[index];
          write_wait.delete(index);
          out.bvalid = 1'b1;
          out.bid = write_current.id;
          out.bresp = write_current.resp;
        end
      end

      if (out.rvalid && !r_taken)
        return;
      out.rvalid = 1'b0;
      out.rlast = 1'b0;
      if (read_current == null) begin
        int index;
        if (hold_reads || read_answer_period > 0 && cycle % read_answer_period != 0)
          index = -1;
        else
          index = pick(read_wait);
        if (index >= 0) begin
          read_current = read_wait[index];
          read_wait.delete(index);
        end
      end
      if (read_current == null)
        return;
      if (read_current.beats == 1 && beat_gap_percent > 0 && rng.chance(beat_gap_percent))
        return;
      out.rvalid = 1'b1;
      out.rid = read_current.id;
      out.rdata = read_current.line[read_current.beats * 256 +: 256];
      out.rresp = read_current.beats == 0 ? read_current.first_resp : read_current.resp;
      out.rlast = read_current.beats == 1;
    endfunction
  endclass

endpackage
