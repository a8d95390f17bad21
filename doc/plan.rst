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
       a cycle and a second pop for a tile-end record behind a leaf. From
       release 2.0 on, each push is staged for a cycle before it is written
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
of releases 1.0 and 1.1 less 30 ps of uncertainty, 913 ps (803 ps at the
833 ps of release 2.0, whose node register also loads the child base's end
flags through two gate levels, Release 2.0). The macro's clock-to-output is 218 ps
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
tile of exactly 64 row writes also takes 64 writer cycles. From release 2.0
on, a record reaches the queue's head one cycle after its node's decode, so
the tile-end record must be decoded at least two cycles before the leaf's
last row for this to hold (the design review's row D2). The 64 cycles are a
mean. A single interval can exceed them when a tile's rows come later in its
walk than those of the tiles before it (*Care-area rasterizer interface*,
Fetch arbitration and tile rate).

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
register access, the core's request for a first copy after a core reset, and
the ring's report of a write or copy that the core has not yet taken.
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

Pass-through hop
----------------

The hop from the first pass-through stage in the north band to the second
stage in the south band is a north to south wire of about 105 um for each of
the 512 bits. Each bit leaves its first-stage flop through a BUFx3 beside it,
and the hop net runs from that buffer to the second-stage flop. No layer is
reserved for these nets, so the router treats them like any other net and
puts them on the vertical layers with room. In run r07 the hop takes M5 for
378 bits, M3 for 99 and M7 for 35, with short M2, M4 and M6 jogs. The table
gives the hop's wire in the final database of run r07 and each layer's usage
in its global route.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 24 24

   * - Layer
     - Hop wire (um)
     - Bits whose longest run is on it
     - All signal wire on the layer (um)
     - Global-route usage
   * - M3
     - 13,332
     - 99
     - 125,032
     - 36.7%
   * - M5
     - 40,679
     - 378
     - 62,387
     - 23.3%
   * - M7
     - 3,675
     - 35
     - 5,053
     - 2.6%
   * - M2, M4, M6
     - 1,721
     - 0
     - 185,353
     - 13.6 to 37.0%
   * - all
     - 59,407
     - 512
     - 377,825
     - 24.8%

The hop fits on these layers. The global route had no overflow on any layer,
detailed routing left no violation, and the hop's paths keep at least
+672.1 ps of setup slack at SS and +27.8 ps of hold slack at FF (an STA
session on the final database with its extracted parasitics, mode ``func``).
The hop is about two thirds of all M5 signal wire, so M5 is the layer that a
denser block would run short of first.

Release 2.0 keeps the hop on the layers that the router gives it, and this
plan names them rather than reserving M7. The 1.0 floorplan and pins stand,
and the hop's layers come out nearly as in 1.0: M5 for 402 bits, M3 for 81
and M7 for 29. The table gives the hop's wire in the final database of run
r13 (``make pass-hop``, ``flow/pass_hop.py``, which counts each bit's net from
its first-stage flop to its buffer and from the buffer to the second-stage
flop), all signal wire on each layer without clock nets, and each layer's
usage in the global route of run r13.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 24 24

   * - Layer
     - Hop wire (um)
     - Bits whose longest run is on it
     - All signal wire on the layer (um)
     - Global-route usage
   * - M3
     - 11,982
     - 81
     - 119,620
     - 37.6%
   * - M5
     - 42,484
     - 402
     - 60,954
     - 24.2%
   * - M7
     - 3,002
     - 29
     - 4,130
     - 2.5%
   * - M2, M4, M6
     - 1,724
     - 0
     - 175,195
     - 15.6 to 38.2%
   * - all
     - 59,192
     - 512
     - 359,898
     - 25.7%

The global route of run r13 had no overflow, and detailed routing left no
violation. M7 holds little of the hop because the router fills the lower
vertical layers first. Reserving M7 tracks for the 512 hop nets (about one
in five of the tracks that the straps leave) remains possible in a later
base, with route guides or a layer range for those nets.

Worst setup paths
-----------------

The worst setup paths of release 1.0 end on the enables of the clock gates of
lane 1's leaf-queue entries. All of them start at bit 22 of the node register
of lane 1's walker context 2, the top bit of the child base index, and run
through the node's decode in the walker into the write enables of the queue's
entries. That is 15 cells, 13 gates and two buffers, one of them a BUFx24
that drives 94 loads. The stage after that buffer takes about 157 ps
including its wire.

The path is critical because of where its two ends are clocked, more than
because of its length. The node register's clock passes the context's own
clock gate and two BUFx12 and arrives at 366.5 ps at SS. An entry's gate
stands at the head of its own branch, so its clock arrives about 110 to
135 ps earlier, and the gate's setup of 37 to 39 ps comes on top. The logic
and wire take 763 to 777 ps of the 943 ps cycle. The source's clock arrival is
the same in all four rows of the table (SS, mode ``func``).

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Stage
     - Endpoint
     - Gate clock (ps)
     - Setup slack (ps)
   * - 5_route
     - entry 1
     - 231.1
     - -12.2
   * - 5_route
     - entry 6
     - 258.6
     - +2.6
   * - 6_final
     - entry 1, one BUFx4 ahead of its clock pin
     - 255.9
     - +12.3
   * - 6_final
     - entry 6
     - 257.3
     - +1.3

The ECO stage put one BUFx4 ahead of the clock pin of each of the six gates
that missed at 5_route (entries 0, 1, 3, 5, 7 and 8, from -12.2 to -3.0 ps),
which made their clocks about 25 ps later. Entry 6 met at 5_route and was
left alone. The block's final worst slack of +1.3 ps is on it, 1.3 ps less
than before the ECO, because its leaf clock net was routed again. Three rows
are in the stages' timing reports and the ECO's changes in its summary. Entry
6 at 5_route and the clock paths come from STA sessions on the two databases
with their extracted parasitics.

Release 1.1 keeps these paths as released. Release 2.0 takes them off the
gates' enables in the RTL (Release 2.0, below), and the ECO stage no longer
delays any clock.

Verification
------------

The testbench compares every mask row with the reference model and every
core register with its own counts. The mutant check of sign-off then changes
one bit of the RTL at a time and expects some bench run to fail.

Held-cycle counters
~~~~~~~~~~~~~~~~~~~

The run ``+test=stall`` ends with a check of ``HOLD_L`` against a count that
the bench takes from the ports alone. With the mask ports stalled, each lane
receives tiles of 21 nodes with 64 leaves of 4 pixels (256 row writes). The
first tile waits in the reader and the second in the other tile buffer, so
the third fills the leaf queue and holds its node in every cycle. A fourth
tile adds a context that holds for tile order, which makes two held contexts
in every cycle.

The bench reads ``HOLD_L`` at the start and at the end of a window, and the
counter must grow by the held contexts times the core cycles between the two
reads, to within one cycle of holds. The core takes a read a fixed number of
its cycles after the last byte of the frame, and only the phase between the
ring and core clocks moves that, by less than one cycle. The window with two
held contexts lasts 32,968 cycles, so every lane's counter passes a multiple
of 65,536 inside it and the carry into bits 31:16 is checked.

.. list-table::
   :header-rows: 1

   * - Window
     - Held contexts
     - Expected growth
     - Growth, lanes 0 to 3
   * - three tiles a lane
     - 1
     - 1,080.5
     - 1,080, 1,081, 1,080, 1,081
   * - four tiles a lane
     - 2
     - 67,309.3
     - 67,310, 67,308, 67,310, 67,308

The table gives the figures of the run ``+test=stall`` on the 1.0 RTL. The
check catches mutant 27, bit 3 of lane 1's lower counter half stuck at 0 in
its adder, which the 1.0 bench let through. ``HOLD_1`` then grows by 1 in the
first window.

After the ports are released, ``LOOP_WORST`` must read 4, because held cycles
are left out of the fetch loop. A core reset follows. ``LOOP_WORST`` must then
read 0, stay at 0 after a one-fetch tile on each lane, and read 4 after a
21-fetch tile on each lane.

Mutants that no port can see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five mutants that survived the 1.0 bench change no port in any run, the last
one while ``scan_en`` is low. No test can catch them, so you can leave them as
survivors when the mutant check lists them. The reasons below are written
arguments. The numbers are those of the mutant check on the 1.0 RTL with the
default seed, except 107, which is drawn with seed 2. On the 2.0 RTL the
default seed draws the same changes as survivors 100 and 104 (``measuring``
stuck at 1) and 108 (the read enable), and one more, survivor 7, the
end flag ``base_end[3]`` of lane 2's context 0 stuck at 0. That one is
visible at the ports, but no tree of the locked bench has a child base of
2044 to 2047 with four MIXED quadrants, so it gets its test after release
2.0 (*Care-area rasterizer design review*, row D6). The 2.1 bench kills it.
On the 2.1 RTL the default seed draws the same ``measuring`` and read-enable
changes as survivors 102, 106 and 110, and one more, survivor 99, in lane 0's
``mask_reader``.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Mutant
     - Change
     - Why no port sees it
   * - 5, ``hold_carry`` of lane 2 in ``ring_bridge``
     - bit 1 of the 3-bit sum ``hold_low[1:0] + held`` stuck at 1 in front of
       the compare with 3
     - A 3-bit value is above 3 when its bit 2 is set, and the forced bit 1
       does not reach bit 2. The carry is the same for every input.
   * - 101 and 105, ``measuring`` of lane 3 context 0 and of lane 0 context 3
       in ``walk_context``
     - next value stuck at 1
     - ``measuring`` enables the loop count and gates ``loop_sample``, and
       both matter only from a grant to the same context's next request. In
       that time the original is also 1. The grant sets it, the node store
       returns the node two cycles after its grant, and only the decode of
       that node clears it, in the cycle of the next request. Every grant
       restarts the count at 1, so counting outside that time never reaches
       ``LOOP_WORST``.
   * - 107, ``measuring`` of lane 0 context 1 in ``walk_context``
     - reset value 1 instead of 0
     - For the same reason. The count then runs from the reset to the first
       grant, which restarts it, and no request comes before that grant.
   * - 108, read enable of tile buffer 1 in lane 1's ``mask_reader``
     - ``~writer_buffer`` stuck at 1
     - Buffer 1 is also read while the reader works on buffer 0. The reader
       takes a word only in the cycle after its read, from the buffer that it
       read, so the extra reads reach no register. A read changes no word of
       the buffer model, and a read beside a write returns the old word.

Survivor 99 of the 2.1 draw drops ``reading & word[0]`` from lane 0's
``odd_read`` (the term stuck at 1), so that an odd read needs only a low
half in flight or held, no odd word in flight and no high half held. In
every reachable state in which that remains true, the reader is reading and
``word`` is odd, so the original term is 1 as well. An even read leaves
``word`` odd and ``reading`` set in the next cycle (the last read is always
odd), so ``even_flight`` comes with an odd ``word``, and in that cycle the
odd read goes out in both versions unless the previous row still holds its
high half, which an even read cannot follow without the row's landing. A
held low half without an odd word in flight or a high half held would need
an even word whose odd read was refused, and the only refusal, a high half
still held, clears together with the low half when the row lands. The two
versions thus read the same words in the same cycles. The mutant check's
proof did not finish within its time, so the argument stands in for it.

The arguments for 101, 105 and 107 rest on two facts of the surrounding
logic. A fetch comes back exactly two cycles after its grant unless a core
reset comes between (Node fetch loop), and the walker starts only a context
with no fetch in flight.

With ``scan_en`` high every clock gate is open, so the mask output's row
register loads in every cycle and mutant 108 can put a stale word of buffer 1
on ``mask1_data``. During shift the flops carry scan data, and
*Care-area rasterizer interface*, section Scan, gives the ports no meaning
then.

RTL freeze
----------

The RTL is frozen from commit ``d338f57`` on, with the outline above. After
it, an RTL change needs a reason from a report, a review or a failing test.

Release 1.1 change
------------------

Release 1.1 is an ECO of the released 1.0 database. It adds ``IDLE`` at ring
address 0x12 and sets ``ID`` to 0x43520002 (*Care-area rasterizer
interface*, Registers and Idle register). No register is added: each bit of
``IDLE`` is formed from flops that exist and goes straight into the ring
bridge's read-value multiplexer (``read_value``), which ``read_hold`` takes
at the end of the cycle of ``access_take``, like the other read values.

.. list-table::
   :header-rows: 1
   :widths: 8 22 36 34

   * - Bit
     - Module (in lane L)
     - Existing registers
     - Bit is
   * - L
     - ``origin_fifo``, ``mask_output``
     - ``u_origin_fifo.count[2:0]``; ``u_mask_output.full``, ``shown``,
       ``ready``
     - ``count == 0`` and not ``full & ~taken``, where ``taken = full &
       ~shown & ready`` is the output stage's own term
   * - 4
     - ``load_port``
     - ``write_valid``
     - ``~write_valid``
   * - 5
     - ``command_port``
     - ``head_valid``
     - ``~head_valid``

The origin FIFO counts a lane's tiles from the edge at which the lane takes
the command (push on the lane's ``cmd_valid``) to the edge at which row 31
enters the output stage (pop on ``row_valid & accept & row_last``). Every
busy context, leaf-queue record, span-writer record, written buffer and
reader row of the lane belongs to one of these tiles, so the count covers the
walker, leaf queue, span writer and tile buffers at once, without their own
flags (``busy_count``, the queue's ``count``, ``current_valid``, ``waiting``,
``reading``, the flight and half-row flags). The output stage covers row 31
from there to its transfer: ``taken`` is high in the cycle after the
transfer, so the bit reads 1 in that cycle, as the interface requires. The
same three flops already give ``tile_done`` to the ``TILES_L`` counters. The
command port's tail is valid only with its head (the port's own check), so
``head_valid`` alone tells whether it holds a command, and ``write_valid``
is high only in the cycle after a load's transfer, because a waiting load
wins the next slot. The flops have only inverted outputs, so bits 4 and 5
are the ``QN`` of ``write_valid`` and ``head_valid`` as they stand.

In the RTL of 1.1, the reference of the ECO's equivalence check,
``origin_fifo`` outputs ``count == 0``, ``mask_output`` outputs ``full &
~taken``, and ``lane`` combines them into one ``idle`` output. The command
port outputs ``head_valid``, and ``write_valid`` is already a top-level net
(the arbiter's ``load_valid``). ``ring_bridge`` takes the four lane bits and
the two port flags, and ``read_value`` gains ``8'h12: {26'd0, ~head_valid,
~write_valid, lane_idle}``. A write to 0x12 matches neither clear, so it is
ignored. ``BLOCK_ID`` in ``ring_node`` becomes ``32'h4352_0002``. The
netlist holds no tie cells for the ID: synthesis folded the constant into the
load logic of ``u_ring_node.frame_data``, and only bits 0 and 1 change, so the
ECO moves the address-0 term from the input of ``frame_data[0]`` to that of
``frame_data[1]``, two to four cells on ``ring_clk`` with over 800 ps of
slack.

The added logic is 30 to 40 cells, about 3 um2, against 41,996 cells in
run r07: three to four a lane for the lane bit (an AND3 of the count flops'
``QN``, a gate for ``full & ~taken`` and the combining gate), none for bits 4
and 5, one or two for the 0x12 decode of ``frame_address`` beside the decode
of 0x10 and 0x11, one or two AND-OR cells in each input cone of
``read_hold[5:0]`` and about eight repeaters on the six long wires.

Run r07 did not put the ring bridge in the west host strip: ``read_hold`` and
its multiplexer sit near the middle of the block at about x = 101 to 110 um,
y = 66 to 70 um, with the ring node beside them. The output stages of lanes 0
to 3 sit in the east at about (136, 90), (166, 76), (163, 51) and (173, 33),
their origin counts at about (132, 72), (131, 69), (109, 52) and (112, 44),
``write_valid`` at (2, 62) and ``head_valid`` at (8, 51) in the west strip. The
longest new wires thus run about 105 um from lane 3's output stage and about
105 and 110 um from the two host-port flops, and lane 0's the shortest, about
60 um.

``read_hold`` is clocked through its gate about 60 to 70 ps before the source
flops (317 ps against 376 to 386 ps of latency in r07 at SS, the latest being
lane 1's output stage), so a new path has about 819 ps from its source's
clock: 943 ps less 69 ps, 30 ps of uncertainty and 25 ps of setup. The
estimate at SS is 80 ps clock to output, about 100 ps
in the lane's gates, under 200 ps for a buffered wire of 110 um (Node fetch
loop) and about 60 ps for the new term in the multiplexer's last two stages,
about 440 ps, which leaves about 390 ps. The present worst path into ``read_hold``, from
``worst_pair`` through the ``LOOP_WORST`` comparator, has 383 ps in r07, and
``tile_done``, from lane 3's output stage over 77 um to its counter's gate,
arrives 227 ps after its clock with 500 ps to spare. The decode's path from
``frame_address`` (ring to core, 943 ps maximum delay) has 358 ps in r07 and
gains at most one gate. The source flops' existing paths have at least 142 ps
(``head_valid`` to a lane's request gate), so each new wire leaves its flop
through its own buffer and loads those paths by one input. For hold the
comparison runs the other way: at FF in r07 the source flops are clocked at
187 to 195 ps and ``read_hold`` at 210 to 211 ps, so a source can launch up to
24 ps before the capture, and a new path needs about 39 ps with the hold
uncertainty and the flop's hold time. The shortest one, from lane 0's origin
count about 37 um from ``read_hold[0]``, has a flop and three gates, so no
hold repair is expected. The ECO's timing reports at FF check it. No multicycle exception is set: the bits change in any cycle, and the
interface gives the value of the answer cycle.

Release 2.0
-----------

Release 2.0 is a new base with the function of release 1.1, built with the
core clock at 833 ps (1.2 GHz). The same database is signed off at 833 ps
(``care_raster_1200``) and at the specification's 943 ps (``care_raster``).
``ID`` reads 0x43520003, and the outline, pins and pin order are those of 1.1.
The RTL of 1.1 placed at 833 ps misses setup by 64.9 ps at SS with ideal
clocks, and 2,024 endpoints lie within 5% of the period (41.7 ps of slack).
Five changes in three steps bring every placed path above +28.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 10 54 12 12 12

   * - Commit
     - Change
     - Placed WNS (ps)
     - Endpoints within 5%
     - Families
   * - ``991936f``
     - the RTL of release 1.1 with ``ID`` 0x43520003
     - -64.9
     - 2,024
     - 30
   * - (not committed)
     - leaf-queue pushes staged for a cycle, room registered from compares
       that include the new push count
     - -34.3
     - 92
     - 18
   * - ``56c9752``
     - room from compares shifted by the staged count, child-base end flags
       loaded with the node
     - -8.0
     - 13
     - 9
   * - ``24ed906``
     - the pixel-level flag loaded with the fetch place, and the command
       tail loaded on every accepted command
     - +28.8
     - 6
     - 5

The figures come from ``make place`` and ``make path-families`` on each
step (mode ``func``, SS, ideal clocks, estimated wires, scan flops, clock
gates, 5% OCV and 30 ps uncertainty). The first row ran on the RTL of 1.1
with the flow and constraints of ``991936f``.

Leaf-queue staging
~~~~~~~~~~~~~~~~~~

The queue registers the walker's push count and four records
(``staged_count``, ``staged_record``) and writes the entries from them one
cycle later, so each entry's gate enable is a decode of two registers
(``tail`` and ``staged_count``). ``count`` counts written entries. The room
check must also count the push in flight, which the staging register holds.
``room_wide[k]`` is registered as ``count_next < 24 - k`` for k from 0 to 7,
and the room for k + 1 records is ``room_wide[k + staged_count]``, a
multiplexer on registers. Room thus means exactly what it meant in 1.1, while
the late push count reaches no register of the queue except the staging
register. A leaf reaches the span writer one cycle later, outside the fetch
loop, so the first tile latency grows by one cycle and the tile interval
stays at 64 (*Care-area rasterizer interface*, Measured tile rate).

The entry gates stay at the head of their branches, where the tree builder
puts a clock gate so that the entries' flops are balanced with the other
registers, the node registers among them. Their enables now start at the
queue's own registers, which have the whole period less the gate's early
clock, so the ECO stage delays no gate clock. A gate is early by its own
delay and by the two buffer levels of its entry's branch. Run r14 took the
branch away (each gate an ICGx4 driving its 19 flops, with no tree behind
it), and the tree builder then clocked the gates 24 ps later on average and
gave the enables 17 ps more after repair. The entries' clock slew rose to
128 ps at SS, against sign-off's 60 ps, and the entries spread over 96 ps.
The tree builder's level balancing built the stock tree again, so the stock
tree stays.

Walker decode
~~~~~~~~~~~~~

With the queue staged, the worst paths ran from the node register's child
base through an 11-input AND, which tells whether a child index passes 2047,
into the walker's age order and the context's stack top. The node register
now loads three end flags of the base (``base_end``) beside the node word, two
gate levels on the SRAM's return path, which had 133 ps to spare at
placement. The context also loads ``pixel_fetch`` (the fetched node is at
pixel level) with the fetch place, so the decode no longer compares the level.

Command port
~~~~~~~~~~~~

``cmd_valid`` arrives 470 ps after the clock and ran through the head, pop
and tail terms into the tail's clock gate. The tail is empty whenever a
command is accepted, so the tail now loads on every accepted command
(``cmd_valid & room``), and the input terms leave ``tail_valid`` out.

Paths left within 5%
~~~~~~~~~~~~~~~~~~~~

Six endpoints in five families stay within 41.7 ps of slack at placement of
the frozen RTL, each with at least +28.8 ps before any timing repair, and
the tree stage repairs them by sizing. Run r14 took four of them off in the
RTL: the span writer looks up the held record and both queue entries in
parallel, the loop monitor compares the counts in pairs, and ``oldest`` is
formed for both values of ``finish`` (``runs/r14_rtl.patch``). Three
versions of the command port's reserved-bit flag each pulled the port's
flops away from the ``cmd_valid`` pin. The release trial of the patch (run
r16) placed at +7.9 ps, but after the tree ``cmd_valid`` into the command
port's head gate missed by 23.5 ps, since the gate is clocked 126 ps ahead
of the port registers, and global routing ended at -43.4 ps, so it was
stopped. Run r17 also loads the command port's head and tail from enables
that start at registers (``runs/r17_rtl.patch``). It placed at +40.7 ps
with one endpoint in the band (``cmd_valid`` into the reserved-bit flag, at
+40.7 ps) and reached global routing at +24.0 ps, where a hold miss of
7.4 ps at a load-port input stopped the routing stage. Release 2.0 keeps the
frozen RTL, and these changes wait for a later base.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Start and end
     - Placed slack (ps)
     - Endpoints
   * - span writer ``current`` to ``fresh`` (the mark lookahead)
     - +28.8
     - 2
   * - leaf queue ``first`` to span writer ``fresh``
     - +33.5
     - 1
   * - ``cmd_data`` to ``flag_command_reserved``
     - +35.4
     - 1
   * - context ``loop_sample`` to the walker's ``candidate``
     - +40.4
     - 1
   * - context node register to the walker's ``oldest``
     - +40.4
     - 1

Power and IR budget
~~~~~~~~~~~~~~~~~~~

Sign-off took 128.1 mW for release 1.1 at 943 ps in run r10: 118.4 mW in the
macros, of which 36.0 mW is the specification's fixed macro power, 4.2 mW of
clock, 5.5 mW of other logic and 3.3 mW of leakage within these. Everything but
the fixed macro power and the leakage, 88.8 mW, scales with the clock, by
943/833 = 1.132, to 100.5 mW. The 2.0 budget is thus about 140 mW, with
36.0 mW fixed and 3.3 mW of leakage, and a little more for the staging
registers. The static drop scales with the current: 2.11% on VDD and 1.76% on
VSS at 128.1 mW become about 2.31% and 1.93%, under the 3% that each rail may
drop (18.9 mV at 0.63 V). Sign-off of the 2.0 database at 833 ps took
139.7 mW and a worst drop of 2.31% (run r13).

RTL freeze of 2.0
~~~~~~~~~~~~~~~~~

The RTL of 2.0 is frozen from commit ``24ed906`` on, with placed timing
+28.8 ps at 833 ps and the outline of 1.0. After it, an RTL change needs a
reason from a report, a review or a failing test.

Release 2.1
-----------

Release 2.1 is a new base on the RTL of release 2.0, built at 833 ps and
signed off at both grades on one database. Its function at the ports equals
2.0's apart from ``ID``, which reads 0x43520004, and the tile-end timing
below. Its outline and pins are those of 2.0. It adds a spare-cell reserve
for a later fix in the routing layers and vias alone.

Tile end and the next tile
~~~~~~~~~~~~~~~~~~~~~~~~~~

In 2.0 a record reaches the queue's head two cycles after its node's
decode, one cycle in the staging register and one in the entries. A tile
whose last node (all EMPTY) is decoded at W-1, where W is the cycle of the
writer's last row, therefore retires at W+2, and that tile reads 66 cycles.
Retiring it at W alone moves the loss onto the next tile. Its context
becomes oldest at W, and its first record would reach the writer at W+2.
The tile rate is a property of consecutive tiles, so 2.1 removes the extra
cycle in three places, all inside the lane and outside the fetch loop.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Change
     - Effect
   * - Head from the staging register
     - While fewer than two records are written in the entries, ``head`` and
       ``second`` come from the staging register. The selects are registers
       formed from the next count (``head_written``, ``second_written`` and
       one-hot staging selects), so the head multiplexer gains inputs and no
       level. A record reaches the head one cycle after its decode, as in
       1.1, and a tile-end record decoded at W-1 closes the tile at W.
   * - Close on an idle writer
     - A tile-end record that reaches the head while the writer holds no
       record and waits for no exchange retires the tile in that cycle,
       instead of being loaded and retired one cycle later.
   * - Push straight to the writer at an exchange
     - In a cycle in which the writer takes a record, the buffers are
       exchanged and the queue has no record left to give, the writer loads
       the walker's first pushed record directly (``bypass``). The queue
       still stages and writes the whole push, and drops that record in the
       next cycle by moving ``first`` one entry further (``skip``). The next
       context, which becomes oldest in the cycle of the last row, thus
       writes its first row in the cycle after it. The exchange clears the
       new buffer's marks, so ``fresh`` is 1 and the writer's mark
       lookahead need not see the bypassed record.

The fetch loop, the walker and its age order are unchanged, and no new
signal enters the walker's decision. The new paths from the walker's decode
end at the writer's ``current`` register (the pushed record, through one
multiplexer) and at ``current_valid``, ``head_valid`` and ``second_valid``
(the push count, through two gates), beside the existing paths into the
staging register.

The head's blank bit now comes from the staging register or the entries and
decides the merge, the load and the pop. In a first placement at four
threads the writer's ``fresh`` lookahead fell to -30.1 ps. The writer
therefore looks up the marks of the held record and of both queue records in
parallel, each with a write to the same word in the same cycle, and the
blank bit picks the result at the last gate (the span writer change of run
r14). The queue's valid flags take the pop count and the push count only in
their last gates.

Carried changes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Change
     - Joined
     - Reason
   * - span writer looks up the three candidate words in parallel (run r14)
     - yes
     - It takes the ``fresh`` family, which the head from the staging
       register lengthened, off at placement.
   * - loop monitor compared in pairs, ``oldest`` formed for both values of
       ``finish`` (run r14)
     - no
     - Their families sit at +20.2 ps and above in the 2.1 placement at four
       threads without them, and mutant survivors 2 and 21 in that code have
       no test yet.
   * - command port gate enables from registers (run r17)
     - no
     - The 2.1 release build (runs r19 and r21) read +0.7 ps after the tree
       on ``cmd_valid`` into the command port's head gate, which the tree
       clocks about 105 ps ahead of the mean arrival that the port budget
       counts from, and +12.8 ps after global routing. A release build with
       the change (run r20, ``3867bb2``) placed at +43.5 ps, read +29.3 ps
       after the tree and +25.0 ps after global routing, against 2.0's
       +28.8, +27.1 and +25.5 ps, and hold -3.2 ps after the routing stage's
       repair. Its timing ECO then left 100 routing violations (shorts beside
       a new clock-pin buffer on a node register's gated clock), so the
       build stopped, and 2.1 keeps the frozen command port. The change
       waits for a later base, with its ECO routing to be cleared first.
   * - staging register reduced to the node's fields (row D3)
     - no
     - The head now reads the staging register, so forming the records
       after it would put the record decode on the head path.

RTL freeze of 2.1
~~~~~~~~~~~~~~~~~

Placement at 833 ps with the flow's eight threads and the spare cells in
reads +25.2 ps (``make place`` and ``make path-families`` on ``e2e3cf1``),
with two endpoints within 41.7 ps of slack, both in the command port, whose
RTL 2.1 does not change (``cmd_data`` to the reserved-bit flag at +25.2 ps,
``cmd_valid`` to the head gate at +32.3 ps). The 2.0 RTL placed with the same
spare cells reads +24.5 ps, against +28.8 ps without them, so the spare
groups cost about 4 ps at placement and the 2.1 RTL none. The RTL of 2.1 is
frozen from commit ``e2e3cf1`` on. After it, an RTL change needs a reason
from a report, a review or a failing test. The release build read +0.7 ps
after the tree and +12.8 ps after global routing, against 2.0's +27.1 and
+25.5 ps, on the command port's ``cmd_valid`` into its head gate, whose RTL
2.1 does not change (run r19).

Size of 2.1
~~~~~~~~~~~

The 2.1 netlist synthesizes to 39,229 function cells (2.0: 37,369), and the
released database holds 44,623 function cells and 336 spare cells without
taps and fill (run r21). The estimate of 48,000 placed cells compares with
the function cells alone. The 28 spare groups of twelve cells each are 0.75%
of the cells (*Care-area rasterizer floorplan and flow*, Spare cells).


Release 2.2
-----------

Release 2.2 is a new build of the 2.1 RTL with one change in the ring
bridge, on the 2.1 floorplan and flow. After a core reset the core takes the
ring's copy of the class map, and a write made while that copy waits for the
core is copied again, so ``cmd_ready`` must wait for the later copy as well
(*Care-area rasterizer interface*, Tile commands). The ring sends a
registered busy level (a write, a pending copy, a copy starting or a
request not yet acknowledged) to the core through its own ``sync_bit``, and
``config_valid`` becomes a register that rises after the first take once the
synchronized request has fallen and the ring reports nothing left. The change
adds four flops and a few gates, and ``ID`` stays 0x43520004. The timing ECO
runs a fourth round (*Care-area rasterizer floorplan and flow*, Hold
margin).

The 2.2 netlist synthesizes to 39,326 function cells, and the released
database holds 44,101 function cells and 336 spare cells without taps
and fill (runs r23, r24 and r26).
