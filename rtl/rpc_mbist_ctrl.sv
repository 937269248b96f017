module rpc_mbist_ctrl
  import rpc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // tap handshake and held status
  input  logic                        mbist_req,
  output logic                        mbist_ack,
  output logic                        mbist_active,
  output logic                        status_done,
  output logic [21:0]                 status_fail,

  // bank engines
  output logic                        bank_mbist_start,
  input  logic [BANKS-1:0]            bank_mbist_done,
  input  logic [BANKS*WORDS-1:0]      bank_mbist_fail,

  // activation unit and line buffer engines
  input  logic                        control_mbist_done,
  input  logic [5:0]                  control_mbist_fail
);

  localparam int ENGINES = BANKS + 1;

  logic request;
  logic launch;
  logic start;

  logic [ENGINES-1:0] engine_done;
  logic [ENGINES-1:0] done_before;
  logic [ENGINES-1:0] finished;
  logic               complete;
  logic               closing;

  // start request from tck
  rpc_sync u_request_sync (
    .clk (core_clk),
    .d   (mbist_req),
    .q   (request)
  );

  // the acknowledge follows the synchronized request, and a request that
  // is still high when the core reset ends is answered without a run
  assign launch = request && !mbist_ack && !mbist_active;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mbist_ack <= 1'b1;
      start <= 1'b0;
    end
    else begin
      mbist_ack <= request;
      start <= launch;
    end
  end

  assign bank_mbist_start = start;

  // an engine has finished once its done rises after the start, because a
  // bank still shows the previous run's done for a few cycles
  assign engine_done = {control_mbist_done, bank_mbist_done};
  assign complete = mbist_active && &finished;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_before <= '0;
      finished <= '0;
      mbist_active <= 1'b0;
      closing <= 1'b0;
    end
    else begin
      done_before <= engine_done;
      closing <= complete;
      if (launch) begin
        finished <= '0;
        mbist_active <= 1'b1;
      end
      else begin
        finished <= finished | (engine_done & ~done_before);
        if (complete)
          mbist_active <= 1'b0;
      end
    end
  end

  // held status, fail settles one cycle ahead of done
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_fail <= '0;
      status_done <= 1'b0;
    end
    else if (launch) begin
      status_fail <= '0;
      status_done <= 1'b0;
    end
    else begin
      if (complete)
        status_fail <= {control_mbist_fail, bank_mbist_fail};
      if (closing)
        status_done <= 1'b1;
    end
  end

endmodule
