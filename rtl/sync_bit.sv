// Two-flop synchronizer

module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The stages take no reset, because the source level is valid on its own
  // side at every time and both stages settle to it within two edges.
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule
