`timescale 1ns/1ps

package tb_rpc_traffic_pkg;

  import tb_rpc_pkg::*;

  virtual class traffic_source;
    bench_request pending[PORTS];

    pure virtual function bench_request next(int port);

    virtual function void granted(int port, int ray);
    endfunction

    virtual function void answered(bench_request q);
    endfunction

    virtual function void clear();
      pending[0] = null;
      pending[1] = null;
    endfunction
  endclass

  // random traffic
  class random_traffic extends traffic_source;
    rpc_model model;
    bench_random rng;
    int held[PORTS][$];
    bit listed[PORTS][RAYS];
    int ray_first;
    int ray_count;
    int hold_limit;
    int activate_limit;
    int idle_percent;
    int merge_ray;
    bit enabled;
    int limit_percent;
    int limit_low;
    bit config_requests;

    function new(rpc_model model, bench_random rng, int ray_count);
      this.model = model;
      this.rng = rng;
      this.ray_count = ray_count;
      ray_first = 0;
      hold_limit = 160;
      activate_limit = 10;
      idle_percent = 5;
      merge_ray = -1;
      enabled = 1'b1;
      limit_percent = 0;
      limit_low = 8;
      config_requests = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        pending[p] = null;
        for (int r = 0; r < RAYS; r++)
          listed[p][r] = 1'b0;
      end
    endfunction

    virtual function void clear();
      for (int p = 0; p < PORTS; p++) begin
        pending[p] = null;
        held[p].delete();
        for (int r = 0; r < RAYS; r++)
          listed[p][r] = 1'b0;
      end
      merge_ray = -1;
    endfunction

    virtual function void granted(int port, int ray);
      if (!listed[port][ray]) begin
        listed[port][ray] = 1'b1;
        held[port].push_back(ray);
      end
    endfunction

    function int pick_held(int port);
      for (int tries = 0; tries < 12 && held[port].size() > 0; tries++) begin
        int index;
        int ray;
        index = rng.below(held[port].size());
        ray = held[port][index];
        if (model.port_pins[port][ray] == 0) begin
          listed[port][ray] = 1'b0;
          held[port].delete(index);
        end else begin
          return ray;
        end
      end
      return -1;
    endfunction

    function bit other_pending(int port, int ray, logic [2:0] op);
      bench_request q;
      q = pending[1 - port];
      if (q == null)
        return 1'b0;
      if (q.op == OP_ACTIVATE)
        return op == OP_ACTIVATE && int'(q.data[10:0]) == ray;
      if (q.op > OP_RELEASE)
        return 1'b0;
      return model.slot_ray[q.handle] == ray && q.op == op;
    endfunction

    function bench_request make(int port, logic [2:0] op, logic [9:0] handle, logic [1:0] word, logic [127:0] data);
      bench_request q;
      q = new(port, op, handle, word, data);
      return q;
    endfunction

    function bench_request read_write(int port, bit write);
      int r;
      int other;
      other = 1 - port;
      r = pick_held(port);
      if (r < 0)
        return null;
      if (write && (model.rw_inflight[other][r] > 0 || other_pending(port, r, OP_READ) || other_pending(port, r, OP_WRITE)))
        return null;
      if (!write && (model.write_inflight[other][r] > 0 || other_pending(port, r, OP_WRITE)))
        return null;
      return make(port, write ? OP_WRITE : OP_READ, model.handle_of[r], 2'(rng.below(4)), rng.word());
    endfunction

    // RELEASE on the other port
    function bit other_release(int port, int ray);
      int other;
      other = 1 - port;
      for (int i = 0; i < model.inorder[other].size(); i++)
        if (model.inorder[other][i].op == OP_RELEASE && model.inorder[other][i].ray == ray)
          return 1'b1;
      return other_pending(port, ray, OP_RELEASE);
    endfunction

    function bit stale_open();
      for (int p = 0; p < PORTS; p++) begin
        if (stale_waiting(p))
          return 1'b1;
        for (int i = 0; i < model.inorder[p].size(); i++)
          if (model.inorder[p][i].op inside {OP_WRITE, OP_DEACTIVATE, OP_RELEASE} && model.inorder[p][i].ray < 0)
            return 1'b1;
      end
      return 1'b0;
    endfunction

    function bench_request deactivate(int port);
      int r;
      r = pick_held(port);
      if (r < 0 || other_release(port, r))
        return null;
      return make(port, OP_DEACTIVATE, model.handle_of[r], 2'(rng.below(4)), rng.word());
    endfunction

    function bench_request release_ray(int port);
      int r;
      r = pick_held(port);
      if (r < 0 || model.act_inflight[r] > 0 || other_pending(port, r, OP_ACTIVATE))
        return null;
      if (model.dec_inflight[r] > 0 || other_pending(port, r, OP_DEACTIVATE))
        return null;
      return make(port, OP_RELEASE, model.handle_of[r], 2'(rng.below(4)), '0);
    endfunction

    function bench_request activate(int port);
      int r;
      if (model.activates[port].size() >= activate_limit)
        return null;
      r = -1;
      if (merge_ray >= 0 && rng.chance(70)) begin
        r = merge_ray;
        merge_ray = -1;
      end else if (rng.chance(25)) begin
        int other;
        other = rng.below(PORTS);
        for (int tries = 0; tries < 6 && held[other].size() > 0 && r < 0; tries++) begin
          int candidate;
          candidate = held[other][rng.below(held[other].size())];
          if (model.pins[candidate] + model.act_inflight[candidate] < (rng.chance(10) ? 9 : 6))
            r = candidate;
        end
      end
      if (r < 0)
        for (int tries = 0; tries < 12 && r < 0; tries++) begin
          int candidate;
          candidate = ray_first + rng.below(ray_count);
          if (model.pins[candidate] == 0)
            r = candidate;
        end
      if (r < 0 || model.rel_inflight[r] > 0 || other_pending(port, r, OP_RELEASE))
        return null;
      if (model.pins[r] == 0 && stale_open())
        return null;
      if (model.pins[r] == 0 && rng.chance(15))
        merge_ray = r;
      return make(port, OP_ACTIVATE, '0, 2'(rng.below(4)), {rng.word() & ~128'h7ff, 11'(r)});
    endfunction

    function bit stale_waiting(int port);
      bench_request q;
      q = pending[port];
      return q != null && q.op inside {OP_WRITE, OP_DEACTIVATE, OP_RELEASE} && model.slot_ray[q.handle] < 0;
    endfunction

    // only READs to an unpinned handle while an ACTIVATE could take its slot
    function bench_request stale(int port);
      logic [9:0] h;
      bit doubtful;
      logic [2:0] op;
      doubtful = model.unpinned_activation_open();
      for (int p = 0; p < PORTS; p++)
        if (pending[p] != null && pending[p].op == OP_ACTIVATE)
          doubtful = 1'b1;
      for (int tries = 0; tries < 8; tries++) begin
        h = 10'(rng.below(HANDLES));
        if (model.slot_ray[h] < 0 && model.slot_pending[h] == 0)
          break;
        h = 'x;
      end
      if ($isunknown(h))
        return null;
      op = doubtful ? OP_READ : 3'(rng.range(0, 4));
      if (op == OP_ACTIVATE)
        op = OP_READ;
      return make(port, op, h, 2'(rng.below(4)), rng.word());
    endfunction

    function bench_request configure(int port);
      logic [127:0] data;
      logic [7:0] mask;
      data = rng.word();
      mask = 8'(rng.below(32)) & 8'b00011110;
      if (rng.chance(30))
        mask = '0;
      data[59:52] = rng.chance(10) ? 8'd0 : 8'(rng.range(1, 255));
      if (limit_percent > 0 && rng.chance(limit_percent)) begin
        mask[MASK_MAX_WRITES] = rng.chance(70);
        mask[MASK_MAX_READS] = rng.chance(70);
        data[77:72] = 6'(rng.range(limit_low, MAX_WRITES));
        data[85:80] = 6'(rng.range(limit_low, MAX_READS));
        if (rng.chance(10))
          data[77:72] = rng.chance(50) ? 6'd0 : 6'(rng.range(MAX_WRITES + 1, 63));
        if (rng.chance(10))
          data[85:80] = rng.chance(50) ? 6'd0 : 6'(rng.range(MAX_READS + 1, 63));
      end

      // unused bits are written as zero
      data[47] = 1'b0;
      data[63:61] = '0;
      data[79:78] = '0;
      data[127:86] = '0;
      data[71:64] = mask;
      return make(port, OP_CONFIG, 10'(rng.below(HANDLES)), '0, data);
    endfunction

    virtual function bench_request next(int port);
      bench_request q;
      int choice;
      int hold_count;
      if (!enabled || rng.chance(idle_percent))
        return null;
      hold_count = held[port].size();
      for (int tries = 0; tries < 4; tries++) begin
        choice = rng.below(100);
        if (hold_count < 8 && choice < 60)
          q = activate(port);
        else if (hold_count > hold_limit && choice < 40)
          q = deactivate(port);
        else if (choice < 30)
          q = read_write(port, 1'b0);
        else if (choice < 55)
          q = read_write(port, 1'b1);
        else if (choice < 69)
          q = activate(port);
        else if (choice < 82)
          q = deactivate(port);
        else if (choice < 86)
          q = release_ray(port);
        else if (choice < 89)
          q = stale(port);
        else if (choice < 94)
          q = make(port, 3'(rng.range(6, 7)), 10'(rng.below(HANDLES)), 2'(rng.below(4)), rng.word());
        else if (choice < 97 && config_requests && (port == 1 || rng.chance(20)))
          q = configure(port);
        else
          q = read_write(port, rng.chance(50));
        if (q != null)
          return q;
      end
      return null;
    endfunction
  endclass

  // full load
  class workload_traffic extends traffic_source;
    rpc_model model;
    bench_random rng;
    int read_rays[$];
    int other_rays[$];
    int churn[$];
    bit is_churn[RAYS];
    int fresh_next;
    int fresh_end;
    bench_request follow[PORTS][$];
    int activate_limit;
    int activate_percent;
    int activate_port;
    int fresh_percent;
    int read_index;
    bit running;

    // steady window: each port on one bank, and the next ACTIVATE sent after the answered ray's
    // requests (order 0), ahead of them (order 1), or each way in turn for order_period requests (2)
    bit spread_banks;
    int bank_rays[PORTS][4][$];
    int port_bank[PORTS];
    int activate_order;
    int order_period;
    int requests[PORTS];
    int placed;
    int placed_in_port_banks;

    function new(rpc_model model, bench_random rng);
      this.model = model;
      this.rng = rng;
      fresh_next = 0;
      fresh_end = 0;
      activate_limit = 14;
      activate_percent = 100;
      activate_port = -1;
      fresh_percent = 0;
      read_index = 0;
      running = 1'b0;
      spread_banks = 1'b0;
      port_bank = '{0, 1};
      activate_order = 2;
      order_period = 1000;
      requests = '{0, 0};
      placed = 0;
      placed_in_port_banks = 0;
      for (int r = 0; r < RAYS; r++)
        is_churn[r] = 1'b0;
      pending[0] = null;
      pending[1] = null;
    endfunction

    virtual function void clear();
      pending[0] = null;
      pending[1] = null;
      follow[0].delete();
      follow[1].delete();
      running = 1'b0;
    endfunction

    function void add_churn(int ray);
      if (!is_churn[ray]) begin
        is_churn[ray] = 1'b1;
        churn.push_back(ray);
      end
    endfunction

    function int pick_spilled();
      for (int tries = 0; tries < 16; tries++) begin
        int r;
        r = churn[rng.below(churn.size())];
        if (model.line_state[r] == LINE_SPILLED && model.pins[r] == 0 && model.act_inflight[r] == 0)
          return r;
      end
      return -1;
    endfunction

    // two different banks, one a port, for the whole window
    function void choose_banks();
      port_bank[0] = rng.below(4);
      port_bank[1] = (port_bank[0] + 1 + rng.below(3)) % 4;
    endfunction

    function bit activate_first(int port);
      return activate_order == 1 || (activate_order == 2 && (requests[port] / order_period) % 2 == 1);
    endfunction

    virtual function bench_request next(int port);
      bench_request q;
      int r;
      int b;
      if (!running)
        return null;
      requests[port]++;
      if (follow[port].size() > 0 && !(spread_banks && activate_first(port) &&
                                       model.activates[port].size() < activate_limit &&
                                       (activate_port < 0 || activate_port == port)))
        return follow[port].pop_front();
      if (model.activates[port].size() < activate_limit && (activate_port < 0 || activate_port == port) &&
          rng.chance(activate_percent)) begin
        r = -1;
        if (fresh_next < fresh_end && rng.chance(fresh_percent)) begin
          r = fresh_next++;
          add_churn(r);
        end else if (churn.size() > 0) begin
          r = pick_spilled();
        end
        if (r >= 0) begin
          q = new(port, OP_ACTIVATE, '0, '0, 128'(r));
          return q;
        end
      end
      if (follow[port].size() > 0)
        return follow[port].pop_front();
      if (spread_banks) begin
        b = port_bank[port];
        r = bank_rays[port][b][rng.below(bank_rays[port][b].size())];
        q = new(port, rng.chance(port == 0 ? 70 : 50) ? OP_READ : OP_WRITE, model.handle_of[r], 2'(rng.below(4)), rng.word());
      end else if (port == 0) begin
        r = read_rays[read_index % read_rays.size()];
        read_index++;
        q = new(port, OP_READ, model.handle_of[r], 2'd0, rng.word());
      end else begin
        r = other_rays[rng.below(other_rays.size())];
        q = new(port, rng.chance(50) ? OP_READ : OP_WRITE, model.handle_of[r], 2'(rng.below(4)), rng.word());
      end
      return q;
    endfunction

    // reactivated rays, read or hit record written, then parked again
    virtual function void granted(int port, int ray);
      bench_request q;
      int b;
      if (!is_churn[ray] || !running)
        return;
      if (spread_banks) begin
        b = int'(model.handle_of[ray][9:8]);
        placed++;
        if (b == port_bank[0] || b == port_bank[1])
          placed_in_port_banks++;
      end
      if (port == 0) begin
        q = new(port, OP_READ, model.handle_of[ray], 2'd0, '0);
        follow[port].push_back(q);
      end else if (spread_banks) begin
        q = new(port, OP_WRITE, model.handle_of[ray], 2'd3, rng.word());
        follow[port].push_back(q);
      end
      q = new(port, OP_DEACTIVATE, model.handle_of[ray], 2'd0, '0);
      follow[port].push_back(q);
    endfunction
  endclass

  // READs of pinned rays in one bank a port, and fresh ACTIVATEs on the traversal port
  class allocation_traffic extends traffic_source;
    rpc_model model;
    bench_random rng;
    int bank_rays[4][$];
    int read_bank[PORTS];
    int activate_period;
    int fresh_next;
    int fresh_end;
    int requests;
    int sent;
    bench_request activations[$];
    bit running;

    function new(rpc_model model, bench_random rng);
      this.model = model;
      this.rng = rng;
      read_bank = '{0, 1};
      activate_period = 40;
      fresh_next = 0;
      fresh_end = 0;
      requests = 0;
      sent = 0;
      running = 1'b0;
      pending[0] = null;
      pending[1] = null;
    endfunction

    virtual function void clear();
      pending[0] = null;
      pending[1] = null;
      running = 1'b0;
    endfunction

    // The traversal port's request count sets the pace, and both ports stop with its last request.
    virtual function bench_request next(int port);
      bench_request q;
      int b;
      int r;
      if (!running)
        return null;
      if (port == 0) begin
        sent++;
        if (sent >= requests)
          running = 1'b0;
        if (sent % activate_period == 0 && fresh_next < fresh_end) begin
          q = new(port, OP_ACTIVATE, '0, '0, 128'(fresh_next));
          fresh_next++;
          activations.push_back(q);
          return q;
        end
      end
      b = read_bank[port];
      r = bank_rays[b][rng.below(bank_rays[b].size())];
      q = new(port, OP_READ, model.handle_of[r], 2'(rng.below(4)), '0);
      return q;
    endfunction
  endclass

endpackage
