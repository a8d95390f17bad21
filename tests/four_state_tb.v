// Four-state reset check

`timescale 1ns/1ps

module four_state_tb;

  reg core_clk = 1'b0;
  reg pass_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg pass_rst_n = 1'b0;

  wire load_ready;
  wire cmd_ready;
  wire mask0_valid;
  wire mask1_valid;
  wire mask2_valid;
  wire mask3_valid;
  wire mask0_last;
  wire mask1_last;
  wire mask2_last;
  wire mask3_last;
  wire ring_out_valid;
  wire pass_out_valid;
  wire [7:0] scan_out;

  integer failures = 0;
  integer skip_ring = 0;

  always #0.4715 core_clk = ~core_clk;
  always #0.5 pass_clk = ~pass_clk;
  always #5.0 ring_clk = ~ring_clk;

  care_raster dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pass_clk       (pass_clk),
    .pass_rst_n     (pass_rst_n),
    .load_valid     (1'b0),
    .load_ready     (load_ready),
    .load_data      (64'd0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (64'd0),
    .mask0_valid    (mask0_valid),
    .mask0_ready    (1'b1),
    .mask0_last     (mask0_last),
    .mask0_origin   (),
    .mask0_data     (),
    .mask1_valid    (mask1_valid),
    .mask1_ready    (1'b1),
    .mask1_last     (mask1_last),
    .mask1_origin   (),
    .mask1_data     (),
    .mask2_valid    (mask2_valid),
    .mask2_ready    (1'b1),
    .mask2_last     (mask2_last),
    .mask2_origin   (),
    .mask2_data     (),
    .mask3_valid    (mask3_valid),
    .mask3_ready    (1'b1),
    .mask3_last     (mask3_last),
    .mask3_origin   (),
    .mask3_data     (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .pass_in_valid  (1'b0),
    .pass_in_data   (512'd0),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Check that no control output is unknown
  task check_controls;
    input [8*24-1:0] label;
    reg [11:0] controls;
    begin
      controls = {load_ready, cmd_ready, mask0_valid, mask1_valid, mask2_valid, mask3_valid,
                  mask0_last, mask1_last, mask2_last, mask3_last, ring_out_valid, pass_out_valid};
      if (^controls === 1'bx) begin
        $display("FOUR_STATE FAIL after %0s: controls %b at %0t", label, controls, $time);
        failures = failures + 1;
      end else begin
        $display("four-state: controls known after %0s (%b)", label, controls);
      end
    end
  endtask

  // Hold a reset pin low for a number of its own clock cycles
  task pulse_core;
    begin
      core_rst_n = 1'b0;
      repeat (4) @(posedge core_clk);
      #0.1 core_rst_n = 1'b1;
    end
  endtask

  task pulse_ring;
    begin
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      #0.1 ring_rst_n = 1'b1;
    end
  endtask

  task pulse_pass;
    begin
      pass_rst_n = 1'b0;
      repeat (4) @(posedge pass_clk);
      #0.1 pass_rst_n = 1'b1;
    end
  endtask

  // Apply every reset from an unknown start, then each alone
  initial begin
    if ($test$plusargs("skip_ring_reset"))
      skip_ring = 1;
    $display("four-state: all resets from an unknown start");
    if (skip_ring == 0)
      ring_rst_n = 1'b0;
    else
      ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    #0.1;
    core_rst_n = 1'b1;
    pass_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    check_controls("all resets");
    $display("four-state: core reset alone");
    pulse_core;
    repeat (200) @(posedge core_clk);
    check_controls("core reset");
    $display("four-state: ring reset alone");
    pulse_ring;
    repeat (12) @(posedge ring_clk);
    check_controls("ring reset");
    $display("four-state: pass reset alone");
    pulse_pass;
    repeat (20) @(posedge pass_clk);
    check_controls("pass reset");
    if (failures == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL: %0d checks", failures);
    $finish;
  end

endmodule
