// Tile origin FIFO

module origin_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [23:0] push_origin,
  input  logic        pop,
  output logic [23:0] head,
  output logic        room,
  output logic        empty
);

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [23:0] entry [4];

  // Store the origins in command order
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    logic [23:0] stored;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == 2'(e))),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_origin;
    end

    assign entry[e] = stored;
  end

  assign head = entry[read_pointer];
  assign empty = count == 3'd0;

  // Count the tiles whose last row has not reached the output stage
  logic [2:0] count_next;

  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      room <= 1'b1;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count_next;
      room <= count_next != 3'd4;
    end
  end

  // Check the bounds
  always @(posedge clk) begin
    if (!rst) begin
      assert (!push || room);
      assert (!pop || count != 3'd0);
    end
  end

endmodule
