// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  // Assert and release on clock edges, since no scan flop has an asynchronous reset
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_pin;
    rst    <= stage1;
  end

endmodule
