// Node fetch arbiter

module fetch_arbiter (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  load_valid,
  input  logic [10:0]           load_index,
  input  logic [33:0]           load_word,

  input  logic [3:0][3:0]       req_valid,
  input  logic [3:0][3:0][10:0] req_index,
  input  logic [3:0][3:0][1:0]  ctx_order,
  output logic [3:0][3:0]       grant,

  output logic                  issue_valid,
  output logic                  issue_write,
  output logic [3:0]            issue_lane,
  output logic [1:0]            issue_ctx,
  output logic [10:0]           issue_index,
  output logic [33:0]           issue_word
);

  // Rotate the slot owner, lane 0 first after reset
  logic [3:0] owner;

  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= 4'b0001;
    end else begin
      owner <= {owner[2:0], owner[3]};
    end
  end

  // Rank the lanes from the owner on
  logic [3:0][3:0] ahead;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int l = 0; l < 4; l++) begin
        ahead[m][l] = 1'b0;
        for (int s = 0; s < 4; s++) begin
          if (((m - s + 4) % 4) < ((l - s + 4) % 4)) begin
            ahead[m][l] = ahead[m][l] | owner[s];
          end
        end
      end
    end
  end

  // Pick the first ranked lane with a ready context
  logic [3:0] lane_ready;
  logic [3:0] lane_win;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_ready[l] = |req_valid[l];
    end
    for (int l = 0; l < 4; l++) begin
      lane_win[l] = lane_ready[l];
      for (int m = 0; m < 4; m++) begin
        lane_win[l] = lane_win[l] & ~(lane_ready[m] & ahead[m][l]);
      end
    end
  end

  // Pick each lane's oldest ready context
  logic [3:0][3:0] ready_at;
  logic [3:0][3:0] first_at;
  logic [3:0][3:0] context_win;
  logic [3:0][1:0] context_id;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int p = 0; p < 4; p++) begin
        ready_at[l][p] = req_valid[l][ctx_order[l][p]];
      end
      for (int p = 0; p < 4; p++) begin
        first_at[l][p] = ready_at[l][p];
        for (int q = 0; q < p; q++) begin
          first_at[l][p] = first_at[l][p] & ~ready_at[l][q];
        end
      end
      context_id[l] = 2'd0;
      for (int c = 0; c < 4; c++) begin
        context_win[l][c] = 1'b0;
        for (int p = 0; p < 4; p++) begin
          context_win[l][c] = context_win[l][c] | (first_at[l][p] & (ctx_order[l][p] == 2'(c)));
        end
        context_id[l] = context_id[l] | (context_win[l][c] ? 2'(c) : 2'd0);
      end
    end
  end

  // Grant a fetch only when no load waits
  logic [3:0][3:0] select;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      select[l] = lane_win[l] ? context_win[l] : 4'd0;
      grant[l] = load_valid ? 4'd0 : select[l];
    end
  end

  // Select the granted index
  logic [10:0] fetch_index;
  logic [1:0]  fetch_ctx;

  always_comb begin
    fetch_index = 11'd0;
    fetch_ctx = 2'd0;
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 4; c++) begin
        fetch_index = fetch_index | (select[l][c] ? req_index[l][c] : 11'd0);
      end
      fetch_ctx = fetch_ctx | (lane_win[l] ? context_id[l] : 2'd0);
    end
  end

  // Load the issue register
  logic issue_next;
  logic issue_clk;
  logic word_clk;

  assign issue_next = load_valid | |lane_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_lane <= 4'd0;
    end else begin
      issue_valid <= issue_next;
      issue_lane <= load_valid ? 4'd0 : lane_win;
    end
  end

  clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (issue_next),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_write <= load_valid;
    issue_ctx <= fetch_ctx;
    issue_index <= load_valid ? load_index : fetch_index;
  end

  clock_gate u_word_gate (
    .clk     (clk),
    .enable  (load_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    issue_word <= load_word;
  end

  // Check the grant
  assert property (@(posedge clk) disable iff (rst) (grant & (grant - 16'd1)) == 16'd0);
  assert property (@(posedge clk) disable iff (rst) (grant & ~req_valid) == 16'd0);

endmodule
