// Care-area rasterizer testbench

`timescale 1ns/1ps

module care_raster_tb;

  import care_raster_model::*;
  import care_raster_tb_pkg::*;

  // Clocks
  real core_period = 0.943;
  real pass_period = 1.0;
  real ring_period = 10.0;
  logic core_clk = 1'b0;
  logic pass_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial forever #(pass_period / 2.0) pass_clk = ~pass_clk;

  initial forever #(ring_period / 2.0) ring_clk = ~ring_clk;

  // Ports
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         pass_rst_n = 1'b0;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [63:0]  load_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         mask_valid [4];
  logic         mask_ready [4];
  logic         mask_last [4];
  logic [23:0]  mask_origin [4];
  logic [127:0] mask_data [4];
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         pass_in_valid = 1'b0;
  logic [511:0] pass_in_data = '0;
  logic         pass_out_valid;
  logic [511:0] pass_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  initial
    foreach (mask_ready[lane])
      mask_ready[lane] = 1'b0;

  care_raster dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pass_clk       (pass_clk),
    .pass_rst_n     (pass_rst_n),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_data      (load_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .mask0_valid    (mask_valid[0]),
    .mask0_ready    (mask_ready[0]),
    .mask0_last     (mask_last[0]),
    .mask0_origin   (mask_origin[0]),
    .mask0_data     (mask_data[0]),
    .mask1_valid    (mask_valid[1]),
    .mask1_ready    (mask_ready[1]),
    .mask1_last     (mask_last[1]),
    .mask1_origin   (mask_origin[1]),
    .mask1_data     (mask_data[1]),
    .mask2_valid    (mask_valid[2]),
    .mask2_ready    (mask_ready[2]),
    .mask2_last     (mask_last[2]),
    .mask2_origin   (mask_origin[2]),
    .mask2_data     (mask_data[2]),
    .mask3_valid    (mask_valid[3]),
    .mask3_ready    (mask_ready[3]),
    .mask3_last     (mask_last[3]),
    .mask3_origin   (mask_origin[3]),
    .mask3_data     (mask_data[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  bit    finished = 1'b0;

  raster_model model = new();
  tree_builder trees;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= 12 && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL (%0d errors, stopped early)", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // Bench copies of the reset synchronizers
  // Pins change half a cycle away from the edges, so each synchronized reset
  // rises and falls exactly two edges after its pin.
  logic core_sync1 = 1'b0;
  logic core_sync_rst = 1'b0;
  logic ring_sync1 = 1'b0;
  logic ring_sync_rst = 1'b0;
  logic ring_reset_held = 1'b0;
  logic pass_sync1 = 1'b0;
  logic pass_sync_rst = 1'b0;
  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_sync1 <= ~core_rst_n;
    core_sync_rst <= core_sync1;
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_sync1 <= ~ring_rst_n;
    ring_sync_rst <= ring_sync1;
  end

  // ---------------------------------------------------------------------------
  // Core ports

  // Host and comparator behaviour
  int load_gap_percent = 0;
  int command_gap_percent = 0;
  int ready_percent [4] = '{100, 100, 100, 100};
  logic [63:0] load_queue [$];
  longint placed_load_cycle [$];
  logic [63:0] placed_load [$];
  command_entry command_queue [$];

  // Expectations, counted from the last core reset
  expected_tile expected [4][$];
  int next_row [4] = '{0, 0, 0, 0};
  int tiles_done [4] = '{0, 0, 0, 0};
  int fetches_done [4] = '{0, 0, 0, 0};
  int holdless [4] = '{0, 0, 0, 0};
  logic [5:0] status_expected = '0;
  logic [5:0] status_free = '0;
  longint last_row_cycle [4][$];
  int last_row_serial [4][$];
  longint command_cycle [4][$];
  longint first_offer_cycle [4][$];
  bit first_offered [4] = '{0, 0, 0, 0};
  int serial_count = 0;
  int rows_checked = 0;
  int tiles_checked = 0;
  int tiles_lost = 0;

  // Loads that a core reset may have cut
  bit uncertain_node [NODE_COUNT];
  longint load_accept_negedge [$];
  int load_accept_index [$];

  longint core_negedge = 0;
  bit core_checks = 1'b0;
  bit core_in_reset = 1'b0;
  longint core_reset_rise_negedge = 0;
  longint load_accept_last = 0;
  longint command_accept_last = 0;
  longint core_release_negedge = 0;
  bit load_taken = 1'b0;
  bit command_taken = 1'b0;
  bit command_hold = 1'b0;  // the host withdraws and holds back its offer

  initial
    foreach (uncertain_node[i])
      uncertain_node[i] = 1'b0;

  // Drop everything that the core reset discards
  function automatic void core_reset_seen();
    for (int lane = 0; lane < 4; lane++) begin
      tiles_lost += expected[lane].size();
      expected[lane].delete();
      next_row[lane] = 0;
      tiles_done[lane] = 0;
      fetches_done[lane] = 0;
      first_offered[lane] = 1'b0;
    end
    status_expected = '0;
    status_free = '0;
    foreach (load_accept_negedge[k])
      if (load_accept_negedge[k] >= core_negedge - 6)
        uncertain_node[load_accept_index[k]] = 1'b1;
    load_accept_negedge.delete();
    load_accept_index.delete();
  endfunction

  function automatic string row_text(logic [127:0] row);
    return $sformatf("%032h", row);
  endfunction

  // Check that every pixel of a row comes from one of two expected rows
  function automatic bit row_blends(logic [127:0] row, logic [127:0] first, logic [127:0] second);
    for (int p = 0; p < TILE_SIZE; p++)
      if (row[4*p +: 4] !== first[4*p +: 4] && row[4*p +: 4] !== second[4*p +: 4])
        return 1'b0;
    return 1'b1;
  endfunction

  // Check one mask row that transfers at the coming edge
  function automatic void take_row(int lane);
    expected_tile tile;
    tile_result matching [$];
    int row;
    if (expected[lane].size() == 0) begin
      fail($sformatf("lane %0d: row with origin %06h that no command expects", lane,
                     mask_origin[lane]));
      return;
    end
    tile = expected[lane][0];
    row = next_row[lane];
    foreach (tile.options[k])
      if (tile.options[k].rows[row] === mask_data[lane] ||
          (tile.blend != null &&
           row_blends(mask_data[lane], tile.options[k].rows[row], tile.blend.rows[row])))
        matching.push_back(tile.options[k]);
    if (mask_origin[lane] !== tile.options[0].origin)
      fail($sformatf("lane %0d tile %0d row %0d: origin %06h, expected %06h", lane, tile.serial,
                     row, mask_origin[lane], tile.options[0].origin));
    if (mask_last[lane] !== (row == TILE_SIZE - 1))
      fail($sformatf("lane %0d tile %0d row %0d: last is %b", lane, tile.serial, row,
                     mask_last[lane]));
    if (matching.size() == 0 && tile.blend != null)
      fail($sformatf("lane %0d tile %0d row %0d: data %s, expected %s or %s in each pixel", lane,
                     tile.serial, row, row_text(mask_data[lane]),
                     row_text(tile.options[0].rows[row]), row_text(tile.blend.rows[row])));
    else if (matching.size() == 0)
      fail($sformatf("lane %0d tile %0d row %0d: data %s, expected %s", lane, tile.serial, row,
                     row_text(mask_data[lane]), row_text(tile.options[0].rows[row])));
    else
      tile.options = matching;
    rows_checked++;
    if (row == TILE_SIZE - 1) begin
      void'(expected[lane].pop_front());
      next_row[lane] = 0;
      tiles_done[lane]++;
      tiles_checked++;
      last_row_cycle[lane].push_back(core_cycle);
      last_row_serial[lane].push_back(tile.serial);
      first_offered[lane] = 1'b0;
    end else begin
      next_row[lane] = row + 1;
    end
  endfunction

  // Register an accepted command
  function automatic void take_command(command_entry entry);
    tile_result result;
    expected_tile tile;
    result = model.command(entry.data);
    foreach (result.visited[k])
      if (uncertain_node[result.visited[k]])
        fail($sformatf("bench: tile walks node %0d, whose load a reset may have lost",
                       result.visited[k]));
    tile = new();
    tile.options.push_back(result);
    if (entry.alternate != null) begin
      entry.alternate.lane = result.lane;
      entry.alternate.origin = result.origin;
      tile.options.push_back(entry.alternate);
    end
    tile.serial = serial_count++;
    expected[result.lane].push_back(tile);
    command_cycle[result.lane].push_back(core_cycle);
    fetches_done[result.lane] += result.fetches;
    status_expected |= result.flags;
    status_free |= result.flags_free;
  endfunction

  always @(negedge core_clk) begin
    core_negedge++;

    // Reset windows
    if (core_sync_rst) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_rise_negedge = core_negedge;
        if (core_checks)
          core_reset_seen();
      end
      if (core_checks) begin
        if (load_ready !== 1'b0)
          fail("load_ready high while the core is in reset");
        if (cmd_ready !== 1'b0)
          fail("cmd_ready high while the core is in reset");
        for (int lane = 0; lane < 4; lane++)
          if (mask_valid[lane] !== 1'b0)
            fail($sformatf("mask%0d_valid high while the core is in reset", lane));
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_negedge = core_negedge;
      if (core_checks && load_ready !== 1'b1)
        fail("load_ready low in the first cycle after the core reset");
    end

    // Load port
    if (load_taken) begin
      void'(load_queue.pop_front());
      load_valid = 1'b0;
      load_taken = 1'b0;
    end

    // Offer a placed load on its own cycle, ahead of the queue
    if (placed_load_cycle.size() > 0 && placed_load_cycle[0] <= core_cycle) begin
      if (placed_load_cycle[0] < core_cycle || load_valid)
        fail($sformatf("bench: load placed on cycle %0d offered on %0d", placed_load_cycle[0],
                       load_valid ? core_cycle + 1 : core_cycle));
      void'(placed_load_cycle.pop_front());
      if (load_valid)
        load_queue.push_back(placed_load.pop_front());
      else
        load_queue.push_front(placed_load.pop_front());
    end
    if (!load_valid) begin
      if (load_queue.size() > 0 && $urandom_range(99) >= load_gap_percent) begin
        load_valid = 1'b1;
        load_data = load_queue[0];
      end else begin
        load_data = {$urandom, $urandom};
      end
    end
    if (core_checks && load_valid && load_ready === 1'b1) begin
      model.load(load_data);
      uncertain_node[load_data[10:0]] = 1'b0;
      load_accept_negedge.push_back(core_negedge);
      load_accept_index.push_back(int'(load_data[10:0]));
      if (load_accept_negedge.size() > 16) begin
        void'(load_accept_negedge.pop_front());
        void'(load_accept_index.pop_front());
      end
      status_expected |= load_flags(load_data);
      load_accept_last = core_negedge;
      load_taken = 1'b1;
    end

    // Command port, after the loads of the same edge
    if (command_taken) begin
      void'(command_queue.pop_front());
      cmd_valid = 1'b0;
      command_taken = 1'b0;
    end
    if (command_hold && cmd_valid)
      cmd_valid = 1'b0;
    if (!cmd_valid) begin
      if (!command_hold && command_queue.size() > 0 &&
          $urandom_range(99) >= command_gap_percent) begin
        cmd_valid = 1'b1;
        cmd_data = command_queue[0].data;
      end else begin
        cmd_data = {$urandom, $urandom};
      end
    end
    if (core_checks && cmd_valid && cmd_ready === 1'b1) begin
      take_command(command_queue[0]);
      command_accept_last = core_negedge;
      command_taken = 1'b1;
    end

    // Mask ports
    for (int lane = 0; lane < 4; lane++) begin
      mask_ready[lane] = ($urandom_range(99) < ready_percent[lane]);
      if (core_checks && !core_sync_rst && mask_valid[lane] === 1'b1 && next_row[lane] == 0 &&
          !first_offered[lane]) begin
        first_offer_cycle[lane].push_back(core_cycle);
        first_offered[lane] = 1'b1;
      end
      if (core_checks && !core_sync_rst && mask_valid[lane] === 1'b1 && mask_ready[lane])
        take_row(lane);
    end
  end

  // ---------------------------------------------------------------------------
  // Pass-through: random words, compared two stages later

  logic         pass_stage1_valid = 1'b0;
  logic [511:0] pass_stage1_data = '0;
  logic         pass_stage2_valid = 1'b0;
  logic [511:0] pass_stage2_data = '0;
  bit pass_checks = 1'b0;
  int pass_words = 0;

  always @(posedge pass_clk) begin
    pass_sync1 <= ~pass_rst_n;
    pass_sync_rst <= pass_sync1;
    pass_stage1_valid <= pass_sync_rst ? 1'b0 : pass_in_valid;
    pass_stage1_data <= pass_in_data;
    pass_stage2_valid <= pass_sync_rst ? 1'b0 : pass_stage1_valid;
    pass_stage2_data <= pass_stage1_data;
  end

  always @(negedge pass_clk) begin
    if (pass_checks) begin
      if (pass_out_valid !== (pass_stage2_valid & ~pass_sync_rst))
        fail($sformatf("pass_out_valid %b, expected %b", pass_out_valid,
                       pass_stage2_valid & ~pass_sync_rst));
      else if (pass_stage2_valid && pass_out_data !== pass_stage2_data)
        fail("pass_out_data differs from the word sent two cycles earlier");
      else if (pass_stage2_valid)
        pass_words++;
    end
    pass_in_valid = ($urandom_range(99) < 70);
    for (int k = 0; k < 16; k++)
      pass_in_data[32*k +: 32] = $urandom;
  end

  // ---------------------------------------------------------------------------
  // Register ring master

  logic [8:0]  ring_tx [$];
  logic [47:0] ring_rx_frames [$];
  longint      ring_rx_latency [$];
  logic [47:0] ring_rx_frame = '0;
  int          ring_rx_count = 0;
  longint      ring_rx_start = 0;
  longint      ring_negedge = 0;
  longint      ring_tx_end = 0;
  bit          ring_checks = 1'b0;
  bit          ring_in_reset = 1'b0;
  bit          ring_allow_cut = 1'b0;

  always @(negedge ring_clk) begin
    ring_negedge++;

    // Receive
    if (ring_checks) begin
      if (ring_sync_rst) begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid high while the ring is in reset");
        ring_rx_count = 0;
      end else if (ring_out_valid === 1'b1) begin
        if (ring_rx_count == 0)
          ring_rx_start = ring_negedge;
        ring_rx_frame[8*ring_rx_count +: 8] = ring_out_data;
        ring_rx_count++;
        if (ring_rx_count == 6) begin
          ring_rx_frames.push_back(ring_rx_frame);
          ring_rx_latency.push_back(ring_rx_start - ring_tx_end);
          ring_rx_count = 0;
        end
      end else if (ring_rx_count != 0) begin
        fail($sformatf("ring_out frame broken after %0d bytes", ring_rx_count));
        ring_rx_count = 0;
      end
    end

    // Send
    if (ring_tx.size() > 0) begin
      {ring_in_valid, ring_in_data} = ring_tx.pop_front();
      if (ring_tx.size() == 0)
        ring_tx_end = ring_negedge;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
  end

  function automatic logic [47:0] make_frame(int hop, bit write, bit done, logic [7:0] address,
                                             logic [31:0] data);
    return {data, address, 2'b00, done, write, hop[3:0]};
  endfunction

  task automatic ring_push(logic [47:0] frame);
    for (int k = 0; k < 6; k++)
      ring_tx.push_back({1'b1, frame[8*k +: 8]});
  endtask

  task automatic ring_wait_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Send one frame and wait for it to come back
  task automatic ring_exchange(input logic [47:0] frame, input bit core_register,
                               output logic [47:0] reply, output bit returned);
    int waited;
    longint latency;
    wait (ring_tx.size() == 0);
    ring_rx_frames.delete();
    ring_rx_latency.delete();
    ring_push(frame);
    waited = 0;
    returned = 1'b0;
    reply = '0;
    while (waited < 400 && ring_rx_frames.size() == 0) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_rx_frames.size() == 0)
      return;
    returned = 1'b1;
    reply = ring_rx_frames.pop_front();
    latency = ring_rx_latency.pop_front();
    if (!core_register && (latency < 1 || latency > 2))
      fail($sformatf("ring frame %012h forwarded after %0d ring cycles", frame, latency));
    if (core_register && (latency < 1 || latency > 30) && !core_sync_rst && core_rst_n)
      fail($sformatf("core register frame %012h answered after %0d ring cycles", frame, latency));
  endtask

  // Frames to unlisted addresses may take either path, so they get the core's bound
  function automatic bit is_ring_address(logic [7:0] address);
    return address <= ADDR_RING_STATUS;
  endfunction

  // Access a register of this block (hop count 0)
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    logic [47:0] reply;
    logic [47:0] frame;
    bit returned;
    frame = make_frame(0, write, 1'b0, address, data);
    ring_exchange(frame, !is_ring_address(address), reply, returned);
    value = reply[47:16];
    if (!returned) begin
      fail($sformatf("ring %s of register %02h never came back", write ? "write" : "read",
                     address));
      return;
    end
    if (reply[7:0] !== {2'b00, 1'b1, write, 4'h0})
      fail($sformatf("ring access to %02h came back with header %02h", address, reply[7:0]));
    if (reply[15:8] !== address)
      fail($sformatf("ring access to %02h came back with address %02h", address, reply[15:8]));
    if (write && value !== data)
      fail($sformatf("ring write to %02h came back with data %08h, sent %08h", address, value,
                     data));
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_access(1'b0, address, 32'($urandom), value);
  endtask

  task automatic ring_expect(logic [7:0] address, logic [31:0] expected_value, string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected_value)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value,
                     expected_value));
  endtask

  // ---------------------------------------------------------------------------
  // Test steps

  task automatic core_wait(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic load_all();
    foreach (trees.loads[k])
      load_queue.push_back(trees.loads[k]);
    trees.loads.delete();
  endtask

  task automatic wait_loads();
    int waited;
    waited = 0;
    while (load_queue.size() > 0 && waited < 40000) begin
      @(negedge core_clk);
      waited++;
    end
    if (load_queue.size() > 0)
      fail($sformatf("load port stalled with %0d loads waiting", load_queue.size()));
    core_wait(4);
  endtask

  task automatic queue_command(logic [63:0] data, tile_result alternate);
    command_entry entry;
    entry = new(data, alternate);
    command_queue.push_back(entry);
  endtask

  task automatic command(int lane, int root, tile_result alternate = null);
    logic [63:0] data;
    data = make_command(lane, root[10:0], 12'($urandom), 12'($urandom));
    queue_command(data, alternate);
  endtask

  function automatic int outstanding();
    int total;
    total = command_queue.size();
    for (int lane = 0; lane < 4; lane++)
      total += expected[lane].size();
    return total;
  endfunction

  // Wait for every expected tile, then for stray rows
  task automatic wait_idle(int timeout, int settle = 80);
    int waited;
    waited = 0;
    while ((outstanding() > 0 || load_queue.size() > 0) && waited < timeout) begin
      @(negedge core_clk);
      waited++;
    end
    if (outstanding() > 0 || load_queue.size() > 0) begin
      fail($sformatf("timeout: %0d commands and %0d loads not accepted, tiles missing %0d/%0d/%0d/%0d",
                     command_queue.size(), load_queue.size(), expected[0].size(),
                     expected[1].size(), expected[2].size(), expected[3].size()));
      while (command_queue.size() > (cmd_valid ? 1 : 0))
        void'(command_queue.pop_back());
      for (int lane = 0; lane < 4; lane++) begin
        expected[lane].delete();
        next_row[lane] = 0;
      end
    end
    core_wait(settle);
  endtask

  task automatic set_ready(int percent);
    for (int lane = 0; lane < 4; lane++)
      ready_percent[lane] = percent;
  endtask

  // Change the class map in idle and let the copy reach the core
  task automatic set_class_map(logic [31:0] low, logic [31:0] high);
    ring_write(ADDR_CLASS_MAP_LO, low);
    ring_write(ADDR_CLASS_MAP_HI, high);
    model.set_map_word(1'b0, low);
    model.set_map_word(1'b1, high);
    ring_wait_cycles(20);
  endtask

  // Compare the core registers with the model's counts
  task automatic check_counters(string what, bit check_hold = 1'b0);
    logic [31:0] value;
    logic [5:0] free;
    for (int lane = 0; lane < 4; lane++) begin
      ring_expect(ADDR_TILES + lane, tiles_done[lane], what);
      ring_expect(ADDR_FETCHES + lane, fetches_done[lane], what);
      if (check_hold)
        ring_expect(ADDR_HOLD + lane, 32'd0, what);
    end
    ring_read(ADDR_STATUS, value);
    free = status_free & ~status_expected;
    if ((value[5:0] & ~free) !== status_expected || value[31:6] !== '0)
      fail($sformatf("%s: STATUS reads %08h, expected %02h", what, value, status_expected));
  endtask

  // Hold a reset pin low for a number of its own clock cycles
  task automatic pulse_core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    model.set_identity_map();
  endtask

  task automatic pulse_pass_reset(int cycles);
    @(negedge pass_clk);
    pass_rst_n = 1'b0;
    repeat (cycles) @(negedge pass_clk);
    pass_rst_n = 1'b1;
  endtask

  // Wait until the command port takes commands after a core reset
  task automatic wait_command_ready();
    int waited;
    waited = 0;
    while (cmd_ready !== 1'b1 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (cmd_ready !== 1'b1)
      fail("cmd_ready stays low after reset");
  endtask

  // Minimum-length resets of every domain, from power-up or any state
  // Checks start once each synchronized reset has risen, because outputs mean
  // nothing before the reset has acted. With hold_core the core stays in reset
  // for the caller to release.
  task automatic start_up(bit hold_core = 1'b0);
    ring_reset_held = 1'b0;
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_wait(3);
        core_checks = 1'b1;
        core_reset_seen();
        core_wait(1);
        // Release the core no earlier than the ring, as the power-up order requires
        wait (ring_reset_held);
        if (!hold_core)
          core_rst_n = 1'b1;
      end
      begin
        @(negedge pass_clk);
        pass_rst_n = 1'b0;
        repeat (3) @(negedge pass_clk);
        pass_checks = 1'b1;
        @(negedge pass_clk);
        pass_rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_wait_cycles(3);
        ring_checks = 1'b1;
        ring_rx_count = 0;
        ring_rx_frames.delete();
        ring_wait_cycles(1);
        ring_reset_held = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
    model.set_identity_map();
    if (hold_core)
      return;
    wait_command_ready();
    note("out of reset");
  endtask

  // Measure the sustained interval between the last rows of a lane's tiles
  // The intervals before a lane's second and third tiles are left out. The lane starts
  // with both tile buffers empty, and until its writer has run a tile ahead of the reader,
  // a tile that takes longer to walk or write than the previous one takes to read shows.
  localparam int FILL_TILES = 2;

  task automatic tile_interval(input int lanes [$], output real sustained, output real worst,
                               output int worst_lane);
    real interval;
    longint span;
    longint total_span;
    int total_count;
    int count;
    sustained = 0.0;
    worst = 0.0;
    worst_lane = -1;
    total_span = 0;
    total_count = 0;
    foreach (lanes[k]) begin
      count = last_row_cycle[lanes[k]].size();
      if (count < FILL_TILES + 2) begin
        fail($sformatf("lane %0d returned %0d tiles, too few to measure", lanes[k], count));
        continue;
      end
      span = last_row_cycle[lanes[k]][count - 1] - last_row_cycle[lanes[k]][FILL_TILES];
      interval = real'(span) / real'(count - 1 - FILL_TILES);
      total_span += span;
      total_count += count - 1 - FILL_TILES;
      note($sformatf("lane %0d: %0d tiles, %.2f cycles per tile from the third, %0d and %0d %s",
                     lanes[k], count, interval,
                     last_row_cycle[lanes[k]][1] - last_row_cycle[lanes[k]][0],
                     last_row_cycle[lanes[k]][2] - last_row_cycle[lanes[k]][1],
                     "before the second and third"));
      for (int t = 1; t < count; t++)
        if (last_row_cycle[lanes[k]][t] - last_row_cycle[lanes[k]][t - 1] > 64)
          note($sformatf("lane %0d: tile %0d (lane tile %0d) ends %0d cycles after tile %0d",
                         lanes[k], last_row_serial[lanes[k]][t], t + 1,
                         last_row_cycle[lanes[k]][t] - last_row_cycle[lanes[k]][t - 1],
                         last_row_serial[lanes[k]][t - 1]));
      if (interval > worst) begin
        worst = interval;
        worst_lane = lanes[k];
      end
    end
    if (total_count > 0)
      sustained = real'(total_span) / real'(total_count);
  endtask

  // Find the longest wait from a lane's first command to the first offer of its row 0
  task automatic first_tile_latency(input int lanes [$], output int latency);
    int cycles;
    latency = -1;
    foreach (lanes[k]) begin
      if (command_cycle[lanes[k]].size() == 0 || first_offer_cycle[lanes[k]].size() == 0) begin
        fail($sformatf("lane %0d: no first tile to measure", lanes[k]));
        continue;
      end
      cycles = int'(first_offer_cycle[lanes[k]][0] - command_cycle[lanes[k]][0]);
      note($sformatf("lane %0d: row 0 of the first tile offered %0d cycles after its command",
                     lanes[k], cycles));
      if (cycles > latency)
        latency = cycles;
    end
  endtask

  function automatic int kind_root(int kind, ref int sixteen [$], ref int full [$],
                                   ref int empty [$], ref int empty_end [$], input int step);
    case (kind)
      0: return sixteen[step % sixteen.size()];
      1: return full[step % full.size()];
      2: return empty[step % empty.size()];
      default: return empty_end[step % empty_end.size()];
    endcase
  endfunction

  // Walk 341-node tiles of one lane until its fetch counter carries past 16 bits
  // The tree shares one block of four children per level, so it needs 17 nodes.
  task automatic fetch_counter_carry(int lane);
    int root;
    int block [4];
    int tiles;
    root = trees.allocate(1);
    foreach (block[level])
      block[level] = trees.allocate(4);
    trees.put(root, make_node(8'b10_10_10_10, 4'd1, block[0][10:0]));
    for (int level = 0; level < 3; level++)
      for (int k = 0; k < 4; k++)
        trees.put(block[level] + k, make_node(8'b10_10_10_10, 4'(k), block[level + 1][10:0]));
    for (int k = 0; k < 4; k++)
      trees.put(block[3] + k, make_node(8'b00_00_00_00, 4'(k), 11'd0));
    load_all();
    wait_loads();
    tiles = (65536 - fetches_done[lane]) / 341 + 2;
    note($sformatf("lane %0d: %0d tiles of 341 fetches, past the 16-bit carry", lane, tiles));
    for (int k = 0; k < tiles; k++)
      command(lane, root);
    wait_idle(tiles * 400);
    check_counters("fetch counter past 65535");
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    int sixteen [$];
    int full [$];
    int empty [$];
    int empty_end [$];
    int pattern [$] = '{0, 1, 0, 2, 0, 3, 1, 2, 0, 0, 3, 1};
    int tiles_per_lane = 60;
    int lanes [$] = '{0, 1, 2, 3};
    logic [31:0] value;
    real sustained;
    real worst;
    int worst_lane;
    int latency;
    int loop_cycles;
    int hold_total;
    int kind;

    trees = new(0, NODE_COUNT - 1);
    for (int k = 0; k < 8; k++)
      sixteen.push_back(trees.random_tree(16, 64, 16, 50));
    for (int k = 0; k < 4; k++) begin
      full.push_back(trees.full_tile(4'(k * 5 + 1)));
      empty.push_back(trees.empty_tile());
      empty_end.push_back(trees.empty_end_tile(4'(k + 2), 4'(k + 9)));
    end
    note($sformatf("loading %0d nodes", trees.loads.size()));
    load_all();
    wait_loads();
    set_class_map(32'h3b2a6c41, 32'h5d9e0f87);

    ring_write(ADDR_LOOP_WORST, 32'hffffffff);
    ring_expect(ADDR_LOOP_WORST, 32'd0, "LOOP_WORST after clear");

    // Send every lane its tiles from the mix, the first one included
    note($sformatf("running %0d tiles on each lane", tiles_per_lane));
    for (int step = 0; step < tiles_per_lane; step++)
      for (int lane = 0; lane < 4; lane++) begin
        kind = pattern[(step + 3 * lane) % pattern.size()];
        command(lane, kind_root(kind, sixteen, full, empty, empty_end, step + lane));
      end
    wait_idle(tiles_per_lane * 64 * 4);
    note($sformatf("%0d tiles checked", tiles_checked));

    tile_interval(lanes, sustained, worst, worst_lane);
    first_tile_latency(lanes, latency);
    ring_read(ADDR_LOOP_WORST, value);
    loop_cycles = int'(value);
    hold_total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(ADDR_HOLD + lane, value);
      hold_total += int'(value);
    end
    $display("FIGURE fetch_loop_cycles %0d", loop_cycles);
    $display("FIGURE tile_interval_cycles %.2f", sustained);
    $display("FIGURE first_tile_latency_cycles %0d", latency);
    $display("FIGURE fetch_hold_cycles %0d", hold_total);
    if (sustained > 64.0)
      fail($sformatf("tile interval %.2f is above 64.00", sustained));
    if (worst > 64.0)
      fail($sformatf("lane %0d returns a tile every %.2f cycles, above 64.00", worst_lane, worst));
    if (loop_cycles > 4)
      fail($sformatf("fetch loop %0d cycles is above 4", loop_cycles));
    if (loop_cycles != 4)
      fail($sformatf("LOOP_WORST reads %0d, the fetch loop is four cycles", loop_cycles));
    check_counters("workload counters");
  endtask

  // ---------------------------------------------------------------------------
  // Random trees with back-pressure on every port

  task automatic random_traffic(int tiles, ref int roots [$]);
    for (int k = 0; k < tiles; k++)
      command($urandom_range(3), roots[$urandom_range(roots.size() - 1)]);
  endtask

  task automatic random_ready_phase(int cycles);
    for (int step = 0; step < cycles; step += 200) begin
      for (int lane = 0; lane < 4; lane++)
        case ($urandom_range(4))
          0: ready_percent[lane] = 100;
          1: ready_percent[lane] = 0;
          2: ready_percent[lane] = 20;
          default: ready_percent[lane] = 60;
        endcase
      core_wait(200);
    end
    set_ready(100);
  endtask

  task automatic test_random();
    int roots [$];
    int garbage_roots [$];
    int sizes [$] = '{1, 2, 3, 5, 8, 13, 16, 20, 24};
    int garbage_first;

    trees = new(0, 1023);
    garbage_first = 1024;

    // Fill the whole store, since walks of arbitrary words reach any node
    note("loading the whole node store");
    trees.random_words(0, NODE_COUNT, 4, 1'b0);
    load_gap_percent = 30;
    load_all();
    for (int k = 0; k < 24; k++)
      roots.push_back(trees.random_tree(sizes[$urandom_range(sizes.size() - 1)],
                                        $urandom_range(20, 400), $urandom_range(2, 40), 45));
    roots.push_back(trees.full_tile(4'($urandom)));
    roots.push_back(trees.empty_tile());
    roots.push_back(trees.empty_end_tile(4'($urandom), 4'($urandom)));
    load_all();
    wait_loads();
    for (int k = 0; k < 40; k++)
      garbage_roots.push_back($urandom_range(garbage_first, NODE_COUNT - 1));
    set_class_map({$urandom}, {$urandom});

    // Phase 1: well-formed trees, new trees loaded meanwhile into a free region
    note("phase 1: well-formed trees with back-pressure");
    command_gap_percent = 40;
    random_traffic(100, roots);
    trees.next_free = 768;
    for (int k = 0; k < 10; k++)
      void'(trees.random_tree(sizes[$urandom_range(sizes.size() - 1)], 200, 30, 45));
    load_all();
    random_ready_phase(3000);
    wait_idle(40000);
    check_counters("phase 1 counters");

    // Phase 2: arbitrary node words, malformed ones included
    note("phase 2: arbitrary node words");
    random_traffic(80, garbage_roots);
    random_traffic(30, roots);
    random_ready_phase(4000);
    wait_idle(60000);
    check_counters("phase 2 counters");

    // Phase 3: all ready, no gaps, mixed trees
    note("phase 3: full speed");
    load_gap_percent = 0;
    command_gap_percent = 0;
    random_traffic(120, roots);
    random_traffic(40, garbage_roots);
    wait_idle(60000);
    check_counters("phase 3 counters");

    // Held cycles are not part of the loop, so back-pressure leaves it at four cycles
    ring_expect(ADDR_LOOP_WORST, 32'd4, "LOOP_WORST after back-pressure");

    trees.next_free = 1000;
    fetch_counter_carry(seed % 4);
  endtask

  // ---------------------------------------------------------------------------
  // Slot ownership: one lane of one-fetch tiles beside three lanes of 16-fetch walks

  task automatic test_slots();
    int sixteen [$];
    int single [$];
    int lanes [$] = '{0, 2, 3};
    int tiles_per_lane = 40;
    real sustained;
    real worst;
    int worst_lane;

    trees = new(0, NODE_COUNT - 1);
    for (int k = 0; k < 12; k++)
      sixteen.push_back(trees.random_tree(16, 64, 16, 50));
    single.push_back(trees.full_tile(4'd3));
    single.push_back(trees.empty_tile());
    for (int k = 0; k < 4; k++)
      single.push_back(trees.random_tree(1, 64, 4, 50));
    load_all();
    wait_loads();

    note("lanes 0, 2 and 3 walk 16-fetch tiles, lane 1 gets bursts of one-fetch tiles");
    // Open with an all-FULL tile on each measured lane
    for (int step = 0; step < tiles_per_lane; step++) begin
      foreach (lanes[k])
        command(lanes[k], step == 0 ? single[0] : sixteen[(step + 5 * k) % sixteen.size()]);
      if (step % 4 == 3)
        for (int k = 0; k < 4; k++)
          command(1, single[$urandom_range(single.size() - 1)]);
    end
    wait_idle(tiles_per_lane * 64 * 4);
    tile_interval(lanes, sustained, worst, worst_lane);
    if (worst > 64.0)
      fail($sformatf("16-fetch lane %0d runs at %.2f cycles per tile beside one-fetch tiles",
                     worst_lane, worst));
    check_counters("slot counters");
    fetch_counter_carry(0);
    tile_end_phases();
    tile_end_delays();
    exchange_bypass();
  endtask

  // ---------------------------------------------------------------------------
  // Tile-end record against the writer's last row

  // Walk of 16 nodes and 64 row writes that ends on trailing leafless nodes
  // The root's three FULL quadrants give 48 writes, and the four nodes in front of the
  // trailing ones give 4 writes each: two FULL quadrants at level 3, one at level 2.
  function automatic void trailing_walk(int trailing, ref string nodes [$]);
    nodes = '{"FFFM", "MMMM", "MMME", "EEEE", "EEEE", "EEEE", "MMME", "EEEE", "EEEE", "EEEE",
              "MMEE", "EEEE", "EEEE", "MMEE", "EEEE", "EEEE"};
    for (int n = 15 - trailing; n > 11 - trailing; n--)
      case (nodes[n])
        "EEEE": nodes[n] = "FFEE";
        "MMEE": nodes[n] = "MMFE";
        default: nodes[n] = "MMMF";
      endcase
  endfunction

  task automatic tile_end_phases();
    string nodes [$];
    tile_result shape;
    int root;
    int tiles = 12;
    int lanes [$];
    longint gap;
    longint worst;
    longint span;
    int intervals;
    int last_fetch;
    string first_gaps;

    for (int trailing = 1; trailing <= 8; trailing++) begin
      trees = new(0, 1800);
      trailing_walk(trailing, nodes);
      root = trees.walk_tree(nodes, 4'(trailing + 2));
      load_all();
      wait_loads();

      // Check the shape before timing it
      shape = model.walk(root[10:0]);
      last_fetch = 0;
      foreach (shape.visited[k])
        for (int q = 0; q < 4; q++)
          if (model.store[shape.visited[k]][2*q +: 2] == STATE_FULL)
            last_fetch = k;
      if (shape.fetches != 16 || shape.writes != 64 || last_fetch != 15 - trailing ||
          model.store[shape.visited[15]][7:0] != '0)
        fail($sformatf("bench: walk with %0d trailing fetches has %0d fetches, %0d writes, last leaf at fetch %0d",
                       trailing, shape.fetches, shape.writes, last_fetch + 1));

      for (int spread = 0; spread < 2; spread++) begin
        lanes = (spread == 0) ? '{1} : '{0, 1, 2, 3};
        first_gaps = "";
        foreach (lanes[k]) begin
          last_row_cycle[lanes[k]].delete();
          last_row_serial[lanes[k]].delete();
        end
        for (int t = 0; t < tiles; t++)
          foreach (lanes[k])
            command(lanes[k], root);
        wait_idle(tiles * 64 * 4, 10);

        // Take the intervals from the third tile on, as for the workload's figure
        worst = 0;
        span = 0;
        intervals = 0;
        foreach (lanes[k]) begin
          if (last_row_cycle[lanes[k]].size() != tiles) begin
            fail($sformatf("lane %0d returned %0d of %0d tiles with %0d trailing fetches",
                           lanes[k], last_row_cycle[lanes[k]].size(), tiles, trailing));
            continue;
          end
          for (int t = FILL_TILES + 1; t < tiles; t++) begin
            gap = last_row_cycle[lanes[k]][t] - last_row_cycle[lanes[k]][t - 1];
            if (gap > worst)
              worst = gap;
            if (gap > 64)
              fail($sformatf("lane %0d tile %0d of %0d trailing fetches ends %0d cycles after the one before",
                             lanes[k], t + 1, trailing, gap));
          end
          span += last_row_cycle[lanes[k]][tiles - 1] - last_row_cycle[lanes[k]][FILL_TILES];
          intervals += tiles - 1 - FILL_TILES;
          first_gaps = {first_gaps, $sformatf(" %0d/%0d",
                        last_row_cycle[lanes[k]][1] - last_row_cycle[lanes[k]][0],
                        last_row_cycle[lanes[k]][2] - last_row_cycle[lanes[k]][1])};
        end
        if (intervals == 0)
          continue;
        note($sformatf("%0d trailing fetches, %s: worst interval %0d cycles, average %.2f cycles, before the second and third tiles%s",
                       trailing, spread == 0 ? "lane 1 alone" : "all lanes", worst,
                       real'(span) / real'(intervals), first_gaps));
        if (real'(span) / real'(intervals) > 64.0)
          fail($sformatf("%0d trailing fetches: tiles every %.2f cycles on average", trailing,
                         real'(span) / real'(intervals)));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tile end moved against the writer's last row by loads in the walk's last slot

  // With lane 1 alone in traffic, a waiting load takes the cycle of the walking context's
  // request and the context takes the next free cycle. A burst of loads from the cycle of the
  // fifth tile's last fetch thus moves its last decode one cycle per load, while its leaves and
  // the writer keep their cycles. The loads write node 2047, which no tree of the case uses.
  localparam int DELAY_TILE = 4;
  localparam int DELAY_TILES = 8;
  localparam logic [10:0] DELAY_NODE = 11'd2047;

  // A load offered 305 cycles after the first command waits in the arbiter in the cycle of the
  // fifth tile's last fetch. Its last decode then falls 17 cycles before its last row write
  // (W), because the walks gain three cycles a tile on the writer. Both figures were probed
  // inside the 2.1 RTL. On 2.0 the fetches fall on the same cycles and W one cycle later.
  localparam longint DELAY_FIRST = 305;
  localparam int DELAY_PHASE = -17;

  task automatic tile_end_delays();
    string nodes [$];
    tile_result shape;
    int root;
    int commands_before;
    longint start;
    longint gap [$];
    int delays;
    int phase;
    int limit;
    string rule;
    string at;
    bit missed;
    string gaps;
    int sweep [$];

    trees = new(0, 1800);
    trailing_walk(8, nodes);
    root = trees.walk_tree(nodes, 4'd7);
    load_all();
    wait_loads();
    shape = model.walk(root[10:0]);
    foreach (shape.visited[k])
      if (shape.visited[k] == DELAY_NODE)
        fail("bench: the delayed walk visits the node that the delaying loads write");

    // Run the stream without loads, then with the last decode from W-6 to W+2
    sweep.push_back(0);
    for (int phase = -6; phase <= 2; phase++)
      sweep.push_back(phase - DELAY_PHASE);

    foreach (sweep[step]) begin
      delays = sweep[step];
      last_row_cycle[1].delete();
      last_row_serial[1].delete();
      commands_before = command_cycle[1].size();
      for (int t = 0; t < DELAY_TILES; t++)
        command(1, root);

      // Place the burst from the first command's transfer
      while (command_cycle[1].size() == commands_before)
        @(negedge core_clk);
      start = command_cycle[1][commands_before];
      for (int j = 0; j < delays; j++) begin
        placed_load_cycle.push_back(start + DELAY_FIRST + j);
        placed_load.push_back(make_load(DELAY_NODE, make_node(8'h00, 4'(j), 11'(j))));
      end
      wait_idle(DELAY_TILES * 64 * 4, 10);
      if (placed_load_cycle.size() > 0) begin
        fail($sformatf("bench: %0d delaying loads never offered", placed_load_cycle.size()));
        placed_load_cycle.delete();
        placed_load.delete();
      end
      if (last_row_cycle[1].size() != DELAY_TILES) begin
        fail($sformatf("%0d delays: lane 1 returned %0d of %0d tiles", delays,
                       last_row_cycle[1].size(), DELAY_TILES));
        continue;
      end

      // Hold each interval from the fourth tile to its rule
      // Only a stream without loads is owed the specification's rate. Behind a delayed walk
      // the limits are those of the 2.1 tile end. The delayed tile closes in the cycle after
      // its last decode and may lose the cycles from W to then, and the tiles after it lose none.
      gap.delete();
      for (int t = 1; t < DELAY_TILES; t++)
        gap.push_back(last_row_cycle[1][t] - last_row_cycle[1][t - 1]);
      phase = DELAY_PHASE + delays;
      at = (phase < 0) ? $sformatf("W-%0d", -phase) : $sformatf("W+%0d", phase);
      missed = 1'b0;
      gaps = "";
      for (int t = FILL_TILES + 1; t < DELAY_TILES; t++) begin
        gaps = {gaps, $sformatf(" %0d", gap[t - 1])};
        if (delays == 0 || t < DELAY_TILE) begin
          rule = "tile rate";
          limit = 64;
        end else if (t == DELAY_TILE) begin
          rule = "tile end";
          limit = (phase >= 0) ? 65 + phase : 64;
        end else begin
          rule = "tile after a late end";
          limit = 64;
        end
        if (gap[t - 1] > limit) begin
          missed = 1'b1;
          fail($sformatf("%0d delays, last decode at %s: tile %0d ends %0d cycles after the one before, %s limit %0d",
                         delays, at, t + 1, gap[t - 1], rule, limit));
        end
      end

      // Check that the loads reached the walk, since no tile closes before its last decode
      if (phase >= 0 && gap[DELAY_TILE - 1] < 65 + phase)
        fail($sformatf("bench: %0d delays, tile %0d ends %0d cycles after the one before, too early for a last decode at %s",
                       delays, DELAY_TILE + 1, gap[DELAY_TILE - 1], at));

      note($sformatf("%0d delays, last decode of tile %0d at %s on 2.1: tiles %0d to %0d read%s, %s",
                     delays, DELAY_TILE + 1, at, FILL_TILES + 2, DELAY_TILES, gaps,
                     missed ? "fail" : "pass"));
    end
    check_counters("tile-end delay counters");
  endtask

  // ---------------------------------------------------------------------------
  // Pixel-level leaves taken straight from the walker at an exchange

  // The long tile writes its 48 rows from the root, then walks 37 leafless nodes, so that the
  // writer and the reader are idle when its closing blank reaches the head. The short tile
  // behind it walks down quadrant 0 and holds at its pixel-level node until it is oldest,
  // which is the cycle in which the blank closes the long tile and the buffers are exchanged.
  // Its first push of one or two pixel records thus goes to the writer directly. A leftover
  // record would land on pixel (0, 0), which the short tiles leave empty.
  localparam int BYPASS_TILES = 12;

  function automatic void pixel_walk(string pixels, ref string nodes [$]);
    nodes = '{"MMEE", "MEEE", "MEEE", "MEEE", pixels, "FFEE"};
  endfunction

  task automatic exchange_bypass();
    string long_nodes [$];
    string nodes [$];
    int long_root;
    int short_root [2];
    string pixels [2] = '{"EEEF", "EEFF"};
    longint gap;
    string gaps;

    trees = new(0, 1800);
    long_nodes = '{"FFFM", "MMMM"};
    for (int k = 0; k < 4; k++)
      long_nodes = {long_nodes, '{"MMMM", "MEEE", "EEEE", "MEEE", "EEEE", "MEEE", "EEEE", "MEEE", "EEEE"}};
    long_root = trees.walk_tree(long_nodes, 4'd6);
    foreach (pixels[k]) begin
      pixel_walk(pixels[k], nodes);
      short_root[k] = trees.walk_tree(nodes, 4'(9 + 3 * k));
    end
    load_all();
    wait_loads();

    // Alternate long tiles with short tiles of one and two pixel records at the exchange
    note("lane 1 alone: long tiles, each followed by one or two pixel records at the exchange");
    last_row_cycle[1].delete();
    last_row_serial[1].delete();
    for (int t = 0; t < BYPASS_TILES; t++)
      command(1, (t % 2 == 0) ? long_root : short_root[(t / 2) % 2]);
    wait_idle(BYPASS_TILES * 64 * 4, 10);
    if (last_row_cycle[1].size() != BYPASS_TILES) begin
      fail($sformatf("lane 1 returned %0d of %0d tiles with pixel records at the exchange",
                     last_row_cycle[1].size(), BYPASS_TILES));
      return;
    end

    // Hold each short tile to the reader's rate
    // The long tiles are limited by their walks, so only the short tiles' intervals count.
    gaps = "";
    for (int t = FILL_TILES + 1; t < BYPASS_TILES; t += 2) begin
      gap = last_row_cycle[1][t] - last_row_cycle[1][t - 1];
      gaps = {gaps, $sformatf(" %0d", gap)};
      if (gap > 64)
        fail($sformatf("short tile %0d ends %0d cycles after the long tile before it", t + 1, gap));
    end
    note($sformatf("short tiles end%s cycles after the long tiles", gaps));
    check_counters("exchange bypass counters");
  endtask

  // ---------------------------------------------------------------------------
  // Malformed input and a load meeting a fetch

  task automatic expect_status(logic [5:0] flags, string what);
    logic [31:0] value;
    ring_read(ADDR_STATUS, value);
    if (value !== {26'd0, flags})
      fail($sformatf("%s: STATUS reads %08h, expected %02h", what, value, flags));
  endtask

  // Check one flag, then clear it by writing one
  task automatic status_case(int flag, string what);
    expect_status(6'(1 << flag), what);
    ring_write(ADDR_STATUS, 32'h0000003f & ~(32'd1 << flag));
    expect_status(6'(1 << flag), {what, " after writing the other bits"});
    ring_write(ADDR_STATUS, 32'd1 << flag);
    expect_status(6'd0, {what, " after clearing"});
    status_expected = '0;
  endtask

  function automatic tile_result with_load(logic [63:0] cmd, logic [63:0] load);
    logic [33:0] saved;
    tile_result result;
    saved = model.store[load[10:0]];
    model.load(load);
    result = model.command(cmd);
    model.store[load[10:0]] = saved;
    return result;
  endfunction

  task automatic test_malformed();
    int root;
    int child;
    int chain [5];
    int race_root;
    int race_tree;
    int reserved_root;
    logic [63:0] cmd;
    logic [63:0] load;
    logic [33:0] node;
    tile_result other;

    trees = new(0, 1500);
    expect_status(6'd0, "STATUS after reset");

    // Reserved quadrant state
    note("reserved quadrant state");
    root = trees.allocate(1);
    child = trees.allocate(1);
    trees.put(root, make_node(8'b11_10_01_11, 4'd5, child[10:0]));
    reserved_root = root;
    trees.put(child, make_node(8'b01_01_01_01, 4'd6, 11'd0));
    load_all();
    wait_loads();
    command(0, root);
    command(3, root);
    wait_idle(2000);
    status_case(FLAG_RESERVED_STATE, "RESERVED_STATE");

    // MIXED quadrant in a 2-pixel node, at the bottom of a chain
    note("MIXED quadrant in a 2-pixel node");
    foreach (chain[level])
      chain[level] = trees.allocate(1);
    for (int level = 0; level < 4; level++)
      trees.put(chain[level], make_node(8'b01_00_10_01, 4'(level + 1), chain[level + 1][10:0]));
    trees.put(chain[4], make_node(8'b10_01_10_01, 4'd9, 11'd2000));
    load_all();
    wait_loads();
    command(1, chain[0]);
    wait_idle(2000);
    status_case(FLAG_MIXED_PIXEL, "MIXED_PIXEL");

    // Child index past the store
    note("child index past 2047");
    root = trees.allocate(1);
    trees.put(root, make_node(8'b10_10_10_01, 4'd7, 11'd2046));
    trees.put(2046, make_node(8'b01_00_00_01, 4'd8, 11'd0));
    trees.put(2047, make_node(8'b00_01_01_00, 4'd10, 11'd0));
    load_all();
    wait_loads();
    command(2, root);
    wait_idle(2000);
    status_case(FLAG_CHILD_RANGE, "CHILD_RANGE");
    root = trees.allocate(1);
    trees.put(root, make_node(8'b01_10_00_10, 4'd11, 11'd2047));
    load_all();
    wait_loads();
    command(0, root);
    wait_idle(2000);
    status_case(FLAG_CHILD_RANGE, "CHILD_RANGE, second MIXED quadrant");

    // Reserved node bits
    note("node bits 33:23 not zero");
    root = trees.allocate(1);
    node = make_node(8'b01_10_00_01, 4'd12, child[10:0]);
    node[33:23] = 11'h5a3;
    trees.put(root, node);
    load_all();
    wait_loads();
    command(3, root);
    wait_idle(2000);
    status_case(FLAG_NODE_RESERVED, "NODE_RESERVED");

    // Reserved command bits
    note("cmd_data bits 63:37 not zero");
    root = trees.full_tile(4'd13);
    load_all();
    wait_loads();
    cmd = make_command(1, root[10:0], 12'h123, 12'h456);
    cmd[63:37] = 27'h5a5a5a5;
    queue_command(cmd, null);
    wait_idle(2000);
    status_case(FLAG_COMMAND_RESERVED, "COMMAND_RESERVED");

    // Reserved load bits
    note("load_data bits 63:45 not zero");
    root = trees.allocate(1);
    load = make_load(root[10:0], make_node(8'b01_00_01_10, 4'd14, child[10:0]));
    load[63:45] = 19'h4a5a5;
    load_queue.push_back(load);
    wait_loads();
    command(2, root);
    wait_idle(2000);
    status_case(FLAG_LOAD_RESERVED, "LOAD_RESERVED");

    // Several flags at once, cleared together
    note("several flags, one clearing write");
    command(0, chain[0]);
    command(1, reserved_root);
    wait_idle(2000);
    expect_status(6'b000011, "RESERVED_STATE and MIXED_PIXEL");
    ring_write(ADDR_STATUS, 32'h0000003f);
    expect_status(6'd0, "STATUS after clearing every flag");
    status_expected = '0;

    // Load accepted before the command: the fetch reads the new word
    note("load before the command of the same node");
    race_root = trees.full_tile(4'd1);
    load_all();
    wait_loads();
    load_queue.push_back(make_load(race_root[10:0], make_node(8'b00_01_01_00, 4'd2, 11'd0)));
    command(1, race_root);
    wait_idle(2000);

    // Command then load of its root: old or new word
    note("load right after the command of the same node");
    cmd = make_command(2, race_root[10:0], 12'd7, 12'd9);
    load = make_load(race_root[10:0], make_node(8'b01_00_00_01, 4'd4, 11'd0));
    other = with_load(cmd, load);
    queue_command(cmd, other);
    core_wait(1);
    load_queue.push_back(load);
    wait_idle(2000);

    // Load of a deep node while a 16-fetch walk runs: old or new word
    note("load of a node during its tile's walk");
    race_tree = trees.random_tree(16, 64, 16, 50);
    load_all();
    wait_loads();
    for (int delay = 0; delay < 64; delay += 3) begin
      cmd = make_command(3, race_tree[10:0], 12'(delay), 12'd1);
      load = deep_node_change(race_tree, delay);
      other = with_load(cmd, load);
      queue_command(cmd, other);
      core_wait(delay);
      load_queue.push_back(load);
      wait_idle(2000, 10);
    end
    // Four flags from one tile in every context of every lane, each flag from every quadrant
    note("four flags from one tile in each context and quadrant");
    chain[1] = trees.allocate(1);
    chain[2] = trees.allocate(1);
    chain[3] = trees.allocate(1);
    root = trees.allocate(1);
    for (int turn = 0; turn < 4; turn++) begin
      node = make_node(rotate_states(8'b01_10_10_11, turn), 4'd3, 11'd2047);
      node[33:23] = 11'h401;
      trees.put(root, node);
      trees.put(2047, make_node(rotate_states(8'b01_00_01_10, turn), 4'd4, chain[1][10:0]));
      trees.put(chain[1], make_node(rotate_states(8'b01_00_00_10, turn), 4'd5, chain[2][10:0]));
      trees.put(chain[2], make_node(rotate_states(8'b00_01_00_10, turn), 4'd6, chain[3][10:0]));
      trees.put(chain[3], make_node(rotate_states(8'b00_01_00_10, turn), 4'd7, 11'd5));
      load_all();
      wait_loads();
      for (int k = 0; k < 20; k++) begin
        command(k % 4, root);
        wait_idle(2000, 10);
        expect_status(6'b001111, $sformatf("STATUS after tile %0d of turn %0d", k, turn));
        ring_write(ADDR_STATUS, 32'h0000000f);
        status_expected = '0;
      end
    end

    child_base_ends();
    check_counters("malformed counters");
    ring_write(ADDR_STATUS, 32'hffffffff);
    status_expected = '0;
    status_free = '0;
    expect_status(6'd0, "STATUS after clearing every flag");
  endtask

  // Child bases 2044 and 2045 with one to four MIXED quadrants
  // Only base 2045 with four MIXED quadrants reaches index 2048, the one child to drop. A
  // child's index counts the MIXED quadrants before it, so one set of each size covers the
  // ranks. Each tree goes four times to every lane, so that every context of every lane
  // decodes it.
  task automatic child_base_ends();
    int root;
    logic [7:0] states;
    int mixed;
    logic [3:0] quadrants;

    note("child bases 2044 and 2045");
    for (int k = 0; k < 4; k++)
      trees.put(2044 + k, make_node(8'b01_01_01_01, 4'(k + 3), 11'd0));
    root = trees.allocate(1);
    for (int base = 2044; base <= 2045; base++)
      for (int size = 1; size <= 4; size++) begin
        quadrants = 4'hF >> (4 - size);
        states = '0;
        mixed = 0;
        for (int q = 0; q < 4; q++)
          if (quadrants[q]) begin
            states[2*q +: 2] = STATE_MIXED;
            mixed++;
          end else if (q % 2 == 0) begin
            states[2*q +: 2] = STATE_FULL;
          end
        trees.put(root, make_node(states, 4'd2, 11'(base)));
        load_all();
        wait_loads();
        for (int k = 0; k < 16; k++)
          command(k % 4, root);
        wait_idle(4000, 10);
        expect_status(status_expected, $sformatf("STATUS after base %0d with MIXED quadrants %b",
                                                 base, quadrants[3:0]));
        if ((status_expected[FLAG_CHILD_RANGE] == 1'b1) != (base + mixed > NODE_COUNT))
          fail($sformatf("bench: base %0d with %0d MIXED quadrants expects CHILD_RANGE %b",
                         base, mixed, status_expected[FLAG_CHILD_RANGE]));
        ring_write(ADDR_STATUS, 32'h0000003f);
        status_expected = '0;
      end
  endtask

  // Move the state of quadrant q to quadrant q + turn
  function automatic logic [7:0] rotate_states(logic [7:0] states, int turn);
    logic [7:0] moved;
    for (int q = 0; q < 4; q++)
      moved[2*((q + turn) % 4) +: 2] = states[2*q +: 2];
    return moved;
  endfunction

  // Change FULL and EMPTY quadrants of a node deep in a tree, keeping its shape
  function automatic logic [63:0] deep_node_change(int root, int pick);
    int index;
    logic [33:0] node;
    index = root;
    for (int level = 0; level < 4; level++) begin
      node = model.store[index];
      if (node[1:0] == STATE_MIXED || node[3:2] == STATE_MIXED || node[5:4] == STATE_MIXED ||
          node[7:6] == STATE_MIXED) begin
        if ((pick + level) % 3 == 0 && level > 0)
          break;
        index = int'(node[22:12]);
      end
    end
    node = model.store[index];
    for (int q = 0; q < 4; q++)
      if (node[2*q +: 2] == STATE_EMPTY)
        node[2*q +: 2] = STATE_FULL;
      else if (node[2*q +: 2] == STATE_FULL)
        node[2*q +: 2] = STATE_EMPTY;
    node[11:8] = node[11:8] + 4'd1;
    return make_load(index[10:0], node);
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset

  task automatic test_core_reset();
    int full1;
    int full3;
    int many [$];
    int sixteen [$];
    int roots [$];
    int root;
    logic [31:0] value;

    trees = new(0, 1800);
    full3 = trees.full_tile(4'd3);
    for (int k = 0; k < 4; k++)
      many.push_back(trees.random_tree(21, 400, 40, 80));
    for (int k = 0; k < 6; k++)
      sixteen.push_back(trees.random_tree(16, 64, 16, 50));
    full1 = trees.full_tile(4'd1);
    roots = sixteen;
    roots.push_back(full3);
    load_all();
    wait_loads();

    // Class map reaches the core before the first command after a core reset
    note("class 3 mapped to code 7 across a core reset");
    set_class_map(32'h76547210, 32'hfedcba98);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_wait(2);
    queue_command(make_command(0, full3[10:0], 12'd3, 12'd3), null);
    core_wait(2);
    core_rst_n = 1'b1;
    wait_idle(3000);
    if (last_row_cycle[0].size() == 0)
      fail("no tile after the core reset");

    // Reset in mid-traffic with a leaf queue part full behind a stalled mask port
    note("core reset with a part-full leaf queue");
    ready_percent[0] = 0;
    ready_percent[1] = 0;
    foreach (many[k]) begin
      command(0, many[k]);
      command(1, many[k]);
      command(2, sixteen[k]);
    end
    core_wait(400);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_wait(2);
    load_queue.push_back(make_load(11'd2040, make_node(8'b01_01_00_01, 4'd5, 11'd0)));
    queue_command(make_command(3, 11'd2040, 12'd1, 12'd2), null);
    core_wait(3);
    if (load_queue.size() != 1)
      fail("a load was taken while the core was in reset");
    core_rst_n = 1'b1;
    core_wait(3);
    if (load_accept_last != core_release_negedge)
      fail("the load waiting through the core reset was not taken in the first cycle after it");
    set_ready(100);
    wait_idle(3000);
    foreach (many[k])
      command(k % 4, many[k]);
    wait_idle(6000);
    check_counters("counters after the reset with a part-full leaf queue");

    // Reset in each cycle around a load
    note("core reset in each cycle around a load");
    for (int offset = -3; offset < 10; offset++) begin
      root = trees.allocate(1);
      fork
        begin
          core_wait(offset < 0 ? -offset : 0);
          load_queue.push_back(make_load(root[10:0],
                                         make_node(8'(offset * 37 + 5), 4'(offset), 11'd0)));
        end
        begin
          core_wait(offset > 0 ? offset : 0);
          pulse_core_reset(4);
        end
      join
      wait_command_ready();
      wait_loads();
      if (uncertain_node[root]) begin
        load_queue.push_back(make_load(root[10:0],
                                       make_node(8'(offset * 37 + 5), 4'(offset), 11'd0)));
        wait_loads();
      end
      command((offset + 4) % 4, root);
      wait_idle(2000, 10);
    end

    // Reset in each cycle around a command
    note("core reset in each cycle around a command");
    for (int offset = -3; offset < 12; offset++) begin
      fork
        begin
          core_wait(offset < 0 ? -offset : 0);
          command((offset + 4) % 4, sixteen[(offset + 6) % sixteen.size()]);
          command((offset + 4) % 4, full3);
        end
        begin
          core_wait(offset > 0 ? offset : 0);
          pulse_core_reset(4);
        end
      join
      wait_command_ready();
      wait_idle(3000, 150);
    end

    // Reset in each cycle around mask transfers, row 31 included
    note("core reset in each cycle around mask transfers");
    for (int offset = 0; offset < 12; offset++) begin
      set_ready(offset % 3 == 0 ? 60 : 100);
      command(0, full3);
      command(1, sixteen[0]);
      command(2, full3);
      command(3, sixteen[1]);
      while (last_row_cycle[0].size() == 0 && next_row[0] < 22 + offset)
        @(negedge core_clk);
      pulse_core_reset(4);
      last_row_cycle[0].delete();
      last_row_serial[0].delete();
      wait_command_ready();
      wait_idle(3000, 150);
    end
    set_ready(100);

    // Core register read while the core is in reset
    note("counter read held by a core reset");
    command(0, full3);
    wait_idle(2000);
    ring_expect(ADDR_TILES, 32'd1, "TILES_0 before the reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fork
      begin
        core_wait(200);
        core_rst_n = 1'b1;
      end
      ring_expect(ADDR_TILES, 32'd0, "TILES_0 read through a core reset");
    join
    wait_command_ready();

    // Reset in each cycle of a class-map copy
    note("core reset in each cycle of a class-map copy");
    for (int offset = 0; offset < 60; offset += 4) begin
      value = {$urandom};
      model.set_map_word(1'b0, value);
      fork
        ring_write(ADDR_CLASS_MAP_LO, value);
        begin
          wait (ring_tx.size() == 0);
          core_wait(offset);
          pulse_core_reset(4);
        end
      join
      wait_command_ready();
      ring_wait_cycles(20);
      command(offset % 4, full3);
      command((offset + 1) % 4, sixteen[offset % sixteen.size()]);
      wait_idle(3000, 10);
    end

    // Reset in each cycle of a counter read
    note("core reset in each cycle of a counter read");
    for (int offset = 0; offset < 60; offset += 4) begin
      command(1, full3);
      wait_idle(2000, 10);
      fork
        begin
          ring_read(ADDR_TILES + 1, value);
          if (value !== 32'd1 && value !== 32'd0)
            fail($sformatf("TILES_1 read across a core reset gives %08h", value));
        end
        begin
          wait (ring_tx.size() == 0);
          core_wait(offset);
          pulse_core_reset(4);
        end
      join
      wait_command_ready();
    end
    ring_expect(ADDR_TILES + 1, 32'd0, "TILES_1 after the last reset");
    command(1, sixteen[2]);
    wait_idle(2000);
    check_counters("counters at the end");

    map_write_in_core_reset(full1);
  endtask

  // ---------------------------------------------------------------------------
  // Class-map write during a core reset, against the first command after it

  // The core reset lasts MAP_RESET_CYCLES ring cycles. The write's last byte reaches the ring
  // node from MAP_LEAD_FIRST ring cycles before the release to -MAP_LEAD_LAST after it. From
  // MAP_LEAD_FINE on, the release also steps through the ring cycle, one core cycle a step.
  localparam int MAP_RESET_CYCLES = 36;
  localparam int MAP_LEAD_FIRST = 30;
  localparam int MAP_LEAD_FINE = 1;
  localparam int MAP_LEAD_LAST = -4;

  task automatic map_write_in_core_reset(int root);
    logic [31:0] old_map;
    logic [31:0] new_map;
    logic [63:0] data;
    logic [47:0] reply;
    expected_tile tile;
    longint start;
    longint release_cycle;
    longint transfer_cycle;
    realtime release_time;
    realtime period;
    realtime ready_time;
    real forwarded;
    int waited;
    int lane;
    int errors_before;
    int failed_points;
    int points;
    int phases;
    real shift;
    realtime edge_time;
    string when;
    string step;
    string rule;
    string verdict;
    bit strict;

    // Split the ring cycle into steps of about a core cycle (12 at 0.833 ns, 11 at 0.943 ns)
    phases = int'(ring_period / core_period);
    note($sformatf("class 1 written from D to A with its last byte %0d to %0d ring cycles before a core release",
                   MAP_LEAD_FIRST, MAP_LEAD_LAST));
    note($sformatf("release moved through the ring cycle in %0d steps from %0d ring cycles before it",
                   phases, MAP_LEAD_FINE));
    failed_points = 0;
    points = 0;
    for (int lead = MAP_LEAD_FIRST; lead >= MAP_LEAD_LAST; lead--) begin
      for (int phase = 0; phase < (lead <= MAP_LEAD_FINE ? phases : 1); phase++) begin
        lane = (lead + phase + 8) % 4;
        points++;
        old_map = model.map_word(1'b0);
        old_map[7:4] = 4'hd;
        new_map = old_map;
        new_map[7:4] = 4'ha;

        // Map class 1 to code D with every lane idle
        ring_write(ADDR_CLASS_MAP_LO, old_map);
        model.set_map_word(1'b0, old_map);
        ring_wait_cycles(20);

        // Queue the write so that its last byte arrives lead ring cycles before the release
        // The queue is filled between ring edges, so its first entry goes out at the next one.
        wait (ring_tx.size() == 0);
        @(posedge ring_clk);
        start = ring_negedge;
        ring_rx_frames.delete();
        ring_rx_latency.delete();
        repeat (MAP_RESET_CYCLES - lead - 6)
          ring_tx.push_back({1'b0, 8'h00});
        ring_push(make_frame(0, 1'b1, 1'b0, ADDR_CLASS_MAP_LO, new_map));

        // Reset the core from the same ring edge and offer the command once the reset acts
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_wait(4);
        data = make_command(lane, root[10:0], 12'(lead - MAP_LEAD_LAST), 12'(phase + 1));
        queue_command(data, null);
        model.set_map_word(1'b0, new_map);
        while (ring_negedge < start + MAP_RESET_CYCLES)
          @(posedge ring_clk);
        edge_time = $realtime;

        // Release at the first core edge after the step's start, so the steps share the ring
        // cycle evenly whatever the offset between the clocks at this point
        #(phase * ring_period / phases);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_cycle = core_cycle;
        release_time = $realtime;
        errors_before = errors;

        // Wait for the transfer
        waited = 0;
        while (expected[lane].size() == 0 && waited < 2000) begin
          @(negedge core_clk);
          waited++;
        end
        if (expected[lane].size() == 0) begin
          fail($sformatf("write %0d ring cycles before the core release, step %0d: cmd_ready stays low",
                         lead, phase));
          failed_points++;
          wait_idle(3000, 10);
          continue;
        end
        transfer_cycle = command_cycle[lane][command_cycle[lane].size() - 1];

        // Time the rise of cmd_ready, the positive edge before the transfer's negative edge
        period = ($realtime - release_time) / real'(core_cycle - release_cycle);
        ready_time = release_time + real'(transfer_cycle - release_cycle) * period - period / 2.0;

        // Hold the rows to the written map if the node forwarded the frame a ring cycle or more
        // before the rise. A write carried out later may still be on its way through the
        // synchronizers and is copied during the tile, so each pixel may carry either code.
        // A first byte that the bench has not taken by now left the node less than a ring
        // cycle before the rise.
        strict = 1'b0;
        if (ring_rx_frames.size() > 0 || ring_rx_count > 0)
          strict = ring_period * (real'(ring_rx_start) - 0.5) <= ready_time - ring_period;
        if (!strict) begin
          tile = expected[lane][0];
          if (next_row[lane] != 0)
            fail("bench: first row of the reset sweep taken before its check was set");
          model.set_map_word(1'b0, old_map);
          tile.blend = model.command(data);
          model.set_map_word(1'b0, new_map);
        end

        // Check the frame and the rows
        waited = 0;
        while (ring_rx_frames.size() == 0 && waited < 100) begin
          @(negedge ring_clk);
          waited++;
        end
        if (ring_rx_frames.size() == 0) begin
          fail($sformatf("write %0d ring cycles before the core release, step %0d, never came back",
                         lead, phase));
          forwarded = 0.0;
        end else begin
          reply = ring_rx_frames.pop_front();
          if (reply !== make_frame(0, 1'b1, 1'b1, ADDR_CLASS_MAP_LO, new_map))
            fail($sformatf("write %0d ring cycles before the core release, step %0d, came back as %012h",
                           lead, phase, reply));
          forwarded = (ready_time - ring_period * (real'(ring_rx_start) - 0.5)) / ring_period;
        end
        wait_idle(3000, 10);

        if (lead > 0)
          when = $sformatf("%0d ring cycles before", lead);
        else if (lead < 0)
          when = $sformatf("%0d ring cycles after", -lead);
        else
          when = "at";
        step = "";
        if (lead <= MAP_LEAD_FINE) begin
          shift = real'(lead) + (release_time - edge_time) / ring_period;
          if (shift >= 0.0)
            when = $sformatf("%.2f ring cycles before", shift);
          else
            when = $sformatf("%.2f ring cycles after", -shift);
          step = $sformatf(" (step %0d of the ring cycle)", phase);
        end
        if (strict)
          rule = "rows must read A";
        else
          rule = "each pixel may read A or D";
        verdict = "pass";
        if (errors != errors_before) begin
          verdict = $sformatf("fail with %0d errors", errors - errors_before);
          failed_points++;
        end
        note($sformatf("last byte %s the release%s, frame left the node %.1f ring cycles before cmd_ready rose, lane %0d took the command %0d core cycles after the release: %s, %s",
                       when, step, forwarded, lane, transfer_cycle - release_cycle, rule, verdict));
      end
    end
    note($sformatf("%0d of %0d write points fail", failed_points, points));
    check_counters("counters after the class-map writes in a core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Ring and pass resets, and every reset at its minimum length

  task automatic test_ring_reset();
    int sixteen [$];
    int roots [$];
    int full [$];
    logic [31:0] value;
    logic [47:0] reply;
    bit returned;
    bit use_core;
    bit use_ring;
    bit use_pass;

    trees = new(0, 1800);
    for (int k = 0; k < 8; k++)
      sixteen.push_back(trees.random_tree(16, 64, 16, 50));
    for (int k = 0; k < 4; k++)
      full.push_back(trees.full_tile(4'(k * 4 + 2)));
    roots = sixteen;
    foreach (full[k])
      roots.push_back(full[k]);
    roots.push_back(trees.empty_tile());
    load_all();
    wait_loads();

    // Ring reset alone in mid-traffic
    note("ring reset in mid-traffic");
    random_traffic(40, roots);
    core_wait(500);
    pulse_ring_reset(4);
    wait_idle(8000);
    ring_expect(ADDR_CLASS_MAP_LO, 32'h76543210, "CLASS_MAP_LO after ring reset");
    ring_expect(ADDR_CLASS_MAP_HI, 32'hfedcba98, "CLASS_MAP_HI after ring reset");
    ring_expect(ADDR_RING_STATUS, 32'd0, "RING_STATUS after ring reset");
    check_counters("counters after ring reset");

    // Ring reset sets the map to identity and copies it
    note("ring reset in each cycle of a class-map copy");
    for (int offset = 0; offset < 14; offset++) begin
      wait (ring_tx.size() == 0);
      ring_rx_frames.delete();
      ring_push(make_frame(0, 1'b1, 1'b0, ADDR_CLASS_MAP_LO, {$urandom}));
      wait (ring_tx.size() == 0);
      ring_wait_cycles(offset);
      pulse_ring_reset(4);
      ring_wait_cycles(20);
      foreach (full[k])
        command(k, full[k]);
      wait_idle(2000, 10);
      ring_expect(ADDR_CLASS_MAP_LO, 32'h76543210, "CLASS_MAP_LO after a cut copy");
    end

    // Ring reset in each cycle of a counter read
    note("ring reset in each cycle of a counter read");
    for (int offset = 0; offset < 14; offset++) begin
      wait (ring_tx.size() == 0);
      ring_push(make_frame(0, 1'b0, 1'b0, ADDR_FETCHES + 2, 32'd0));
      wait (ring_tx.size() == 0);
      ring_wait_cycles(offset);
      pulse_ring_reset(4);
      ring_wait_cycles(30);
      ring_rx_frames.delete();
      ring_expect(ADDR_TILES + 1, tiles_done[1], "TILES_1 after a cut read");
      ring_expect(ADDR_FETCHES + 3, fetches_done[3], "FETCHES_3 after a cut read");
    end

    // Pass reset alone in mid-traffic
    note("pass reset in mid-traffic");
    random_traffic(12, roots);
    for (int k = 0; k < 3; k++) begin
      core_wait(97 + k * 13);
      pulse_pass_reset(4 + k);
    end
    wait_idle(6000);
    if (pass_words < 100)
      fail($sformatf("only %0d pass-through words checked", pass_words));

    // Minimum-length resets, alone and together, from a busy random state
    note("minimum-length resets alone and together");
    for (int round = 0; round < 9; round++) begin
      set_ready(round % 2 == 0 ? 100 : 50);
      random_traffic(12, roots);
      core_wait($urandom_range(100, 600));
      use_core = round % 3 == 0 || round >= 6 || round == 4;
      use_ring = round % 3 == 1 || round >= 6;
      use_pass = round % 3 == 2 || round >= 6 || round == 4;
      fork
        if (use_core) begin
          repeat ($urandom_range(0, 7)) @(negedge core_clk);
          pulse_core_reset(4);
        end
        if (use_ring) begin
          repeat ($urandom_range(0, 1)) @(negedge ring_clk);
          pulse_ring_reset(4);
        end
        if (use_pass) begin
          repeat ($urandom_range(0, 7)) @(negedge pass_clk);
          pulse_pass_reset(4);
        end
      join
      wait_command_ready();
      wait_idle(8000);
      set_ready(100);
      random_traffic(8, roots);
      wait_idle(6000);
      check_counters($sformatf("counters after reset round %0d", round));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stalled mask ports: four tiles a lane, then the command port fills

  task automatic test_stall();
    int full [$];
    logic [31:0] first [4];
    logic [31:0] second [4];

    trees = new(0, 1800);
    for (int k = 0; k < 8; k++)
      full.push_back(trees.full_tile(4'(k * 2 + 1)));
    load_all();
    wait_loads();

    // A lane holds four tiles until row 31 of its oldest is offered, and the command port
    // holds the next two, so commands in lane order stop after 4 + 4 + 4 + 4 + 2
    note("stalled mask ports with 14 tiles a lane");
    set_ready(0);
    for (int k = 0; k < 14; k++)
      for (int lane = 0; lane < 4; lane++)
        command(lane, full[(k + lane) % full.size()]);
    core_wait(600);
    note($sformatf("%0d commands wait, %0d/%0d/%0d/%0d tiles taken", command_queue.size(),
                   expected[0].size(), expected[1].size(), expected[2].size(), expected[3].size()));
    for (int lane = 0; lane < 4; lane++)
      if (expected[lane].size() != ((lane < 2) ? 5 : 4))
        fail($sformatf("lane %0d took %0d tiles behind its stalled port, expected %0d",
                       lane, expected[lane].size(), (lane < 2) ? 5 : 4));

    // Every walk has ended, so no context holds while the ports stall
    for (int lane = 0; lane < 4; lane++)
      ring_read(ADDR_HOLD + lane, first[lane]);
    core_wait(2000);
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(ADDR_HOLD + lane, second[lane]);
      if (second[lane] != first[lane])
        fail($sformatf("lane %0d: HOLD grew from %0d to %0d with no walk left", lane,
                       first[lane], second[lane]));
    end

    // Release the ports and drain
    note("mask ports released");
    set_ready(100);
    wait_idle(14 * 4 * 64 * 2);
    check_counters("counters after the stall");
    hold_counters();
    room_after_push();
  endtask

  // ---------------------------------------------------------------------------
  // Leaf-queue room for a push right behind another push

  // Tile whose last node pushes last_records records after leading records in front of it
  // The writer keeps the first record, so leading - 1 entries are written when the last node
  // decodes behind a stalled mask port.
  function automatic int room_tile(int leading, int last_records);
    string nodes [$];
    string last_node;
    nodes = '{"MMMM", "FFFF", "FFFF", "FFFF", "MFFF", "MFFF"};
    case (leading)
      18: nodes.push_back("MEEE");
      19: nodes.push_back("MFEE");
      20: nodes.push_back("MFFE");
      default: nodes.push_back("MFFF");
    endcase
    last_node = (last_records == 3) ? "FFFE" : "FFFF";
    nodes.push_back(last_node);
    return trees.walk_tree(nodes, 4'(leading - 10));
  endfunction

  task automatic room_after_push();
    int lane = 2;
    int full;
    int tile;

    trees = new(0, 1800);
    full = trees.full_tile(4'd11);
    load_all();
    wait_loads();

    // Stall the port and let the writer finish two tiles before the third tile's records
    // arrive, so that no pop comes between them. The fourth tile, an all-FULL root, becomes
    // oldest in the cycle after the third tile's last node.
    for (int last_records = 3; last_records <= 4; last_records++)
      for (int leading = 18; leading <= 21; leading++) begin
        tile = room_tile(leading, last_records);
        load_all();
        wait_loads();
        note($sformatf("lane %0d: %0d entries written when the last node pushes %0d, then four",
                       lane, leading - 1, last_records));
        ready_percent[lane] = 0;
        command(lane, full);
        command(lane, full);
        core_wait(400);
        command(lane, tile);
        command(lane, full);
        core_wait(400);
        ready_percent[lane] = 100;
        wait_idle(3000, 10);
      end
    check_counters("counters after pushes behind pushes");
  endtask

  // ---------------------------------------------------------------------------
  // Held-cycle counters and the fetch loop behind stalled mask ports

  real core_period_run = 0.0;

  // Measure the core period as simulated, since half periods are rounded to the time precision
  task automatic measure_core_period();
    realtime start;
    @(posedge core_clk);
    start = $realtime;
    repeat (100) @(posedge core_clk);
    core_period_run = ($realtime - start) / 100.0;
  endtask

  // Read HOLD_L and the core cycle of the frame's last byte
  task automatic hold_read(input int lane, output logic [31:0] value, output real cycle);
    ring_read(ADDR_HOLD + lane, value);
    cycle = real'(ring_tx_end) * ring_period / core_period_run;
  endtask

  // Check that HOLD_L grows by the lane's held contexts in every cycle of a window
  // The core takes a read a fixed number of its cycles after the frame's last byte, give or
  // take the phase of the two clocks, so the growth is exact to within one cycle of holds.
  task automatic hold_window(int held [4], int cycles, string what);
    logic [31:0] first [4];
    logic [31:0] last [4];
    real first_cycle [4];
    real last_cycle [4];
    real expected;
    logic [31:0] grown;

    for (int lane = 0; lane < 4; lane++)
      hold_read(lane, first[lane], first_cycle[lane]);
    core_wait(cycles);
    for (int lane = 0; lane < 4; lane++)
      hold_read(lane, last[lane], last_cycle[lane]);

    for (int lane = 0; lane < 4; lane++) begin
      grown = last[lane] - first[lane];
      expected = real'(held[lane]) * (last_cycle[lane] - first_cycle[lane]);
      note($sformatf("lane %0d: HOLD from %0d to %0d, grown by %0d, %.1f expected", lane,
                     first[lane], last[lane], grown, expected));
      if (real'(grown) < expected - real'(held[lane]) || real'(grown) > expected + real'(held[lane]))
        fail($sformatf("%s: lane %0d HOLD grew by %0d in %.1f cycles, expected %.1f", what, lane,
                       grown, last_cycle[lane] - first_cycle[lane], expected));
    end
  endtask

  task automatic hold_counters();
    int leafy;
    int full;

    measure_core_period();
    leafy = trees.leafy_tile(4'd6);
    full = trees.full_tile(4'd2);
    load_all();
    wait_loads();
    ring_write(ADDR_LOOP_WORST, 32'hffffffff);
    ring_expect(ADDR_LOOP_WORST, 32'd0, "LOOP_WORST after a write");

    // Hold one context a lane for leaf-queue room
    // The first tile waits in the reader and the second in the other buffer, so the third
    // fills the leaf queue and then holds its node in every cycle.
    note("three 64-leaf tiles a lane behind stalled mask ports");
    set_ready(0);
    for (int k = 0; k < 3; k++)
      for (int lane = 0; lane < 4; lane++)
        command(lane, leafy);
    core_wait(1500);
    hold_window('{1, 1, 1, 1}, 400, "one held context");

    // Add a context that holds for tile order, until HOLD carries into bit 16
    note("fourth tile a lane, HOLD past a multiple of 65536");
    for (int lane = 0; lane < 4; lane++)
      command(lane, leafy);
    core_wait(300);
    hold_window('{2, 2, 2, 2}, 65536 / 2 + 200, "two held contexts");

    // Drain, with held cycles left out of the fetch loop
    note("mask ports released after the long hold");
    set_ready(100);
    wait_idle(8000);
    check_counters("counters after the long hold");
    ring_expect(ADDR_LOOP_WORST, 32'd4, "LOOP_WORST after the long hold");

    // Reset the core and measure the first walks, whose root fetches do not count
    note("fetch loop after a core reset");
    pulse_core_reset(4);
    wait_command_ready();
    check_counters("counters after a core reset", 1'b1);
    ring_expect(ADDR_LOOP_WORST, 32'd0, "LOOP_WORST after a core reset");
    for (int lane = 0; lane < 4; lane++)
      command(lane, full);
    wait_idle(2000);
    ring_expect(ADDR_LOOP_WORST, 32'd0, "LOOP_WORST after one-fetch tiles");
    for (int lane = 0; lane < 4; lane++)
      command(lane, leafy);
    wait_idle(4000);
    ring_expect(ADDR_LOOP_WORST, 32'd4, "LOOP_WORST after the first walks");
    check_counters("counters after the first walks");
  endtask

  // ---------------------------------------------------------------------------
  // Register ring

  task automatic test_ring();
    int sixteen [$];
    int full [$];
    int root;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] frame;
    logic [47:0] reply;
    bit returned;
    logic [7:0] unknown [$] = '{8'h04, 8'h0f, 8'h13, 8'h1f, 8'h2c, 8'h2f, 8'h30, 8'h80, 8'hff};

    trees = new(0, 1800);
    for (int k = 0; k < 4; k++)
      sixteen.push_back(trees.random_tree(16, 64, 16, 50));
    for (int c = 0; c < 16; c++)
      full.push_back(trees.full_tile(4'(c)));
    load_all();
    wait_loads();

    // Reset values
    note("reset values");
    ring_expect(ADDR_ID, ID_VALUE, "ID");
    ring_expect(ADDR_CLASS_MAP_LO, 32'h76543210, "CLASS_MAP_LO");
    ring_expect(ADDR_CLASS_MAP_HI, 32'hfedcba98, "CLASS_MAP_HI");
    ring_expect(ADDR_RING_STATUS, 32'd0, "RING_STATUS");
    ring_expect(ADDR_STATUS, 32'd0, "STATUS");
    ring_expect(ADDR_LOOP_WORST, 32'd0, "LOOP_WORST");
    for (int lane = 0; lane < 4; lane++) begin
      ring_expect(ADDR_TILES + lane, 32'd0, "TILES");
      ring_expect(ADDR_FETCHES + lane, 32'd0, "FETCHES");
      ring_expect(ADDR_HOLD + lane, 32'd0, "HOLD");
    end

    // Read-only and unknown registers
    note("read-only and unknown addresses");
    ring_write(ADDR_ID, 32'h12345678);
    ring_expect(ADDR_ID, ID_VALUE, "ID after a write");
    foreach (unknown[k]) begin
      ring_write(unknown[k], {$urandom});
      ring_expect(unknown[k], 32'd0, "unknown address");
    end
    ring_write(ADDR_IDLE, {$urandom});
    idle_expect(IDLE_AT_REST, "IDLE after a write");

    // Class map: every entry through a tile of each class
    note("class map entries");
    for (int round = 0; round < 2; round++) begin
      low = {$urandom};
      high = {$urandom};
      set_class_map(low, high);
      ring_expect(ADDR_CLASS_MAP_LO, low, "CLASS_MAP_LO read back");
      ring_expect(ADDR_CLASS_MAP_HI, high, "CLASS_MAP_HI read back");
      for (int c = 0; c < 16; c++)
        command(c % 4, full[c]);
      wait_idle(4000, 10);
    end

    // Second map write while the first copy runs
    note("class map write during a copy");
    low = {$urandom};
    high = {$urandom};
    ring_write(ADDR_CLASS_MAP_LO, low);
    ring_write(ADDR_CLASS_MAP_HI, high);
    ring_write(ADDR_CLASS_MAP_LO, ~low);
    model.set_map_word(1'b0, ~low);
    model.set_map_word(1'b1, high);
    ring_wait_cycles(20);
    for (int c = 0; c < 16; c++)
      command(c % 4, full[c]);
    wait_idle(4000, 10);

    // Isolated tiles hold no cycles, and the loop measures four cycles
    // Give every context of every lane a tile after an idle gap, since a root fetch
    // after idle time would show up in LOOP_WORST if it were measured
    note("counters after isolated tiles");
    for (int k = 0; k < 40; k++) begin
      command(k % 4, sixteen[(k / 4) % 4]);
      wait_idle(2000, 10);
    end
    check_counters("isolated tiles", 1'b1);
    ring_expect(ADDR_LOOP_WORST, 32'd4, "LOOP_WORST after isolated tiles");
    for (int lane = 0; lane < 4; lane++) begin
      ring_write(ADDR_TILES + lane, 32'h0);
      ring_write(ADDR_FETCHES + lane, 32'h0);
      ring_write(ADDR_HOLD + lane, 32'hffffffff);
    end
    check_counters("counters after writes", 1'b1);
    ring_write(ADDR_LOOP_WORST, 32'hffffffff);
    ring_expect(ADDR_LOOP_WORST, 32'd0, "LOOP_WORST after a write");
    command(2, full[2]);
    wait_idle(2000, 10);
    ring_expect(ADDR_LOOP_WORST, 32'd0, "LOOP_WORST after a one-fetch tile");

    // Hop counts: frames for later nodes pass with the count less one
    note("hop count forwarding");
    for (int hop = 1; hop < 16; hop++) begin
      frame = make_frame(hop, hop % 2, 1'b0, ADDR_CLASS_MAP_LO, {$urandom});
      ring_exchange(frame, 1'b0, reply, returned);
      if (!returned)
        fail($sformatf("frame with hop count %0d not forwarded", hop));
      else if (reply !== {frame[47:4], 4'(hop - 1)})
        fail($sformatf("frame %012h forwarded as %012h", frame, reply));
    end
    for (int hop = 0; hop < 16; hop += 5) begin
      frame = make_frame(hop, 1'b1, 1'b1, ADDR_CLASS_MAP_HI, {$urandom});
      ring_exchange(frame, 1'b0, reply, returned);
      if (!returned || reply !== frame)
        fail($sformatf("done frame %012h forwarded as %012h", frame, reply));
    end
    ring_expect(ADDR_CLASS_MAP_LO, model.map_word(1'b0), "CLASS_MAP_LO after passing frames");
    ring_expect(ADDR_CLASS_MAP_HI, model.map_word(1'b1), "CLASS_MAP_HI after passing frames");

    // A frame cut short is dropped and flagged
    note("frames cut short");
    for (int length = 1; length < 6; length++) begin
      wait (ring_tx.size() == 0);
      ring_rx_frames.delete();
      frame = make_frame(0, 1'b1, 1'b0, ADDR_CLASS_MAP_LO, 32'h0);
      for (int k = 0; k < length; k++)
        ring_tx.push_back({1'b1, frame[8*k +: 8]});
      ring_tx.push_back({1'b0, 8'h00});
      ring_wait_cycles(20);
      if (ring_rx_frames.size() != 0)
        fail($sformatf("a frame cut after %0d bytes came back", length));
      ring_expect(ADDR_RING_STATUS, 32'd2, "RING_STATUS after a cut frame");
      ring_write(ADDR_RING_STATUS, 32'hfffffffd);
      ring_expect(ADDR_RING_STATUS, 32'd2, "RING_STATUS after writing zero to ABORTED");
      ring_write(ADDR_RING_STATUS, 32'h2);
      ring_expect(ADDR_RING_STATUS, 32'd0, "RING_STATUS after clearing ABORTED");
    end
    ring_expect(ADDR_CLASS_MAP_LO, model.map_word(1'b0), "CLASS_MAP_LO after cut frames");

    // A frame completed while the previous one waits is dropped
    note("frame sent while the previous one waits");
    command(1, full[1]);
    wait_idle(2000, 10);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait (ring_tx.size() == 0);
    ring_rx_frames.delete();
    ring_push(make_frame(0, 1'b0, 1'b0, ADDR_TILES + 1, 32'h0));
    ring_push(make_frame(0, 1'b1, 1'b0, ADDR_CLASS_MAP_HI, 32'h0));
    ring_wait_cycles(30);
    if (ring_rx_frames.size() != 0)
      fail("a frame came back while the core was in reset");
    core_rst_n = 1'b1;
    ring_wait_cycles(40);
    if (ring_rx_frames.size() != 1)
      fail($sformatf("%0d frames came back after the core reset, expected 1",
                     ring_rx_frames.size()));
    else begin
      reply = ring_rx_frames.pop_front();
      if (reply !== {32'd0, ADDR_TILES + 8'd1, 8'h20})
        fail($sformatf("read held by the core reset came back as %012h", reply));
    end
    wait_command_ready();
    ring_expect(ADDR_RING_STATUS, 32'd1, "RING_STATUS after an overrun");
    ring_expect(ADDR_CLASS_MAP_HI, model.map_word(1'b1), "CLASS_MAP_HI after a dropped write");
    ring_write(ADDR_RING_STATUS, 32'h1);
    ring_expect(ADDR_RING_STATUS, 32'd0, "RING_STATUS after clearing OVERRUN");

    // Counters during traffic, then the ring reset
    note("ring reset of the ring registers");
    set_class_map({$urandom}, {$urandom});
    ring_tx.push_back({1'b1, 8'h00});
    ring_tx.push_back({1'b0, 8'h00});
    ring_wait_cycles(4);
    pulse_ring_reset(4);
    ring_wait_cycles(20);
    ring_expect(ADDR_RING_STATUS, 32'd0, "RING_STATUS after ring reset");
    ring_expect(ADDR_CLASS_MAP_LO, 32'h76543210, "CLASS_MAP_LO after ring reset");
    for (int c = 0; c < 16; c++)
      command(c % 4, full[c]);
    wait_idle(4000);
    check_counters("counters at the end");
  endtask

  // ---------------------------------------------------------------------------
  // All-EMPTY tiles alone and between others

  task automatic test_empty();
    int empty;
    int full;
    int empty_end;
    int empty_children;
    int sixteen;
    int order [$];

    trees = new(0, 1800);
    empty = trees.empty_tile();
    full = trees.full_tile(4'd9);
    empty_end = trees.empty_end_tile(4'd4, 4'd6);
    sixteen = trees.random_tree(16, 64, 16, 50);
    empty_children = trees.allocate(1);
    trees.put(empty_children, make_node(8'b10_10_10_10, 4'd1, 11'd1900));
    for (int k = 0; k < 4; k++)
      trees.put(1900 + k, make_node(8'b00_00_00_00, 4'(k), 11'd0));
    load_all();
    wait_loads();

    note("all-EMPTY tile alone on each lane");
    for (int lane = 0; lane < 4; lane++) begin
      command(lane, empty);
      wait_idle(1000, 40);
    end
    check_counters("after single empty tiles");

    note("all-EMPTY tiles between others");
    order = '{full, empty, full, empty, empty, sixteen, empty, empty_end, empty, empty_children,
                 empty, full};
    for (int round = 0; round < 3; round++) begin
      set_ready(round == 1 ? 50 : 100);
      foreach (order[k])
        for (int lane = 0; lane < 4; lane++)
          command(lane, order[(k + lane) % order.size()]);
      wait_idle(8000);
    end
    set_ready(100);
    note("all-EMPTY tiles back to back");
    for (int k = 0; k < 8; k++)
      command(k % 4, k < 4 ? empty : empty_children);
    wait_idle(3000);
    check_counters("after mixed sequences");
  endtask

  // ---------------------------------------------------------------------------
  // Class-map write at power-up, between the ring's release and the core's

  // The core is released from 0 to POWER_GAP_LAST ring cycles after the write has come back
  localparam int POWER_GAP_LAST = 4;

  task automatic power_up_map_write();
    logic [31:0] low;
    int mapped;
    int lane;
    int errors_before;
    int failed_points;
    int commands_before;
    longint release_cycle;
    string taken;
    string verdict;

    trees = new(0, 1800);
    failed_points = 0;
    for (int gap = 0; gap <= POWER_GAP_LAST; gap++) begin
      lane = gap % 4;
      errors_before = errors;
      commands_before = command_cycle[lane].size();

      // Assert every reset, from time zero on the first pass, and release the ring alone
      if (gap == 0)
        note("power-up, class 4 mapped to code D before the core release");
      else
        note("every reset asserted again, class 4 mapped to code D before the core release");
      start_up(1'b1);

      // Let the ring's synchronized reset fall before the write, or the node drops the frame
      ring_wait_cycles(3);
      low = model.map_word(1'b0);
      low[19:16] = 4'hd;
      ring_write(ADDR_CLASS_MAP_LO, low);
      model.set_map_word(1'b0, low);

      // Offer a load and a command for four FULL class-4 quadrants through the release
      mapped = trees.full_tile(4'd4);
      load_all();
      command(lane, mapped);
      ring_wait_cycles(gap);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      release_cycle = core_cycle;
      wait_command_ready();
      wait_idle(4000);

      verdict = "pass";
      if (errors != errors_before) begin
        verdict = $sformatf("fail with %0d errors", errors - errors_before);
        failed_points++;
      end
      taken = $sformatf("lane %0d took no command", lane);
      if (command_cycle[lane].size() > commands_before)
        taken = $sformatf("lane %0d took the command %0d core cycles after the release", lane,
                          command_cycle[lane][commands_before] - release_cycle);
      note($sformatf("core released %0d ring cycles after the write came back, %s, every row must read D: %s",
                     gap, taken, verdict));
    end
    note($sformatf("%0d of %0d power-up points fail", failed_points, POWER_GAP_LAST + 1));
  endtask

  // ---------------------------------------------------------------------------
  // Scan shift in idle leaves the node store alone

  task automatic test_scan();
    int roots [$];
    int mapped;
    logic [31:0] low;
    logic [63:0] first_loads [$];

    trees = new(0, 1800);
    for (int k = 0; k < 6; k++)
      roots.push_back(trees.random_tree($urandom_range(1, 16), 200, 30, 50));
    roots.push_back(trees.full_tile(4'd7));
    roots.push_back(trees.empty_end_tile(4'd2, 4'd3));
    first_loads = trees.loads;
    load_all();
    wait_loads();
    set_class_map({$urandom}, {$urandom});
    foreach (roots[k])
      command(k % 4, roots[k]);
    wait_idle(4000);

    note("scan shift in idle");
    core_checks = 1'b0;
    ring_checks = 1'b0;
    pass_checks = 1'b0;
    @(negedge core_clk);
    scan_en = 1'b1;
    for (int k = 0; k < 400; k++) begin
      @(negedge core_clk);
      scan_in = 8'($urandom);
    end
    scan_en = 1'b0;
    scan_in = 8'd0;
    core_wait(4);

    // Map class 4 to code D between the ring's release and the core's
    note("resets after shift, class 4 mapped to code D before the core release");
    start_up(1'b1);
    // Let the ring's synchronized reset fall before the write, or the node drops the frame
    ring_wait_cycles(3);
    low = model.map_word(1'b0);
    low[19:16] = 4'hd;
    ring_write(ADDR_CLASS_MAP_LO, low);
    model.set_map_word(1'b0, low);
    mapped = trees.full_tile(4'd4);
    load_all();
    command(0, mapped);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_command_ready();
    wait_idle(4000);

    // Load the first trees again, because the first edges after shift can write one node
    // from the shifted-in state (interface, Loading the node store)
    note("first trees loaded again after shift and resets");
    foreach (first_loads[k])
      load_queue.push_back(first_loads[k]);
    wait_loads();
    foreach (roots[k])
      command((k + 1) % 4, roots[k]);
    wait_idle(4000);
    check_counters("after scan and reset");

    note("reload after shift");
    trees.next_free = 0;
    for (int k = 0; k < 6; k++)
      roots[k] = trees.random_tree($urandom_range(1, 16), 200, 30, 50);
    load_all();
    wait_loads();
    set_class_map({$urandom}, {$urandom});
    foreach (roots[k])
      command((k + 2) % 4, roots[k]);
    wait_idle(4000);
    check_counters("after reload");
  endtask

  `include "idle_test.svh"

  // ---------------------------------------------------------------------------
  // Run selection, watchdog and verdict

  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    limit_ns = 200000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    if (!finished) begin
      finished = 1'b1;
      $display("[%0t] ERROR watchdog: %s still running", $time, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    #0.1;
    note($sformatf("seed %0d, core clock %.3f ns", seed, core_period));
    // Start the scan run with the class-map write at power-up
    if (test_name == "scan")
      power_up_map_write();
    else
      start_up();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "slots": test_slots();
      "stall": test_stall();
      "malformed": test_malformed();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "empty": test_empty();
      "scan": test_scan();
      "idle": begin
        test_ring();
        test_idle();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d rows and %0d tiles checked, %0d tiles lost to resets, %0d pass words",
                   rows_checked, tiles_checked, tiles_lost, pass_words));
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  end

endmodule
