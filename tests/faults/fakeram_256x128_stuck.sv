module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  logic         faulty;
  int           stuck_word;
  int           stuck_bit;
  logic         stuck_value;

  // the instance named by +stuck_macro=PATH reads one cell stuck, whatever was written
  initial begin
    string path;
    string own;
    string plain;
    faulty = 1'b0;
    if (!$value$plusargs("stuck_word=%d", stuck_word))
      stuck_word = 200;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit))
      stuck_bit = 77;
    if (!$value$plusargs("stuck_value=%b", stuck_value))
      stuck_value = 1'b1;
    if ($value$plusargs("stuck_macro=%s", path)) begin
      own = $sformatf("%m");
      plain = "";
      // netlist names are escaped, RTL names are not
      for (int i = 0; i < own.len(); i++)
        if (own[i] != "\\" && own[i] != " ")
          plain = {plain, own.substr(i, i)};
      faulty = plain.len() >= path.len() && plain.substr(plain.len() - path.len(), plain.len() - 1) == path;
      if (faulty)
        $display("stuck cell in %s: word %0d bit %0d at %b", plain, stuck_word, stuck_bit, stuck_value);
    end
  end

  // an unknown enable spoils the addressed word instead of skipping the write
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0)
      mem[addr_in] <= (ce_in === 1'b1 && we_in === 1'b1) ? wd_in : 'x;
  end

  // a write cycle also reads, and returns the word before the write
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (faulty && addr_in == stuck_word)
        rd_out[stuck_bit] <= stuck_value;
    end
    else
      rd_out <= 'x;
  end

endmodule
