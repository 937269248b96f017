module tb_bank_queue
  import rpc_pkg::*;
  import tb_port_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0,
  parameter logic [31:0] SEED = 32'h1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  int                      stall_percent,
  input  int                      withheld_credits,
  input  int                      credit_delay,

  input  logic                    req_valid,
  input  logic [2:0]              req_op,
  input  logic [SLOT_BITS-1:0]    req_slot,
  input  logic [1:0]              req_word,
  input  logic [WORD_BITS-1:0]    req_data,
  output logic                    req_credit,

  output logic                    rsp_valid,
  output logic [1:0]              rsp_status,
  output logic [WORD_BITS-1:0]    rsp_data,
  output logic                    rsp_freed,
  output logic [SLOT_BITS-1:0]    rsp_slot,
  output logic [RAY_BITS-1:0]     rsp_ray,

  output int                      largest_fill
);

  typedef struct packed {
    logic [2:0]             op;
    logic [SLOT_BITS-1:0]   slot;
    logic [WORD_BITS-1:0]   data;
  } request_t;

  request_t queue [$];
  request_t input_request;
  request_t macro_request;
  logic input_valid;
  logic macro_valid;
  logic [31:0] random;
  int withheld;
  logic [7:0] credit_line;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue.delete();
      input_valid <= 1'b0;
      macro_valid <= 1'b0;
      rsp_valid <= 1'b0;
      req_credit <= 1'b0;
      credit_line <= '0;
      random <= SEED;
      withheld <= 0;
      largest_fill <= 0;
    end else begin
      logic pop;
      logic credit_now;
      request_t head;

      random <= next_random(random);
      input_valid <= req_valid;
      input_request <= '{op: req_op, slot: req_slot, data: req_data};
      if (req_valid) begin
        assert (req_data[11:0] == {BANK, req_slot, req_word}) else fail($sformatf("%m: request reached the wrong bank or lost its fields"));
      end

      if (input_valid) begin
        queue.push_back(input_request);
      end
      if (queue.size() > QUEUE_DEPTH) begin
        fail($sformatf("%m: queue overflow, %0d requests held against %0d credits", queue.size(), QUEUE_DEPTH));
      end
      if (queue.size() > largest_fill) begin
        largest_fill <= queue.size();
      end

      pop = queue.size() != 0 && (random % 100) >= stall_percent;
      macro_valid <= pop;
      if (pop) begin
        head = queue.pop_front();
        macro_request <= head;
      end

      rsp_valid <= macro_valid;
      if (macro_valid) begin
        rsp_status <= bank_status(macro_request.data);
        rsp_data <= bank_data(macro_request.op, macro_request.data);
        rsp_freed <= bank_freed(macro_request.op, macro_request.data);
        rsp_slot <= macro_request.slot;
        rsp_ray <= bank_ray(macro_request.data);
      end

      // credit pulse, optionally late, optionally some never returned
      credit_now = pop;
      if (pop && withheld < withheld_credits) begin
        withheld <= withheld + 1;
        credit_now = 1'b0;
      end
      credit_line <= {credit_line[6:0], credit_now};
      req_credit <= (credit_delay == 0) ? credit_now : credit_line[credit_delay - 1];
    end
  end

endmodule
