module rpc_tap #(
  parameter logic [31:0] IDCODE = 32'h1525_0001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // mbist controller, in the core_clk domain
  output logic        mbist_req,
  input  logic        mbist_ack,
  input  logic        mbist_active,
  input  logic        status_done,
  input  logic [21:0] status_fail
);

  // instructions, every other code (4'b1111 among them) selects bypass
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hf,
    RUN_TEST_IDLE    = 4'hc,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'he,
    SHIFT_IR         = 4'ha,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hb,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hd
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;

  logic select_idcode;
  logic select_start;
  logic select_status;

  logic              ack_sync;
  logic              active_sync;
  logic              done_sync;
  logic [21:0]       fail_sync;
  logic              busy;
  logic              done;

  // state machine
  always_comb begin
    next_state = state;
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  assign select_idcode = instruction == IR_IDCODE;
  assign select_start = instruction == IR_MBIST_START;
  assign select_status = instruction == IR_MBIST_STATUS;

  // status from core_clk, done one stage behind the fail flags
  rpc_sync u_ack_sync (
    .clk (tck),
    .d   (mbist_ack),
    .q   (ack_sync)
  );

  rpc_sync u_active_sync (
    .clk (tck),
    .d   (mbist_active),
    .q   (active_sync)
  );

  rpc_sync #(
    .STAGES (3)
  ) u_done_sync (
    .clk (tck),
    .d   (status_done),
    .q   (done_sync)
  );

  for (genvar flag = 0; flag < 22; flag++) begin : gen_fail
    rpc_sync u_fail_sync (
      .clk (tck),
      .d   (status_fail[flag]),
      .q   (fail_sync[flag])
    );
  end

  // done reads 0 until the handshake of a new start has closed
  assign busy = active_sync || mbist_req || ack_sync;
  assign done = done_sync && !mbist_req && !ack_sync;

  // data registers share one shift register, bypass is bit 0
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode)
        dr_shift <= IDCODE;
      else if (select_status)
        dr_shift <= {8'h00, fail_sync, busy, done};
      else if (select_start)
        dr_shift <= {31'h0, busy};
      else
        dr_shift <= 32'h0;
    end
    else if (state == SHIFT_DR) begin
      if (select_idcode)
        dr_shift <= {tdi, dr_shift[31:1]};
      else if (select_status)
        dr_shift <= {8'h00, tdi, dr_shift[23:1]};
      else
        dr_shift <= {31'h0, tdi};
    end
  end

  // start request, four-phase
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_req <= 1'b0;
    else if (ack_sync)
      mbist_req <= 1'b0;
    else if (state == UPDATE_DR && select_start && dr_shift[0])
      mbist_req <= 1'b1;
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end
    else begin
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
      if (state == SHIFT_IR)
        tdo <= ir_shift[0];
      else if (state == SHIFT_DR)
        tdo <= dr_shift[0];
      else
        tdo <= 1'b0;
    end
  end

endmodule
