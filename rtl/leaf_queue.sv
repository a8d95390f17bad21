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

  // Write record j into the entry j places after the tail
  logic [DEPTH-1:0]             write;
  logic [DEPTH-1:0][WIDTH-1:0]  write_data;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      write[e] = 1'b0;
      write_data[e] = '0;
      for (int j = 0; j < 4; j++) begin
        if (tail[(e - j + DEPTH) % DEPTH] && push_count > 3'(j)) begin
          write[e] = 1'b1;
          write_data[e] = write_data[e] | push_record[j];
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
        if (push_count == 3'(k)) begin
          tail_next[e] = tail[(e - k + DEPTH) % DEPTH];
        end
        if (k <= 2 && pop_count == 2'(k)) begin
          first_next[e] = first[(e - k + DEPTH) % DEPTH];
        end
      end
    end
  end

  assign count_next = count + COUNT_BITS'(push_count) - COUNT_BITS'(pop_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= DEPTH'(1);
      first <= DEPTH'(1);
      count <= '0;
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      room <= 4'b1111;
    end else begin
      tail <= tail_next;
      first <= first_next;
      count <= count_next;
      head_valid <= count_next != '0;
      second_valid <= count_next > COUNT_BITS'(1);
      for (int k = 0; k < 4; k++) begin
        room[k] <= count_next < COUNT_BITS'(DEPTH - k);
      end
    end
  end

  // Check the queue bounds
  always @(posedge clk) begin
    if (!rst) begin
      assert (COUNT_BITS'(pop_count) <= count);
      assert (push_count == 3'd0 || room[2'(push_count - 3'd1)]);
    end
  end

endmodule
