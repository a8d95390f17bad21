Care-area rasterizer plan
=========================

The care-area rasterizer turns a die's care areas, held as a quadtree of up to
2,048 nodes, into 32x32-pixel masks of 4-bit codes for the comparator of a
patterned-wafer inspector. The image computer carries two of these blocks, one
for each half of the sensor swath. This document is the specification of the
block's implementation: its units, timing budgets, clocking, floorplan and
power, with the main sizes and margins derived. What is seen at the ports and
registers is in *Care-area rasterizer interface*.

The block is implemented flat, as one level ``care_raster``. The four-cycle
fetch loop runs through the arbiter, the node store and all four walkers, so a
partition boundary would sit inside the most critical loop. There is no
hardened partition, so flat timing across a hierarchy does not arise, and the
block's own timing runs are its flat timing.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Module
     - Clock
     - Job
   * - ``load_port``
     - core
     - one-entry load register, node writes into the fetch pipeline (a
       waiting load wins every slot, so a second entry would never fill)
   * - ``command_port``
     - core
     - two-entry skid buffer, hands each command to a free context of its
       lane
   * - ``fetch_arbiter``
     - core
     - one node-store access per cycle over 16 contexts and the load port,
       slot ownership by cycle count
   * - ``node_store``, ``node_bank``
     - core
     - eight ``fakeram7_256x34`` banks, bank select and return pipeline
   * - ``lane`` (four copies)
     - core
     - walker, leaf queue, span writer, tile buffers and reader of one sensor
       tap group
   * - ``walker``, ``stack_ram``
     - core
     - four tile contexts, node decode, top-of-stack flops, traversal stacks
       in one ``fakeram7_64x28``
   * - ``leaf_queue``
     - core
     - ``LEAF_QUEUE_DEPTH`` entries (24), up to four pushes a cycle, one pop
       a cycle and a second pop for a tile-end record behind a leaf
   * - ``span_writer``
     - core
     - one masked 64-bit row write per cycle, class map applied, written-word
       flags
   * - ``tile_ram``
     - core
     - one ``fakeregfile_64x64`` tile buffer, both ports on ``core_clk``
   * - ``mask_reader``
     - core
     - reads one word per cycle and sends one row every two cycles
   * - ``ring_node``, ``ring_bridge``
     - ring, core
     - register ring node, class-map copy and core register access
   * - ``pass_pipe``
     - pass
     - two pipeline stages of the 512-bit image bus
   * - ``clock_gate``, ``sync_bit``, ``reset_sync``
     - any
     - clock gate cell, two-flop synchronizer, reset synchronizer

Memories
--------

A memory release withdrew the node store's 2048x39 macro, so the store is
rebanked onto eight 256x34 macros. Node index bits 10:8 select the bank and
bits 7:0 the row. The flow builds a run-time copy of the kit's platform
without the withdrawn macro's views, so any reference to it fails synthesis.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram7_256x34``
     - 8
     - 8.93 x 42.0
     - node store banks
   * - ``fakeram7_64x28``
     - 4
     - 14.63 x 6.0
     - walker stacks, one per lane
   * - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - tile buffers, two per lane

The macro area is 8 x 375.1 + 4 x 87.8 + 8 x 234.1 = 5,225 um2. The kit's
views of these macros are typical-only, so timing through them carries a 10%
derate on top of the 5% on-chip variation, and every figure that rests on
them is an estimate. The kit ships no usable simulation model for them, so
the project has its own (``sim/macros``).

Node fetch loop
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Stage
     - Cycle
     - Work
     - Registered at the end
   * - ARB
     - 1
     - a waiting load, else the slot owner's oldest ready context, else the
       other lanes' ready contexts in lane order
     - issue register beside the node store
   * - RAM
     - 2
     - row address to all eight banks, chip enable to one
     - the bank latches the address
   * - RET
     - 3
     - bank output, 8:1 bank select, wire to the lane
     - the context's node register
   * - DEC
     - 4
     - quadrant decode, leaves, stack update, next node
     - the context's request register

A dependent request is registered three cycles after its parent's issue and
can issue in the fourth, so the loop from issue to the next dependent request
is four cycles, the specification's maximum. The tile rate needs the whole
four-cycle issue-to-issue loop, so no stage can be added.

The RET cycle sets the floorplan. At the slow corner it has the 943 ps period
less 30 ps of uncertainty, 913 ps. The macro's clock-to-output is 218 ps
typical and 240 ps with the 10% derate, which leaves about 670 ps for the
bank select, the wire from the bank to the farthest walker and the flop's
setup. A buffered M4 to M6 wire of 100 um costs well under 200 ps at the slow
corner, so the walkers must sit within about 100 um of every bank, which the
floorplan below gives.

The walker keeps each context's top stack entry in flops, so a pop needs no
macro read inside the loop. The stack macro holds the entries below the top
(context c owns rows 16c to 16c+15) and is refilled and spilled in the
background, one access per cycle. A stack entry is the next child index (11
bits), the node's x and y in the tile (5 and 5), its level (3) and the mask of
MIXED quadrants still to visit (4), 28 bits. A tree is at most five nodes
deep, so a context holds at most four entries.

Tile rate
---------

