// Node load port

module load_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        load_valid,
  output logic        load_ready,
  input  logic [63:0] load_data,

  output logic        write_valid,
  output logic [10:0] write_index,
  output logic [33:0] write_word,

  output logic        flag_load_reserved
);

  // Keep ready high outside reset, because the arbiter grants a waiting write in its first cycle
  logic accept;

  assign load_ready = ~rst;
  assign accept = load_valid & load_ready;

  // Register the write request
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      flag_load_reserved <= 1'b0;
    end else begin
      write_valid <= accept;
      flag_load_reserved <= accept & |load_data[63:45];
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (accept),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_index <= load_data[10:0];
    write_word <= load_data[44:11];
  end

endmodule
