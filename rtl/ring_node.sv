// Register ring node

module ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic [63:0] class_map,
  output logic        class_map_written,

  output logic        access_pending,
  output logic        frame_write,
  output logic [7:0]  frame_address,
  output logic [31:0] frame_data,
  input  logic        access_done,
  input  logic [31:0] read_hold
);

  localparam logic [31:0] BLOCK_ID = 32'h4352_0004;

  // Count the bytes of the incoming frame
  logic [2:0] byte_count;
  logic       complete;
  logic       abort;

  assign complete = ring_in_valid & (byte_count == 3'd5);
  assign abort = ~ring_in_valid & (byte_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_count <= 3'd0;
    end else if (complete | ~ring_in_valid) begin
      byte_count <= 3'd0;
    end else begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // Shift in the bytes, so that bytes 0 to 4 sit in order when the sixth arrives
  logic        receive_clk;
  logic [39:0] received;

  clock_gate u_receive_gate (
    .clk     (clk),
    .enable  (ring_in_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    received <= {ring_in_data, received[39:8]};
  end

  // Decode the completed frame
  logic [7:0]  header;
  logic [7:0]  address;
  logic [31:0] data;
  logic [3:0]  hop;
  logic        write;
  logic        done;
  logic        passing;
  logic        local_access;
  logic        core_access;
  logic [7:0]  forward_header;

  assign header = received[7:0];
  assign address = received[15:8];
  assign data = {ring_in_data, received[39:16]};
  assign hop = header[3:0];
  assign write = header[4];
  assign done = header[5];
  assign passing = done | (hop != 4'd0);
  assign local_access = ~passing & (address[7:4] == 4'd0);
  assign core_access = ~passing & (address[7:4] != 4'd0);

  always_comb begin
    if (done) begin
      forward_header = header;
    end else if (hop != 4'd0) begin
      forward_header = {header[7:4], hop - 4'd1};
    end else begin
      forward_header = header | 8'h20;
    end
  end

  // Take the frame if the previous one has left, else drop it
  logic       waiting;
  logic [2:0] send_count;
  logic       busy;
  logic       accept;
  logic       overrun;

  assign busy = waiting | (send_count != 3'd0);
  assign accept = complete & ~busy;
  assign overrun = complete & busy;

  // Ring-domain registers
  logic        local_write;
  logic        write_low;
  logic        write_high;
  logic        write_status;
  logic [31:0] class_map_low;
  logic [31:0] class_map_high;
  logic [1:0]  ring_status;
  logic [31:0] local_value;

  assign local_write = accept & local_access & write;
  assign write_low = local_write & (address[3:0] == 4'h1);
  assign write_high = local_write & (address[3:0] == 4'h2);
  assign write_status = local_write & (address[3:0] == 4'h3);

  always_comb begin
    case (address[3:0])
      4'h0: local_value = BLOCK_ID;
      4'h1: local_value = class_map_low;
      4'h2: local_value = class_map_high;
      4'h3: local_value = {30'd0, ring_status};
      default: local_value = 32'd0;
    endcase
  end

  logic low_clk;
  logic high_clk;

  clock_gate u_low_gate (
    .clk     (clk),
    .enable  (write_low),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (rst) begin
      class_map_low <= 32'h7654_3210;
    end else begin
      class_map_low <= data;
    end
  end

  clock_gate u_high_gate (
    .clk     (clk),
    .enable  (write_high),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (rst) begin
      class_map_high <= 32'hFEDC_BA98;
    end else begin
      class_map_high <= data;
    end
  end

  assign class_map = {class_map_high, class_map_low};

  // Set the sticky flags, a new event winning over a clear
  logic [1:0] status_clear;

  assign status_clear = write_status ? data[1:0] : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_status <= 2'd0;
      class_map_written <= 1'b0;
    end else begin
      ring_status <= (ring_status & ~status_clear) | {abort, overrun};
      class_map_written <= write_low | write_high;
    end
  end

  // Hold the frame until it has been sent. The frame is also the request data of a core
  // access, so its gates stay shut in reset to keep it stable while the core may take it.
  logic        header_clk;
  logic        data_clk;
  logic [7:0]  frame_header;
  logic        read_back;

  assign read_back = access_done & ~frame_header[4];

  clock_gate u_header_gate (
    .clk     (clk),
    .enable  (accept),
    .rst     (1'b0),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    frame_header <= forward_header;
    frame_address <= address;
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (accept | read_back),
    .rst     (1'b0),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (~accept) begin
      frame_data <= read_hold;
    end else if (local_access & ~write) begin
      frame_data <= local_value;
    end else begin
      frame_data <= data;
    end
  end

  // Wait for the core on registers from 0x10 up
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else begin
      waiting <= (accept & core_access) | (waiting & ~access_done);
    end
  end

  assign access_pending = waiting;
  assign frame_write = frame_header[4];

  // Send the header, then the address and data bytes
  logic       start;
  logic       sending;
  logic [7:0] next_byte;
  logic       out_valid;
  logic       out_clk;
  logic [7:0] out_data;

  assign start = (accept & ~core_access) | access_done;
  assign sending = send_count != 3'd0;

  always_comb begin
    case (send_count)
      3'd1: next_byte = frame_address;
      3'd2: next_byte = frame_data[7:0];
      3'd3: next_byte = frame_data[15:8];
      3'd4: next_byte = frame_data[23:16];
      default: next_byte = frame_data[31:24];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_count <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      if (start) begin
        send_count <= 3'd1;
      end else if (send_count == 3'd5) begin
        send_count <= 3'd0;
      end else if (sending) begin
        send_count <= send_count + 3'd1;
      end
      out_valid <= start | sending;
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (start | sending),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_data <= 8'd0;
    end else if (accept) begin
      out_data <= forward_header;
    end else if (access_done) begin
      out_data <= frame_header;
    end else begin
      out_data <= next_byte;
    end
  end

  assign ring_out_valid = out_valid & ~rst;
  assign ring_out_data = out_data;

  // Check the frame buffer
  assert property (@(posedge clk) disable iff (rst) !access_done || waiting);
  assert property (@(posedge clk) disable iff (rst) !(waiting && sending));

endmodule
