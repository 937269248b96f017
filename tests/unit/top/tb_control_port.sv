module tb_control_port
  import rpc_pkg::*;
  import tb_port_pkg::*;
#(
  parameter logic [31:0] SEED = 32'h1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  int                      ready_percent,
  input  int                      answer_percent,
  input  int                      free_percent,

  input  logic                    act_valid,
  input  logic [RAY_BITS-1:0]     act_ray,
  output logic                    act_ready,
  output logic                    act_rsp_valid,
  output logic [1:0]              act_rsp_status,
  output logic [HANDLE_BITS-1:0]  act_rsp_handle,
  output logic [RAY_BITS-1:0]     act_rsp_ray,

  input  logic                    free_valid,
  input  logic [RAY_BITS-1:0]     free_ray,
  output logic                    free_ready,

  output int                      largest_pending
);

  logic [RAY_BITS-1:0] pending [$];
  logic [31:0] random;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending.delete();
      random <= SEED;
      act_ready <= 1'b0;
      act_rsp_valid <= 1'b0;
      free_ready <= 1'b0;
      largest_pending <= 0;
    end else begin
      logic [31:0] draw;
      logic [RAY_BITS-1:0] ray;
      int pick;

      draw = next_random(random);
      random <= next_random(draw);

      if (act_valid && act_ready) begin
        pending.push_back(act_ray);
      end
      if (pending.size() > largest_pending) begin
        largest_pending <= pending.size();
      end

      act_rsp_valid <= 1'b0;
      if (pending.size() != 0 && (draw[7:0] % 100) < answer_percent) begin
        pick = int'(draw[31:16]) % pending.size();
        ray = pending[pick];
        pending.delete(pick);
        act_rsp_valid <= 1'b1;
        act_rsp_status <= control_status(ray);
        act_rsp_handle <= control_handle(ray);
        act_rsp_ray <= ray;
      end

      act_ready <= (draw[15:8] % 100) < ready_percent;
      free_ready <= (random[15:8] % 100) < free_percent;
    end
  end

endmodule
