// Leaf queue

module leaf_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 19
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [2:0]            push_count,
  input  logic [3:0][WIDTH-1:0] push_record,
  input  logic [1:0]            pop_count,
  input  logic                  bypass,

  output logic [WIDTH-1:0]      head,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      second,
  output logic                  second_valid,
  output logic [3:0]            room
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]      tail;
  logic [DEPTH-1:0]      first;
  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0]      entry [DEPTH];

  // Stage each push for a cycle, so that the entries' gate enables start at registers.
  // The records load in every cycle and count only where the staged count says so.
  logic [2:0]            staged_count;
  logic [3:0][WIDTH-1:0] staged_record;

  // The writer takes a push's first record straight from the walker at an exchange with the
  // queue empty. The queue still stages and writes the whole push, and skips that record.
  logic bypass_take;
  logic skip;

  assign bypass_take = bypass & (push_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_count <= 3'd0;
      skip <= 1'b0;
    end else begin
      staged_count <= push_count;
      skip <= bypass_take;
    end
  end

  always_ff @(posedge clk) begin
    staged_record <= push_record;
  end

  // Write staged record j into the entry j places after the tail
  logic [DEPTH-1:0]             write;
  logic [DEPTH-1:0][WIDTH-1:0]  write_data;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      write[e] = 1'b0;
      write_data[e] = '0;
      for (int j = 0; j < 4; j++) begin
        if (tail[(e - j + DEPTH) % DEPTH] && staged_count > 3'(j)) begin
          write[e] = 1'b1;
          write_data[e] = write_data[e] | staged_record[j];
        end
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (write[e]),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data[e];
    end

    assign entry[e] = stored;
  end

  // Read the head and the entry after it, from the staging register while fewer than two
  // records are written. The selects are registers formed from the next count.
  logic             head_written;
  logic             second_written;
  logic [1:0]       head_staged;
  logic [2:0]       second_staged;

  always_comb begin
    head = '0;
    second = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | ((head_written & first[e]) ? entry[e] : '0);
      second = second | ((second_written & first[(e - 1 + DEPTH) % DEPTH]) ? entry[e] : '0);
    end
    for (int j = 0; j < 2; j++) begin
      head = head | (head_staged[j] ? staged_record[j] : '0);
    end
    for (int j = 0; j < 3; j++) begin
      second = second | (second_staged[j] ? staged_record[j] : '0);
    end
  end

  // Move the one-hot pointers and the count
  logic [DEPTH-1:0]      tail_next;
  logic [DEPTH-1:0]      first_next;
  logic [COUNT_BITS-1:0] count_next;

  always_comb begin
    tail_next = '0;
    first_next = '0;
    for (int k = 0; k <= 4; k++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (staged_count == 3'(k)) begin
          tail_next[e] = tail[(e - k + DEPTH) % DEPTH];
        end
        if (k <= 3 && 3'(pop_count) + 3'(skip) == 3'(k)) begin
          first_next[e] = first[(e - k + DEPTH) % DEPTH];
        end
      end
    end
  end

  // Count the written entries. The room check must also count the push in flight, which the
  // staging register holds, so each room output takes the compare that many entries further on.
  logic [7:0] room_wide;

  assign count_next = count + COUNT_BITS'(staged_count) - COUNT_BITS'(pop_count) - COUNT_BITS'(skip);

  // Flag the records visible in the next cycle, written or staged, from terms that leave the
  // late push count and pop count to the last gates
  logic [COUNT_BITS-1:0] occupied;
  logic                  written_one;
  logic                  written_two;
  logic                  staged_one;
  logic                  staged_two;

  assign occupied = count + COUNT_BITS'(staged_count) - COUNT_BITS'(skip);
  assign written_one = occupied > COUNT_BITS'(pop_count);
  assign written_two = occupied > COUNT_BITS'(pop_count) + COUNT_BITS'(1);
  assign staged_one = bypass ? push_count > 3'd1 : push_count != 3'd0;
  assign staged_two = bypass ? push_count > 3'd2 : push_count > 3'd1;

  always_comb begin
    room = '0;
    for (int p = 0; p <= 4; p++) begin
      if (staged_count == 3'(p)) begin
        room = room_wide[p +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= DEPTH'(1);
      first <= DEPTH'(1);
      count <= '0;
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      head_written <= 1'b0;
      second_written <= 1'b0;
      head_staged <= '0;
      second_staged <= '0;
      room_wide <= 8'hff;
    end else begin
      tail <= tail_next;
      first <= first_next;
      count <= count_next;
      head_valid <= written_one | staged_one;
      second_valid <= written_two | (written_one & staged_one) | staged_two;
      head_written <= written_one;
      second_written <= written_two;
      head_staged <= ~written_one ? {bypass, ~bypass} : 2'b00;
      second_staged <= ~written_one ? {bypass, ~bypass, 1'b0} :
                       (~written_two ? {1'b0, bypass, ~bypass} : 3'b000);
      for (int k = 0; k < 8; k++) begin
        room_wide[k] <= count_next < COUNT_BITS'(DEPTH - k);
      end
    end
  end

  // Check the queue bounds
  always @(posedge clk) begin
    if (!rst) begin
      assert ((COUNT_BITS + 1)'(pop_count) + (COUNT_BITS + 1)'(skip) <= (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(staged_count));
      assert (push_count == 3'd0 || room[2'(push_count - 3'd1)]);
      assert (push_count <= 3'd4 && staged_count <= 3'd4);
      assert ((COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(staged_count) <= (COUNT_BITS + 1)'(DEPTH));
      assert (!skip || (count == '0 && staged_count != 3'd0));
      assert (!bypass_take || count_next == '0);
    end
  end

  // Check each room flag against its definition once a reset has been seen, because the
  // flags hold no defined value before it. Synthesis drops the unread register.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      for (int k = 0; k < 4; k++) begin
        assert (room[k] == ((COUNT_BITS + 3)'(count) + (COUNT_BITS + 3)'(staged_count) - (COUNT_BITS + 3)'(skip) + (COUNT_BITS + 3)'(k) < (COUNT_BITS + 3)'(DEPTH)));
      end
    end
  end

endmodule
