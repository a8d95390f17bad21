// Care-area rasterizer top level

module care_raster #(
  parameter int LEAF_QUEUE_DEPTH = 24
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         pass_clk,
  input  logic         pass_rst_n,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [63:0]  load_data,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  output logic         mask0_valid,
  input  logic         mask0_ready,
  output logic         mask0_last,
  output logic [23:0]  mask0_origin,
  output logic [127:0] mask0_data,

  output logic         mask1_valid,
  input  logic         mask1_ready,
  output logic         mask1_last,
  output logic [23:0]  mask1_origin,
  output logic [127:0] mask1_data,

  output logic         mask2_valid,
  input  logic         mask2_ready,
  output logic         mask2_last,
  output logic [23:0]  mask2_origin,
  output logic [127:0] mask2_data,

  output logic         mask3_valid,
  input  logic         mask3_ready,
  output logic         mask3_last,
  output logic [23:0]  mask3_origin,
  output logic [127:0] mask3_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         pass_in_valid,
  input  logic [511:0] pass_in_data,
  output logic         pass_out_valid,
  output logic [511:0] pass_out_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Bring in the resets
  logic core_rst;
  logic ring_rst;
  logic pass_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst       (ring_rst)
  );

  reset_sync u_pass_reset (
    .clk       (pass_clk),
    .rst_n_pin (pass_rst_n),
    .rst       (pass_rst)
  );

  // Load port
  logic        write_valid;
  logic [10:0] write_index;
  logic [33:0] write_word;
  logic        flag_load_reserved;

  load_port u_load_port (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .load_valid         (load_valid),
    .load_ready         (load_ready),
    .load_data          (load_data),
    .write_valid        (write_valid),
    .write_index        (write_index),
    .write_word         (write_word),
    .flag_load_reserved (flag_load_reserved)
  );

  // Command port
  logic        config_valid;
  logic [3:0]  lane_cmd_valid;
  logic [10:0] lane_cmd_root;
  logic [11:0] lane_cmd_tile_x;
  logic [11:0] lane_cmd_tile_y;
  logic [3:0]  lane_cmd_free;
  logic        command_holding;
  logic        flag_command_reserved;

  command_port u_command_port (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .config_valid          (config_valid),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_data              (cmd_data),
    .lane_cmd_valid        (lane_cmd_valid),
    .lane_cmd_root         (lane_cmd_root),
    .lane_cmd_tile_x       (lane_cmd_tile_x),
    .lane_cmd_tile_y       (lane_cmd_tile_y),
    .lane_cmd_free         (lane_cmd_free),
    .holding               (command_holding),
    .flag_command_reserved (flag_command_reserved)
  );

  // Fetch arbiter
  logic [3:0][3:0]       req_valid;
  logic [3:0][3:0][10:0] req_index;
  logic [3:0][3:0][1:0]  ctx_order;
  logic [3:0][3:0]       grant;
  logic                  issue_valid;
  logic                  issue_write;
  logic [3:0]            issue_lane;
  logic [1:0]            issue_ctx;
  logic [10:0]           issue_index;
  logic [33:0]           issue_word;

  fetch_arbiter u_fetch_arbiter (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .load_valid  (write_valid),
    .load_index  (write_index),
    .load_word   (write_word),
    .req_valid   (req_valid),
    .req_index   (req_index),
    .ctx_order   (ctx_order),
    .grant       (grant),
    .issue_valid (issue_valid),
    .issue_write (issue_write),
    .issue_lane  (issue_lane),
    .issue_ctx   (issue_ctx),
    .issue_index (issue_index),
    .issue_word  (issue_word)
  );

  // Node store
  logic [3:0]  ret_valid;
  logic [1:0]  ret_ctx;
  logic [33:0] ret_word;

  node_store u_node_store (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .issue_valid (issue_valid),
    .issue_write (issue_write),
    .issue_lane  (issue_lane),
    .issue_ctx   (issue_ctx),
    .issue_index (issue_index),
    .issue_word  (issue_word),
    .ret_valid   (ret_valid),
    .ret_ctx     (ret_ctx),
    .ret_word    (ret_word)
  );

  // Lanes
  logic [63:0]       class_map;
  logic [3:0]        flag_reserved_state;
  logic [3:0]        flag_mixed_pixel;
  logic [3:0]        flag_child_range;
  logic [3:0]        flag_node_reserved;
  logic [3:0][7:0]   loop_worst;
  logic              loop_clear;
  logic [3:0][2:0]   held_contexts;
  logic [3:0]        tile_done;
  logic [3:0]        lane_idle;
  logic [3:0]        mask_valid;
  logic [3:0]        mask_ready;
  logic [3:0]        mask_last;
  logic [3:0][23:0]  mask_origin;
  logic [3:0][127:0] mask_data;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    lane #(
      .LEAF_QUEUE_DEPTH (LEAF_QUEUE_DEPTH)
    ) u_lane (
      .clk                 (core_clk),
      .rst                 (core_rst),
      .scan_en             (scan_en),
      .cmd_valid           (lane_cmd_valid[l]),
      .cmd_root            (lane_cmd_root),
      .cmd_tile_x          (lane_cmd_tile_x),
      .cmd_tile_y          (lane_cmd_tile_y),
      .cmd_free            (lane_cmd_free[l]),
      .req_valid           (req_valid[l]),
      .req_index           (req_index[l]),
      .ctx_order           (ctx_order[l]),
      .grant               (grant[l]),
      .ret_valid           (ret_valid[l]),
      .ret_ctx             (ret_ctx),
      .ret_word            (ret_word),
      .class_map           (class_map),
      .flag_reserved_state (flag_reserved_state[l]),
      .flag_mixed_pixel    (flag_mixed_pixel[l]),
      .flag_child_range    (flag_child_range[l]),
      .flag_node_reserved  (flag_node_reserved[l]),
      .loop_worst          (loop_worst[l]),
      .loop_clear          (loop_clear),
      .held_contexts       (held_contexts[l]),
      .tile_done           (tile_done[l]),
      .idle                (lane_idle[l]),
      .mask_valid          (mask_valid[l]),
      .mask_ready          (mask_ready[l]),
      .mask_last           (mask_last[l]),
      .mask_origin         (mask_origin[l]),
      .mask_data           (mask_data[l])
    );
  end

  // Mask ports
  assign mask0_valid = mask_valid[0];
  assign mask0_last = mask_last[0];
  assign mask0_origin = mask_origin[0];
  assign mask0_data = mask_data[0];
  assign mask_ready[0] = mask0_ready;

  assign mask1_valid = mask_valid[1];
  assign mask1_last = mask_last[1];
  assign mask1_origin = mask_origin[1];
  assign mask1_data = mask_data[1];
  assign mask_ready[1] = mask1_ready;

  assign mask2_valid = mask_valid[2];
  assign mask2_last = mask_last[2];
  assign mask2_origin = mask_origin[2];
  assign mask2_data = mask_data[2];
  assign mask_ready[2] = mask2_ready;

  assign mask3_valid = mask_valid[3];
  assign mask3_last = mask_last[3];
  assign mask3_origin = mask_origin[3];
  assign mask3_data = mask_data[3];
  assign mask_ready[3] = mask3_ready;

  // Register ring
  logic [63:0] ring_class_map;
  logic        class_map_written;
  logic        access_pending;
  logic        frame_write;
  logic [7:0]  frame_address;
  logic [31:0] frame_data;
  logic        access_done;
  logic [31:0] read_hold;

  ring_node u_ring_node (
    .clk               (ring_clk),
    .rst               (ring_rst),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .class_map         (ring_class_map),
    .class_map_written (class_map_written),
    .access_pending    (access_pending),
    .frame_write       (frame_write),
    .frame_address     (frame_address),
    .frame_data        (frame_data),
    .access_done       (access_done),
    .read_hold         (read_hold)
  );

  ring_bridge u_ring_bridge (
    .ring_clk              (ring_clk),
    .ring_rst              (ring_rst),
    .core_clk              (core_clk),
    .core_rst              (core_rst),
    .scan_en               (scan_en),
    .ring_class_map        (ring_class_map),
    .class_map_written     (class_map_written),
    .access_pending        (access_pending),
    .frame_write           (frame_write),
    .frame_address         (frame_address),
    .frame_data            (frame_data[5:0]),
    .access_done           (access_done),
    .read_hold             (read_hold),
    .class_map             (class_map),
    .config_valid          (config_valid),
    .flag_load_reserved    (flag_load_reserved),
    .flag_command_reserved (flag_command_reserved),
    .flag_reserved_state   (flag_reserved_state),
    .flag_mixed_pixel      (flag_mixed_pixel),
    .flag_child_range      (flag_child_range),
    .flag_node_reserved    (flag_node_reserved),
    .fetch_issued          (issue_lane),
    .tile_done             (tile_done),
    .held_contexts         (held_contexts),
    .loop_worst            (loop_worst),
    .loop_clear            (loop_clear),
    .lane_idle             (lane_idle),
    .load_holding          (write_valid),
    .command_holding       (command_holding)
  );

  // Image bus pass-through
  pass_pipe u_pass_pipe (
    .clk       (pass_clk),
    .rst       (pass_rst),
    .scan_en   (scan_en),
    .in_valid  (pass_in_valid),
    .in_data   (pass_in_data),
    .out_valid (pass_out_valid),
    .out_data  (pass_out_data)
  );

  // Leave the scan ports to the stitching after placement
  assign scan_out = 8'd0;

endmodule
