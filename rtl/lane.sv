// Rasterizer lane

module lane #(
  parameter int LEAF_QUEUE_DEPTH = 24
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             cmd_valid,
  input  logic [10:0]      cmd_root,
  input  logic [11:0]      cmd_tile_x,
  input  logic [11:0]      cmd_tile_y,
  output logic             cmd_free,

  output logic [3:0]       req_valid,
  output logic [3:0][10:0] req_index,
  output logic [3:0][1:0]  ctx_order,
  input  logic [3:0]       grant,

  input  logic             ret_valid,
  input  logic [1:0]       ret_ctx,
  input  logic [33:0]      ret_word,

  input  logic [63:0]      class_map,

  output logic             flag_reserved_state,
  output logic             flag_mixed_pixel,
  output logic             flag_child_range,
  output logic             flag_node_reserved,

  output logic [7:0]       loop_worst,
  input  logic             loop_clear,
  output logic [2:0]       held_contexts,
  output logic             tile_done,
  output logic             idle,

  output logic             mask_valid,
  input  logic             mask_ready,
  output logic             mask_last,
  output logic [23:0]      mask_origin,
  output logic [127:0]     mask_data
);

  // Walk the tiles
  logic [3:0]       queue_room;
  logic [2:0]       push_count;
  logic [3:0][18:0] push_record;

  walker u_walker (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_root            (cmd_root),
    .req_valid           (req_valid),
    .req_index           (req_index),
    .ctx_order           (ctx_order),
    .grant               (grant),
    .ret_valid           (ret_valid),
    .ret_ctx             (ret_ctx),
    .ret_word            (ret_word),
    .queue_room          (queue_room),
    .push_count          (push_count),
    .push_record         (push_record),
    .flag_reserved_state (flag_reserved_state),
    .flag_mixed_pixel    (flag_mixed_pixel),
    .flag_child_range    (flag_child_range),
    .flag_node_reserved  (flag_node_reserved),
    .loop_worst          (loop_worst),
    .loop_clear          (loop_clear),
    .held_contexts       (held_contexts)
  );

  // Queue the leaves
  logic [18:0] head;
  logic        head_valid;
  logic [18:0] second;
  logic        second_valid;
  logic [1:0]  pop_count;
  logic        bypass;

  leaf_queue #(
    .DEPTH (LEAF_QUEUE_DEPTH)
  ) u_leaf_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push_count   (push_count),
    .push_record  (push_record),
    .pop_count    (pop_count),
    .bypass       (bypass),
    .head         (head),
    .head_valid   (head_valid),
    .second       (second),
    .second_valid (second_valid),
    .room         (queue_room)
  );

  // Swap the tile buffers once the writer has closed a tile and the reader has read its last word
  logic exchange;
  logic writer_finishing;
  logic reader_finishing;
  logic writer_buffer;

  assign exchange = writer_finishing & reader_finishing;

  // Write the rows
  logic [63:0] read_flags;
  logic [1:0]  write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  span_writer u_span_writer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .head          (head),
    .head_valid    (head_valid),
    .second        (second),
    .second_valid  (second_valid),
    .pop_count     (pop_count),
    .push_any      (push_count != 3'd0),
    .push_first    (push_record[0]),
    .bypass        (bypass),
    .class_map     (class_map),
    .exchange      (exchange),
    .finishing     (writer_finishing),
    .buffer        (writer_buffer),
    .read_flags    (read_flags),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Double-buffer the tiles
  logic [1:0]       read_enable;
  logic [5:0]       read_address;
  logic [1:0][63:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    tile_ram u_tile_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable[b]),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (read_data[b])
    );
  end

  // Read the rows
  logic         row_valid;
  logic [127:0] row_data;
  logic         row_last;
  logic         accept;

  mask_reader u_mask_reader (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .exchange      (exchange),
    .writer_buffer (writer_buffer),
    .flags         (read_flags),
    .finishing     (reader_finishing),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .accept        (accept),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_last      (row_last)
  );

  // Keep the tile origins until the last row leaves the reader
  logic [23:0] origin;
  logic        origin_empty;
  logic        output_holding;

  origin_fifo u_origin_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (cmd_valid),
    .push_origin ({cmd_tile_y, cmd_tile_x}),
    .pop         (row_valid & accept & row_last),
    .head        (origin),
    .room        (cmd_free),
    .empty       (origin_empty)
  );

  // Drive the mask port
  mask_output u_mask_output (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .row_valid   (row_valid),
    .row_data    (row_data),
    .row_last    (row_last),
    .row_origin  (origin),
    .accept      (accept),
    .mask_valid  (mask_valid),
    .mask_ready  (mask_ready),
    .mask_last   (mask_last),
    .mask_origin (mask_origin),
    .mask_data   (mask_data),
    .tile_done   (tile_done),
    .holding     (output_holding)
  );

  // A tile is in flight from its command until row 31 is transferred
  assign idle = origin_empty & ~output_holding;

endmodule
