// Span writer

module span_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [18:0] head,
  input  logic        head_valid,
  input  logic [18:0] second,
  input  logic        second_valid,
  output logic [1:0]  pop_count,

  input  logic        push_any,
  input  logic [18:0] push_first,
  output logic        bypass,

  input  logic [63:0] class_map,

  input  logic        exchange,
  output logic        finishing,
  output logic        buffer,
  output logic [63:0] read_flags,

  output logic [1:0]  write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask
);

  logic        current_valid;
  logic [18:0] current;
  logic [3:0]  row;
  logic        waiting;
  logic        fresh;
  logic [1:0][63:0] written;

  // Record fields
  logic       blank;
  logic       last;
  logic [3:0] region;
  logic [2:0] level;
  logic [4:0] y;
  logic [4:0] x;

  assign blank = current[18];
  assign last = current[17];
  assign region = current[16:13];
  assign level = current[12:10];
  assign y = current[9:5];
  assign x = current[4:0];

  // Finish the record on its last row, and close the tile with a blank record behind it, or at
  // once when the blank reaches an idle writer
  logic active;
  logic idle;
  logic last_row;
  logic done;
  logic open_end;
  logic merge_if_blank;
  logic merge;
  logic retire;
  logic write;
  logic take;
  logic ready;
  logic load;

  assign active = current_valid & ~waiting;
  assign idle = ~current_valid & ~waiting;
  assign last_row = blank | (row == (4'hF >> level));
  assign done = active & last_row;
  assign open_end = (done & ~last) | idle;
  assign merge_if_blank = head_valid & open_end;
  assign merge = head[18] & merge_if_blank;
  assign retire = (done & last) | merge;
  assign write = active & ~blank;
  assign take = ~current_valid | done;
  assign ready = (head[18] & merge_if_blank) ? second_valid : head_valid;
  assign load = take & (ready | (bypass & push_any));
  assign pop_count = ~take ? 2'd0 : (merge ? {second_valid, ~second_valid} : {1'b0, head_valid});

  // Take the walker's first record straight from the push when the buffers are exchanged and
  // the queue has nothing to give. The exchange clears the new buffer's marks, so the mark
  // lookahead below need not see that record.
  assign bypass = take & exchange & ~ready;

  // Step through the rows of the record
  logic [3:0] next_row;

  assign next_row = done ? 4'd0 : (write ? row + 4'd1 : row);

  logic current_clk;

  clock_gate u_current_gate (
    .clk     (clk),
    .enable  (take),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (bypass) begin
      current <= push_first;
    end else begin
      current <= merge ? second : head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      row <= 4'd0;
      waiting <= 1'b0;
      buffer <= 1'b0;
    end else begin
      current_valid <= load | (current_valid & ~done);
      row <= next_row;
      waiting <= (waiting | retire) & ~exchange;
      buffer <= buffer ^ exchange;
    end
  end

  assign finishing = retire | waiting;

  // Form the row write
  logic [3:0]  code;
  logic [3:0]  care;
  logic [15:0] covered;

  assign code = class_map[4*region +: 4];
  assign care = ~(4'hF >> level);
  assign write_address = {y | {1'b0, row}, x[4]};

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      covered[p] = ((4'(p) ^ x[3:0]) & care) == 4'd0;
      write_data[4*p +: 4] = covered[p] ? code : 4'd0;
      write_mask[4*p +: 4] = (covered[p] | fresh) ? 4'hF : 4'd0;
    end
  end

  // Look up the next cycle's word one cycle ahead, to keep the mark lookup off the macro pins.
  // The held record and both queue records are looked up in parallel, each with a write to
  // the same word in this cycle, and the head's blank bit, which comes last, picks the result.
  // A loaded record starts on row 0 with no row term, because row is 0 whenever no record is
  // held and returns to 0 at the edge that finishes one.
  logic [63:0] writer_marks;
  logic [5:0]  stay_address;
  logic [5:0]  head_address;
  logic [5:0]  second_address;
  logic        stay_marked;
  logic        head_marked;
  logic        second_marked;
  logic        take_second_if_blank;
  logic        take_head_if_blank;
  logic        take_head_if_leaf;
  logic        marked_if_blank;
  logic        marked_if_leaf;
  logic        next_marked;

  assign writer_marks = buffer ? written[1] : written[0];
  assign stay_address = {y | {1'b0, next_row}, x[4]};
  assign head_address = {head[9:5], head[4]};
  assign second_address = {second[9:5], second[4]};
  assign stay_marked = writer_marks[stay_address] | (write & (write_address == stay_address));
  assign head_marked = writer_marks[head_address] | (write & (write_address == head_address));
  assign second_marked = writer_marks[second_address] | (write & (write_address == second_address));

  assign take_second_if_blank = take & merge_if_blank & second_valid;
  assign take_head_if_blank = take & head_valid & ~merge_if_blank;
  assign take_head_if_leaf = take & head_valid;
  assign marked_if_blank = take_second_if_blank ? second_marked : (take_head_if_blank ? head_marked : stay_marked);
  assign marked_if_leaf = take_head_if_leaf ? head_marked : stay_marked;
  assign next_marked = head[18] ? marked_if_blank : marked_if_leaf;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b1;
    end else begin
      fresh <= exchange | ~next_marked;
    end
  end

  // Check the row invariant that the loaded lookups rely on
  always @(posedge clk) begin
    if (!rst) begin
      assert (current_valid || row == 4'd0);
    end
  end

  assign write_enable[0] = write & ~buffer;
  assign write_enable[1] = write & buffer;

  // Mark written words, and clear a buffer's marks when it comes back from the reader
  for (genvar b = 0; b < 2; b++) begin : g_written
    logic        clear;
    logic        mark_clk;
    logic [63:0] marks;

    assign clear = exchange & (buffer != 1'(b));

    clock_gate u_mark_gate (
      .clk     (clk),
      .enable  (write_enable[b] | clear),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (mark_clk)
    );

    always_ff @(posedge mark_clk) begin
      if (rst | clear) begin
        marks <= 64'd0;
      end else begin
        marks[write_address] <= 1'b1;
      end
    end

    assign written[b] = marks;
  end

  assign read_flags = buffer ? written[0] : written[1];

endmodule
