// Care-area rasterizer reference model

package care_raster_model;

  localparam int NODE_COUNT = 2048;
  localparam int TILE_SIZE  = 32;
  localparam int MAX_LEVEL  = 4;

  // Quadrant states
  localparam logic [1:0] STATE_EMPTY    = 2'b00;
  localparam logic [1:0] STATE_FULL     = 2'b01;
  localparam logic [1:0] STATE_MIXED    = 2'b10;
  localparam logic [1:0] STATE_RESERVED = 2'b11;

  // STATUS flag bits
  localparam int FLAG_RESERVED_STATE   = 0;
  localparam int FLAG_MIXED_PIXEL      = 1;
  localparam int FLAG_CHILD_RANGE      = 2;
  localparam int FLAG_NODE_RESERVED    = 3;
  localparam int FLAG_COMMAND_RESERVED = 4;
  localparam int FLAG_LOAD_RESERVED    = 5;

  // Register addresses
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CLASS_MAP_LO = 8'h01;
  localparam logic [7:0] ADDR_CLASS_MAP_HI = 8'h02;
  localparam logic [7:0] ADDR_RING_STATUS  = 8'h03;
  localparam logic [7:0] ADDR_STATUS       = 8'h10;
  localparam logic [7:0] ADDR_LOOP_WORST   = 8'h11;
  localparam logic [7:0] ADDR_IDLE         = 8'h12;
  localparam logic [7:0] ADDR_TILES        = 8'h20;
  localparam logic [7:0] ADDR_FETCHES      = 8'h24;
  localparam logic [7:0] ADDR_HOLD         = 8'h28;
  localparam logic [31:0] ID_VALUE         = 32'h43520004;
  localparam logic [31:0] IDLE_AT_REST     = 32'h0000003f;

  // IDLE bits
  localparam int IDLE_LOAD    = 4;
  localparam int IDLE_COMMAND = 5;

  // Pack a node word
  function automatic logic [33:0] make_node(logic [7:0] states, logic [3:0] region,
                                            logic [10:0] first_child);
    return {11'd0, first_child, region, states};
  endfunction

  // Pack a load transfer
  function automatic logic [63:0] make_load(logic [10:0] index, logic [33:0] node);
    return {19'd0, node, index};
  endfunction

  // Pack a tile command
  function automatic logic [63:0] make_command(int lane, logic [10:0] root,
                                               logic [11:0] tile_x, logic [11:0] tile_y);
    return {27'd0, tile_y, tile_x, root, lane[1:0]};
  endfunction

  // Flags raised at the ports
  function automatic logic [5:0] load_flags(logic [63:0] load_data);
    logic [5:0] flags;
    flags = '0;
    flags[FLAG_LOAD_RESERVED] = (load_data[63:45] != '0);
    return flags;
  endfunction

  function automatic logic [5:0] command_flags(logic [63:0] cmd_data);
    logic [5:0] flags;
    flags = '0;
    flags[FLAG_COMMAND_RESERVED] = (cmd_data[63:37] != '0);
    return flags;
  endfunction

  // Expected result of one tile
  class tile_result;
    int          lane;
    logic [23:0] origin;
    logic [127:0] rows [TILE_SIZE];
    int          fetches;
    int          writes;
    int          leaves;
    logic [5:0]  flags;
    // Flags that the specification leaves open for this tile
    logic [5:0]  flags_free;
    int          visited [$];

    function new();
      fetches = 0;
      writes = 0;
      leaves = 0;
      flags = '0;
      flags_free = '0;
      lane = 0;
      origin = '0;
      foreach (rows[r])
        rows[r] = '0;
    endfunction

    function bit same_rows(tile_result other);
      foreach (rows[r])
        if (rows[r] !== other.rows[r])
          return 0;
      return 1;
    endfunction
  endclass

  typedef struct packed {
    logic [10:0] index;
    logic [4:0]  x;
    logic [4:0]  y;
    logic [2:0]  level;
  } visit_t;

  // Node store image and class map as the host has set them
  class raster_model;
    logic [33:0] store [NODE_COUNT];
    logic [3:0]  class_map [16];

    function new();
      foreach (store[i])
        store[i] = '0;
      set_identity_map();
    endfunction

    function void set_identity_map();
      foreach (class_map[c])
        class_map[c] = c[3:0];
    endfunction

    function void set_map_word(bit high, logic [31:0] value);
      for (int c = 0; c < 8; c++)
        class_map[(high ? 8 : 0) + c] = value[4*c +: 4];
    endfunction

    function logic [31:0] map_word(bit high);
      logic [31:0] value;
      for (int c = 0; c < 8; c++)
        value[4*c +: 4] = class_map[(high ? 8 : 0) + c];
      return value;
    endfunction

    // Apply one load transfer
    function void load(logic [63:0] load_data);
      store[load_data[10:0]] = load_data[44:11];
    endfunction

    // Walk the tile of one command, depth first in quadrant order
    function tile_result command(logic [63:0] cmd_data);
      tile_result result;
      result = walk(cmd_data[12:2]);
      result.lane = int'(cmd_data[1:0]);
      result.origin = {cmd_data[36:25], cmd_data[24:13]};
      result.flags |= command_flags(cmd_data);
      return result;
    endfunction

    function tile_result walk(logic [10:0] root);
      tile_result result;
      logic [3:0] pixels [TILE_SIZE][TILE_SIZE];
      visit_t pending [$];
      visit_t current;
      visit_t children [$];
      logic [33:0] node;
      logic [1:0] state;
      logic [3:0] code;
      int half;
      int rank;
      int child;
      int qx;
      int qy;

      result = new();
      foreach (pixels[y, x])
        pixels[y][x] = '0;
      pending.push_back('{index: root, x: 5'd0, y: 5'd0, level: 3'd0});

      while (pending.size() > 0) begin
        current = pending.pop_back();
        node = store[current.index];
        result.fetches++;
        result.visited.push_back(int'(current.index));
        if (node[33:23] != '0)
          result.flags[FLAG_NODE_RESERVED] = 1'b1;

        half = (TILE_SIZE / 2) >> current.level;
        code = class_map[node[11:8]];
        rank = 0;
        children.delete();

        for (int q = 0; q < 4; q++) begin
          state = node[2*q +: 2];
          qx = int'(current.x) + (q % 2) * half;
          qy = int'(current.y) + (q / 2) * half;
          case (state)
            STATE_FULL: begin
              for (int y = qy; y < qy + half; y++)
                for (int x = qx; x < qx + half; x++)
                  pixels[y][x] = code;
              result.writes += half;
              result.leaves++;
            end
            STATE_MIXED: begin
              child = int'(node[22:12]) + rank;
              rank++;
              if (current.level == MAX_LEVEL) begin
                // A 1-pixel quadrant past the store is open between the two flags
                result.flags[FLAG_MIXED_PIXEL] = 1'b1;
                if (child >= NODE_COUNT)
                  result.flags_free[FLAG_CHILD_RANGE] = 1'b1;
              end else if (child >= NODE_COUNT) begin
                result.flags[FLAG_CHILD_RANGE] = 1'b1;
              end else begin
                children.push_back('{index: child[10:0], x: qx[4:0], y: qy[4:0],
                                     level: current.level + 3'd1});
              end
            end
            STATE_RESERVED:
              result.flags[FLAG_RESERVED_STATE] = 1'b1;
            default: ;
          endcase
        end

        // Visit the first MIXED quadrant next
        while (children.size() > 0)
          pending.push_back(children.pop_back());
      end

      foreach (pixels[y, x])
        result.rows[y][4*x +: 4] = pixels[y][x];
      return result;
    endfunction
  endclass

  // IDLE in each core cycle, formed from the transfers at the ports
  class idle_model;
    int  port_lanes [$];
    int  held [4];
    int  in_flight [4];
    bit  last_offered [4];
    bit  load_held;
    int  taken_lane;

    function new();
      clear();
    endfunction

    function void clear();
      port_lanes.delete();
      foreach (held[lane]) begin
        held[lane] = 0;
        in_flight[lane] = 0;
        last_offered[lane] = 1'b0;
      end
      load_held = 1'b0;
      taken_lane = -1;
    endfunction

    function logic [31:0] value();
      logic [31:0] word;
      word = '0;
      foreach (in_flight[lane])
        word[lane] = (in_flight[lane] == 0);
      word[IDLE_LOAD] = !load_held;
      word[IDLE_COMMAND] = (port_lanes.size() == 0);
      return word;
    endfunction

    // Move from the cycle that an edge ends to the one that it starts
    // The port signals are those of the ending cycle. A lane's tile stops holding a
    // context at the first offer of its row 31, but stays in flight until that row
    // transfers, so the two counts differ while row 31 waits on a stalled port.
    function string step(bit load_transfer, bit command_ready, bit command_transfer,
                         logic [1:0] command_lane, logic [3:0] valid, logic [3:0] ready,
                         logic [3:0] last);
      string problems;
      int head;
      problems = "";
      taken_lane = -1;

      // Check the ending cycle against the counts
      if (command_ready && port_lanes.size() == 2)
        problems = {problems, " cmd_ready high with two commands held;"};
      foreach (valid[lane])
        if (valid[lane] && in_flight[lane] == 0)
          problems = {problems, $sformatf(" lane %0d offers a row with no tile in flight;", lane)};

      // Free a context at the first offer of row 31
      foreach (valid[lane])
        if (valid[lane] && last[lane] && !last_offered[lane]) begin
          last_offered[lane] = 1'b1;
          held[lane]--;
        end

      // Hand the head command to its lane
      if (port_lanes.size() > 0) begin
        head = port_lanes[0];
        if (held[head] < 4) begin
          void'(port_lanes.pop_front());
          held[head]++;
          in_flight[head]++;
          taken_lane = head;
        end
      end

      // End the tiles whose row 31 transfers
      foreach (valid[lane])
        if (valid[lane] && ready[lane] && last[lane]) begin
          in_flight[lane]--;
          last_offered[lane] = 1'b0;
        end

      // Take the new transfers
      if (command_transfer) begin
        if (port_lanes.size() == 2)
          problems = {problems, " a third command entered the command port;"};
        port_lanes.push_back(int'(command_lane));
      end
      load_held = load_transfer;
      return problems;
    endfunction
  endclass

endpackage
