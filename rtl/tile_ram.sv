// Tile buffer memory

module tile_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // Keep shift from writing or reading the macro
  fakeregfile_64x64 u_ram (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable & ~scan_en),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .ren_in    (read_enable & ~scan_en),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
