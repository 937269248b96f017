`timescale 1ps/1ps

module tb_march;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic start = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  // wide bank macro, register file, line buffer, and a depth short of the address range
  logic         bank_busy, bank_done, bank_ce, bank_we;
  logic [3:0]   bank_fail;
  logic [7:0]   bank_addr;
  logic [127:0] bank_wdata;
  logic [511:0] bank_rdata;

  logic         ray_busy, ray_done, ray_ce, ray_we;
  logic [3:0]   ray_fail;
  logic [6:0]   ray_addr;
  logic [63:0]  ray_wdata;
  logic [255:0] ray_rdata;

  logic         line_busy, line_done, line_ce, line_we;
  logic [1:0]   line_fail;
  logic [5:0]   line_addr;
  logic [255:0] line_wdata;
  logic [511:0] line_rdata;

  logic         short_busy, short_done, short_ce, short_we;
  logic [0:0]   short_fail;
  logic [7:0]   short_addr;
  logic [127:0] short_wdata;
  logic [127:0] short_rdata;

  int bank_reads = 0;
  int bank_writes = 0;
  int short_operations = 0;

  // reference operations of write enable, address and data bit
  typedef struct packed {
    logic       write;
    logic [7:0] address;
    logic       value;
  } operation_t;

  operation_t bank_expected[$];
  operation_t short_expected[$];

  function automatic void add(ref operation_t operations[$], input logic write, input int address, input logic value);
    operation_t operation;
    operation.write = write;
    operation.address = 8'(address);
    operation.value = value;
    operations.push_back(operation);
  endfunction

  // march c- elements, up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  function automatic void march_sequence(input int depth, ref operation_t operations[$]);
    operations = {};
    for (int a = 0; a < depth; a++)
      add(operations, 1'b1, a, 1'b0);
    for (int a = 0; a < depth; a++) begin
      add(operations, 1'b0, a, 1'b0);
      add(operations, 1'b1, a, 1'b1);
    end
    for (int a = 0; a < depth; a++) begin
      add(operations, 1'b0, a, 1'b1);
      add(operations, 1'b1, a, 1'b0);
    end
    for (int a = depth - 1; a >= 0; a--) begin
      add(operations, 1'b0, a, 1'b0);
      add(operations, 1'b1, a, 1'b1);
    end
    for (int a = depth - 1; a >= 0; a--) begin
      add(operations, 1'b0, a, 1'b1);
      add(operations, 1'b1, a, 1'b0);
    end
    for (int a = 0; a < depth; a++)
      add(operations, 1'b0, a, 1'b0);
  endfunction

  task automatic check_operation(input string name, input logic we, input logic [7:0] addr,
                                 input logic value, ref operation_t operations[$]);
    operation_t expected;
    if (operations.size() == 0) begin
      $display("error: %s operation beyond the march", name);
      errors++;
    end
    else begin
      expected = operations.pop_front();
      if (we !== expected.write || addr !== expected.address || (we && value !== expected.value)) begin
        if (errors < 10)
          $display("error: %s issued we %b address %0d data %b, expected %b %0d %b", name, we, addr, value,
                   expected.write, expected.address, expected.value);
        errors++;
      end
    end
  endtask

  always begin
    #455 core_clk = 1'b1;
    #454 core_clk = 1'b0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (bank_ce && bank_we)
      bank_writes <= bank_writes + 1;
    if (bank_ce && !bank_we)
      bank_reads <= bank_reads + 1;
    if (short_ce)
      short_operations <= short_operations + 1;
    if (bank_ce && !start)
      check_operation("bank engine", bank_we, bank_addr, bank_wdata[77], bank_expected);
    if (short_ce && !start)
      check_operation("short engine", short_we, short_addr, short_wdata[0], short_expected);
    if (bank_ce && bank_wdata !== {128{bank_wdata[0]}}) begin
      $display("error: write data not solid");
      errors++;
    end
    if (short_ce && short_addr >= 8'd200) begin
      $display("error: address %0d beyond a depth of 200", short_addr);
      errors++;
    end
  end

  rpc_march_engine #(
    .ADDR_BITS (8),
    .DATA_BITS (128),
    .LANES     (4),
    .DEPTH     (256)
  ) u_bank_engine (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .start      (start),
    .busy       (bank_busy),
    .done       (bank_done),
    .fail       (bank_fail),
    .mem_ce     (bank_ce),
    .mem_we     (bank_we),
    .mem_addr   (bank_addr),
    .mem_wdata  (bank_wdata),
    .mem_rdata  (bank_rdata)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : gen_bank
    rpc_sram_256x128 u_sram (
      .core_clk (core_clk),
      .ce       (bank_ce),
      .we       (bank_we),
      .addr     (bank_addr),
      .wdata    (bank_wdata),
      .rdata    (bank_rdata[lane*128 +: 128])
    );
  end

  rpc_march_engine #(
    .ADDR_BITS (7),
    .DATA_BITS (64),
    .LANES     (4),
    .DEPTH     (128)
  ) u_ray_engine (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .start      (start),
    .busy       (ray_busy),
    .done       (ray_done),
    .fail       (ray_fail),
    .mem_ce     (ray_ce),
    .mem_we     (ray_we),
    .mem_addr   (ray_addr),
    .mem_wdata  (ray_wdata),
    .mem_rdata  (ray_rdata)
  );

  // the register file takes the engine's single port on both of its own
  for (genvar lane = 0; lane < 4; lane++) begin : gen_ray
    rpc_regfile_128x64 u_regfile (
      .core_clk     (core_clk),
      .read_enable  (ray_ce && !ray_we),
      .read_addr    (ray_addr),
      .read_data    (ray_rdata[lane*64 +: 64]),
      .write_enable (ray_ce && ray_we),
      .write_addr   (ray_addr),
      .write_data   (ray_wdata),
      .write_mask   ({64{1'b1}})
    );
  end

  rpc_march_engine #(
    .ADDR_BITS (6),
    .DATA_BITS (256),
    .LANES     (2),
    .DEPTH     (64)
  ) u_line_engine (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .start      (start),
    .busy       (line_busy),
    .done       (line_done),
    .fail       (line_fail),
    .mem_ce     (line_ce),
    .mem_we     (line_we),
    .mem_addr   (line_addr),
    .mem_wdata  (line_wdata),
    .mem_rdata  (line_rdata)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : gen_line
    rpc_sram_64x256 u_sram (
      .core_clk (core_clk),
      .ce       (line_ce),
      .we       (line_we),
      .addr     (line_addr),
      .wdata    (line_wdata),
      .rdata    (line_rdata[lane*256 +: 256])
    );
  end

  rpc_march_engine #(
    .ADDR_BITS (8),
    .DATA_BITS (128),
    .LANES     (1),
    .DEPTH     (200)
  ) u_short_engine (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .start      (start),
    .busy       (short_busy),
    .done       (short_done),
    .fail       (short_fail),
    .mem_ce     (short_ce),
    .mem_we     (short_we),
    .mem_addr   (short_addr),
    .mem_wdata  (short_wdata),
    .mem_rdata  (short_rdata)
  );

  rpc_sram_256x128 u_short_sram (
    .core_clk (core_clk),
    .ce       (short_ce),
    .we       (short_we),
    .addr     (short_addr),
    .wdata    (short_wdata),
    .rdata    (short_rdata)
  );

  // the operation in the cycle of the start still belongs to the previous run
  task automatic pulse_start();
    @(negedge core_clk);
    start = 1'b1;
    march_sequence(256, bank_expected);
    march_sequence(200, short_expected);
    @(negedge core_clk);
    start = 1'b0;
  endtask

  task automatic expect_cycles(input string name, input logic finished, input int seen, input int expected);
    if (!finished || seen != expected) begin
      $display("error: %s done after %0d cycles, expected %0d", name, seen, expected);
      errors++;
    end
  endtask

  initial begin
    int begin_cycle;
    int bank_cycles;
    int ray_cycles;
    int line_cycles;
    int short_cycles;

    repeat (4)
      @(posedge core_clk);
    core_rst_n = 1'b1;

    // a start in mid-run begins again from the first element
    pulse_start();
    repeat (300)
      @(posedge core_clk);
    if (!bank_busy || bank_done) begin
      $display("error: engine not busy in mid-run");
      errors++;
    end

    pulse_start();
    begin_cycle = cycle;
    bank_reads = 0;
    bank_writes = 0;
    short_operations = 0;
    bank_cycles = 0;
    ray_cycles = 0;
    line_cycles = 0;
    short_cycles = 0;
    while (!(bank_done && ray_done && line_done && short_done) && cycle - begin_cycle < 4000) begin
      @(negedge core_clk);
      if (bank_done && bank_cycles == 0)
        bank_cycles = cycle - begin_cycle;
      if (ray_done && ray_cycles == 0)
        ray_cycles = cycle - begin_cycle;
      if (line_done && line_cycles == 0)
        line_cycles = cycle - begin_cycle;
      if (short_done && short_cycles == 0)
        short_cycles = cycle - begin_cycle;
    end

    // 10 operations a word, then one cycle of compare
    expect_cycles("bank engine", bank_done, bank_cycles, 10 * 256 + 1);
    expect_cycles("ray table engine", ray_done, ray_cycles, 10 * 128 + 1);
    expect_cycles("line buffer engine", line_done, line_cycles, 10 * 64 + 1);
    expect_cycles("short engine", short_done, short_cycles, 10 * 200 + 1);
    if (bank_expected.size() != 0 || short_expected.size() != 0) begin
      $display("error: march ended early");
      errors++;
    end
    if (bank_reads != 5 * 256 || bank_writes != 5 * 256 || short_operations != 10 * 200) begin
      $display("error: %0d reads and %0d writes on 256 words, %0d operations on 200",
               bank_reads, bank_writes, short_operations);
      errors++;
    end
    if (bank_fail !== '0 || ray_fail !== '0 || line_fail !== '0 || short_fail !== '0) begin
      $display("error: fail on good macros: %b %b %b %b", bank_fail, ray_fail, line_fail, short_fail);
      errors++;
    end
    if (bank_busy || ray_busy || line_busy || short_busy) begin
      $display("error: busy after done");
      errors++;
    end
    $display("march_done_after_start_256_words %0d", bank_cycles + 1);

    // results hold until the next start, which clears them
    repeat (20)
      @(posedge core_clk);
    if (!bank_done || bank_ce) begin
      $display("error: done not held, or the macro still enabled");
      errors++;
    end
    pulse_start();
    if (bank_done || !bank_busy) begin
      $display("error: start did not clear done");
      errors++;
    end

    if (errors == 0)
      $display("UNIT PASS march");
    else
      $display("UNIT FAIL march, %0d errors", errors);
    $finish;
  end

endmodule
