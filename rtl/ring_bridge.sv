// Ring to core bridge

module ring_bridge (
  input  logic            ring_clk,
  input  logic            ring_rst,
  input  logic            core_clk,
  input  logic            core_rst,
  input  logic            scan_en,

  input  logic [63:0]     ring_class_map,
  input  logic            class_map_written,
  input  logic            access_pending,
  input  logic            frame_write,
  input  logic [7:0]      frame_address,
  input  logic [5:0]      frame_data,
  output logic            access_done,
  output logic [31:0]     read_hold,

  output logic [63:0]     class_map,
  output logic            config_valid,

  input  logic            flag_load_reserved,
  input  logic            flag_command_reserved,
  input  logic [3:0]      flag_reserved_state,
  input  logic [3:0]      flag_mixed_pixel,
  input  logic [3:0]      flag_child_range,
  input  logic [3:0]      flag_node_reserved,
  input  logic [3:0]      fetch_issued,
  input  logic [3:0]      tile_done,
  input  logic [3:0][2:0] held_contexts,
  input  logic [3:0][7:0] loop_worst,
  input  logic [3:0]      lane_idle,
  input  logic            load_holding,
  input  logic            command_holding,
  output logic            loop_clear
);

  // Handshake levels, one synchronizer each
  logic copy_request;
  logic copy_request_seen;
  logic copy_acknowledge;
  logic copy_acknowledge_seen;
  logic access_request;
  logic access_request_seen;
  logic access_acknowledge;
  logic access_acknowledge_seen;
  logic config_needed;
  logic config_needed_seen;
  logic copy_busy;
  logic copy_busy_seen;

  sync_bit u_copy_request_sync (
    .clk (core_clk),
    .d   (copy_request),
    .q   (copy_request_seen)
  );

  sync_bit u_copy_acknowledge_sync (
    .clk (ring_clk),
    .d   (copy_acknowledge),
    .q   (copy_acknowledge_seen)
  );

  sync_bit u_access_request_sync (
    .clk (core_clk),
    .d   (access_request),
    .q   (access_request_seen)
  );

  sync_bit u_access_acknowledge_sync (
    .clk (ring_clk),
    .d   (access_acknowledge),
    .q   (access_acknowledge_seen)
  );

  sync_bit u_config_needed_sync (
    .clk (ring_clk),
    .d   (config_needed),
    .q   (config_needed_seen)
  );

  sync_bit u_copy_busy_sync (
    .clk (core_clk),
    .d   (copy_busy),
    .q   (copy_busy_seen)
  );

  // Start a copy after a ring reset, a class map write or a core request
  logic        copy_pending;
  logic        copy_start;
  logic        copy_clk;
  logic [63:0] copy_data;

  assign copy_start = ~ring_rst & ~copy_request & ~copy_acknowledge_seen & (copy_pending | config_needed_seen);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      copy_pending <= 1'b1;
      copy_request <= 1'b0;
    end else begin
      copy_pending <= class_map_written | (copy_pending & ~copy_start);
      copy_request <= copy_start | (copy_request & ~copy_acknowledge_seen);
    end
  end

  // Report a write or copy not yet taken by the core. The level is registered for its
  // synchronizer. It rises with the request and falls one edge after it, so the core
  // never sees it low while its last request is still high.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      copy_busy <= 1'b1;
    end else begin
      copy_busy <= class_map_written | copy_pending | copy_start | copy_request;
    end
  end

  // Hold the copied map from request to acknowledge. Its gate takes no reset and its enable
  // is low in ring reset, so a ring reset cannot change the map while the core may take it.
  clock_gate u_copy_gate (
    .clk     (ring_clk),
    .enable  (copy_start),
    .rst     (1'b0),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data <= ring_class_map;
  end

  // Raise the access request once the previous acknowledge has fallen
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      access_request <= 1'b0;
    end else begin
      access_request <= ~access_acknowledge_seen & (access_request | access_pending);
    end
  end

  assign access_done = access_request & access_acknowledge_seen;

  // Take the copy in the core
  logic copy_take;
  logic map_clk;

  assign copy_take = ~core_rst & copy_request_seen & ~copy_acknowledge;

  // Keep the acknowledge through a core reset. Clearing it would take a request that the
  // ring has already seen acknowledged a second time, while the ring may be moving on.
  always_ff @(posedge core_clk) begin
    copy_acknowledge <= copy_request_seen & (copy_acknowledge | copy_take);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      config_needed <= 1'b1;
    end else begin
      config_needed <= config_needed & ~copy_take;
    end
  end

  // Admit commands once the core holds the ring's map. A write made while the first copy
  // waits for the core is copied again, so after the first take the core also waits until
  // the ring has no write or copy left and its last request has fallen.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= config_valid | (~config_needed & ~copy_request_seen & ~copy_busy_seen);
    end
  end

  clock_gate u_map_gate (
    .clk     (core_clk),
    .enable  (copy_take),
    .rst     (core_rst),
    .scan_en (scan_en),
    .gclk    (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (core_rst) begin
      class_map <= 64'hFEDC_BA98_7654_3210;
    end else begin
      class_map <= copy_data;
    end
  end

  // Carry out a core register access
  logic access_take;
  logic access_clear_status;
  logic access_clear_loop;

  assign access_take = ~core_rst & access_request_seen & ~access_acknowledge;
  assign access_clear_status = access_take & frame_write & (frame_address == 8'h10);
  assign access_clear_loop = access_take & frame_write & (frame_address == 8'h11);

  // Keep the acknowledge through a core reset, so that the held read word cannot change
  // while the ring captures it
  always_ff @(posedge core_clk) begin
    access_acknowledge <= access_request_seen & (access_acknowledge | access_take);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      loop_clear <= 1'b0;
    end else begin
      loop_clear <= access_clear_loop;
    end
  end

  // Collect the sticky flags
  logic [5:0] status;
  logic [5:0] status_set;
  logic [5:0] status_clear;

  assign status_set = {flag_load_reserved, flag_command_reserved, |flag_node_reserved, |flag_child_range, |flag_mixed_pixel, |flag_reserved_state};
  assign status_clear = access_clear_status ? frame_data : 6'd0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status <= 6'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Register the held counts, which come from the far side of the block, ahead of their adders
  logic [3:0][2:0] held;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      held <= 12'd0;
    end else begin
      held <= held_contexts;
    end
  end

  // Count tiles, fetches and held context cycles per lane. Each counter is split at bit 16,
  // and its upper half has its own gate, so that no carry runs through all 32 bits in one cycle.
  logic [3:0][31:0] tiles;
  logic [3:0][31:0] fetches;
  logic [3:0][31:0] holds;

  for (genvar l = 0; l < 4; l++) begin : g_counter
    logic        tiles_low_clk;
    logic        tiles_high_clk;
    logic        fetches_low_clk;
    logic        fetches_high_clk;
    logic        holds_low_clk;
    logic        holds_high_clk;
    logic [15:0] tile_low;
    logic [15:0] tile_high;
    logic [15:0] fetch_low;
    logic [15:0] fetch_high;
    logic [15:0] hold_low;
    logic [15:0] hold_high;
    logic        hold_carry;

    // Tiles
    clock_gate u_tiles_low_gate (
      .clk     (core_clk),
      .enable  (tile_done[l]),
      .rst     (core_rst),
      .scan_en (scan_en),
      .gclk    (tiles_low_clk)
    );

    always_ff @(posedge tiles_low_clk) begin
      if (core_rst) begin
        tile_low <= 16'd0;
      end else begin
        tile_low <= tile_low + 16'd1;
      end
    end

    clock_gate u_tiles_high_gate (
      .clk     (core_clk),
      .enable  (tile_done[l] & (&tile_low)),
      .rst     (core_rst),
      .scan_en (scan_en),
      .gclk    (tiles_high_clk)
    );

    always_ff @(posedge tiles_high_clk) begin
      if (core_rst) begin
        tile_high <= 16'd0;
      end else begin
        tile_high <= tile_high + 16'd1;
      end
    end

    // Fetches
    clock_gate u_fetches_low_gate (
      .clk     (core_clk),
      .enable  (fetch_issued[l]),
      .rst     (core_rst),
      .scan_en (scan_en),
      .gclk    (fetches_low_clk)
    );

    always_ff @(posedge fetches_low_clk) begin
      if (core_rst) begin
        fetch_low <= 16'd0;
      end else begin
        fetch_low <= fetch_low + 16'd1;
      end
    end

    clock_gate u_fetches_high_gate (
      .clk     (core_clk),
      .enable  (fetch_issued[l] & (&fetch_low)),
      .rst     (core_rst),
      .scan_en (scan_en),
      .gclk    (fetches_high_clk)
    );

    always_ff @(posedge fetches_high_clk) begin
      if (core_rst) begin
        fetch_high <= 16'd0;
      end else begin
        fetch_high <= fetch_high + 16'd1;
      end
    end

    // Held context cycles, which carry out of the lower half only from its top four values
    assign hold_carry = (&hold_low[15:2]) & ((3'(hold_low[1:0]) + held[l]) > 3'd3);

    clock_gate u_holds_low_gate (
      .clk     (core_clk),
      .enable  (held[l] != 3'd0),
      .rst     (core_rst),
      .scan_en (scan_en),
      .gclk    (holds_low_clk)
    );

    always_ff @(posedge holds_low_clk) begin
      if (core_rst) begin
        hold_low <= 16'd0;
      end else begin
        hold_low <= hold_low + 16'(held[l]);
      end
    end

    clock_gate u_holds_high_gate (
      .clk     (core_clk),
      .enable  (hold_carry),
      .rst     (core_rst),
      .scan_en (scan_en),
      .gclk    (holds_high_clk)
    );

    always_ff @(posedge holds_high_clk) begin
      if (core_rst) begin
        hold_high <= 16'd0;
      end else begin
        hold_high <= hold_high + 16'd1;
      end
    end

    assign tiles[l] = {tile_high, tile_low};
    assign fetches[l] = {fetch_high, fetch_low};
    assign holds[l] = {hold_high, hold_low};
  end

  // Keep the worst loop of each lane pair, to shorten the read path
  logic [1:0][7:0] worst_pair;
  logic [7:0]      worst;

  always_ff @(posedge core_clk) begin
    worst_pair[0] <= (loop_worst[1] > loop_worst[0]) ? loop_worst[1] : loop_worst[0];
    worst_pair[1] <= (loop_worst[3] > loop_worst[2]) ? loop_worst[3] : loop_worst[2];
  end

  assign worst = (worst_pair[1] > worst_pair[0]) ? worst_pair[1] : worst_pair[0];

  // Select the read value
  logic [31:0] read_value;

  always_comb begin
    case (frame_address)
      8'h10: read_value = {26'd0, status};
      8'h11: read_value = {24'd0, worst};
      8'h12: read_value = {26'd0, ~command_holding, ~load_holding, lane_idle};
      8'h20: read_value = tiles[0];
      8'h21: read_value = tiles[1];
      8'h22: read_value = tiles[2];
      8'h23: read_value = tiles[3];
      8'h24: read_value = fetches[0];
      8'h25: read_value = fetches[1];
      8'h26: read_value = fetches[2];
      8'h27: read_value = fetches[3];
      8'h28: read_value = holds[0];
      8'h29: read_value = holds[1];
      8'h2A: read_value = holds[2];
      8'h2B: read_value = holds[3];
      default: read_value = 32'd0;
    endcase
  end

  // Hold the read value for the ring. Its gate stays shut in reset, so that a core reset
  // cannot change the value while the ring may still be taking it.
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk     (core_clk),
    .enable  (access_take),
    .rst     (1'b0),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= read_value;
  end

endmodule
