module tb_port_agent
  import rpc_pkg::*;
  import tb_port_pkg::*;
#(
  parameter bit SHADER = 1'b0,
  parameter logic [31:0] SEED = 32'h1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // settings
  input  logic                    active,
  input  int                      request_percent,
  input  int                      traffic,
  input  logic [1:0]              stream_bank,
  input  logic                    bursty_ready,
  input  logic                    hold_ready,

  // port pins
  output logic                    req_valid,
  input  logic                    req_ready,
  output logic [2:0]              req_op,
  output logic [HANDLE_BITS-1:0]  req_handle,
  output logic [1:0]              req_word,
  output logic [WORD_BITS-1:0]    req_data,
  input  logic                    rsp_valid,
  output logic                    rsp_ready,
  input  logic [2:0]              rsp_op,
  input  logic [1:0]              rsp_status,
  input  logic [HANDLE_BITS-1:0]  rsp_handle,
  input  logic [WORD_BITS-1:0]    rsp_data,

  // free notices and configuration seen at the control unit and decoder
  input  logic                    free_valid,
  input  logic                    free_ready,
  input  logic [RAY_BITS-1:0]     free_ray,
  input  logic                    cfg_valid,
  input  logic [WORD_BITS-1:0]    cfg_data,
  input  logic                    spill_active,

  // results
  output int                      accepted,
  output int                      answered,
  output int                      outstanding,
  output int                      free_notices,
  output int                      refusals,
  output int                      largest_latency,
  output int                      smallest_latency,
  output int                      frees_owed,
  output logic [WORD_BITS-1:0]    model_config
);

  localparam int TRAFFIC_RANDOM = 0;
  localparam int TRAFFIC_STREAM = 1;
  localparam int TRAFFIC_SINGLE = 2;
  localparam int TRAFFIC_ONE_BANK = 3;

  typedef struct packed {
    logic [2:0]             op;
    logic [HANDLE_BITS-1:0] handle;
    logic [1:0]             status;
    logic [WORD_BITS-1:0]   data;
    logic                   config_request;
    logic [31:0]            cycle;
  } expect_t;

  typedef struct packed {
    logic [1:0]             status;
    logic [WORD_BITS-1:0]   data;
  } config_t;

  expect_t ordered [$];
  config_t config_answers [$];
  logic [RAY_BITS-1:0] frees [$];
  int activations [RAYS];
  int activations_owed;
  logic [31:0] cycle;
  logic [31:0] random;
  logic [31:0] sequence_number;
  logic stream_side;
  int gap;

  // requests
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      random <= SEED;
      sequence_number <= '0;
      stream_side <= 1'b0;
      accepted <= 0;
      gap <= 0;
    end else begin
      logic [31:0] draw;
      logic [31:0] pick;
      logic [2:0] op;
      logic [HANDLE_BITS-1:0] handle;
      logic [1:0] word;
      logic [WORD_BITS-1:0] data;
      logic present;

      draw = next_random(random);
      pick = next_random(draw);
      random <= next_random(pick);

      if (req_valid && req_ready) begin
        accepted <= accepted + 1;
        sequence_number <= sequence_number + 1;
      end

      if (!req_valid || req_ready) begin
        present = active && (draw % 100) < request_percent;
        if (traffic == TRAFFIC_SINGLE) begin
          present = active && outstanding == 0 && !(req_valid && req_ready) && gap == 0;
          gap <= present ? 4 : (gap > 0 ? gap - 1 : 0);
        end

        data = {draw, pick, draw ^ pick, pick + draw};
        data[127:96] = sequence_number + ((req_valid && req_ready) ? 32'd1 : 32'd0);
        word = pick[1:0];
        handle = draw[HANDLE_BITS-1:0];
        case (pick[31:27])
          0, 1, 2, 3, 4, 5, 6, 7: op = OP_READ;
          8, 9, 10, 11, 12, 13: op = OP_WRITE;
          14, 15, 16, 17: op = OP_ACTIVATE;
          18, 19, 20: op = OP_DEACTIVATE;
          21, 22, 23: op = OP_RELEASE;
          24, 25, 26, 27: op = OP_CONFIG;
          28, 29: op = 3'd6;
          default: op = 3'd7;
        endcase
        if (traffic == TRAFFIC_STREAM || traffic == TRAFFIC_ONE_BANK) begin
          op = pick[31] ? OP_WRITE : OP_READ;
          handle[9:8] = stream_bank + ((traffic == TRAFFIC_STREAM) ? 2'(stream_side) : 2'd0);
          data[17:16] = 2'b00;
          if (present) begin
            stream_side <= !stream_side;
          end
        end else if (traffic == TRAFFIC_SINGLE) begin
          op = OP_READ;
        end
        if (op == OP_CONFIG) begin
          data[CFG_MASK_LSB +: 6] = pick[5:0];
          data[CFG_LOW_WATER_LSB +: 8] = pick[8] ? 8'd0 : data[CFG_LOW_WATER_LSB +: 8];
        end
        data[11:0] = {handle, word};

        req_valid <= present;
        if (present) begin
          req_op <= op;
          req_handle <= handle;
          req_word <= word;
          req_data <= data;
        end
      end
    end
  end

  // responses taken with random stalls, in bursts of up to 20 cycles
  int stall_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready <= 1'b0;
      stall_left <= 0;
    end else begin
      logic [31:0] draw;
      draw = next_random(random ^ 32'h5a5a_0f0f);
      if (hold_ready) begin
        rsp_ready <= 1'b0;
      end else if (!bursty_ready) begin
        rsp_ready <= 1'b1;
        stall_left <= 0;
      end else if (stall_left > 0) begin
        rsp_ready <= 1'b0;
        stall_left <= stall_left - 1;
      end else if ((draw % 100) < 6) begin
        rsp_ready <= 1'b0;
        stall_left <= int'(draw[15:8] % 20);
      end else begin
        rsp_ready <= 1'b1;
      end
    end
  end

  // configuration model, followed at the decoder's input
  logic [39:6] base;
  logic [3:0] cache;
  logic [2:0] prot;
  logic [3:0] qos;
  logic [7:0] low_water;
  logic enable;

  always_comb begin
    model_config = '0;
    model_config[39:0] = {base, 6'd0};
    model_config[43:40] = cache;
    model_config[46:44] = prot;
    model_config[51:48] = qos;
    model_config[59:52] = low_water;
    model_config[60] = enable;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      cache <= 4'b0011;
      prot <= '0;
      qos <= '0;
      low_water <= 8'd4;
      enable <= 1'b0;
      config_answers.delete();
    end else if (SHADER && cfg_valid) begin
      logic [5:0] mask;
      logic refuse;
      config_t answer;
      logic [WORD_BITS-1:0] after;

      mask = cfg_data[69:64];
      refuse = (mask[4] && cfg_data[59:52] == 8'd0) || (spill_active && (mask[0] || (mask[5] && !cfg_data[60])));
      after = model_config;
      if (!refuse) begin
        if (mask[0]) begin
          base <= cfg_data[39:6];
          after[39:0] = {cfg_data[39:6], 6'd0};
        end
        if (mask[1]) begin
          cache <= cfg_data[43:40];
          after[43:40] = cfg_data[43:40];
        end
        if (mask[2]) begin
          prot <= cfg_data[46:44];
          after[46:44] = cfg_data[46:44];
        end
        if (mask[3]) begin
          qos <= cfg_data[51:48];
          after[51:48] = cfg_data[51:48];
        end
        if (mask[4]) begin
          low_water <= cfg_data[59:52];
          after[59:52] = cfg_data[59:52];
        end
        if (mask[5]) begin
          enable <= cfg_data[60];
          after[60] = cfg_data[60];
        end
      end
      answer.status = refuse ? STATUS_ERROR : STATUS_OK;
      answer.data = after;
      config_answers.push_back(answer);
    end
  end

  // scoreboard
  logic held_valid;
  logic [2:0] held_op;
  logic [1:0] held_status;
  logic [HANDLE_BITS-1:0] held_handle;
  logic [WORD_BITS-1:0] held_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      ordered.delete();
      frees.delete();
      for (int r = 0; r < RAYS; r++) begin
        activations[r] = 0;
      end
      activations_owed <= 0;
      outstanding <= 0;
      frees_owed <= 0;
      cycle <= '0;
      answered <= 0;
      free_notices <= 0;
      refusals <= 0;
      largest_latency <= 0;
      smallest_latency <= 1000;
      held_valid <= 1'b0;
    end else begin
      int owed;
      owed = activations_owed;
      cycle <= cycle + 1;

      // every accepted request owes one response
      if (req_valid && req_ready) begin
        expect_t entry;
        entry.op = req_op;
        entry.handle = req_handle;
        entry.config_request = 1'b0;
        entry.cycle = cycle;
        entry.status = STATUS_ERROR;
        entry.data = '0;
        case (req_op)
          OP_READ, OP_WRITE, OP_DEACTIVATE, OP_RELEASE: begin
            entry.status = bank_status(req_data);
            entry.data = bank_data(req_op, req_data);
            if (bank_freed(req_op, req_data)) begin
              frees.push_back(bank_ray(req_data));
            end
          end
          OP_CONFIG: begin
            entry.config_request = SHADER;
          end
          default: begin
          end
        endcase
        if (req_op == OP_ACTIVATE) begin
          activations[req_data[RAY_BITS-1:0]] = activations[req_data[RAY_BITS-1:0]] + 1;
          owed = owed + 1;
        end else begin
          ordered.push_back(entry);
        end
      end

      // a presented response holds until taken
      if (held_valid) begin
        assert (rsp_valid && rsp_op == held_op && rsp_status == held_status && rsp_handle == held_handle && rsp_data == held_data)
          else fail($sformatf("%m: response changed before it was taken"));
      end
      held_valid <= rsp_valid && !rsp_ready;
      held_op <= rsp_op;
      held_status <= rsp_status;
      held_handle <= rsp_handle;
      held_data <= rsp_data;

      if (rsp_valid && rsp_ready) begin
        answered <= answered + 1;
        if (rsp_op == OP_ACTIVATE) begin
          logic [RAY_BITS-1:0] ray;
          ray = rsp_data[RAY_BITS-1:0];
          assert (activations[ray] > 0) else fail($sformatf("%m: ACTIVATE answer for ray %0d that nobody asked for", ray));
          assert (rsp_data[WORD_BITS-1:RAY_BITS] == '0) else fail($sformatf("%m: ACTIVATE answer carries more than the ray"));
          assert (rsp_status == control_status(ray) && rsp_handle == control_handle(ray))
            else fail($sformatf("%m: ACTIVATE answer for ray %0d has status %0d handle %h", ray, rsp_status, rsp_handle));
          activations[ray] = activations[ray] - 1;
          owed = owed - 1;
        end else if (ordered.size() == 0) begin
          fail($sformatf("%m: response with op %0d but none owed", rsp_op));
        end else begin
          expect_t entry;
          entry = ordered.pop_front();
          if (entry.config_request) begin
            config_t answer;
            if (config_answers.size() == 0) begin
              fail($sformatf("%m: CONFIG answered before the decoder saw it"));
            end else begin
              answer = config_answers.pop_front();
              entry.status = answer.status;
              entry.data = answer.data;
              if (answer.status == STATUS_ERROR) begin
                refusals <= refusals + 1;
              end
            end
          end
          assert (rsp_op == entry.op && rsp_handle == entry.handle && rsp_status == entry.status && rsp_data == entry.data)
            else fail($sformatf("%m: response op %0d handle %h status %0d data %h, expected op %0d handle %h status %0d data %h",
                        rsp_op, rsp_handle, rsp_status, rsp_data, entry.op, entry.handle, entry.status, entry.data));
          if (entry.op == OP_READ) begin
            if (int'(cycle - entry.cycle) > largest_latency) begin
              largest_latency <= int'(cycle - entry.cycle);
            end
            if (int'(cycle - entry.cycle) < smallest_latency) begin
              smallest_latency <= int'(cycle - entry.cycle);
            end
          end
        end
      end
      activations_owed <= owed;
      outstanding <= ordered.size() + owed;

      // free notices in request order
      if (free_valid && free_ready) begin
        free_notices <= free_notices + 1;
        if (frees.size() == 0) begin
          fail($sformatf("%m: free notice for ray %0d that no RELEASE freed", free_ray));
        end else begin
          logic [RAY_BITS-1:0] ray;
          ray = frees.pop_front();
          assert (free_ray == ray) else fail($sformatf("%m: free notice for ray %0d, expected %0d", free_ray, ray));
        end
      end
      frees_owed <= frees.size();
    end
  end

endmodule
