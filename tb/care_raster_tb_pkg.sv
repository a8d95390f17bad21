// Testbench trees and records

package care_raster_tb_pkg;

  import care_raster_model::*;

  // Place trees in the node store and collect their load transfers
  class tree_builder;
    int next_free;
    int limit;
    logic [63:0] loads [$];

    int first_free;

    function new(int first, int last);
      first_free = first;
      next_free = first;
      limit = last;
      loads.delete();
    endfunction

    function int allocate(int count);
      int base;
      // Reuse the region from its start once it is full
      if (next_free + count > limit + 1)
        next_free = first_free;
      base = next_free;
      next_free += count;
      return base;
    endfunction

    function void put(int index, logic [33:0] node);
      loads.push_back(make_load(index[10:0], node));
    endfunction

    // Root with four FULL quadrants: 1 fetch, 64 row writes
    function int full_tile(logic [3:0] region);
      int root;
      root = allocate(1);
      put(root, make_node(8'b01_01_01_01, region, 11'd0));
      return root;
    endfunction

    // Root with four EMPTY quadrants: 1 fetch, no row write
    function int empty_tile();
      int root;
      root = allocate(1);
      put(root, make_node(8'b00_00_00_00, 4'($urandom), 11'($urandom)));
      return root;
    endfunction

    // Three fetches and 64 row writes, the last node all EMPTY
    function int empty_end_tile(logic [3:0] root_region, logic [3:0] child_region);
      int root;
      int child;
      int grandchild;
      root = allocate(1);
      child = allocate(1);
      grandchild = allocate(1);
      put(root, make_node(8'b10_01_01_01, root_region, child[10:0]));
      put(child, make_node(8'b10_00_01_01, child_region, grandchild[10:0]));
      put(grandchild, make_node(8'b00_00_00_00, 4'($urandom), 11'($urandom)));
      return root;
    endfunction

    // Root, four MIXED children and sixteen all-FULL grandchildren: 21 fetches, 64 leaves
    function int leafy_tile(logic [3:0] region);
      int root;
      int children;
      int grandchildren;
      root = allocate(1);
      children = allocate(4);
      grandchildren = allocate(16);
      put(root, make_node(8'b10_10_10_10, region, children[10:0]));
      for (int k = 0; k < 4; k++)
        put(children + k, make_node(8'b10_10_10_10, region, 11'(grandchildren + 4 * k)));
      for (int k = 0; k < 16; k++)
        put(grandchildren + k, make_node(8'b01_01_01_01, 4'(region + k), 11'd0));
      return root;
    endfunction

    // Tree given by its nodes in walk order, each as the letters E, F or M of quadrants 0 to 3
    function int walk_tree(string nodes [$], logic [3:0] region);
      int root;
      int position;
      root = allocate(1);
      position = 0;
      place_walk(nodes, position, root, region);
      return root;
    endfunction

    function void place_walk(string nodes [$], ref int position, input int index,
                             input logic [3:0] region);
      string letters;
      logic [7:0] states;
      int mixed;
      int base;
      letters = nodes[position];
      position++;
      states = '0;
      mixed = 0;
      for (int q = 0; q < 4; q++)
        case (letters[q])
          "F": states[2*q +: 2] = STATE_FULL;
          "M": begin
            states[2*q +: 2] = STATE_MIXED;
            mixed++;
          end
          default: states[2*q +: 2] = STATE_EMPTY;
        endcase
      base = (mixed > 0) ? allocate(mixed) : int'($urandom_range(NODE_COUNT - 1));
      put(index, make_node(states, region, base[10:0]));
      for (int rank = 0; rank < mixed; rank++)
        place_walk(nodes, position, base + rank, region);
    endfunction

    // Well-formed tree of exactly node_count nodes, within the write and leaf budgets
    function int random_tree(int node_count, int max_writes, int max_leaves, int full_percent);
      int level [$];
      logic [3:0] mixed [$];
      logic [1:0] states [$][4];
      int child_of [$][4];
      int order [$];
      int index_of [$];
      int candidates [$];
      int free_quadrants [$];
      int parent;
      int quadrant;
      int writes;
      int leaves;
      int size;
      int base;
      int count;
      logic [7:0] packed_states;
      logic [10:0] first_child;

      level.push_back(0);
      mixed.push_back(4'b0000);
      child_of.push_back('{-1, -1, -1, -1});

      // Grow the shape one MIXED quadrant at a time
      while (level.size() < node_count) begin
        candidates.delete();
        foreach (level[n])
          if (level[n] < MAX_LEVEL && mixed[n] != 4'b1111)
            candidates.push_back(n);
        parent = candidates[$urandom_range(candidates.size() - 1)];
        free_quadrants.delete();
        for (int q = 0; q < 4; q++)
          if (!mixed[parent][q])
            free_quadrants.push_back(q);
        quadrant = free_quadrants[$urandom_range(free_quadrants.size() - 1)];
        mixed[parent][quadrant] = 1'b1;
        child_of[parent][quadrant] = level.size();
        level.push_back(level[parent] + 1);
        mixed.push_back(4'b0000);
        child_of.push_back('{-1, -1, -1, -1});
      end

      // Fill the other quadrants, deepest nodes first so small leaves win the budget
      writes = 0;
      leaves = 0;
      foreach (level[n])
        order.push_back(n);
      order.shuffle();
      order.rsort() with (level[item]);
      for (int n = 0; n < level.size(); n++) begin
        states.push_back('{STATE_EMPTY, STATE_EMPTY, STATE_EMPTY, STATE_EMPTY});
        index_of.push_back(0);
      end
      foreach (order[k]) begin
        size = 16 >> level[order[k]];
        for (int q = 0; q < 4; q++) begin
          if (mixed[order[k]][q])
            states[order[k]][q] = STATE_MIXED;
          else if (writes + size <= max_writes && leaves < max_leaves &&
                   $urandom_range(99) < full_percent) begin
            states[order[k]][q] = STATE_FULL;
            writes += size;
            leaves++;
          end
        end
      end

      // Place the root, then each node's children as one block in quadrant order
      index_of[0] = allocate(1);
      for (int n = 0; n < level.size(); n++) begin
        count = 0;
        for (int q = 0; q < 4; q++)
          count += mixed[n][q];
        base = (count > 0) ? allocate(count) : int'($urandom_range(NODE_COUNT - 1));
        count = 0;
        for (int q = 0; q < 4; q++)
          if (mixed[n][q]) begin
            index_of[child_of[n][q]] = base + count;
            count++;
          end
        for (int q = 0; q < 4; q++)
          packed_states[2*q +: 2] = states[n][q];
        first_child = base[10:0];
        put(index_of[n], make_node(packed_states, 4'($urandom), first_child));
      end
      return index_of[0];
    endfunction

    // Arbitrary node words, malformed ones included
    function void random_words(int first, int count, int reserved_percent, bit reserved_bits);
      logic [33:0] node;
      logic [1:0] state;
      int pick;
      for (int i = first; i < first + count; i++) begin
        node = {11'd0, 11'($urandom), 4'($urandom), 8'd0};
        for (int q = 0; q < 4; q++) begin
          pick = $urandom_range(99);
          if (pick < reserved_percent)
            state = STATE_RESERVED;
          else if (pick < 45)
            state = STATE_EMPTY;
          else if (pick < 80)
            state = STATE_FULL;
          else
            state = STATE_MIXED;
          node[2*q +: 2] = state;
        end
        if (reserved_bits && $urandom_range(9) == 0)
          node[33:23] = 11'($urandom);
        put(i, node);
      end
    endfunction
  endclass

  // Tile that a lane must return, with the results that the specification allows
  class expected_tile;
    tile_result options [$];
    int serial;
    // Rows written during a class-map copy may take any pixel from this result instead
    tile_result blend;
  endclass

  // Command waiting for the port, with an optional second outcome
  class command_entry;
    logic [63:0] data;
    tile_result alternate;

    function new(logic [63:0] value, tile_result other);
      data = value;
      alternate = other;
    endfunction
  endclass

endpackage
