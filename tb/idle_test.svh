// Idle register test

  // ---------------------------------------------------------------------------
  // IDLE in every core cycle, from the transfers at the ports

  localparam int IDLE_DEPTH = 4096;

  idle_model   idle_expected = new();
  longint      idle_cycle = 0;
  realtime     idle_edge [IDLE_DEPTH];
  logic [31:0] idle_history [IDLE_DEPTH];
  logic [3:0]  idle_offers [IDLE_DEPTH];
  bit          idle_known [IDLE_DEPTH];
  bit          idle_was_reset = 1'b1;
  longint      idle_reset_end = -1;
  longint      idle_load_cycle = -1;
  longint      idle_command_cycle = -1;
  longint      idle_take_cycle [4] = '{-1, -1, -1, -1};
  longint      idle_last_cycle [4] = '{-1, -1, -1, -1};
  realtime     idle_mid_time = 0.0;
  event        idle_mid_cycle;

  function automatic int idle_slot(longint cycle);
    return int'(cycle % IDLE_DEPTH);
  endfunction

  // Cycle n starts at the n-th rising edge, and the ports sampled here belong to cycle n - 1
  always @(posedge core_clk) begin : idle_monitor
    logic [3:0] valid;
    logic [3:0] ready;
    logic [3:0] last;
    bit load_transfer;
    bit command_transfer;
    string problems;

    for (int lane = 0; lane < 4; lane++) begin
      valid[lane] = (mask_valid[lane] === 1'b1);
      ready[lane] = (mask_ready[lane] === 1'b1);
      last[lane] = (mask_last[lane] === 1'b1);
    end
    load_transfer = (load_valid === 1'b1 && load_ready === 1'b1);
    command_transfer = (cmd_valid === 1'b1 && cmd_ready === 1'b1);
    idle_offers[idle_slot(idle_cycle)] = valid;
    idle_cycle++;
    idle_edge[idle_slot(idle_cycle)] = $realtime;

    // The bench's synchronized reset takes the value of core_sync1 at this edge
    if (!core_checks || core_sync1) begin
      idle_expected.clear();
      idle_known[idle_slot(idle_cycle)] = 1'b0;
      idle_was_reset = 1'b1;
    end else begin
      problems = idle_expected.step(load_transfer, cmd_ready === 1'b1, command_transfer,
                                    cmd_data[1:0], valid, ready, last);
      if (problems != "")
        fail($sformatf("ports before cycle %0d:%s", idle_cycle, problems));
      idle_history[idle_slot(idle_cycle)] = idle_expected.value();
      idle_known[idle_slot(idle_cycle)] = 1'b1;
      if (idle_was_reset)
        idle_reset_end = idle_cycle;
      idle_was_reset = 1'b0;
      if (load_transfer)
        idle_load_cycle = idle_cycle;
      if (command_transfer)
        idle_command_cycle = idle_cycle;
      if (idle_expected.taken_lane >= 0)
        idle_take_cycle[idle_expected.taken_lane] = idle_cycle;
      for (int lane = 0; lane < 4; lane++)
        if (valid[lane] && ready[lane] && last[lane])
          idle_last_cycle[lane] = idle_cycle;
    end

    // Mark the middle of the cycle, where the test steps change the bench's inputs
    #(core_period / 4.0);
    idle_mid_time = $realtime;
    -> idle_mid_cycle;
  end

  // Ring edges of the last request byte and of the first reply byte
  realtime idle_frame_end = 0.0;
  realtime idle_reply_start = 0.0;
  int      idle_in_bytes = 0;
  int      idle_out_bytes = 0;
  event    idle_frame_taken;

  always @(posedge ring_clk) begin
    if (ring_in_valid === 1'b1)
      idle_in_bytes++;
    else
      idle_in_bytes = 0;
    if (idle_in_bytes == 6) begin
      idle_in_bytes = 0;
      idle_frame_end = $realtime;
      -> idle_frame_taken;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_sync_rst || ring_out_valid !== 1'b1) begin
      idle_out_bytes = 0;
    end else begin
      if (idle_out_bytes == 0)
        idle_reply_start = $realtime - ring_period / 2.0;
      idle_out_bytes = (idle_out_bytes + 1) % 6;
    end
  end

  // ---------------------------------------------------------------------------
  // Reads of IDLE

  int     idle_reads = 0;
  int     idle_pins = 0;
  int     idle_exact = 0;
  bit     idle_last_exact = 1'b0;
  longint idle_window_first = 0;
  longint idle_window_final = 0;

  function automatic string idle_runs(longint first, longint final_cycle);
    string text;
    longint start;
    text = "";
    start = first;
    for (longint n = first; n <= final_cycle; n++)
      if (n == final_cycle || idle_known[idle_slot(n + 1)] != idle_known[idle_slot(start)] ||
          idle_history[idle_slot(n + 1)] !== idle_history[idle_slot(start)]) begin
        if (idle_known[idle_slot(start)])
          text = {text, $sformatf(" %02h", idle_history[idle_slot(start)])};
        else
          text = {text, " reset"};
        text = {text, $sformatf("(%0d)", n - start + 1)};
        start = n + 1;
      end
    return text;
  endfunction

  // Compare a read with every cycle in which the core can have answered it
  // The request and the acknowledge each pass a two-flop synchronizer, so the answer
  // cycle starts no earlier than the second core edge after the ring edge that took the
  // last byte, and ends at least one ring cycle before the reply starts.
  function automatic longint idle_window_check(logic [31:0] value, string what);
    longint first;
    longint final_cycle;
    longint pinned;
    longint lowest;
    int known;
    int fits;

    lowest = (idle_cycle > IDLE_DEPTH) ? idle_cycle - IDLE_DEPTH + 2 : 1;
    first = idle_cycle;
    while (first > lowest && idle_edge[idle_slot(first)] >= idle_frame_end)
      first--;
    if (idle_edge[idle_slot(first)] >= idle_frame_end) begin
      fail($sformatf("%s: IDLE answered more than %0d cycles after its frame", what,
                     IDLE_DEPTH));
      return -1;
    end
    first += 2;
    final_cycle = idle_cycle - 1;
    while (final_cycle >= first &&
           idle_edge[idle_slot(final_cycle + 1)] > idle_reply_start - ring_period)
      final_cycle--;
    if (final_cycle < first) begin
      fail($sformatf("%s: IDLE reply left %.1f ns after the frame, too early for a core answer",
                     what, idle_reply_start - idle_frame_end));
      return -1;
    end

    idle_window_first = first;
    idle_window_final = final_cycle;
    known = 0;
    fits = 0;
    pinned = -1;
    for (longint n = first; n <= final_cycle; n++) begin
      if (!idle_known[idle_slot(n)])
        continue;
      known++;
      if (idle_history[idle_slot(n)] === value) begin
        fits++;
        pinned = n;
      end
    end
    idle_reads++;
    idle_last_exact = 1'b0;
    if (known == 0) begin
      fail($sformatf("%s: IDLE read answered while the core was in reset", what));
      return -1;
    end
    if (fits == 0) begin
      fail($sformatf("%s: IDLE reads %08h, cycles %0d to %0d allow%s", what, value, first,
                     final_cycle, idle_runs(first, final_cycle)));
      return -1;
    end
    if (idle_constant(first, final_cycle)) begin
      idle_exact++;
      idle_last_exact = 1'b1;
    end
    if (fits > 1)
      return -1;
    idle_pins++;
    return pinned;
  endfunction

  function automatic bit idle_constant(longint first, longint final_cycle);
    bit found;
    logic [31:0] value;
    found = 1'b0;
    for (longint n = first; n <= final_cycle; n++) begin
      if (!idle_known[idle_slot(n)])
        continue;
      if (found && idle_history[idle_slot(n)] !== value)
        return 1'b0;
      found = 1'b1;
      value = idle_history[idle_slot(n)];
    end
    return found;
  endfunction

  // Read IDLE and return the answer cycle if the value fits exactly one cycle
  task automatic idle_read(input string what, output logic [31:0] value, output longint pinned);
    logic [47:0] reply;
    bit returned;
    ring_exchange(make_frame(0, 1'b0, 1'b0, ADDR_IDLE, 32'($urandom)), 1'b1, reply, returned);
    value = reply[47:16];
    pinned = -1;
    if (!returned) begin
      fail($sformatf("%s: IDLE read never came back", what));
      return;
    end
    if (reply[15:0] !== {ADDR_IDLE, 8'h20})
      fail($sformatf("%s: IDLE read came back with address and header %04h", what, reply[15:0]));
    pinned = idle_window_check(value, what);
  endtask

  // Read IDLE where the spec gives one value for every possible answer cycle
  task automatic idle_expect(logic [31:0] expected_value, string what);
    logic [31:0] value;
    longint pinned;
    idle_read(what, value, pinned);
    if (value !== expected_value)
      fail($sformatf("%s: IDLE reads %08h, expected %08h", what, value, expected_value));
    else if (!idle_last_exact)
      fail($sformatf("%s: IDLE changed while the read could be answered", what));
  endtask

  // ---------------------------------------------------------------------------
  // Timed steps

  // Wait for the middle of a core cycle, no earlier than the given one
  task automatic idle_wait_cycle(longint cycle);
    while (idle_cycle < cycle || $realtime != idle_mid_time)
      @(idle_mid_cycle);
  endtask

  // Find the first core cycle whose middle follows the end of the next frame
  task automatic idle_frame_base(output longint base);
    @(idle_frame_taken);
    @(idle_mid_cycle);
    base = idle_cycle;
  endtask

  // Write a node that no tile walks, so that bit 4 marks one cycle
  int idle_marker = 0;

  task automatic idle_marker_load();
    load_queue.push_back(make_load(11'(1900 + idle_marker),
                                   make_node(8'($urandom), 4'($urandom), 11'($urandom))));
    idle_marker = (idle_marker + 1) % 148;
  endtask

  // Answer cycle less the base cycle of its frame, as last seen
  int idle_offset = 30;

  function automatic int idle_aim(int attempt);
    int spread [4] = '{0, 0, -1, 1};
    return idle_offset + spread[attempt % 4];
  endfunction

  function automatic void idle_learn(longint pinned, longint base);
    if (pinned >= 0)
      idle_offset = int'(pinned - base);
  endfunction

  function automatic void idle_require(bit seen, string what);
    if (!seen)
      fail($sformatf("no read was answered in %s", what));
  endfunction

  // Hold a lane's port once the given row of its oldest tile is next
  task automatic idle_hold_at_row(int lane, int row);
    ready_percent[lane] = 100;
    while (next_row[lane] != row || expected[lane].size() == 0)
      @(idle_mid_cycle);
    ready_percent[lane] = 0;
    core_wait(6);
  endtask

  // Let the held row transfer at the first offer that ends at or after the aimed edge
  // The port offers a held row every second cycle, so the edge can move by one.
  task automatic idle_release_edge(int lane, inout longint target);
    idle_wait_cycle(target - 2);
    if (mask_valid[lane] === 1'b1)
      target++;
  endtask

  // ---------------------------------------------------------------------------
  // Steps of the idle test

  // Find where in a read's latency the core answers
  task automatic idle_calibrate();
    logic [31:0] value;
    longint pinned;
    longint base;
    int found;
    found = -1;
    for (int first = 2; first < 200 && found < 0; first += 8) begin
      fork
        idle_read("IDLE during eight loads", value, pinned);
        begin
          idle_frame_base(base);
          idle_wait_cycle(base + first - 1);
          repeat (8) idle_marker_load();
        end
      join
      if (value[IDLE_LOAD] === 1'b0)
        found = first + 3;
      core_wait(10);
    end
    if (found < 0)
      fail("no read of IDLE fell on a burst of loads");
    else
      idle_offset = found;
    note($sformatf("reads are answered about %0d core cycles after the frame", idle_offset));
  endtask

  // A command into an empty port: bit 5 reads 0 in cycle 1, the lane's bit from cycle 2
  task automatic idle_command_case(int lane, int root);
    logic [31:0] value;
    longint pinned;
    longint base;
    longint transfer;
    int aim;
    bit port_seen;
    bit lane_seen;
    port_seen = 1'b0;
    lane_seen = 1'b0;
    for (int attempt = 0; attempt < 24 && !(port_seen && lane_seen); attempt++) begin
      aim = idle_aim(attempt / 2) - attempt % 2;
      fork
        idle_read($sformatf("command to lane %0d", lane), value, pinned);
        begin
          idle_frame_base(base);
          idle_wait_cycle(base + aim - 1);
          command(lane, root);
          idle_wait_cycle(base + aim);
          idle_marker_load();
        end
      join
      transfer = idle_command_cycle;
      idle_learn(pinned, base);
      if (pinned >= 0 && pinned == transfer)
        port_seen = 1'b1;
      if (pinned >= 0 && pinned == transfer + 1)
        lane_seen = 1'b1;
      wait_idle(1000, 10);
    end
    idle_require(port_seen, $sformatf("cycle 1 after a command for lane %0d", lane));
    idle_require(lane_seen, $sformatf("cycle 2 after a command for lane %0d", lane));
  endtask

  // Loads: bit 4 reads 0 in cycle 1 after each transfer and 1 in cycle 2 after the last
  task automatic idle_load_case(int count, int root);
    logic [31:0] value;
    longint pinned;
    longint base;
    longint last_load;
    int aim;
    bit load_seen;
    bit after_seen;
    load_seen = (count > 1);
    after_seen = 1'b0;
    for (int attempt = 0; attempt < 24 && !(load_seen && after_seen); attempt++) begin
      aim = idle_aim(attempt / 2) - attempt % 2 - (count - 1);
      fork
        idle_read($sformatf("%0d loads", count), value, pinned);
        begin
          idle_frame_base(base);
          idle_wait_cycle(base + aim - 1);
          repeat (count) idle_marker_load();
          idle_wait_cycle(base + aim + count - 1);
          command(attempt % 4, root);
        end
      join
      last_load = idle_load_cycle;
      idle_learn(pinned, base);
      if (pinned >= 0 && pinned == last_load)
        load_seen = 1'b1;
      if (pinned >= 0 && pinned == last_load + 1)
        after_seen = 1'b1;
      wait_idle(1000, 10);
    end
    if (count == 1)
      idle_require(load_seen, "cycle 1 after a load");
    idle_require(after_seen, $sformatf("cycle 2 after the last of %0d loads", count));
  endtask

  // Loads on every edge of a read's latency keep bit 4 at 0
  task automatic idle_load_burst();
    logic [31:0] value;
    longint pinned;
    longint base;
    fork
      idle_read("loads on every edge", value, pinned);
      begin
        idle_frame_base(base);
        repeat (200) idle_marker_load();
      end
    join
    if (!idle_last_exact || value !== (IDLE_AT_REST & ~(32'd1 << IDLE_LOAD)))
      fail($sformatf("loads on every edge: IDLE reads %08h, the burst did not cover the read",
                     value));
    wait_loads();
  endtask

  // Row 31 of a lane's only tile held on a stalled port, then transferred
  task automatic idle_last_row_case(int lane, int root);
    logic [31:0] value;
    longint pinned;
    longint base;
    longint target;
    int other;
    bit offer_seen;
    bit gap_seen;
    bit before_seen;
    bit after_seen;
    int missed;
    int miss_step [3] = '{0, 1, -1};
    other = (lane + 1) % 4;
    missed = 0;
    offer_seen = 1'b0;
    gap_seen = 1'b0;
    before_seen = 1'b0;
    after_seen = 1'b0;
    for (int attempt = 0; attempt < 12 && !(offer_seen && gap_seen && before_seen && after_seen);
         attempt++) begin
      command(lane, root);
      idle_hold_at_row(lane, TILE_SIZE - 1);

      // Held row: bit L reads 0 in offer cycles and between them
      // A read that misses its marker moves the next aim by one cycle either way, because
      // the answer cycle can move by one from frame to frame and a missed read teaches nothing.
      for (int read = 0; read < 6 && !(offer_seen && gap_seen); read++) begin
        ring_wait_cycles($urandom_range(0, 2));
        fork
          idle_read($sformatf("row 31 of lane %0d held", lane), value, pinned);
          begin
            idle_frame_base(base);
            idle_wait_cycle(base + idle_offset + miss_step[missed % 3] - 1);
            idle_marker_load();
          end
        join
        idle_learn(pinned, base);
        missed = pinned >= 0 ? 0 : missed + 1;
        if (pinned >= 0 && idle_offers[idle_slot(pinned)][lane])
          offer_seen = 1'b1;
        if (pinned >= 0 && !idle_offers[idle_slot(pinned)][lane])
          gap_seen = 1'b1;
      end

      // Transfer at the target edge, marked by a command for the next lane at the edge
      // before and a load at the same edge
      ring_wait_cycles($urandom_range(0, 2));
      fork
        idle_read($sformatf("row 31 of lane %0d transferred", lane), value, pinned);
        begin
          idle_frame_base(base);
          target = base + idle_aim(attempt);
          idle_release_edge(lane, target);
          idle_wait_cycle(target - 2);
          command(other, root);
          idle_wait_cycle(target - 1);
          ready_percent[lane] = 100;
          idle_marker_load();
          idle_wait_cycle(target);
          ready_percent[lane] = 0;
        end
      join
      idle_learn(pinned, base);
      if (idle_last_cycle[lane] != target)
        note($sformatf("row 31 of lane %0d moved to cycle %0d from %0d", lane,
                       idle_last_cycle[lane], target));
      else if (pinned >= 0 && pinned == target - 1)
        before_seen = 1'b1;
      else if (pinned >= 0 && pinned == target)
        after_seen = 1'b1;
      set_ready(100);
      wait_idle(1000, 10);
    end
    idle_require(offer_seen, $sformatf("an offer cycle of lane %0d's held row 31", lane));
    idle_require(gap_seen, $sformatf("a cycle between offers of lane %0d's held row 31", lane));
    idle_require(before_seen, $sformatf("the cycle that transfers row 31 of lane %0d", lane));
    idle_require(after_seen, $sformatf("cycle 1 after row 31 of lane %0d", lane));
  endtask

  // Four tiles behind stalled ports, then the command port fills
  task automatic idle_stall_case(int lanes [$], int root);
    logic [31:0] busy;
    logic [31:0] value;
    longint pinned;
    string names;
    busy = IDLE_AT_REST;
    names = "";
    foreach (lanes[k]) begin
      ready_percent[lanes[k]] = 0;
      busy[lanes[k]] = 1'b0;
      names = {names, $sformatf(" %0d", lanes[k])};
    end
    for (int count = 1; count <= 4; count++) begin
      foreach (lanes[k])
        command(lanes[k], root);
      core_wait(12);
      idle_expect(busy, $sformatf("lanes%s stalled with %0d tiles each", names, count));
    end
    command(lanes[0], root);
    core_wait(12);
    busy[IDLE_COMMAND] = 1'b0;
    idle_expect(busy, $sformatf("lanes%s stalled, a command for lane %0d waiting", names,
                                lanes[0]));
    if (lanes.size() == 1 && lanes[0] == 2 && busy !== 32'h1b)
      fail("IDLE with lane 2 stalled and a command waiting is not 0x1B");
    command((lanes[0] + 1) % 4, root);
    core_wait(12);
    idle_expect(busy, $sformatf("lanes%s stalled, a command for lane %0d behind", names,
                                (lanes[0] + 1) % 4));
    command((lanes[0] + 2) % 4, root);
    core_wait(12);
    if (cmd_ready !== 1'b0 || cmd_valid !== 1'b1)
      fail("the command port takes a third command");
    idle_expect(busy, $sformatf("lanes%s stalled, command port full", names));

    // Drain, reading as the tiles leave
    set_ready(100);
    for (int k = 0; k < 4; k++) begin
      core_wait($urandom_range(0, 60));
      idle_read($sformatf("lanes%s draining", names), value, pinned);
    end
    wait_idle(6000, 10);
    idle_expect(IDLE_AT_REST, $sformatf("lanes%s drained", names));
  endtask

  // A context is free from the first offer of row 31, so a waiting command enters then
  task automatic idle_free_context_case(int lane, int root);
    logic [31:0] value;
    longint pinned;
    longint base;
    longint target;
    int aim;
    bit enter_seen;
    enter_seen = 1'b0;
    for (int attempt = 0; attempt < 12 && !enter_seen; attempt++) begin
      for (int count = 0; count < 5; count++)
        command(lane, root);
      idle_hold_at_row(lane, TILE_SIZE - 2);
      idle_expect(IDLE_AT_REST & ~(32'd1 << lane) & ~(32'd1 << IDLE_COMMAND),
                  $sformatf("lane %0d full, row 30 held, a command waiting", lane));

      // Row 30 transfers at the target edge, row 31 is first offered in the cycle after
      // and the command enters the lane at the end of that cycle
      aim = idle_aim(attempt) - 2;
      fork
        idle_read($sformatf("lane %0d takes a command at the first offer of row 31", lane),
                  value, pinned);
        begin
          idle_frame_base(base);
          target = base + aim;
          idle_release_edge(lane, target);
          idle_wait_cycle(target - 1);
          ready_percent[lane] = 100;
          idle_wait_cycle(target);
          ready_percent[lane] = 0;
          idle_wait_cycle(target + 1);
          idle_marker_load();
        end
      join
      idle_learn(pinned, base);
      if (idle_take_cycle[lane] != target + 2)
        note($sformatf("lane %0d took the command in cycle %0d, aimed at %0d", lane,
                       idle_take_cycle[lane], target + 2));
      else if (pinned >= 0 && pinned == target + 2)
        enter_seen = 1'b1;
      idle_expect(IDLE_AT_REST & ~(32'd1 << lane),
                  $sformatf("lane %0d with row 31 held and the command taken", lane));
      set_ready(100);
      wait_idle(4000, 10);
    end
    idle_require(enter_seen, $sformatf("the cycle after lane %0d first offers row 31", lane));
  endtask

  // Core reset: no answer in reset, then 0x3F, and nothing lost shows
  task automatic idle_core_reset_case(int root);
    logic [31:0] value;
    longint pinned;
    longint base;
    bit first_seen;
    bit before_seen;
    bit after_seen;

    note("core reset with every lane busy and the command port full");
    set_ready(0);
    for (int lane = 0; lane < 4; lane++)
      command(lane, root);
    for (int count = 0; count < 5; count++)
      command(0, root);
    core_wait(40);
    idle_expect(32'h00000010, "every lane busy, command port full");
    first_seen = 1'b0;
    for (int attempt = 0; attempt < 3 && !first_seen; attempt++) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      core_wait(3);
      repeat (150) idle_marker_load();
      fork
        idle_read("read sent during a core reset", value, pinned);
        begin
          @(idle_frame_taken);
          core_wait(20 + attempt * 7);
          core_rst_n = 1'b1;
        end
      join
      if (pinned >= 0 && pinned == idle_reset_end)
        first_seen = 1'b1;
      wait_command_ready();
      wait_loads();
      set_ready(100);
      idle_expect(IDLE_AT_REST, "after the core reset");
      set_ready(0);
      for (int lane = 0; lane < 4; lane++)
        command(lane, root);
      core_wait(40);
    end
    idle_require(first_seen, "cycle 1 after a core reset");
    check_counters("counters after the core reset");

    note("core reset in each cycle around a read");
    before_seen = 1'b0;
    after_seen = 1'b0;
    for (int step = 0; step < 8; step++) begin
      fork
        idle_read("read around a core reset", value, pinned);
        begin
          idle_frame_base(base);
          idle_wait_cycle(base + idle_offset - 5 + step);
          core_rst_n = 1'b0;
          core_wait(4);
          core_rst_n = 1'b1;
        end
      join
      if (value === 32'h00000030)
        before_seen = 1'b1;
      else if (value === IDLE_AT_REST)
        after_seen = 1'b1;
      wait_command_ready();
      for (int lane = 0; lane < 4; lane++)
        command(lane, root);
      core_wait(40);
    end
    idle_require(before_seen, "the cycles before a core reset");
    idle_require(after_seen, "the cycles after a core reset");
    set_ready(100);
    wait_idle(2000, 10);
  endtask

  // Ring reset: the core keeps running, and a lost read is sent again
  task automatic idle_ring_reset_case(int root);
    logic [31:0] value;
    longint pinned;
    logic [31:0] busy;

    note("ring reset with lanes 1 and 3 busy");
    ready_percent[1] = 0;
    ready_percent[3] = 0;
    command(1, root);
    command(3, root);
    command(3, root);
    core_wait(40);
    busy = IDLE_AT_REST & ~32'h0000000a;
    idle_expect(busy, "lanes 1 and 3 busy before a ring reset");
    pulse_ring_reset(4);
    ring_wait_cycles(20);
    idle_expect(busy, "lanes 1 and 3 busy after a ring reset");

    // Frames lost in the node and during the reset, then sent again
    for (int delay = 0; delay < 4; delay++) begin
      wait (ring_tx.size() == 0);
      if (delay < 3) begin
        ring_push(make_frame(0, 1'b0, 1'b0, ADDR_IDLE, 32'd0));
        wait (ring_tx.size() == 0);
        ring_wait_cycles(delay);
        pulse_ring_reset(4);
      end else begin
        fork
          pulse_ring_reset(12);
          begin
            ring_wait_cycles(2);
            ring_push(make_frame(0, 1'b0, 1'b0, ADDR_IDLE, 32'd0));
          end
        join
      end

      // Finish lane 1's tile before the read is sent again
      if (delay == 1) begin
        ready_percent[1] = 100;
        while (expected[1].size() > 0)
          core_wait(1);
        core_wait(4);
        busy[1] = 1'b1;
      end
      ring_wait_cycles(30);
      ring_rx_frames.delete();
      idle_expect(busy, $sformatf("read sent again after a ring reset, case %0d", delay));
    end

    // Tiles keep running through a ring reset
    set_ready(100);
    for (int k = 0; k < 8; k++)
      command(k % 4, root);
    core_wait(60);
    pulse_ring_reset(4);
    ring_wait_cycles(8);
    idle_read("tiles running after a ring reset", value, pinned);
    wait_idle(3000, 10);
    idle_expect(IDLE_AT_REST, "after tiles ran through a ring reset");
  endtask

  // Pass reset: no change
  task automatic idle_pass_reset_case(int root);
    logic [31:0] busy;
    note("pass reset with lane 0 busy");
    ready_percent[0] = 0;
    command(0, root);
    core_wait(40);
    busy = IDLE_AT_REST & ~32'h00000001;
    fork
      idle_expect(busy, "lane 0 busy during a pass reset");
      begin
        ring_wait_cycles(3);
        pulse_pass_reset(40);
      end
    join
    idle_expect(busy, "lane 0 busy after a pass reset");
    set_ready(100);
    wait_idle(2000, 10);
    idle_expect(IDLE_AT_REST, "lane 0 done after a pass reset");
  endtask

  // A command offered through a core reset is in no place that IDLE shows (design review E3)
  task automatic idle_offered_reset_case(int lane, int root);
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    longint pinned;
    longint transfer;
    bit seen;

    note("a command offered through a core reset");
    set_ready(100);
    wait_idle(2000, 10);
    seen = 1'b0;
    for (int attempt = 0; attempt < 3 && !seen; attempt++) begin
      transfer = idle_command_cycle;
      @(negedge core_clk);
      core_rst_n = 1'b0;
      core_wait(3);
      command(lane, root);
      // Loads offered through the reset mark the first cycle after it, as bit 4 then falls
      repeat (150) idle_marker_load();
      fork
        idle_read("read with a command offered through a core reset", value, pinned);
        begin
          @(idle_frame_taken);
          core_wait(20 + attempt * 7);
          core_rst_n = 1'b1;
        end
      join
      if (value !== IDLE_AT_REST)
        fail($sformatf("command offered through a core reset: IDLE reads %08h, expected %08h",
                       value, IDLE_AT_REST));
      wait_command_ready();
      wait_loads();
      wait_idle(2000, 10);
      // Offered from the reset on and never withdrawn, so waiting until its transfer
      if (idle_command_cycle == transfer || idle_command_cycle <= idle_reset_end)
        fail("the command offered through a core reset was not taken after it");
      else if (pinned >= 0 && pinned == idle_reset_end && idle_command_cycle > pinned)
        seen = 1'b1;
    end
    idle_require(seen, "cycle 1 after a core reset with a command offered");

    // The Class map rule: the host withdraws the offer before it reads IDLE, then writes
    // the map, and the tile of the command offered again is drawn with the new map only
    note("an offered command withdrawn for a map write after a core reset");
    transfer = idle_command_cycle;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_wait(3);
    command(lane, root);
    core_wait(2);
    if (cmd_valid !== 1'b1)
      fail("the command is not offered during the core reset");
    core_rst_n = 1'b1;
    command_hold = 1'b1;
    core_wait(2);
    if (cmd_valid !== 1'b0 || idle_command_cycle != transfer)
      fail("the offered command was not withdrawn before cmd_ready rose");
    wait_command_ready();
    idle_expect(IDLE_AT_REST, "command withdrawn after a core reset");
    low = model.map_word(1'b0);
    high = model.map_word(1'b1);
    set_class_map(~low, ~high);
    command_hold = 1'b0;
    wait_idle(2000, 10);
    if (idle_command_cycle == transfer)
      fail("the command offered again was not taken");
    idle_expect(IDLE_AT_REST, "tile with the new map done");
    set_class_map(low, high);
  endtask

  // Random traffic on every port
  task automatic idle_random_case(ref int roots [$]);
    logic [31:0] value;
    longint pinned;
    note("random traffic with reads of IDLE");
    for (int phase = 0; phase < 4; phase++) begin
      for (int lane = 0; lane < 4; lane++)
        ready_percent[lane] = (phase == 3) ? 100 : (lane == phase ? 0 : 50);
      for (int k = 0; k < 16; k++)
        command($urandom_range(3), roots[$urandom_range(roots.size() - 1)]);
      for (int k = 0; k < 5; k++) begin
        repeat ($urandom_range(0, 3)) idle_marker_load();
        core_wait($urandom_range(0, 80));
        idle_read($sformatf("random traffic, phase %0d", phase), value, pinned);
      end
    end
    set_ready(100);
    wait_idle(8000, 10);
    idle_expect(IDLE_AT_REST, "after random traffic");
  endtask

  task automatic test_idle();
    int full [$];
    int roots [$];
    int sixteen;
    logic [31:0] worst;
    logic [63:0] data;

    trees = new(0, 1800);
    for (int k = 0; k < 4; k++)
      full.push_back(trees.full_tile(4'(k * 3 + 1)));
    sixteen = trees.random_tree(16, 64, 16, 50);
    roots = full;
    roots.push_back(sixteen);
    roots.push_back(trees.empty_tile());
    roots.push_back(trees.empty_end_tile(4'd5, 4'd11));
    load_all();
    wait_loads();

    note("ID and IDLE at rest");
    ring_expect(ADDR_ID, ID_VALUE, "ID");
    idle_expect(IDLE_AT_REST, "IDLE after reset");

    // A write to IDLE is ignored and clears neither STATUS nor LOOP_WORST
    command(1, sixteen);
    data = make_command(2, full[0][10:0], 12'd5, 12'd6);
    data[63:37] = 27'h1;
    queue_command(data, null);
    wait_idle(2000, 10);
    ring_read(ADDR_LOOP_WORST, worst);
    if (worst == 0)
      fail("LOOP_WORST reads 0 after a 16-fetch tile");
    ring_write(ADDR_IDLE, 32'hffffffff);
    ring_expect(ADDR_LOOP_WORST, worst, "LOOP_WORST after a write to IDLE");
    check_counters("STATUS after a write to IDLE");
    idle_expect(IDLE_AT_REST, "IDLE after a write");
    ring_write(ADDR_STATUS, 32'h3f);
    status_expected = '0;

    idle_calibrate();

    note("commands into an empty port");
    for (int lane = 0; lane < 4; lane++)
      idle_command_case(lane, full[lane]);

    note("loads");
    idle_load_case(1, full[1]);
    idle_load_case(3, full[2]);
    idle_load_burst();

    note("row 31 held and transferred");
    for (int lane = 0; lane < 4; lane++)
      idle_last_row_case(lane, full[(lane + 2) % 4]);

    note("stalled ports and a full command port");
    idle_stall_case('{2}, full[0]);
    idle_stall_case('{0, 1, 2, 3}, full[1]);
    idle_free_context_case(3, full[1]);

    idle_core_reset_case(full[3]);
    idle_ring_reset_case(full[2]);
    idle_pass_reset_case(full[0]);
    idle_offered_reset_case(2, full[2]);
    idle_random_case(roots);

    ring_expect(ADDR_ID, ID_VALUE, "ID at the end");
    check_counters("counters at the end");
    note($sformatf("%0d reads of IDLE, %0d fit one cycle only, %0d allowed one value only",
                   idle_reads, idle_pins, idle_exact));
  endtask
