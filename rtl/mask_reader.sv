// Mask reader

module mask_reader (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            exchange,
  input  logic            writer_buffer,
  input  logic [63:0]     flags,
  output logic            finishing,

  output logic [1:0]      read_enable,
  output logic [5:0]      read_address,
  input  logic [1:0][63:0] read_data,

  input  logic            accept,
  output logic            row_valid,
  output logic [127:0]    row_data,
  output logic            row_last
);

  logic        reading;
  logic [5:0]  word;
  logic        even_flight;
  logic        odd_flight;
  logic        flight_buffer;
  logic        flight_flag;
  logic        flight_last;
  logic        low_valid;
  logic [63:0] low;
  logic        high_valid;
  logic        high_last;
  logic [63:0] high;

  // Substitute zero for words that the writer left untouched
  logic [63:0] arriving;

  assign arriving = (flight_buffer ? read_data[1] : read_data[0]) & {64{flight_flag}};

  // Offer the row once both of its words are in
  logic landing;

  assign row_valid = low_valid & (odd_flight | high_valid);
  assign row_data = {high_valid ? high : arriving, low};
  assign row_last = high_valid ? high_last : flight_last;
  assign landing = row_valid & accept;

  // Read the even word when the low half is free, and the odd word when its data has a place
  logic even_read;
  logic odd_read;
  logic read;
  logic last_read;

  assign even_read = reading & ~word[0] & ~even_flight & (~low_valid | landing);
  assign odd_read = reading & word[0] & (low_valid | even_flight) & ~odd_flight & ~high_valid;
  assign read = even_read | odd_read;
  assign last_read = odd_read & (word == 6'd63);
  assign read_address = word;
  assign read_enable[0] = read & writer_buffer;
  assign read_enable[1] = read & ~writer_buffer;
  assign finishing = ~reading | last_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      word <= 6'd0;
      even_flight <= 1'b0;
      odd_flight <= 1'b0;
      flight_buffer <= 1'b0;
      flight_flag <= 1'b0;
      flight_last <= 1'b0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      high_last <= 1'b0;
    end else begin
      reading <= exchange | (reading & ~last_read);
      word <= word + {5'd0, read};
      even_flight <= even_read;
      odd_flight <= odd_read;
      flight_buffer <= ~writer_buffer;
      flight_flag <= flags[word];
      flight_last <= last_read;
      low_valid <= even_flight | (low_valid & ~landing);
      high_valid <= (odd_flight & ~landing) | (high_valid & ~landing);
      if (odd_flight) begin
        high_last <= flight_last;
      end
    end
  end

  // Hold the words of the row being assembled
  logic low_clk;
  logic high_clk;

  clock_gate u_low_gate (
    .clk     (clk),
    .enable  (even_flight),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  clock_gate u_high_gate (
    .clk     (clk),
    .enable  (odd_flight & ~landing),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low <= arriving;
  end

  always_ff @(posedge high_clk) begin
    high <= arriving;
  end

endmodule
