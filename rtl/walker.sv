// Quadtree walker

module walker (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             cmd_valid,
  input  logic [10:0]      cmd_root,

  output logic [3:0]       req_valid,
  output logic [3:0][10:0] req_index,
  output logic [3:0][1:0]  ctx_order,
  input  logic [3:0]       grant,
  input  logic             ret_valid,
  input  logic [1:0]       ret_ctx,
  input  logic [33:0]      ret_word,

  input  logic [3:0]       queue_room,
  output logic [2:0]       push_count,
  output logic [3:0][18:0] push_record,

  output logic             flag_reserved_state,
  output logic             flag_mixed_pixel,
  output logic             flag_child_range,
  output logic             flag_node_reserved,

  output logic [7:0]       loop_worst,
  input  logic             loop_clear,
  output logic [2:0]       held_contexts
);

  logic [3:0][1:0] order;
  logic [2:0]      busy_count;
  logic [3:0]      oldest;

  logic [3:0]       start;
  logic [3:0]       held;
  logic [3:0]       push_go;
  logic [3:0]       walk_end;
  logic [3:0][7:0]  node_states;
  logic [3:0][3:0]  node_class;
  logic [3:0][4:0]  node_x;
  logic [3:0][4:0]  node_y;
  logic [3:0][2:0]  node_level;
  logic [3:0][3:0]  node_flags;
  logic [3:0]       stack_pending;
  logic [3:0]       stack_write;
  logic [3:0][1:0]  stack_row;
  logic [3:0][27:0] stack_spill;
  logic [3:0]       loop_sample;
  logic [3:0][7:0]  loop_count;

  logic [3:0]  granted;
  logic [3:0]  landing;
  logic [27:0] stack_rdata;

  // Hand a command to the first free context in age order
  logic [1:0] free_context;

  assign free_context = order[busy_count[1:0]];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      start[c] = cmd_valid & (free_context == 2'(c));
    end
  end

  // Tile contexts
  for (genvar c = 0; c < 4; c++) begin : g_context
    walk_context u_context (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .start         (start[c]),
      .root          (cmd_root),
      .req_valid     (req_valid[c]),
      .req_index     (req_index[c]),
      .grant         (grant[c]),
      .ret_load      (ret_valid & (ret_ctx == 2'(c))),
      .ret_word      (ret_word),
      .oldest        (oldest[c]),
      .room          (queue_room),
      .held          (held[c]),
      .push_go       (push_go[c]),
      .walk_end      (walk_end[c]),
      .node_states   (node_states[c]),
      .node_class    (node_class[c]),
      .node_x        (node_x[c]),
      .node_y        (node_y[c]),
      .node_level    (node_level[c]),
      .node_flags    (node_flags[c]),
      .stack_slot    (granted[c]),
      .stack_pending (stack_pending[c]),
      .stack_write   (stack_write[c]),
      .stack_row     (stack_row[c]),
      .stack_spill   (stack_spill[c]),
      .stack_land    (landing[c]),
      .stack_rdata   (stack_rdata),
      .loop_sample   (loop_sample[c]),
      .loop_count    (loop_count[c])
    );
  end

  // Keep the contexts in age order, busy ones first
  logic            finish;
  logic [3:0][1:0] order_next;
  logic [2:0]      busy_next;

  assign finish = |walk_end;
  assign order_next = finish ? {order[0], order[3], order[2], order[1]} : order;
  assign busy_next = busy_count + {2'd0, cmd_valid} - {2'd0, finish};

  always_ff @(posedge clk) begin
    if (rst) begin
      order <= {2'd3, 2'd2, 2'd1, 2'd0};
      busy_count <= 3'd0;
      oldest <= 4'd0;
    end else begin
      order <= order_next;
      busy_count <= busy_next;
      for (int c = 0; c < 4; c++) begin
        oldest[c] <= (busy_next != 3'd0) & (order_next[0] == 2'(c));
      end
    end
  end

  assign ctx_order = order;

  // Select the oldest context's node for the leaf records
  logic [7:0] states;
  logic [3:0] region;
  logic [4:0] x;
  logic [4:0] y;
  logic [2:0] level;

  always_comb begin
    states = 8'd0;
    region = 4'd0;
    x = 5'd0;
    y = 5'd0;
    level = 3'd0;
    for (int c = 0; c < 4; c++) begin
      states = states | (oldest[c] ? node_states[c] : 8'd0);
      region = region | (oldest[c] ? node_class[c] : 4'd0);
      x = x | (oldest[c] ? node_x[c] : 5'd0);
      y = y | (oldest[c] ? node_y[c] : 5'd0);
      level = level | (oldest[c] ? node_level[c] : 3'd0);
    end
  end

  // Turn each FULL quadrant into a record, packed in quadrant order
  logic [3:0]      full;
  logic [3:0][1:0] full_rank;
  logic [2:0]      full_count;
  logic [4:0]      half;
  logic [3:0][4:0] leaf_x;
  logic [3:0][4:0] leaf_y;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      full[q] = states[2*q +: 2] == 2'b01;
    end
  end

  assign full_rank[0] = 2'd0;
  assign full_rank[1] = {1'b0, full[0]};
  assign full_rank[2] = {1'b0, full[0]} + {1'b0, full[1]};
  assign full_rank[3] = {1'b0, full[0]} + {1'b0, full[1]} + {1'b0, full[2]};
  assign full_count = {1'b0, full_rank[3]} + {2'd0, full[3]};
  assign half = 5'd16 >> level;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      leaf_x[q] = x | (q[0] ? half : 5'd0);
      leaf_y[q] = y | (q[1] ? half : 5'd0);
    end
  end

  // Records are {blank, last, class, level, y, x}; a blank record only closes the tile
  logic blank;

  assign blank = full_count == 3'd0;

  logic [3:0][9:0] place;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      place[j] = 10'd0;
      for (int q = 0; q < 4; q++) begin
        if (full[q] && full_rank[q] == 2'(j)) begin
          place[j] = {leaf_y[q], leaf_x[q]};
        end
      end
    end
  end

  assign push_record[0] = {blank, finish & (blank | full_count == 3'd1), region, level, place[0]};

  for (genvar j = 1; j < 4; j++) begin : g_record
    assign push_record[j] = {1'b0, finish & (full_count == 3'(j + 1)), region, level, place[j]};
  end

  assign push_count = ~|push_go ? 3'd0 : (blank ? 3'd1 : full_count);

  // Give the stack macro to the context granted in the previous cycle.
  // A refill read there lands in the top entry in the RET cycle, before that context decodes,
  // and a lane has at most one grant per cycle, so no two contexts need the same slot.
  logic        stack_ce;
  logic        stack_we;
  logic [1:0]  stack_context;
  logic [1:0]  stack_address_row;
  logic [27:0] stack_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= 4'd0;
      landing <= 4'd0;
    end else begin
      granted <= grant;
      landing <= (stack_ce & ~stack_we) ? granted : 4'd0;
    end
  end

  always_comb begin
    stack_ce = 1'b0;
    stack_we = 1'b0;
    stack_context = 2'd0;
    stack_address_row = 2'd0;
    stack_wdata = 28'd0;
    for (int c = 0; c < 4; c++) begin
      if (granted[c]) begin
        stack_ce = stack_pending[c];
        stack_we = stack_write[c];
        stack_context = 2'(c);
        stack_address_row = stack_row[c];
        stack_wdata = stack_spill[c];
      end
    end
  end

  stack_ram u_stack_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (stack_ce),
    .we      (stack_we),
    .addr    ({stack_context, 2'd0, stack_address_row}),
    .wdata   (stack_wdata),
    .rdata   (stack_rdata)
  );

  // Keep the worst measured loop
  logic [3:0][7:0] sample;
  logic [7:0]      pair_low;
  logic [7:0]      pair_high;
  logic [7:0]      candidate;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sample[c] = loop_sample[c] ? loop_count[c] : 8'd0;
    end
  end

  assign pair_low = (sample[1] > sample[0]) ? sample[1] : sample[0];
  assign pair_high = (sample[3] > sample[2]) ? sample[3] : sample[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate <= 8'd0;
      loop_worst <= 8'd0;
    end else begin
      candidate <= (pair_high > pair_low) ? pair_high : pair_low;
      if (loop_clear) begin
        loop_worst <= 8'd0;
      end else if (candidate > loop_worst) begin
        loop_worst <= candidate;
      end
    end
  end

  // Register the monitors and the flag pulses
  logic [3:0] flags_any;

  always_comb begin
    flags_any = 4'd0;
    for (int c = 0; c < 4; c++) begin
      flags_any = flags_any | node_flags[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_contexts <= 3'd0;
      flag_reserved_state <= 1'b0;
      flag_mixed_pixel <= 1'b0;
      flag_child_range <= 1'b0;
      flag_node_reserved <= 1'b0;
    end else begin
      held_contexts <= {2'd0, held[0]} + {2'd0, held[1]} + {2'd0, held[2]} + {2'd0, held[3]};
      flag_reserved_state <= flags_any[0];
      flag_mixed_pixel <= flags_any[1];
      flag_child_range <= flags_any[2];
      flag_node_reserved <= flags_any[3];
    end
  end

  // Check the walker's invariants
  logic [3:0] busy;

  always_comb begin
    busy = 4'd0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < busy_count) begin
        busy[order[k]] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!ret_valid || busy[ret_ctx]);
      assert (!cmd_valid || busy_count != 3'd4);
      assert ((push_go & ~oldest) == 4'd0);
      assert ((grant & ~req_valid) == 4'd0);
    end
  end

endmodule
