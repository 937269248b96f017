module rpc_spill_engine
  import rpc_pkg::*;
#(
  parameter int ENTRY_BITS = $clog2(MERGE_ENTRIES)
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // spill beats from the banks
  input  logic [BANKS-1:0]                          bank_spill_valid,
  input  logic [BANKS-1:0][RAY_BITS-1:0]            bank_spill_ray,
  input  logic [BANKS-1:0]                          bank_spill_beat,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]           bank_spill_data,
  input  logic [BANKS-1:0]                          bank_spill_last,
  output logic [BANKS-1:0]                          bank_spill_ready,

  // refill bus to the banks
  output logic [BANKS-1:0]                          bank_refill_valid,
  output logic [SLOT_BITS-1:0]                      bank_refill_slot,
  output logic [BEAT_BITS-1:0]                      bank_refill_data,
  output logic                                      bank_refill_last,
  input  logic [BANKS-1:0]                          bank_refill_ready,
  input  logic [BANKS-1:0]                          bank_refill_done,

  // write address
  output logic                                      axi_awvalid,
  input  logic                                      axi_awready,
  output logic [5:0]                                axi_awid,
  output logic [39:0]                               axi_awaddr,
  output logic [7:0]                                axi_awlen,
  output logic [2:0]                                axi_awsize,
  output logic [1:0]                                axi_awburst,
  output logic                                      axi_awlock,
  output logic [3:0]                                axi_awcache,
  output logic [2:0]                                axi_awprot,
  output logic [3:0]                                axi_awqos,
  output logic [3:0]                                axi_awregion,

  // write data
  output logic                                      axi_wvalid,
  input  logic                                      axi_wready,
  output logic [BEAT_BITS-1:0]                      axi_wdata,
  output logic [BEAT_BITS/8-1:0]                    axi_wstrb,
  output logic                                      axi_wlast,

  // write response
  input  logic                                      axi_bvalid,
  output logic                                      axi_bready,
  input  logic [5:0]                                axi_bid,
  input  logic [1:0]                                axi_bresp,

  // read address
  output logic                                      axi_arvalid,
  input  logic                                      axi_arready,
  output logic [5:0]                                axi_arid,
  output logic [39:0]                               axi_araddr,
  output logic [7:0]                                axi_arlen,
  output logic [2:0]                                axi_arsize,
  output logic [1:0]                                axi_arburst,
  output logic                                      axi_arlock,
  output logic [3:0]                                axi_arcache,
  output logic [2:0]                                axi_arprot,
  output logic [3:0]                                axi_arqos,
  output logic [3:0]                                axi_arregion,

  // read data
  input  logic                                      axi_rvalid,
  output logic                                      axi_rready,
  input  logic [5:0]                                axi_rid,
  input  logic [BEAT_BITS-1:0]                      axi_rdata,
  input  logic [1:0]                                axi_rresp,
  input  logic                                      axi_rlast,

  input  logic [39:0]                               cfg_base,
  input  logic [3:0]                                cfg_cache,
  input  logic [2:0]                                cfg_prot,
  input  logic [3:0]                                cfg_qos,
  input  logic [5:0]                                cfg_max_writes,
  input  logic [5:0]                                cfg_max_reads,

  // events to the activation unit
  output logic                                      take_valid,
  output logic [RAY_BITS-1:0]                       take_ray,
  input  logic                                      take_accept,
  output logic                                      result_valid,
  output logic [RAY_BITS-1:0]                       result_ray,
  output logic                                      result_lost,
  input  logic                                      result_accept,
  output logic                                      done_valid,
  output logic [ENTRY_BITS-1:0]                     done_entry,
  output logic [RAY_BITS-1:0]                       done_ray,
  input  logic                                      done_accept,
  output logic                                      refill_error,
  output logic [ENTRY_BITS-1:0]                     refill_error_entry,

  // refills started by the activation unit
  input  logic                                      refill_start,
  input  logic [ENTRY_BITS-1:0]                     refill_start_entry,
  input  logic [MERGE_ENTRIES-1:0][RAY_BITS-1:0]    entry_ray,
  input  logic [MERGE_ENTRIES-1:0][1:0]             entry_bank,
  input  logic [MERGE_ENTRIES-1:0][SLOT_BITS-1:0]   entry_slot,

  output logic                                      lines_held,
  output logic                                      idle,

  input  logic                                      mbist_active,
  input  logic                                      mbist_ce,
  input  logic                                      mbist_we,
  input  logic [5:0]                                mbist_addr,
  input  logic [BEAT_BITS-1:0]                      mbist_wdata,
  output logic [2*BEAT_BITS-1:0]                    mbist_rdata
);

  localparam int LINES = 64;
  localparam int LINE_BITS = 6;
  localparam int COUNT_BITS = LINE_BITS + 1;
  localparam int ENTRIES = MERGE_ENTRIES;

  // lines that a spill leaves free for refill data already on its way
  localparam int REFILL_RESERVE = 8;

  // refill progress of a merge entry
  localparam logic [2:0] REFILL_IDLE = 3'd0;
  localparam logic [2:0] REFILL_QUEUED = 3'd1;
  localparam logic [2:0] REFILL_READ = 3'd2;
  localparam logic [2:0] REFILL_LINE = 3'd3;
  localparam logic [2:0] REFILL_SENT = 3'd4;

  typedef struct packed {
    logic [1:0]             bank;
    logic [LINE_BITS-1:0]   line;
  } beat_stage_t;

  // Each line-buffer macro gives one access a cycle. A four-cycle rotation reserves one
  // cycle of each macro for every stream, so spill and refill each keep a line per four cycles:
  //   rotation   low macro        high macro
  //   0          spill write      refill read
  //   1          w read           spill write
  //   2          r write          w read
  //   3          refill read      r write
  // R writes also take any cycle that their macro has free.
  logic [1:0]                rotation;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rotation <= '0;
    else
      rotation <= rotation + 1'b1;
  end

  // line buffer ports
  logic                      low_enable;
  logic                      low_write;
  logic [5:0]                low_addr;
  logic [BEAT_BITS-1:0]      low_wdata;
  logic [BEAT_BITS-1:0]      low_rdata;
  logic                      high_enable;
  logic                      high_write;
  logic [5:0]                high_addr;
  logic [BEAT_BITS-1:0]      high_wdata;
  logic [BEAT_BITS-1:0]      high_rdata;

  rpc_line_buffer u_lines (
    .clk          (clk),
    .low_enable   (low_enable),
    .low_write    (low_write),
    .low_addr     (low_addr),
    .low_wdata    (low_wdata),
    .low_rdata    (low_rdata),
    .high_enable  (high_enable),
    .high_write   (high_write),
    .high_addr    (high_addr),
    .high_wdata   (high_wdata),
    .high_rdata   (high_rdata),
    .mbist_active (mbist_active),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .mbist_rdata  (mbist_rdata)
  );

  // line pool, shared by spill and refill
  logic [LINES-1:0]                 line_busy;
  logic [LINES-1:0]                 line_spill;
  logic [LINES-1:0][RAY_BITS-1:0]   line_ray;
  logic [LINES-1:0][1:0]            line_tries;
  logic [COUNT_BITS-1:0]            free_count;
  logic [COUNT_BITS-1:0]            free_count_next;
  logic [LINE_BITS-1:0]             low_pick;
  logic [LINE_BITS-1:0]             high_pick;
  logic [LINE_BITS-1:0]             low_pick_next;
  logic [LINE_BITS-1:0]             high_pick_next;
  logic                             pick_any;
  logic                             pick_fresh;
  logic                             spill_room;
  logic                             spill_take;
  logic                             refill_take;
  logic                             spill_free;
  logic                             refill_free;
  logic                             failed_free;
  logic [LINE_BITS-1:0]             refill_free_line;
  logic [LINE_BITS-1:0]             failed_free_line;

  // free line picks, two levels of eight
  logic [7:0]                       group_free;
  logic [7:0][2:0]                  group_low;
  logic [7:0][2:0]                  group_high;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g] = !(&line_busy[8*g +: 8]);
      group_low[g] = '0;
      group_high[g] = '0;
      for (int k = 7; k >= 0; k--)
        if (!line_busy[8*g + k])
          group_low[g] = 3'(k);
      for (int k = 0; k < 8; k++)
        if (!line_busy[8*g + k])
          group_high[g] = 3'(k);
    end
  end

  always_comb begin
    low_pick_next = '0;
    high_pick_next = '0;
    for (int g = 7; g >= 0; g--)
      if (group_free[g])
        low_pick_next = {3'(g), group_low[g]};
    for (int g = 0; g < 8; g++)
      if (group_free[g])
        high_pick_next = {3'(g), group_high[g]};
  end

  assign free_count_next = free_count - COUNT_BITS'(spill_take) - COUNT_BITS'(refill_take) +
                           COUNT_BITS'(spill_free) + COUNT_BITS'(refill_free) + COUNT_BITS'(failed_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_BITS'(LINES);
      pick_any <= 1'b0;
      pick_fresh <= 1'b0;
      spill_room <= 1'b0;
    end
    else begin
      free_count <= free_count_next;
      pick_any <= !(&line_busy);
      pick_fresh <= !spill_take && !refill_take;
      spill_room <= free_count_next > COUNT_BITS'(REFILL_RESERVE);
    end
  end

  // The picks are registered from the busy vector, so no find-first lies between it and a
  // take. They are current only in a cycle after one without a take.
  always_ff @(posedge clk) begin
    low_pick <= low_pick_next;
    high_pick <= high_pick_next;
  end

  // spill grant, only in the rotation cycle that lines the beats up with their write cycles
  logic [BANKS-1:0]                 spill_valid_q;
  logic [BANKS-1:0][RAY_BITS-1:0]   spill_ray_q;
  logic [BANKS-1:0][2:0]            hold;
  logic [BANKS-1:0]                 eligible;
  logic [BANKS-1:0]                 take_grant;
  logic [1:0]                       take_bank;

  always_ff @(posedge clk) begin
    if (!rst_n)
      spill_valid_q <= '0;
    else
      spill_valid_q <= bank_spill_valid;
  end

  always_ff @(posedge clk) begin
    spill_ray_q <= bank_spill_ray;
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_eligible
    assign eligible[b] = spill_valid_q[b] && hold[b] == '0;
  end

  rpc_control_arbiter #(
    .WIDTH (BANKS)
  ) u_spill_banks (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (take_accept),
    .grant   (take_grant)
  );

  always_comb begin
    take_bank = '0;
    for (int b = 0; b < BANKS; b++)
      if (take_grant[b])
        take_bank = 2'(b);
  end

  // spill room counts more than the reserve, so the spill's low pick and a refill's high pick
  // are different lines when both are taken in one cycle
  assign take_valid = rotation == 2'd1 && |eligible && spill_room && pick_fresh && !mbist_active;
  assign spill_take = take_accept;
  assign take_ray = spill_ray_q[take_bank];

  // A bank's spill_valid may still show the granted line for a few cycles, so the bank
  // waits eight cycles before its next grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_spill_ready <= '0;
      hold <= '0;
    end
    else begin
      bank_spill_ready <= take_accept ? take_grant : '0;
      for (int b = 0; b < BANKS; b++) begin
        if (take_accept && take_grant[b])
          hold[b] <= 3'd7;
        else if (hold[b] != '0)
          hold[b] <= hold[b] - 1'b1;
      end
    end
  end

  // beats arrive three and four cycles after the grant decision and go straight into the buffer
  logic [4:1]                beat_valid;
  beat_stage_t [4:1]         beat_stage;
  logic                      low_beat;
  logic                      high_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= '0;
    else
      beat_valid <= {beat_valid[3:1], take_accept};
  end

  always_ff @(posedge clk) begin
    beat_stage[1].bank <= take_bank;
    beat_stage[1].line <= low_pick;
    beat_stage[4:2] <= beat_stage[3:1];
  end

  assign low_beat = beat_valid[3] && bank_spill_beat[beat_stage[3].bank];
  assign high_beat = beat_valid[4] && bank_spill_beat[beat_stage[4].bank] &&
                     bank_spill_last[beat_stage[4].bank];

  // write response
  logic                      b_push;
  logic                      b_pop;
  logic                      b_empty;
  logic [1:0]                b_count;
  logic [7:0]                b_head;
  logic [5:0]                b_id;
  logic [1:0]                b_resp;
  logic [LINE_BITS-1:0]      b_line;
  logic                      b_known;
  logic                      b_final;
  logic                      b_retry;

  assign b_push = axi_bvalid && axi_bready;

  rpc_control_fifo #(
    .WIDTH (8),
    .DEPTH (2)
  ) u_responses (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (b_push),
    .push_data ({axi_bid, axi_bresp}),
    .pop       (b_pop),
    .head      (b_head),
    .empty     (b_empty),
    .count     (b_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      axi_bready <= 1'b0;
    else
      axi_bready <= b_count + 2'(b_push) - 2'(b_pop) != 2'd2;
  end

  // The write ID is the line, held until its final response. A failed write is sent again
  // up to three times, then the ray is lost.
  assign {b_id, b_resp} = b_head;
  assign b_line = b_id;
  assign b_known = !b_empty && line_spill[b_line];
  assign b_final = !b_resp[1] || line_tries[b_line] == 2'd3;
  assign b_retry = b_known && !b_final && !beat_valid[4];
  assign result_valid = b_known && b_final;
  assign result_ray = line_ray[b_line];
  assign result_lost = b_resp[1];
  assign b_pop = !b_empty && (!b_known || (b_final && result_accept) || b_retry);
  assign spill_free = result_valid && result_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_busy <= '0;
      line_spill <= '0;
      line_tries <= '0;
    end
    else begin
      for (int l = 0; l < LINES; l++) begin
        if (spill_take && low_pick == LINE_BITS'(l)) begin
          line_busy[l] <= 1'b1;
          line_spill[l] <= 1'b1;
          line_tries[l] <= '0;
        end
        else if (refill_take && high_pick == LINE_BITS'(l)) begin
          line_busy[l] <= 1'b1;
        end
        else if (spill_free && b_line == LINE_BITS'(l)) begin
          line_busy[l] <= 1'b0;
          line_spill[l] <= 1'b0;
        end
        else if ((refill_free && refill_free_line == LINE_BITS'(l)) ||
                 (failed_free && failed_free_line == LINE_BITS'(l))) begin
          line_busy[l] <= 1'b0;
        end
        else if (b_retry && b_line == LINE_BITS'(l)) begin
          line_tries[l] <= line_tries[l] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++)
      if (spill_take && low_pick == LINE_BITS'(l))
        line_ray[l] <= take_ray;
  end

  assign lines_held = |line_spill;

  // write address, in the order of the lines in the queue
  logic                      aw_push;
  logic [LINE_BITS-1:0]      aw_push_line;
  logic                      aw_pop;
  logic [LINE_BITS-1:0]      aw_head;
  logic                      aw_empty;
  logic [LINE_BITS:0]        aw_count;
  logic                      aw_next_valid;
  logic [LINE_BITS-1:0]      aw_next_line;
  logic [RAY_BITS-1:0]       aw_next_ray;
  logic                      aw_load;

  assign aw_push = beat_valid[4] || b_retry;
  assign aw_push_line = beat_valid[4] ? beat_stage[4].line : b_line;

  rpc_control_fifo #(
    .WIDTH (LINE_BITS),
    .DEPTH (LINES)
  ) u_write_addresses (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (aw_push),
    .push_data (aw_push_line),
    .pop       (aw_pop),
    .head      (aw_head),
    .empty     (aw_empty),
    .count     (aw_count)
  );

  // bursts that L2 may hold, counted from the pop so that axi_awready stays off the gate
  // A B handshake comes from a pin late in the cycle, so the register counts it a cycle later
  // and the count of bursts out takes the registered handshake off again.
  logic [5:0]                writes_out;
  logic [5:0]                writes_held;
  logic                      b_done;

  assign writes_out = writes_held - 6'(b_done);
  assign aw_pop = !aw_next_valid && !aw_empty && writes_out < cfg_max_writes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_held <= '0;
      b_done <= 1'b0;
    end
    else begin
      writes_held <= writes_held + 6'(aw_pop) - 6'(b_done);
      b_done <= b_push;
    end
  end
  assign aw_load = aw_next_valid && (!axi_awvalid || axi_awready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_next_valid <= 1'b0;
      axi_awvalid <= 1'b0;
    end
    else begin
      if (aw_pop)
        aw_next_valid <= 1'b1;
      else if (aw_load)
        aw_next_valid <= 1'b0;
      if (aw_load)
        axi_awvalid <= 1'b1;
      else if (axi_awready)
        axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_pop) begin
      aw_next_line <= aw_head;
      aw_next_ray <= line_ray[aw_head];
    end
  end

  // the address payload is reset so that no AXI output but the data is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awid <= '0;
      axi_awaddr <= '0;
      axi_awcache <= '0;
      axi_awprot <= '0;
      axi_awqos <= '0;
    end
    else if (aw_load) begin
      axi_awid <= aw_next_line;
      axi_awaddr <= {cfg_base[39:6] + 34'(aw_next_ray), 6'b000000};
      axi_awcache <= cfg_cache;
      axi_awprot <= cfg_prot;
      axi_awqos <= cfg_qos;
    end
  end

  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_awregion = 4'd0;

  // write data, lines in write-address order, read from the buffer in rotation cycles 1 and 2
  // A line enters this queue as it leaves the address queue, so its beats may be offered before
  // its address is taken, which AXI allows. axi_awready then drives no queue pointer.
  logic                      w_pop;
  logic [LINE_BITS-1:0]      w_head;
  logic                      w_empty;
  logic [LINE_BITS:0]        w_count;
  logic                      w_issue;
  logic                      w_high_read;
  logic [LINE_BITS-1:0]      w_line;
  logic                      w_low_arrives;
  logic                      w_high_arrives;
  logic                      w_push;
  logic [BEAT_BITS-1:0]      w_push_data;
  logic                      w_take;
  logic                      w_skid_valid;
  logic [BEAT_BITS-1:0]      w_skid_data;
  logic                      w_skid_last;

  rpc_control_fifo #(
    .WIDTH (LINE_BITS),
    .DEPTH (LINES)
  ) u_write_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (aw_pop),
    .push_data (aw_head),
    .pop       (w_pop),
    .head      (w_head),
    .empty     (w_empty),
    .count     (w_count)
  );

  assign w_issue = rotation == 2'd1 && !w_empty && !axi_wvalid && !w_skid_valid && !mbist_active;
  assign w_pop = w_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_high_read <= 1'b0;
      w_low_arrives <= 1'b0;
      w_high_arrives <= 1'b0;
    end
    else begin
      w_high_read <= w_issue;
      w_low_arrives <= w_issue;
      w_high_arrives <= w_high_read;
    end
  end

  always_ff @(posedge clk) begin
    if (w_issue)
      w_line <= w_head;
  end

  // output register and one skid entry
  assign w_push = w_low_arrives || w_high_arrives;
  assign w_push_data = w_low_arrives ? low_rdata : high_rdata;
  assign w_take = !axi_wvalid || axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
      w_skid_valid <= 1'b0;
    end
    else if (w_take) begin
      axi_wvalid <= w_skid_valid || w_push;
      w_skid_valid <= w_skid_valid && w_push;
      if (w_skid_valid)
        axi_wlast <= w_skid_last;
      else if (w_push)
        axi_wlast <= w_high_arrives;
    end
    else if (w_push) begin
      w_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      if (w_skid_valid)
        axi_wdata <= w_skid_data;
      else if (w_push)
        axi_wdata <= w_push_data;
    end
    if (w_push && (!w_take || w_skid_valid)) begin
      w_skid_data <= w_push_data;
      w_skid_last <= w_high_arrives;
    end
  end

  assign axi_wstrb = '1;

  // refill progress of each merge entry
  logic [ENTRIES-1:0][2:0]   refill_state;
  logic [ENTRIES-1:0]        refill_failed;

  // read address
  logic                      ar_pop;
  logic [ENTRY_BITS-1:0]     ar_head;
  logic                      ar_empty;
  logic [ENTRY_BITS:0]       ar_count;
  logic                      ar_next_valid;
  logic [ENTRY_BITS-1:0]     ar_next_entry;
  logic [RAY_BITS-1:0]       ar_next_ray;
  logic                      ar_load;

  rpc_control_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (ENTRIES)
  ) u_read_addresses (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (refill_start),
    .push_data (refill_start_entry),
    .pop       (ar_pop),
    .head      (ar_head),
    .empty     (ar_empty),
    .count     (ar_count)
  );

  logic [5:0]                reads_out;
  logic [5:0]                reads_held;
  logic                      r_done;

  assign reads_out = reads_held - 6'(r_done);
  assign ar_pop = !ar_next_valid && !ar_empty && reads_out < cfg_max_reads;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_held <= '0;
      r_done <= 1'b0;
    end
    else begin
      reads_held <= reads_held + 6'(ar_pop) - 6'(r_done);
      r_done <= axi_rvalid && axi_rready && axi_rlast;
    end
  end
  assign ar_load = ar_next_valid && (!axi_arvalid || axi_arready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_next_valid <= 1'b0;
      axi_arvalid <= 1'b0;
    end
    else begin
      if (ar_pop)
        ar_next_valid <= 1'b1;
      else if (ar_load)
        ar_next_valid <= 1'b0;
      if (ar_load)
        axi_arvalid <= 1'b1;
      else if (axi_arready)
        axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_pop) begin
      ar_next_entry <= ar_head;
      ar_next_ray <= entry_ray[ar_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arid <= '0;
      axi_araddr <= '0;
      axi_arcache <= '0;
      axi_arprot <= '0;
      axi_arqos <= '0;
    end
    else if (ar_load) begin
      axi_arid <= {1'b0, ar_next_entry};
      axi_araddr <= {cfg_base[39:6] + 34'(ar_next_ray), 6'b000000};
      axi_arcache <= cfg_cache;
      axi_arprot <= cfg_prot;
      axi_arqos <= cfg_qos;
    end
  end

  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arregion = 4'd0;

  // read data, two beats queued so that beat 1 waits behind beat 0 for its macro
  logic                      r_push;
  logic                      r_pop;
  logic                      r_empty;
  logic [1:0]                r_count;
  logic [BEAT_BITS+8:0]      r_head;
  logic [5:0]                r_id;
  logic [BEAT_BITS-1:0]      r_data;
  logic [1:0]                r_resp;
  logic                      r_last;
  logic [ENTRY_BITS-1:0]     r_entry;
  logic                      r_known;
  logic                      r_line_ready;
  logic [LINE_BITS-1:0]      r_line;
  logic [ENTRIES-1:0][LINE_BITS-1:0] refill_line;
  logic                      low_busy;
  logic                      high_busy;
  logic                      r_low_write;
  logic                      r_high_write;

  assign r_push = axi_rvalid && axi_rready;

  rpc_control_fifo #(
    .WIDTH (BEAT_BITS + 9),
    .DEPTH (2)
  ) u_read_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (r_push),
    .push_data ({axi_rid, axi_rresp, axi_rlast, axi_rdata}),
    .pop       (r_pop),
    .head      (r_head),
    .empty     (r_empty),
    .count     (r_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      axi_rready <= 1'b0;
    else
      axi_rready <= r_count + 2'(r_push) - 2'(r_pop) != 2'd2;
  end

  assign {r_id, r_resp, r_last, r_data} = r_head;
  assign r_entry = r_id[ENTRY_BITS-1:0];
  assign r_known = !r_empty && !r_id[5] && refill_state[r_entry] == REFILL_READ;

  // beat 0 takes the high pick, and beat 1 follows into the line kept for its entry
  assign r_line_ready = r_last || (pick_any && pick_fresh);
  assign r_line = r_last ? refill_line[r_entry] : high_pick;
  assign refill_take = r_low_write;

  always_ff @(posedge clk) begin
    if (r_low_write)
      refill_line[r_entry] <= high_pick;
  end

  // refill to the banks, one line at a time per bank
  logic [BANKS-1:0]                 refill_ready_q;
  logic [BANKS-1:0]                 outstanding;
  logic [BANKS-1:0][ENTRY_BITS-1:0] outstanding_entry;
  logic [BANKS-1:0][RAY_BITS-1:0]   outstanding_ray;
  logic [BANKS-1:0]                 done_flag;
  logic [BANKS-1:0]                 done_grant;
  logic [1:0]                       done_bank;
  logic [ENTRIES-1:0]               sendable;
  logic [ENTRIES-1:0]               send_grant;
  logic                             send;
  logic                             send_valid;
  logic [ENTRIES-1:0]               send_vector;
  logic [ENTRY_BITS-1:0]            send_entry;
  logic [1:0]                       send_bank;
  logic [SLOT_BITS-1:0]             send_slot;
  logic [LINE_BITS-1:0]             send_line;
  logic [RAY_BITS-1:0]              send_ray;
  logic                             pick_valid;
  logic [1:0]                       pick_bank;
  logic [SLOT_BITS-1:0]             pick_slot;
  logic [LINE_BITS-1:0]             pick_line;
  logic                             refill_low_arrives;
  logic                             refill_high_arrives;

  always_ff @(posedge clk) begin
    if (!rst_n)
      refill_ready_q <= '0;
    else
      refill_ready_q <= bank_refill_ready;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_sendable
    assign sendable[i] = refill_state[i] == REFILL_LINE && refill_ready_q[entry_bank[i]] &&
                         !outstanding[entry_bank[i]];
  end

  rpc_control_arbiter #(
    .WIDTH (ENTRIES)
  ) u_send (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (sendable),
    .advance (send),
    .grant   (send_grant)
  );

  // the line is chosen in rotation cycle 1 and decoded in cycle 2, before its reads in 3 and 0
  assign send = rotation == 2'd1 && |sendable && !mbist_active;

  always_ff @(posedge clk) begin
    if (!rst_n)
      send_valid <= 1'b0;
    else
      send_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (send)
      send_vector <= send_grant;
  end

  always_comb begin
    send_entry = '0;
    send_bank = '0;
    send_slot = '0;
    send_line = '0;
    send_ray = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      send_entry = send_entry | ({ENTRY_BITS{send_vector[i]}} & ENTRY_BITS'(i));
      send_bank = send_bank | ({2{send_vector[i]}} & entry_bank[i]);
      send_slot = send_slot | ({SLOT_BITS{send_vector[i]}} & entry_slot[i]);
      send_line = send_line | ({LINE_BITS{send_vector[i]}} & refill_line[i]);
      send_ray = send_ray | ({RAY_BITS{send_vector[i]}} & entry_ray[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      refill_low_arrives <= 1'b0;
      refill_high_arrives <= 1'b0;
      bank_refill_valid <= '0;
    end
    else begin
      if (send_valid)
        pick_valid <= 1'b1;
      else if (rotation == 2'd0)
        pick_valid <= 1'b0;
      refill_low_arrives <= pick_valid && rotation == 2'd3;
      refill_high_arrives <= pick_valid && rotation == 2'd0;
      bank_refill_valid <= refill_low_arrives || refill_high_arrives ? BANKS'(1) << pick_bank : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid) begin
      pick_bank <= send_bank;
      pick_slot <= send_slot;
      pick_line <= send_line;
    end
    if (refill_low_arrives || refill_high_arrives) begin
      bank_refill_slot <= pick_slot;
      bank_refill_data <= refill_low_arrives ? low_rdata : high_rdata;
      bank_refill_last <= refill_high_arrives;
    end
  end

  // refill done, one bank at a time to the activation unit
  rpc_control_arbiter #(
    .WIDTH (BANKS)
  ) u_done (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (done_flag),
    .advance (done_accept),
    .grant   (done_grant)
  );

  always_comb begin
    done_bank = '0;
    for (int b = 0; b < BANKS; b++)
      if (done_grant[b])
        done_bank = 2'(b);
  end

  assign done_valid = |done_flag;
  assign done_entry = outstanding_entry[done_bank];
  assign done_ray = outstanding_ray[done_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      done_flag <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        if (send_valid && send_bank == 2'(b))
          outstanding[b] <= 1'b1;
        else if (done_accept && done_grant[b])
          outstanding[b] <= 1'b0;
        if (bank_refill_done[b] && outstanding[b] && !done_flag[b])
          done_flag[b] <= 1'b1;
        else if (done_accept && done_grant[b])
          done_flag[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (send_valid && send_bank == 2'(b)) begin
        outstanding_entry[b] <= send_entry;
        outstanding_ray[b] <= send_ray;
      end
    end
  end

  // line buffer schedule
  assign low_busy = beat_valid[3] || w_issue || (rotation == 2'd3 && pick_valid);
  assign high_busy = beat_valid[4] || w_high_read || (rotation == 2'd0 && pick_valid);
  assign r_low_write = r_known && !r_last && r_line_ready && !low_busy && !mbist_active;
  assign r_high_write = r_known && r_last && !high_busy && !mbist_active;

  // a refill line is free once its high half is on the refill bus, or at once when it failed
  assign refill_free = refill_high_arrives;
  assign refill_free_line = pick_line;
  assign failed_free = r_high_write && (refill_failed[r_entry] || r_resp[1]);
  assign failed_free_line = refill_line[r_entry];
  assign r_pop = !r_empty && (!r_known || r_low_write || r_high_write);

  always_comb begin
    low_enable = 1'b1;
    low_write = 1'b0;
    low_addr = r_line;
    low_wdata = r_data;
    if (beat_valid[3]) begin
      low_write = low_beat;
      low_addr = beat_stage[3].line;
      low_wdata = bank_spill_data[beat_stage[3].bank];
    end
    else if (w_issue) begin
      low_addr = w_head;
    end
    else if (rotation == 2'd3 && pick_valid) begin
      low_addr = pick_line;
    end
    else if (r_low_write) begin
      low_write = 1'b1;
    end
    else begin
      low_enable = 1'b0;
    end
  end

  always_comb begin
    high_enable = 1'b1;
    high_write = 1'b0;
    high_addr = r_line;
    high_wdata = r_data;
    if (beat_valid[4]) begin
      high_write = high_beat;
      high_addr = beat_stage[4].line;
      high_wdata = bank_spill_data[beat_stage[4].bank];
    end
    else if (w_high_read) begin
      high_addr = w_line;
    end
    else if (rotation == 2'd0 && pick_valid) begin
      high_addr = pick_line;
    end
    else if (r_high_write) begin
      high_write = 1'b1;
    end
    else begin
      high_enable = 1'b0;
    end
  end

  // refill state of each entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_state <= '0;
      refill_failed <= '0;
      refill_error <= 1'b0;
    end
    else begin
      refill_error <= r_high_write && (refill_failed[r_entry] || r_resp[1]);
      for (int i = 0; i < ENTRIES; i++) begin
        if (refill_start && refill_start_entry == ENTRY_BITS'(i)) begin
          refill_state[i] <= REFILL_QUEUED;
          refill_failed[i] <= 1'b0;
        end
        else if (ar_load && ar_next_entry == ENTRY_BITS'(i)) begin
          refill_state[i] <= REFILL_READ;
        end
        else if (r_low_write && r_entry == ENTRY_BITS'(i)) begin
          refill_failed[i] <= refill_failed[i] || r_resp[1];
        end
        else if (r_high_write && r_entry == ENTRY_BITS'(i)) begin
          refill_state[i] <= refill_failed[i] || r_resp[1] ? REFILL_IDLE : REFILL_LINE;
        end
        else if (send && send_grant[i]) begin
          refill_state[i] <= REFILL_SENT;
        end
        else if (done_accept && done_entry == ENTRY_BITS'(i)) begin
          refill_state[i] <= REFILL_IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_high_write)
      refill_error_entry <= r_entry;
  end

  // idle
  logic                      refills_idle;

  always_comb begin
    refills_idle = 1'b1;
    for (int i = 0; i < ENTRIES; i++)
      if (refill_state[i] != REFILL_IDLE)
        refills_idle = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= !(|line_busy) && refills_idle && !(|outstanding) && !(|done_flag) &&
              b_empty && r_empty && !axi_awvalid && !axi_wvalid && !axi_arvalid &&
              writes_out == '0 && reads_out == '0;
  end

endmodule
