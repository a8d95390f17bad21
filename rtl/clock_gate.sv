// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  // Open the clock during reset so gated registers take their reset values
  logic open_clock;
  assign open_clock = enable | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_clock),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
