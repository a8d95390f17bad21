// Mask output stage

module mask_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         row_valid,
  input  logic [127:0] row_data,
  input  logic         row_last,
  input  logic [23:0]  row_origin,
  output logic         accept,

  output logic         mask_valid,
  input  logic         mask_ready,
  output logic         mask_last,
  output logic [23:0]  mask_origin,
  output logic [127:0] mask_data,
  output logic         tile_done,
  output logic         holding
);

  logic shown;
  logic full;
  logic ready;

  // Offer each row for one cycle, then learn from the registered ready whether it was taken.
  // Holding valid for a second cycle would let a taken row go out twice.
  logic taken;
  logic load;

  assign taken = full & ~shown & ready;
  assign accept = ~full | taken;
  assign load = row_valid & accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      shown <= 1'b0;
      full <= 1'b0;
      ready <= 1'b0;
    end else begin
      shown <= load | (full & ~shown & ~ready);
      full <= load | (full & ~taken);
      ready <= mask_ready;
    end
  end

  assign mask_valid = shown & ~rst;
  assign tile_done = taken & mask_last;
  assign holding = full & ~taken;

  // Hold the row on the port
  logic row_clk;

  clock_gate u_row_gate (
    .clk     (clk),
    .enable  (load),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst) begin
      mask_last <= 1'b0;
      mask_origin <= 24'd0;
      mask_data <= 128'd0;
    end else begin
      mask_last <= row_last;
      mask_origin <= row_origin;
      mask_data <= row_data;
    end
  end

endmodule