Lane L owns the cycles whose count modulo 4 is L. Under full load the arbiter
is busy in every cycle and each lane's oldest context uses its slot at the
four-cycle loop. A tile of 16 fetches then takes 64 cycles to walk, at most 64
cycles to write and exactly 64 cycles to read (32 rows, one every two
cycles). The writer and reader exchange buffers when both have finished, and a
buffer's first read follows its last write by one cycle. The writer retires a
tile-end record that follows a leaf in the cycle of that leaf's last row, so a
tile of exactly 64 row writes also takes 64 writer cycles.

The leaf queue absorbs bursts of leaves. The tile rate holds for bursts no
longer than its depth.

Port timing budgets
-------------------

Port delays count from the mean clock arrival at the registers. Every input
goes straight into a flop and every output comes straight from a flop (the
ready and valid outputs through one gate with the synchronized reset).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Left inside, less 30 ps uncertainty
   * - ``load_*``, ``cmd_*``
     - core, 943 ps
     - 470 ps
     - 443 ps
   * - ``mask*``
     - core, 943 ps
     - 380 ps
     - 533 ps
   * - ``pass_in_*``, ``pass_out_*``
     - pass, 1000 ps
     - 450 ps
     - 520 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ring, 10 ns
     - 4 ns
     - 5.97 ns

The tightest is the load and command input, whose 443 ps cover the pin's
wire to the skid buffer's first flop across the west edge. The registers of
each port stand at its edge, and the clock tree must reach them within 5% of
the period (47 ps) of the mean arrival.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``core_clk``
     - 0.943 ns (1.06 GHz)
     - 10 ns
   * - ``pass_clk``
     - 1.000 ns
     - 10 ns
   * - ``ring_clk``
     - 10 ns
     - 10 ns

The three clocks are mutually asynchronous in both modes. Only the register
ring's handshakes cross clocks: the class-map copy from ring to core, the core
register access, and the core's request for a first copy after a core reset.
Each crossing goes through a ``sync_bit`` and carries data that is held stable
from request to acknowledge. The constraints bound every crossing with
``set_max_delay -ignore_clock_latency`` and cut its hold check.

Each domain has its own active-low reset, asynchronous at the pin, brought in
by ``reset_sync`` and applied synchronously, because no ASAP7 scan flop has an
asynchronous reset. Every clock gate is open while its domain's reset is
asserted. The resets' effects and minimum lengths are in *Care-area
rasterizer interface*, Resets.

Every flop is a scan flop. There are eight chains, 0 to 5 on ``core_clk``, 6
on ``pass_clk`` and 7 on ``ring_clk``, so no chain crosses a clock and no
lockup latch is needed. They are stitched after placement by the project's own
script. The kit's scan flops have only an inverted output, so the chains
invert. Clock gates are the kit's integrated clock gates, with the test enable
on ``scan_en``. The macro wrappers hold chip and write enables low while
``scan_en`` is high, so shift does not change the memories.

Power
-----

The macros take the specification's power at every corner: 2.0 mW in each
``fakeram7_256x34`` and ``fakeregfile_64x64`` and 1.0 mW in each
``fakeram7_64x28``, 36 mW in all. With about 12 mW of logic and clock the block
draws near 48 mW. The static IR-drop target is 3% per rail at the slow
corner, 18.9 mV at 0.63 V. The IR run takes its power at that corner, where
the macros still draw their full power and the current is highest.

The grid has M1 and M2 rails, M5 and M6 straps that also reach the macros' M4
pins, and an M8 and M9 mesh with the supply pins on M9. The feed model is an
integration assumption: one VDD and one VSS bump every 50 um on each rail, each
feeding the M9 straps under its 16 um pad. The block's own grid takes the
whole 3%.

Floorplan and size
------------------

The outline is fixed at RTL freeze: a die of 185.328 x 116.640 um (21,617
um2) around a core of 183.168 x 114.480 um (20,969 um2), 1.6 times as wide as
tall. The floorplan stage derived it from the synthesized netlist at a
leaf-queue depth of 24: 5,244.9 um2 of cells, 624.5 um2 of growth from the
scan-flop swap of 8,566 flops and 5,224.2 um2 of macros at 53% give 20,931
um2, and the placed start is 52.90%. The macro arrangement needs about 104 um
of height, which the core's 114.5 um gives. *Care-area rasterizer floorplan and flow*
gives the macro positions, channels and pin pitches.

The leaf-queue depth moves the size most. The first synthesis at a depth of
16 gave 32,810 cells and 35,059 placed cells, and each entry adds about 110
cells a lane. The largest accepted depth, 24, comes nearest the planned 48,000
placed cells. The design stays at that depth, neither padded nor cut, and the
size table below is taken from run r07 (the measured counts replace the
plan's estimate):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Cells
     - Of them hold buffers
   * - synthesis
     - 36,788
     -
   * - placement, with port buffers, without taps
     - 38,364
     -
   * - clock tree, without taps, fill and decap
     - 41,826
     - 1,320
   * - routing, without taps, fill and decap
     - 41,982
     - 1,388

The first routed runs carried about 10,700 hold buffers (54,540 cells in run
r04), because hold repair delayed every scan link between gated branches of
the tree and every scan-enable pin. Chains kept whole by clock gate, no hold
check from ``scan_en`` and delay cells for the pass-through's inputs bring the
count to about 1,400, so the block holds about 42,000 cells, 12% under the
48,000 that the plan expected.

RTL freeze
----------

The RTL is frozen from commit ``d338f57`` on, with the outline above. After
it, an RTL change needs a reason from a report, a review or a failing test.
