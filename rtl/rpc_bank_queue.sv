module rpc_bank_queue
  import rpc_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 req_valid,
  input  logic [2:0]           req_op,
  input  logic [SLOT_BITS-1:0] req_slot,
  input  logic [1:0]           req_word,
  input  logic [WORD_BITS-1:0] req_data,
  output logic                 req_credit,

  output logic                 head_valid,
  output logic [2:0]           head_op,
  output logic [SLOT_BITS-1:0] head_slot,
  output logic [1:0]           head_word,
  output logic [WORD_BITS-1:0] head_data,
  input  logic                 pop
);

  // the head register takes a request straight from the pins when nothing waits behind it, so
  // it is both the bank input register and the queue bypass
  // the register that the next request would go to loads the pins in every cycle, valid or not,
  // because req_valid arrives too late in the cycle to steer 141 enables
  localparam int ENTRIES = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH);

  logic [2:0]           entry_op [ENTRIES];
  logic [SLOT_BITS-1:0] entry_slot [ENTRIES];
  logic [1:0]           entry_word [ENTRIES];
  logic [WORD_BITS-1:0] entry_data [ENTRIES];

  logic [COUNT_BITS-1:0] count;
  logic                  advance;
  logic                  shift;
  logic                  head_load;
  logic [COUNT_BITS-1:0] tail;

  assign advance = pop || !head_valid;
  assign shift = advance && count != '0;
  assign head_load = advance && count == '0;
  assign tail = shift ? count - 1'b1 : count;

  // head
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      head_valid <= 1'b0;
    else if (advance)
      head_valid <= shift || req_valid;
  end

  always_ff @(posedge core_clk) begin
    if (shift) begin
      head_op <= entry_op[0];
      head_slot <= entry_slot[0];
      head_word <= entry_word[0];
      head_data <= entry_data[0];
    end
    else if (head_load) begin
      head_op <= req_op;
      head_slot <= req_slot;
      head_word <= req_word;
      head_data <= req_data;
    end
  end

  // entries behind the head
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic take_input;

    assign take_input = !head_load && tail == COUNT_BITS'(i);

    if (i < ENTRIES - 1) begin : gen_inner
      logic take_next;

      assign take_next = shift && COUNT_BITS'(i + 1) < count;

      always_ff @(posedge core_clk) begin
        if (take_input) begin
          entry_op[i] <= req_op;
          entry_slot[i] <= req_slot;
          entry_word[i] <= req_word;
          entry_data[i] <= req_data;
        end
        else if (take_next) begin
          entry_op[i] <= entry_op[i + 1];
          entry_slot[i] <= entry_slot[i + 1];
          entry_word[i] <= entry_word[i + 1];
          entry_data[i] <= entry_data[i + 1];
        end
      end
    end
    else begin : gen_last
      always_ff @(posedge core_clk) begin
        if (take_input) begin
          entry_op[i] <= req_op;
          entry_slot[i] <= req_slot;
          entry_word[i] <= req_word;
          entry_data[i] <= req_data;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count <= '0;
      req_credit <= 1'b0;
    end
    else begin
      count <= tail + COUNT_BITS'(req_valid && !head_load);
      req_credit <= pop && head_valid;
    end
  end

endmodule
