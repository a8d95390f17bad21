// Walker tile context

module walk_context (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [10:0] root,

  output logic        req_valid,
  output logic [10:0] req_index,
  input  logic        grant,
  input  logic        ret_load,
  input  logic [33:0] ret_word,

  input  logic        oldest,
  input  logic [3:0]  room,
  output logic        held,
  output logic        push_go,
  output logic        walk_end,
  output logic [7:0]  node_states,
  output logic [3:0]  node_class,
  output logic [4:0]  node_x,
  output logic [4:0]  node_y,
  output logic [2:0]  node_level,
  output logic [3:0]  node_flags,

  input  logic        stack_slot,
  output logic        stack_pending,
  output logic        stack_write,
  output logic [1:0]  stack_row,
  output logic [27:0] stack_spill,
  input  logic        stack_land,
  input  logic [27:0] stack_rdata,

  output logic        loop_sample,
  output logic [7:0]  loop_count
);

  // Child square of a node quadrant, as {level, y, x}
  function automatic logic [12:0] child_place(input logic [4:0] x, input logic [4:0] y, input logic [2:0] level, input logic right, input logic lower);
    logic [4:0] half;
    logic [4:0] child_x;
    logic [4:0] child_y;
    half = 5'd16 >> level;
    child_x = x | (right ? half : 5'd0);
    child_y = y | (lower ? half : 5'd0);
    return {level + 3'd1, child_y, child_x};
  endfunction

  logic        node_valid;
  logic [33:0] node;
  logic [4:0]  fetch_x;
  logic [4:0]  fetch_y;
  logic [2:0]  fetch_level;
  logic        pixel_fetch;
  logic        top_valid;
  logic [27:0] top;
  logic [1:0]  depth;
  logic        op_write;
  logic [27:0] spill;
  logic        measuring;

  // Load the returned node with no logic in front, apart from the end-of-store flags of its
  // child base, which would otherwise start the decode with an 11-input AND
  logic node_clk;
  logic [3:1] base_end;

  clock_gate u_node_gate (
    .clk     (clk),
    .enable  (ret_load),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (node_clk)
  );

  always_ff @(posedge node_clk) begin
    node <= ret_word;
    base_end[1] <= &ret_word[22:12];
    base_end[2] <= &ret_word[22:13];
    base_end[3] <= &ret_word[22:14] & |ret_word[13:12];
  end

  // Classify the quadrants
  logic [3:0]  full;
  logic [3:0]  mixed;
  logic [3:0]  reserved;
  logic        pixel_node;
  logic [10:0] base;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      full[q] = node[2*q +: 2] == 2'b01;
      mixed[q] = node[2*q +: 2] == 2'b10;
      reserved[q] = node[2*q +: 2] == 2'b11;
    end
  end

  assign pixel_node = pixel_fetch;
  assign base = node[22:12];

  // Drop children whose index passes 2047, counting every MIXED code in the rank
  logic [1:0] rank [4];
  logic [3:0] past_end;
  logic [3:0] overflow;
  logic [3:0] descend;

  assign rank[0] = 2'd0;
  assign rank[1] = {1'b0, mixed[0]};
  assign rank[2] = {1'b0, mixed[0]} + {1'b0, mixed[1]};
  assign rank[3] = {1'b0, mixed[0]} + {1'b0, mixed[1]} + {1'b0, mixed[2]};
  assign past_end[0] = 1'b0;
  assign past_end[3:1] = base_end;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      overflow[q] = mixed[q] & ~pixel_node & past_end[rank[q]];
      descend[q] = mixed[q] & ~pixel_node & ~overflow[q];
    end
  end

  // Pick the first child and the ones left for later
  logic       has_child;
  logic [3:0] first_child;
  logic [3:0] later_children;

  assign has_child = |descend;
  assign first_child = descend & ~(descend - 4'd1);
  assign later_children = descend & ~first_child;

  // Pop the top entry
  logic [10:0] top_index;
  logic [4:0]  top_x;
  logic [4:0]  top_y;
  logic [2:0]  top_level;
  logic [3:0]  top_mask;
  logic [3:0]  top_first;
  logic [3:0]  top_rest;

  assign top_index = top[27:17];
  assign top_x = top[16:12];
  assign top_y = top[11:7];
  assign top_level = top[6:4];
  assign top_mask = top[3:0];
  assign top_first = top_mask & ~(top_mask - 4'd1);
  assign top_rest = top_mask & ~top_first;

  // Decide whether the node may be decoded in this cycle
  logic [2:0] full_count;
  logic       last_node;
  logic       records;
  logic       room_ok;
  logic       proceed;

  assign full_count = {2'd0, full[0]} + {2'd0, full[1]} + {2'd0, full[2]} + {2'd0, full[3]};
  assign last_node = ~has_child & ~top_valid;
  assign records = (full_count != 3'd0) | last_node;
  assign room_ok = room[0] & (full_count < 3'd2 | room[1]) & (full_count < 3'd3 | room[2]) & (full_count < 3'd4 | room[3]);
  assign proceed = node_valid & (~records | (oldest & room_ok));
  assign held = node_valid & ~proceed;
  assign push_go = proceed & records;
  assign walk_end = proceed & last_node;

  // Export the node for the leaf records
  assign node_states = node[7:0];
  assign node_class = node[11:8];
  assign node_x = fetch_x;
  assign node_y = fetch_y;
  assign node_level = fetch_level;

  // Flag malformed nodes once, when they are decoded
  assign node_flags[0] = proceed & |reserved;
  assign node_flags[1] = proceed & pixel_node & |mixed;
  assign node_flags[2] = proceed & |overflow;
  assign node_flags[3] = proceed & |node[33:23];

  // Form the next request and the stack change
  logic        request;
  logic        push;
  logic        pop;
  logic        spill_now;
  logic        refill_now;
  logic [10:0] next_index;
  logic [12:0] next_place;
  logic [27:0] pushed_entry;
  logic [27:0] popped_entry;

  assign request = proceed & ~last_node;
  assign push = proceed & |later_children;
  assign pop = proceed & ~has_child & top_valid;
  assign spill_now = push & top_valid;
  assign refill_now = pop & (top_rest == 4'd0) & (depth != 2'd0);
  assign next_index = has_child ? base : top_index;
  assign next_place = has_child ? child_place(fetch_x, fetch_y, fetch_level, first_child[1] | first_child[3], first_child[2] | first_child[3]) : child_place(top_x, top_y, top_level, top_first[1] | top_first[3], top_first[2] | top_first[3]);
  assign pushed_entry = {base + 11'd1, fetch_x, fetch_y, fetch_level, later_children};
  assign popped_entry = {top_index + 11'd1, top_x, top_y, top_level, top_rest};

  // Track the node register
  always_ff @(posedge clk) begin
    if (rst) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= ret_load | (node_valid & ~proceed);
    end
  end

  // Hold the request until it is granted
  logic request_clk;

  clock_gate u_request_gate (
    .clk     (clk),
    .enable  (start | request),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= start | request | (req_valid & ~grant);
    end
  end

  always_ff @(posedge request_clk) begin
    if (start) begin
      req_index <= root;
      {fetch_level, fetch_y, fetch_x} <= 13'd0;
      pixel_fetch <= 1'b0;
    end else begin
      req_index <= next_index;
      {fetch_level, fetch_y, fetch_x} <= next_place;
      pixel_fetch <= has_child ? fetch_level == 3'd3 : top_level == 3'd3;
    end
  end

  // Keep the top stack entry in flops
  logic top_clk;

  clock_gate u_top_gate (
    .clk     (clk),
    .enable  (push | pop | stack_land),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (top_clk)
  );

  always_ff @(posedge top_clk) begin
    if (stack_land) begin
      top <= stack_rdata;
    end else if (has_child) begin
      top <= pushed_entry;
    end else begin
      top <= popped_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      top_valid <= 1'b0;
      depth <= 2'd0;
    end else begin
      if (stack_land | push) begin
        top_valid <= 1'b1;
      end else if (pop & (top_rest == 4'd0)) begin
        top_valid <= 1'b0;
      end
      if (spill_now) begin
        depth <= depth + 2'd1;
      end else if (refill_now) begin
        depth <= depth - 2'd1;
      end
    end
  end

  // Queue the macro access for the slot after the next grant
  logic spill_clk;

  clock_gate u_spill_gate (
    .clk     (clk),
    .enable  (spill_now),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill <= top;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stack_pending <= 1'b0;
      op_write <= 1'b0;
    end else begin
      stack_pending <= spill_now | refill_now | (stack_pending & ~stack_slot);
      if (spill_now | refill_now) begin
        op_write <= spill_now;
      end
    end
  end

  assign stack_write = op_write;
  assign stack_row = op_write ? depth - 2'd1 : depth;
  assign stack_spill = spill;

  // Count the fetch loop from the grant, leaving out held cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      measuring <= 1'b0;
      loop_count <= 8'd0;
      loop_sample <= 1'b0;
    end else begin
      measuring <= grant | (measuring & ~proceed);
      loop_sample <= measuring & request;
      if (grant) begin
        loop_count <= 8'd1;
      end else if (measuring & ~held & ~&loop_count) begin
        loop_count <= loop_count + 8'd1;
      end
    end
  end

  // Check the context's own invariants
  always @(posedge clk) begin
    if (!rst) begin
      assert (!ret_load || (!node_valid && !req_valid));
      assert (!start || (!node_valid && !req_valid && !top_valid && depth == 2'd0));
      assert (!node_valid || top_valid || depth == 2'd0);
      assert (!proceed || !stack_pending);
      assert (!push_go || oldest);
    end
  end

endmodule
