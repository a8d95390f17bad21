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

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_count <= 3'd0;
    end else begin
      staged_count <= push_count;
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

  // Read the head and the entry after it
  always_comb begin
    head = '0;
    second = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (first[e] ? entry[e] : '0);
      second = second | (first[(e - 1 + DEPTH) % DEPTH] ? entry[e] : '0);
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
        if (k <= 2 && pop_count == 2'(k)) begin
          first_next[e] = first[(e - k + DEPTH) % DEPTH];
        end
      end
    end
  end

  // Count the written entries. The room check must also count the push in flight, which the
  // staging register holds, so each room output takes the compare that many entries further on.
  logic [7:0] room_wide;

  assign count_next = count + COUNT_BITS'(staged_count) - COUNT_BITS'(pop_count);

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
      room_wide <= 8'hff;
    end else begin
      tail <= tail_next;
      first <= first_next;
      count <= count_next;
      head_valid <= count_next != '0;
      second_valid <= count_next > COUNT_BITS'(1);
      for (int k = 0; k < 8; k++) begin
        room_wide[k] <= count_next < COUNT_BITS'(DEPTH - k);
      end
    end
  end

  // Check the queue bounds
  always @(posedge clk) begin
    if (!rst) begin
      assert (COUNT_BITS'(pop_count) <= count);
      assert (push_count == 3'd0 || room[2'(push_count - 3'd1)]);
      assert (push_count <= 3'd4 && staged_count <= 3'd4);
      assert ((COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(staged_count) <= (COUNT_BITS + 1)'(DEPTH));
    end
  end

endmodule
