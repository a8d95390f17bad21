// Tile command port

module command_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        config_valid,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  output logic [3:0]  lane_cmd_valid,
  output logic [10:0] lane_cmd_root,
  output logic [11:0] lane_cmd_tile_x,
  output logic [11:0] lane_cmd_tile_y,
  input  logic [3:0]  lane_cmd_free,
  output logic        holding,

  output logic        flag_command_reserved
);

  logic        room;
  logic        accept;
  logic        head_valid;
  logic [36:0] head;
  logic        tail_valid;
  logic [36:0] tail;

  assign cmd_ready = room & ~rst;
  assign accept = cmd_valid & cmd_ready;

  // Hand the head to its lane once the lane has a free context
  logic [1:0] head_lane;
  logic       pop;

  assign head_lane = head[1:0];
  assign pop = head_valid & lane_cmd_free[head_lane];
  assign holding = head_valid;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_cmd_valid[l] = head_valid & (head_lane == 2'(l)) & lane_cmd_free[l];
    end
  end

  assign lane_cmd_root = head[12:2];
  assign lane_cmd_tile_x = head[24:13];
  assign lane_cmd_tile_y = head[36:25];

  // Move the entries
  logic head_from_tail;
  logic head_from_input;
  logic tail_from_input;
  logic head_valid_next;
  logic tail_valid_next;

  // A command is taken only while the tail is empty, so the input's terms leave tail_valid out
  assign head_from_tail = tail_valid & pop;
  assign head_from_input = accept & (~head_valid | pop);
  assign tail_from_input = accept & head_valid & ~pop;
  assign head_valid_next = head_from_tail | head_from_input | (head_valid & ~pop);
  assign tail_valid_next = (tail_valid & ~pop) | tail_from_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      room <= 1'b0;
      flag_command_reserved <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      room <= config_valid & ~tail_valid_next;
      flag_command_reserved <= accept & |cmd_data[63:37];
    end
  end

  logic head_clk;
  logic tail_clk;

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_from_tail | head_from_input),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_from_tail ? tail : cmd_data[36:0];
  end

  // Load the empty tail on every accepted command, which keeps the input off the head and pop terms
  clock_gate u_tail_gate (
    .clk     (clk),
    .enable  (cmd_valid & room),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= cmd_data[36:0];
  end

  // Check the entry order
  assert property (@(posedge clk) disable iff (rst) !tail_valid || head_valid);
  assert property (@(posedge clk) disable iff (rst) !accept || !tail_valid);

endmodule
