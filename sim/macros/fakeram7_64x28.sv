// Walker stack model

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] mem [64];

  // Start from random words under +random_memories, as a macro does at power-up
  initial
    if ($test$plusargs("random_memories"))
      foreach (mem[i])
        mem[i] = 28'({$urandom, $urandom});

  // Read or write one word per enabled edge, output held otherwise
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
