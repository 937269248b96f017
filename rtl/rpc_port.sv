module rpc_port
  import rpc_pkg::*;
#(
  parameter bit SHADER = 1'b0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                accept_enable,
  output logic                                idle,

  // requester
  input  logic                                req_valid,
  output logic                                req_ready,
  input  logic [2:0]                          req_op,
  input  logic [HANDLE_BITS-1:0]              req_handle,
  input  logic [1:0]                          req_word,
  input  logic [WORD_BITS-1:0]                req_data,
  output logic                                rsp_valid,
  input  logic                                rsp_ready,
  output logic [2:0]                          rsp_op,
  output logic [1:0]                          rsp_status,
  output logic [HANDLE_BITS-1:0]              rsp_handle,
  output logic [WORD_BITS-1:0]                rsp_data,

  // banks
  output logic [BANKS-1:0]                    bank_req_valid,
  output logic [2:0]                          bank_req_op,
  output logic [SLOT_BITS-1:0]                bank_req_slot,
  output logic [1:0]                          bank_req_word,
  output logic [WORD_BITS-1:0]                bank_req_data,
  input  logic [BANKS-1:0]                    bank_req_credit,
  input  logic [BANKS-1:0]                    bank_rsp_valid,
  input  logic [BANKS-1:0][1:0]               bank_rsp_status,
  input  logic [BANKS-1:0][WORD_BITS-1:0]     bank_rsp_data,
  input  logic [BANKS-1:0]                    bank_rsp_freed,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]     bank_rsp_slot,
  input  logic [BANKS-1:0][RAY_BITS-1:0]      bank_rsp_ray,

  // control unit
  output logic                                act_valid,
  output logic [RAY_BITS-1:0]                 act_ray,
  input  logic                                act_ready,
  input  logic                                act_rsp_valid,
  input  logic [1:0]                          act_rsp_status,
  input  logic [HANDLE_BITS-1:0]              act_rsp_handle,
  input  logic [RAY_BITS-1:0]                 act_rsp_ray,
  output logic                                free_valid,
  output logic [RAY_BITS-1:0]                 free_ray,
  input  logic                                free_ready,
  output logic                                last_bank_valid,
  output logic [1:0]                          last_bank,

  // configuration decoder
  output logic                                cfg_valid,
  output logic [WORD_BITS-1:0]                cfg_data,
  input  logic [1:0]                          cfg_rsp_status,
  input  logic [WORD_BITS-1:0]                cfg_rsp_data
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  // input register and skid register
  logic                     main_valid;
  logic [2:0]               main_op;
  logic [HANDLE_BITS-1:0]   main_handle;
  logic [1:0]               main_word;
  logic [WORD_BITS-1:0]     main_data;
  logic                     skid_valid;
  logic [2:0]               skid_op;
  logic [HANDLE_BITS-1:0]   skid_handle;
  logic [1:0]               skid_word;
  logic [WORD_BITS-1:0]     skid_data;
  logic                     ready_q;
  logic                     accept;
  logic                     dispatch;
  logic                     main_free;
  logic                     skid_valid_next;

  assign req_ready = ready_q;
  assign accept = req_valid && ready_q;
  assign main_free = !main_valid || dispatch;
  assign skid_valid_next = !main_free && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      main_valid <= main_free ? (skid_valid || accept) : 1'b1;
      skid_valid <= skid_valid_next;
      ready_q <= accept_enable && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free && skid_valid) begin
      main_op <= skid_op;
      main_handle <= skid_handle;
      main_word <= skid_word;
      main_data <= skid_data;
    end else if (main_free && accept) begin
      main_op <= req_op;
      main_handle <= req_handle;
      main_word <= req_word;
      main_data <= req_data;
    end
    if (!main_free && accept) begin
      skid_op <= req_op;
      skid_handle <= req_handle;
      skid_word <= req_word;
      skid_data <= req_data;
    end
  end

  // decode
  logic [BANK_BITS-1:0] main_bank;
  logic main_to_bank;
  logic main_activate;
  logic main_config;
  logic main_error;

  assign main_bank = main_handle[HANDLE_BITS-1 -: BANK_BITS];
  assign main_to_bank = main_op == OP_READ || main_op == OP_WRITE || main_op == OP_DEACTIVATE || main_op == OP_RELEASE;
  assign main_activate = main_op == OP_ACTIVATE;
  assign main_config = SHADER && main_op == OP_CONFIG;
  assign main_error = !main_to_bank && !main_activate && !main_config;

  // dispatch
  logic [BANKS-1:0][CREDIT_BITS-1:0] credit;
  logic [BANKS-1:0] credit_available;
  logic entry_space;
  logic activate_space;
  logic send_bank;
  logic send_config;
  logic send_error;
  logic send_activate;

  assign send_bank = main_valid && main_to_bank && credit_available[main_bank] && entry_space;
  assign send_config = main_valid && main_config && entry_space;
  assign send_error = main_valid && main_error && entry_space;
  assign act_valid = main_valid && main_activate && activate_space;
  assign send_activate = act_valid && act_ready;
  assign dispatch = send_bank || send_config || send_error || send_activate;

  // request crossbar
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_req_valid[k] = send_bank && main_bank == BANK_BITS'(k);
    end
  end

  assign bank_req_op = main_op;
  assign bank_req_slot = main_handle[SLOT_BITS-1:0];
  assign bank_req_word = main_word;
  assign bank_req_data = main_data;
  assign act_ray = main_data[RAY_BITS-1:0];
  assign cfg_valid = send_config;
  assign cfg_data = main_data;

  // bank in use: the last bank that received RUN_LENGTH requests in a row, so that the READ and
  // DEACTIVATE of a ray in another bank leave it unchanged
  localparam int RUN_LENGTH = 16;
  localparam int RUN_BITS = $clog2(RUN_LENGTH + 1);
  logic [BANK_BITS-1:0] run_bank;
  logic [RUN_BITS-1:0]  run_count;
  logic [RUN_BITS-1:0]  run_count_next;

  always_comb begin
    if (run_count != '0 && main_bank == run_bank)
      run_count_next = run_count == RUN_BITS'(RUN_LENGTH) ? run_count : run_count + 1'b1;
    else
      run_count_next = RUN_BITS'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_count <= '0;
      last_bank_valid <= 1'b0;
    end
    else if (send_bank) begin
      run_count <= run_count_next;
      if (run_count_next == RUN_BITS'(RUN_LENGTH))
        last_bank_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (send_bank)
      run_bank <= main_bank;
    if (send_bank && run_count_next == RUN_BITS'(RUN_LENGTH))
      last_bank <= main_bank;
  end

  // credits, with a flag per bank kept beside each counter
  logic [BANKS-1:0][CREDIT_BITS-1:0] credit_next;
  logic all_credits;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      case ({bank_req_valid[k], bank_req_credit[k]})
        2'b10: credit_next[k] = credit[k] - 1'b1;
        2'b01: credit_next[k] = credit[k] + 1'b1;
        default: credit_next[k] = credit[k];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < BANKS; k++) begin
        credit[k] <= CREDIT_BITS'(QUEUE_DEPTH);
      end
      credit_available <= '1;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        credit[k] <= credit_next[k];
        credit_available[k] <= credit_next[k] != '0;
      end
    end
  end

  always_comb begin
    all_credits = 1'b1;
    for (int k = 0; k < BANKS; k++) begin
      all_credits = all_credits && credit[k] == CREDIT_BITS'(QUEUE_DEPTH);
    end
  end

  // in-order responses
  logic                     ordered_valid;
  logic [2:0]               ordered_op;
  logic [1:0]               ordered_status;
  logic [HANDLE_BITS-1:0]   ordered_handle;
  logic [WORD_BITS-1:0]     ordered_data;
  logic                     ordered_take;
  logic                     ordered_empty;
  logic                     ordered_spare;

  rpc_port_response u_response (
    .clk                  (clk),
    .rst_n                (rst_n),
    .space                (entry_space),
    .reserve_bank_request (send_bank),
    .reserve_config       (send_config),
    .reserve_error        (send_error),
    .reserve_op           (main_op),
    .reserve_handle       (main_handle),
    .bank_rsp_valid       (bank_rsp_valid),
    .bank_rsp_status      (bank_rsp_status),
    .bank_rsp_data        (bank_rsp_data),
    .bank_rsp_freed       (bank_rsp_freed),
    .bank_rsp_ray         (bank_rsp_ray),
    .cfg_rsp_status       (cfg_rsp_status),
    .cfg_rsp_data         (cfg_rsp_data),
    .head_valid           (ordered_valid),
    .head_op              (ordered_op),
    .head_status          (ordered_status),
    .head_handle          (ordered_handle),
    .head_data            (ordered_data),
    .head_take            (ordered_take),
    .spare                (ordered_spare),
    .free_valid           (free_valid),
    .free_ray             (free_ray),
    .free_ready           (free_ready),
    .empty                (ordered_empty)
  );

  // ACTIVATE responses
  logic                     activate_valid;
  logic [1:0]               activate_status;
  logic [HANDLE_BITS-1:0]   activate_handle;
  logic [RAY_BITS-1:0]      activate_ray;
  logic                     activate_take;
  logic                     activate_empty;

  rpc_port_activate u_activate (
    .clk         (clk),
    .rst_n       (rst_n),
    .space       (activate_space),
    .reserve     (send_activate),
    .rsp_valid   (act_rsp_valid),
    .rsp_status  (act_rsp_status),
    .rsp_handle  (act_rsp_handle),
    .rsp_ray     (act_rsp_ray),
    .head_valid  (activate_valid),
    .head_status (activate_status),
    .head_handle (activate_handle),
    .head_ray    (activate_ray),
    .head_take   (activate_take),
    .empty       (activate_empty)
  );

  // output register
  // rsp_ready only enables the register, so the next response is chosen from registers alone
  logic load;
  logic source_valid;
  logic pick_activate;
  logic prefer_activate;
  logic [3:0] activate_wait;
  logic [2:0] next_op;
  logic [1:0] next_status;
  logic [HANDLE_BITS-1:0] next_handle;
  logic [WORD_BITS-1:0] next_data;

  assign load = !rsp_valid || rsp_ready;
  assign source_valid = ordered_valid || activate_valid;
  assign pick_activate = activate_valid && (!ordered_valid || ordered_spare || prefer_activate);

  // An ACTIVATE answer goes ahead of an in-order answer while the response buffer keeps two
  // entries free, so a held answer can never close the input. A burst of ACTIVATE answers
  // otherwise waits, and one that has waited 16 cycles goes next in any case.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activate_wait <= '0;
    end else if (!activate_valid || activate_take) begin
      activate_wait <= '0;
    end else if (!prefer_activate) begin
      activate_wait <= activate_wait + 1'b1;
    end
  end

  assign prefer_activate = &activate_wait;
  assign ordered_take = load && ordered_valid && !pick_activate;
  assign activate_take = load && pick_activate;

  assign next_op = pick_activate ? OP_ACTIVATE : ordered_op;
  assign next_status = pick_activate ? activate_status : ordered_status;
  assign next_handle = pick_activate ? activate_handle : ordered_handle;
  assign next_data = pick_activate ? WORD_BITS'(activate_ray) : ordered_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_op <= '0;
      rsp_status <= '0;
      rsp_handle <= '0;
      rsp_data <= '0;
    end else begin
      if (load) begin
        rsp_valid <= source_valid;
      end
      if (load && source_valid) begin
        rsp_op <= next_op;
        rsp_status <= next_status;
        rsp_handle <= next_handle;
        rsp_data <= next_data;
      end
    end
  end

  assign idle = !main_valid && !skid_valid && all_credits && ordered_empty && activate_empty && !rsp_valid;

endmodule
