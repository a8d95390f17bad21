// Node store

module node_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic        issue_write,
  input  logic [3:0]  issue_lane,
  input  logic [1:0]  issue_ctx,
  input  logic [10:0] issue_index,
  input  logic [33:0] issue_word,

  output logic [3:0]  ret_valid,
  output logic [1:0]  ret_ctx,
  output logic [33:0] ret_word
);

  // Enable the addressed bank
  logic [7:0] bank_enable;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_enable[b] = issue_valid & (issue_index[10:8] == 3'(b));
    end
  end

  // Banks
  logic [7:0][33:0] bank_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    node_bank u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_enable[b]),
      .we      (issue_write),
      .addr    (issue_index[7:0]),
      .wdata   (issue_word),
      .rdata   (bank_data[b])
    );
  end

  // Follow each fetch to its return cycle
  logic       fetch;
  logic       return_clk;
  logic [7:0] ret_bank;

  assign fetch = |issue_lane;

  clock_gate u_return_gate (
    .clk     (clk),
    .enable  (fetch),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk) begin
    ret_bank <= bank_enable;
    ret_ctx <= issue_ctx;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 4'd0;
    end else begin
      ret_valid <= issue_lane;
    end
  end

  // Select the returning bank, and nothing else in this cycle
  always_comb begin
    ret_word = 34'd0;
    for (int b = 0; b < 8; b++) begin
      ret_word = ret_word | (ret_bank[b] ? bank_data[b] : 34'd0);
    end
  end

endmodule
