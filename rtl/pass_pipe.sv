// Image bus pass-through

module pass_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         first_valid;
  logic         second_valid;
  logic [511:0] second_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
      second_valid <= first_valid;
    end
  end

  // Gate each stage in 64-bit slices, so that every gate can sit beside its own flops.
  // The second stage holds the inverted word, because the flops have only an inverted
  // output, and this way no inverter is needed between the stages or after them.
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic        first_clk;
    logic        second_clk;
    logic [63:0] first_slice;
    logic [63:0] second_inverted;

    clock_gate u_first_gate (
      .clk     (clk),
      .enable  (in_valid),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_slice <= in_data[64*s +: 64];
    end

    clock_gate u_second_gate (
      .clk     (clk),
      .enable  (first_valid),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_inverted <= ~first_slice;
    end

    assign second_data[64*s +: 64] = ~second_inverted;
  end

  assign out_valid = second_valid & ~rst;
  assign out_data = second_data;

endmodule
