module rpc_port_response
  import rpc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // reservation at the tail
  output logic                                space,
  input  logic                                reserve_bank_request,
  input  logic                                reserve_config,
  input  logic                                reserve_error,
  input  logic [2:0]                          reserve_op,
  input  logic [HANDLE_BITS-1:0]              reserve_handle,

  // bank responses
  input  logic [BANKS-1:0]                    bank_rsp_valid,
  input  logic [BANKS-1:0][1:0]               bank_rsp_status,
  input  logic [BANKS-1:0][WORD_BITS-1:0]     bank_rsp_data,
  input  logic [BANKS-1:0]                    bank_rsp_freed,
  input  logic [BANKS-1:0][RAY_BITS-1:0]      bank_rsp_ray,

  // configuration answer, one cycle after the reservation
  input  logic [1:0]                          cfg_rsp_status,
  input  logic [WORD_BITS-1:0]                cfg_rsp_data,

  // head of the buffer
  output logic                                head_valid,
  output logic [2:0]                          head_op,
  output logic [1:0]                          head_status,
  output logic [HANDLE_BITS-1:0]              head_handle,
  output logic [WORD_BITS-1:0]                head_data,
  input  logic                                head_take,
  output logic                                spare,

  // free notices
  output logic                                free_valid,
  output logic [RAY_BITS-1:0]                 free_ray,
  input  logic                                free_ready,

  output logic                                empty
);

  localparam int ENTRIES = RESPONSE_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int BANK_BITS = $clog2(BANKS);

  // entries
  logic [ENTRIES-1:0]                   filled;
  logic [ENTRIES-1:0][2:0]              entry_op;
  logic [ENTRIES-1:0][HANDLE_BITS-1:0]  entry_handle;
  logic [ENTRIES-1:0][1:0]              entry_status;
  logic [ENTRIES-1:0][WORD_BITS-1:0]    entry_data;
  logic [ENTRIES-1:0]                   entry_freed;
  logic [ENTRIES-1:0][RAY_BITS-1:0]     entry_ray;

  // pointers carry a wrap bit above the index
  logic [INDEX_BITS:0] tail;
  logic [INDEX_BITS:0] head;
  logic [INDEX_BITS:0] free_pointer;
  logic [INDEX_BITS-1:0] tail_index;
  logic [INDEX_BITS-1:0] head_index;
  logic [INDEX_BITS-1:0] free_index;
  logic [INDEX_BITS:0] tail_next;
  logic [INDEX_BITS:0] head_next;
  logic [INDEX_BITS:0] free_next;
  logic [INDEX_BITS:0] head_distance;
  logic [INDEX_BITS:0] free_distance;
  logic reserve;

  assign tail_index = tail[INDEX_BITS-1:0];
  assign head_index = head[INDEX_BITS-1:0];
  assign free_index = free_pointer[INDEX_BITS-1:0];
  assign reserve = reserve_bank_request || reserve_config || reserve_error;

  assign empty = (tail == head) && (tail == free_pointer);

  // order of entries owed by each bank, pointers with a wrap bit because one bank may owe every entry
  logic [BANKS-1:0][ENTRIES-1:0][INDEX_BITS-1:0] order_entry;
  logic [BANKS-1:0][INDEX_BITS:0] order_write;
  logic [BANKS-1:0][INDEX_BITS:0] order_read;
  logic [BANKS-1:0][INDEX_BITS:0] order_write_next;
  logic [BANKS-1:0][INDEX_BITS:0] order_read_next;
  logic [BANKS-1:0] order_push;
  logic [BANKS-1:0][INDEX_BITS-1:0] owed_next;
  logic [BANKS-1:0][ENTRIES-1:0] owes;
  logic [BANK_BITS-1:0] reserve_bank;

  assign reserve_bank = reserve_handle[HANDLE_BITS-1 -: BANK_BITS];

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      order_push[k] = reserve_bank_request && reserve_bank == BANK_BITS'(k);
      order_write_next[k] = order_write[k] + (INDEX_BITS + 1)'(order_push[k]);
      order_read_next[k] = order_read[k] + (INDEX_BITS + 1)'(bank_rsp_valid[k]);
      if (order_push[k] && order_read_next[k] == order_write[k]) begin
        owed_next[k] = tail_index;
      end else begin
        owed_next[k] = order_entry[k][order_read_next[k][INDEX_BITS-1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (order_push[k]) begin
        order_entry[k][order_write[k][INDEX_BITS-1:0]] <= tail_index;
      end
    end
  end

  // the entry at the head of each order queue is kept decoded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      owes <= '0;
    end else begin
      order_write <= order_write_next;
      order_read <= order_read_next;
      for (int k = 0; k < BANKS; k++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          owes[k][e] <= order_write_next[k] != order_read_next[k] && owed_next[k] == INDEX_BITS'(e);
        end
      end
    end
  end

  // configuration answer in flight
  logic config_pending;
  logic [INDEX_BITS-1:0] config_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
    end else begin
      config_pending <= reserve_config;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_config) begin
      config_entry <= tail_index;
    end
  end

  // fill selection, several banks may answer in one cycle
  // the source of each entry comes from registers alone, so a bank valid only enables the write
  logic [ENTRIES-1:0][BANKS-1:0]        bank_hit;
  logic [ENTRIES-1:0]                   config_hit;
  logic [ENTRIES-1:0]                   error_hit;
  logic [ENTRIES-1:0]                   fill;
  logic [ENTRIES-1:0][1:0]              fill_status;
  logic [ENTRIES-1:0][WORD_BITS-1:0]    fill_data;
  logic [ENTRIES-1:0]                   fill_freed;
  logic [ENTRIES-1:0][RAY_BITS-1:0]     fill_ray;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      config_hit[e] = config_pending && config_entry == INDEX_BITS'(e);
      error_hit[e] = reserve_error && tail_index == INDEX_BITS'(e);
      for (int k = 0; k < BANKS; k++) begin
        bank_hit[e][k] = owes[k][e] && bank_rsp_valid[k];
      end

      fill[e] = config_hit[e] || error_hit[e] || (|bank_hit[e]);
      fill_status[e] = error_hit[e] ? STATUS_ERROR : 2'b00;
      fill_data[e] = '0;
      fill_freed[e] = 1'b0;
      fill_ray[e] = '0;
      if (config_hit[e]) begin
        fill_status[e] = cfg_rsp_status;
        fill_data[e] = cfg_rsp_data;
      end
      for (int k = 0; k < BANKS; k++) begin
        if (owes[k][e]) begin
          fill_status[e] = fill_status[e] | bank_rsp_status[k];
          fill_data[e] = fill_data[e] | bank_rsp_data[k];
          fill_freed[e] = fill_freed[e] | bank_rsp_freed[k];
          fill_ray[e] = fill_ray[e] | bank_rsp_ray[k];
        end
      end
    end
  end

  // entry storage
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reserve && tail_index == INDEX_BITS'(e)) begin
        entry_op[e] <= reserve_op;
        entry_handle[e] <= reserve_handle;
      end
      if (fill[e]) begin
        entry_status[e] <= fill_status[e];
        entry_data[e] <= fill_data[e];
        entry_freed[e] <= fill_freed[e];
        entry_ray[e] <= fill_ray[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (fill[e]) begin
          filled[e] <= 1'b1;
        end else if (reserve && tail_index == INDEX_BITS'(e)) begin
          filled[e] <= 1'b0;
        end
      end
    end
  end

  // output side
  assign head_valid = (head != tail) && filled[head_index];
  assign head_op = entry_op[head_index];
  assign head_status = entry_status[head_index];
  assign head_handle = entry_handle[head_index];
  assign head_data = entry_data[head_index];

  // free walk, independent of the output
  logic free_check;
  logic free_advance;

  assign free_check = (free_pointer != tail) && filled[free_index];
  assign free_valid = free_check && entry_freed[free_index];
  assign free_ray = entry_ray[free_index];
  assign free_advance = free_check && (!entry_freed[free_index] || free_ready);

  assign tail_next = tail + (INDEX_BITS + 1)'(reserve);
  assign head_next = head + (INDEX_BITS + 1)'(head_take && head_valid);
  assign free_next = free_pointer + (INDEX_BITS + 1)'(free_advance);

  // an entry is reused once both the output and the free walk have passed it
  assign head_distance = tail_next - head_next;
  assign free_distance = tail_next - free_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      free_pointer <= '0;
      space <= 1'b1;
      spare <= 1'b1;
    end else begin
      tail <= tail_next;
      head <= head_next;
      free_pointer <= free_next;
      space <= head_distance != (INDEX_BITS + 1)'(ENTRIES) && free_distance != (INDEX_BITS + 1)'(ENTRIES);
      spare <= head_distance < (INDEX_BITS + 1)'(ENTRIES - 1) && free_distance < (INDEX_BITS + 1)'(ENTRIES - 1);
    end
  end

endmodule
