Care-area rasterizer interface
==============================

The care-area rasterizer (``care_raster``) turns a die's care areas, held as a
quadtree in a node store of 2,048 nodes, into 32x32-pixel masks of 4-bit codes
for the comparator. You preload the node store through the load port, then
send tile commands. Each of the four lanes walks the tree of its tiles and
returns every tile as 32 rows of 128 bits on its own mask port, in the order
in which the lane received the commands. A 512-bit image bus crosses the block
on its own clock and is not touched by the rasterizer.

This document gives everything that is seen at the ports and registers. A
figure that verification needs is given once, here.

Ports
-----

All handshake ports are registered in both directions. A transfer happens at
a rising edge of the port's clock at which both valid and ready are high.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.06 GHz (period 0.943 ns)
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asynchronous at the pin
   * - ``pass_clk``
     - in
     - 1
     -
     - pass-through clock, 1.0 GHz
   * - ``pass_rst_n``
     - in
     - 1
     -
     - pass-through reset, active low, asynchronous at the pin
   * - ``load_valid``, ``load_ready``
     - in, out
     - 1, 1
     - core
     - node write handshake
   * - ``load_data``
     - in
     - 64
     - core
     - node index and node word (see Load format)
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - core
     - tile command handshake
   * - ``cmd_data``
     - in
     - 64
     - core
     - lane, root node and tile (see Command format)
   * - ``maskL_valid``, ``maskL_ready``
     - out, in
     - 1, 1
     - core
     - row handshake of lane L (L = 0 to 3)
   * - ``maskL_last``
     - out
     - 1
     - core
     - high with row 31 of a tile
   * - ``maskL_origin``
     - out
     - 24
     - core
     - tile of the row: y in bits 23:12, x in bits 11:0
   * - ``maskL_data``
     - out
     - 128
     - core
     - one row of 32 pixels, pixel p in bits 4p+3:4p
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring
     - register ring input, from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring
     - register ring output, to the next node
   * - ``pass_in_valid``, ``pass_in_data``
     - in
     - 1, 512
     - pass
     - image bus from the sensor deserializer
   * - ``pass_out_valid``, ``pass_out_data``
     - out
     - 1, 512
     - pass
     - image bus to the comparator
   * - ``scan_en``
     - in
     - 1
     - any
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - any
     - scan chains 0 to 7

Outputs that are not valid (``maskL_data``, ``maskL_origin``, ``maskL_last``
while ``maskL_valid`` is low, ``ring_out_data`` while ``ring_out_valid`` is
low and ``pass_out_data`` while ``pass_out_valid`` is low) hold no meaning.
The mask and ring outputs are known after reset. The pass-through data stages
take no reset, so ``pass_out_data`` is unknown until the first word has passed.

Node format
-----------

A node is a 34-bit word that describes one square of the tile.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - state of quadrant 0 (top left)
   * - 3:2
     - state of quadrant 1 (top right)
   * - 5:4
     - state of quadrant 2 (bottom left)
   * - 7:6
     - state of quadrant 3 (bottom right)
   * - 11:8
     - region class of the node's FULL quadrants
   * - 22:12
     - index of the first child
   * - 33:23
     - reserved, written as zero

.. list-table::
   :header-rows: 1

   * - State
     - Name
     - Meaning
   * - 00
     - EMPTY
     - nothing is written, the pixels read as code 0
   * - 01
     - FULL
     - every pixel of the quadrant gets the node's class
   * - 10
     - MIXED
     - the quadrant is described by a child node
   * - 11
     - reserved
     - treated as EMPTY, flag ``RESERVED_STATE``

A root node covers the whole 32x32 tile, so nodes have sizes 32, 16, 8, 4 and
2 pixels, at levels 0 to 4. The children of a node's MIXED quadrants are
stored at consecutive indices from the node's first-child index, in quadrant
order: the first MIXED quadrant's child is at the index, the second at the
index plus one, and so on. Pixel (x, y) of the tile has x counted from the
left and y from the top.

Load format
-----------

.. list-table::
   :header-rows: 1

   * - ``load_data`` bits
     - Field
   * - 10:0
     - node index (bank in 10:8, row in 7:0)
   * - 44:11
     - node word
   * - 63:45
     - reserved, zero

Each transfer writes one node. Loads are written in the order received.

Command format
--------------

.. list-table::
   :header-rows: 1

   * - ``cmd_data`` bits
     - Field
   * - 1:0
     - lane
   * - 12:2
     - root node index
   * - 24:13
     - tile x, in tiles
   * - 36:25
     - tile y, in tiles
   * - 63:37
     - reserved, zero

The tile's pixel origin is 32 times its x and y. ``maskL_origin`` returns the
tile x in bits 11:0 and the tile y in bits 23:12 with every row of the tile.

Normal operation
----------------

Loading the node store
~~~~~~~~~~~~~~~~~~~~~~

``load_ready`` is high whenever the core is out of reset. The load port holds
one transfer, and a waiting load takes the next node-store slot before any
fetch, so the port accepts one load per cycle and loads during tile traffic
cost tile rate. The
node store keeps its contents through every reset. Scan shift leaves it
unchanged, but the first clock edges after shift can write one node from the
shifted-in state, so the store is loaded again after scan (see Scan).

Tile commands
~~~~~~~~~~~~~

Each lane has four tile contexts. A command goes to the lane that its bits 1:0
name and takes that lane's free contexts in arrival order. A lane holds at most
four tiles, each from its command until row 31 of the tile is first offered on
the mask port, and a context is free while the lane holds fewer than four.
Behind a stalled mask port a lane therefore takes four tiles, and the command
port then fills. The command port holds two commands, and ``cmd_ready`` is low while
it holds two. The command at its head waits while its lane holds four tiles,
which also blocks the command behind it.

After a core reset, ``cmd_ready`` stays low until the core holds the class
map that ``CLASS_MAP_LO`` and ``CLASS_MAP_HI`` hold on the ring. The core
takes a copy of the map, and the ring copies it again for every write that
came after the copy started, so ``cmd_ready`` rises only once the core has
taken a copy and the ring has no write or copy left that the core has not
taken. The ring's report crosses into the core through a two-flop
synchronizer, so a write carried out on the ring within about one ring cycle
before ``cmd_ready`` rises can still be on its way and reaches the core
during the first tile. Every write whose frame has come back done before
``cmd_ready`` rises is in the first tile after the reset, whether it was made
during the core reset, at power-up between the release of ``ring_rst_n`` and
that of ``core_rst_n``, or after the release.

With no such write, and a core reset that starts after ``cmd_ready`` has
risen from the reset before, ``cmd_ready`` rises more than 3 ring cycles plus
5 ``core_clk`` cycles and at most 7 ring cycles plus 4 ``core_clk`` cycles
after ``core_rst_n`` rises, whatever the length of the reset: 34.2 to 73.3 ns
at 0.833 ns and 34.7 to 73.8 ns at 0.943 ns. The same range holds at
power-up, with ``core_rst_n`` released no earlier than ``ring_rst_n``. The
range follows from the handshake, with each two-flop synchronizer taking a
level at the first edge of its clock after the level changes and passing it
on at the next edge:

* From the core's take of the copy, ``cmd_ready`` rises more than 3 ring
  cycles plus 3 core cycles and at most 4 ring cycles plus 4 core cycles
  later. The ring's synchronizer takes the acknowledge within a ring cycle
  and passes it on at the next edge, the ring drops its request at the edge
  after, and its busy level one edge later. The core's synchronizer takes
  that fall within a core cycle and passes it on at the next edge, the core
  raises ``config_valid`` at the edge after, and ``cmd_ready`` one edge
  later.
* After a long reset the ring's copy waits at the release, and the core takes
  it at its third edge after ``core_rst_n`` rises, 2 to 3 core cycles later.
  ``cmd_ready`` then rises more than 3 ring cycles plus 5 core cycles and at
  most 4 ring cycles plus 7 core cycles after ``core_rst_n``.
* After a short reset the copy waits for the core's request, which the core
  raises at the edge after its synchronized reset rises, before
  ``core_rst_n`` rises for a reset of the minimum length. The ring starts the
  copy 2 to 3 ring cycles after the request, and the core takes it 2 to 3
  core cycles after that, so the ring's synchronizer takes the acknowledge
  at the first ring edge after the copy started. ``cmd_ready`` then rises 4
  ring cycles plus 3 to 4 core cycles after the copy started, at most 7 ring
  cycles plus 4 core cycles after ``core_rst_n``.
* A reset of a length between the two takes the copy at the later of the two
  times above, and so falls in the range as well. At power-up the copy that
  the ring's reset starts takes the place of the core's request: the ring
  starts it 2 to 3 ring cycles after ``ring_rst_n`` rises.

The host may lower ``cmd_valid`` without a transfer, for example to hold back
commands while it changes the class map (see Class map).

The walk
~~~~~~~~

A context fetches its root node and then walks the tree depth first, in
quadrant order. For every node it fetches:

* each FULL quadrant becomes one leaf (its x, y, size and the node's class),
* each MIXED quadrant is visited later, in quadrant order,
* EMPTY quadrants cost nothing.

The walk ends when no MIXED quadrant is left to visit. A tile of n nodes costs
exactly n fetches. The leaves of a tile never overlap, and the first write to
a word fills it, so the rows of a tile do not depend on the order of its
writes.

Only the lane's oldest unfinished tile hands leaves to the span writer. A
younger context fetches its root and walks on until it decodes a node that has
leaves, and then holds that node until it is the oldest. A tile stops
holding back the younger ones when its walk decodes its last node. A context
also holds a node while the leaf queue lacks room for all its leaves. The
last node of a walk counts as having at least one leaf, its tile-end record,
for both rules. Held cycles are counted by the ``HOLD_L`` counter.

The span writer writes a leaf of size s as s row writes of one 16-pixel word
each. The first write to a word in a tile writes the whole word, with code 0
outside the leaf, and later writes use a nibble mask, so pixels that no leaf
covers read as code 0.

Class map
~~~~~~~~~

The class map translates the 4-bit region class of a leaf into the 4-bit code
written to its pixels. Entry c is the code for class c. The map is identity
after a ring reset. It is written on the ring (``CLASS_MAP_LO`` and
``CLASS_MAP_HI``) and copied into the core after every ring write to either
register, after a ring reset and after a core reset. A leaf takes the core's
copy as it stands when the span writer writes its rows. The host should
change the map only while no tile is in flight: rows written during a copy
can carry either map, and which one is free. From release 1.1 on, the host
drives ``cmd_valid`` low, reads ``IDLE`` until its lane bits (3:0) and bit 5
read 1, writes the map, and raises ``cmd_valid`` again only after the write
has come back done. Bit 5 counts as well, because a command still in the
command port has not yet reached its lane. A command that is offered but not
yet transferred shows in no bit, so ``cmd_valid`` must be low from before the
first read (see Idle register).
In release 1.0 the host waits until row 31 of every tile that it has sent
has been transferred.

Mask output
~~~~~~~~~~~

Each lane returns each tile as 32 rows, row 0 first, on its mask port, with
``maskL_origin`` of the tile on every row and ``maskL_last`` on row 31. Pixel
p of the row (0 to 31, left to right) is in bits 4p+3:4p of ``maskL_data``.
With ``maskL_ready`` high a lane offers one row every two cycles. Each offer
holds ``maskL_valid`` high for one cycle, and a row that is not taken in that
cycle is offered again two cycles later, so ``maskL_valid`` can fall without a
transfer. A lane returns its tiles in command order. The lanes are
independent.

Fetch arbitration and tile rate
-------------------------------

One node-store access is issued per core cycle. Lane L owns the cycles whose
count modulo 4 is L, counted from the end of core reset. In each cycle the
access goes to, in this order:

#. a waiting load write,
#. the owner lane's ready contexts, oldest first,
#. the ready contexts of lanes L+1, L+2 and L+3 (modulo 4), in that lane
   order and oldest first within a lane.

A grant to another lane never moves the ownership. A context is ready when it
has a fetch request waiting. The node-fetch loop, from a fetch's issue to the
same context's next request, is four cycles without contention, so each lane
returns one tile per 64 cycles while its walks need at most 16 fetches and 64
row writes, all four lanes are loaded and the mask ports are ready. The tile
rate holds for leaf bursts no longer than the leaf queue's depth (24).

The rate is a mean, and a single interval can exceed 64 cycles. With every
lane loaded, each lane gets exactly 16 fetches per 64 cycles, so its 16-fetch
walks run back to back, and the rows of a walk's last node cannot be written
before the walk ends. When a tile's rows come later in its walk than those of
the tiles before it, the tile returns more than 64 cycles after the one
before it. Every later interval reads 64 again, so the lane stays behind a
64-cycle schedule by that amount but falls no further behind. The figures
below were measured by simulation of the release 2.1 RTL, with all four lanes
loaded, the mask ports always ready and no loads.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Tiles on each lane
     - Tile interval
   * - Tree A, with tree B as the sixth tile. Tree A has a root with three
       FULL quadrants and one MIXED one, a level-1 node of four MIXED
       quadrants, 10 level-3 nodes below its first three children (six of
       them with one FULL 2-pixel quadrant) and, last in the walk, a level-2
       node with one FULL quadrant (16 fetches, 64 row writes). Tree B is the
       same with no leaves at level 3 and four FULL quadrants in its last
       node.
     - 76 cycles from row 31 of the A before the first B to row 31 of that
       B, then 64
   * - A 15-fetch tile whose 64 rows all come from its last two nodes (two
       level-1 nodes of four FULL quadrants after leafless nodes), among
       16-fetch tiles whose rows come from the root
     - 108 to 120 cycles before the 15-fetch tile
   * - Long mixed streams
     - 64.00 to 64.04 cycles on average

A lane falls at most 60 cycles behind a 64-cycle schedule: for any two of
its tiles j and k, j before k, row 31 of tile k is transferred at most
64(k - j) + 60 cycles after row 31 of tile j. The bound holds while the
lane's walks need at most 16 fetches and 64 row writes, its mask port is
always ready, no load arrives, no context is held for leaf-queue room, and
the lane is loaded in this sense: each tile's command reaches the lane at
least three cycles before the last decode of the tile ahead of it. The other
lanes' traffic does not enter it, because no other lane takes a cycle that
the lane owns while the lane has a request waiting. The bound follows from
the arbitration, the fetch loop and the writer:

#. Let S(q) be the first cycle that the lane owns after the grant of the
   last fetch of tile q-1. It is at most one cycle after the last decode of
   tile q-1. Tile q has its first request by then, so it is granted in S(q)
   if it has a request waiting, and otherwise it already has a node in
   flight or held and is granted by S(q) + 4. It is the oldest context from
   the cycle after the last decode of tile q-1, so from that grant on it
   takes every cycle that the lane owns until its walk ends, and its p-th
   node is decoded by S(q) + 4p - 1. Its last fetch is granted by
   S(q) + 60, so S(q+1) is at most S(q) + 64.
#. A node's records reach the head of the leaf queue one cycle after its
   decode, and the writer writes one row per cycle in record order. It
   closes tile q by the latest of: 64 cycles after the exchange that handed
   tile q-1 to the reader, the cycle after the last decode of tile q, and,
   for each node p, S(q) + 4p plus the row writes of node p and the nodes
   after it. A node below the root has at most 32 row writes, so with at
   most 64 row writes in all the latest is at most S(q) + 124, which a tile
   reaches when its 15th and 16th nodes are level-1 nodes of four FULL
   quadrants each. A tile is closed no earlier than the cycle after its last
   decode, so no earlier than S(q+1).
#. The buffers are exchanged when the writer has closed a tile and the
   reader has read the tile before, which takes 64 cycles from the exchange
   before. Row 31 is transferred 66 cycles after the exchange. The exchange
   of tile k is therefore no later than the latest of 64(k - j) cycles after
   that of tile j and, for each tile q after j up to k, S(q) + 124 +
   64(k - q). With S(q) at most S(j+1) + 64(q - j - 1), and S(j+1) no later
   than the exchange of tile j, that is at most 64(k - j) + 60 cycles after
   the exchange of tile j.

Every step can hold with equality, so the bound is tight: a 16-fetch tile q
whose 64 rows come from its 15th and 16th nodes returns 124 cycles after the
tile before it when that tile is closed in S(q) and the fetches of tile q
are granted in S(q), S(q) + 4 and so on. The 15-fetch tile of the table,
whose rows come from its 14th and 15th nodes, is bounded in the same way by
120 cycles, 56 behind. A command that reaches the lane later than the
condition above, but no later than the last decode of the tile ahead, can
leave a cycle that the lane owns unused. Each such cycle adds up to four
cycles to the bound, or three counted from the tile ahead. At the start of
traffic a lane's second command can come that late behind a first tile of
one fetch, when the host sends the commands to the lanes in turn.

Measured tile rate
~~~~~~~~~~~~~~~~~~

The tile rate is measured on the testbench's workload. Each lane receives 60
tiles from a repeating mix of 12 (five 16-fetch trees of at most 64 row
writes, three all-FULL roots, two all-EMPTY roots and two three-fetch tiles
of 64 row writes that end on an all-EMPTY node), with every lane starting at
its own place in the mix. The first tile of a lane is drawn from the mix like the
others. All commands are queued at once, the mask ports are always ready and
no load arrives during the traffic.

.. list-table::
   :header-rows: 1
   :widths: 28 57 15

   * - Figure
     - Definition
     - Limit
   * - ``tile_interval_cycles``
     - cycles from the transfer of row 31 of a lane's third tile to that of
       its last tile, summed over the lanes and divided by the number of
       tile intervals summed
     - at most 64
   * - ``first_tile_latency_cycles``
     - cycles from the transfer of a lane's first command to the first offer
       of row 0 of that tile, the largest over the lanes
     -
   * - ``fetch_loop_cycles``
     - ``LOOP_WORST`` after the workload
     - at most 4

The tile interval leaves out the intervals before a lane's second and third
tiles. A lane starts with both tile buffers empty, and until its writer has
finished a tile before the reader needs it, a tile that takes longer to walk
or write than the previous tile takes to read lengthens the interval. These
two intervals can read more than 70 cycles, while every later one reads 64.
The first tile's latency is given from command to row 0, because that is when
the comparator sees the tile's first row.

In release 2.0 a leaf enters the leaf queue one cycle after the decode of its
node, so each leaf reaches the span writer one cycle later than in 1.1, and
the workload's first tile latency reads 75 cycles against 74 on release 1.1
at the same 833 ps clock (84 at 943 ps). From release 2.1 the writer reads a
leaf from the queue's staging register in the cycle after its decode, as in
1.1, so the first tile latency reads 74 again. The tile interval and the
fetch loop do not change.

A tile ends when the writer retires its last record, and its row 0 is
offered from the cycle after the buffer exchange. From release 2.1 a tile
whose last node (all EMPTY) is decoded while the writer has no record left
retires one cycle after that decode, and the first record of the next tile
can be written in the cycle after the exchange, even when its node was
decoded in the exchange cycle. In 2.0 each of these took one cycle more,
which can lengthen a tile interval to 66 cycles where a walk ends within a
cycle of the writer's last row (*Care-area rasterizer design review*, row
D2). Nothing else at the ports moves.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A load and a fetch of the same node
     - The access granted first goes first. A fetch granted in a later cycle
       than the load reads the new word, and a fetch granted earlier reads
       the old one. Because a waiting load wins every slot, a fetch never
       overtakes a load that was accepted before the fetch's context issued
       its request. Whether a fetch already waiting reads the old or new
       word is free.
   * - Two contexts requesting in one cycle
     - Decided by the arbitration order above.
   * - Two contexts of one lane with leaves
     - Only the oldest unfinished tile hands leaves to the writer, so tiles
       complete in command order.
   * - Writer and reader on one tile buffer
     - Never at once. Each lane has two buffers. The reader owns one while
       the writer fills the other, and they exchange buffers when the writer
       has finished a tile and the reader has read the last word of the
       previous one.
   * - Two commands for one lane
     - Contexts are taken in arrival order. Tiles return in that order.
   * - A ring access to a core register during a core reset
     - The frame waits in the ring node and completes after the core reset
       ends. A read then returns the value after reset.
   * - A ring write to the class map during a copy
     - A second copy follows, so the core ends with the last value written.

Malformed input
---------------

No malformed input stops a walk or hangs a port. Each sets a sticky flag in
``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Input
     - Outcome
     - Flag (``STATUS`` bit)
   * - quadrant state 11
     - the quadrant is treated as EMPTY
     - ``RESERVED_STATE`` (0)
   * - MIXED quadrant in a 2-pixel node
     - the quadrant is treated as EMPTY, and ``MIXED_PIXEL`` alone is set,
       whatever the child index
     - ``MIXED_PIXEL`` (1)
   * - child index past 2047 (first-child index plus rank of the MIXED
       quadrant)
     - that quadrant is treated as EMPTY
     - ``CHILD_RANGE`` (2)
   * - node bits 33:23 not zero
     - the bits are ignored, and the flag is set when a walk decodes the
       node, not when it is loaded
     - ``NODE_RESERVED`` (3)
   * - ``cmd_data`` bits 63:37 not zero
     - the bits are ignored
     - ``COMMAND_RESERVED`` (4)
   * - ``load_data`` bits 63:45 not zero
     - the bits are ignored
     - ``LOAD_RESERVED`` (5)

A MIXED quadrant treated as EMPTY still counts in the rank of the MIXED
quadrants after it, so the child indices of the other quadrants do not move.

Register ring
-------------

The register ring is an 8-bit daisy chain of ring nodes on ``ring_clk``. The
two blocks of the image computer share one ring, and each frame names its
target by a hop count, so no block needs a strap pin.

Frames
~~~~~~

A frame is six bytes on consecutive ring cycles with ``ring_in_valid`` high.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 3:0
     - hop count
   * - 0
     - 4
     - write (1) or read (0)
   * - 0
     - 5
     - done, set by the node that carried out the access
   * - 0
     - 7:6
     - reserved, zero
   * - 1
     - 7:0
     - register address
   * - 2 to 5
     - 7:0
     - data bits 7:0, 15:8, 23:16, 31:24

A node receives a whole frame and then acts on it:

* if done is set, it forwards the frame unchanged,
* if the hop count is not zero, it forwards the frame with the hop count less
  one,
* otherwise it carries out the access, sets done, puts the register's value
  into the data bytes of a read (a write's data bytes are forwarded
  unchanged), and forwards the frame.

A forwarded frame leaves ``ring_out_valid`` and ``ring_out_data`` as six
consecutive bytes. For an access to a ring-domain register or a frame that
only passes, its first byte is on ``ring_out_data`` in the ring cycle after
the one in which its last byte was on ``ring_in_data``. For an access to a
core register it starts after the core has answered (about five ring cycles).
A frame that arrives with valid falling before its sixth byte is dropped and
sets ``ABORTED``. The node holds one frame that waits to be forwarded and
receives the next one meanwhile. A frame is dropped, setting ``OVERRUN``, if
it completes while the previous one waits for the core or before the previous
one's sixth byte is on ``ring_out_data``. The host therefore sends one frame at
a time and waits for it to return around the ring.

Registers
~~~~~~~~~

All registers are 32 bits. An address that is not listed reads as zero and
ignores writes, and the frame still comes back done. The column Release gives
the releases in which a row applies. Release 1.1 differs from 1.0 only in the
value of ``ID`` and in ``IDLE``, which 1.0 does not have: in 1.0 address 0x12
is not listed, so it reads as zero and ignores writes. Release 2.0, the
1.2 GHz grade, has the registers of 1.1 and differs from it only in the value
of ``ID``. Release 2.2 reads the ``ID`` of 2.1 and differs from it only in
when ``cmd_ready`` rises after a core reset (see Tile commands). Read ``ID``
to tell the other releases apart.

.. list-table::
   :header-rows: 1
   :widths: 10 17 10 12 10 41

   * - Address
     - Name
     - Access
     - Reset
     - Release
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x43520001
     - 1.0
     - block identification
   * - 0x00
     - ``ID``
     - RO
     - 0x43520002
     - 1.1
     - block identification
   * - 0x00
     - ``ID``
     - RO
     - 0x43520003
     - 2.0
     - block identification
   * - 0x00
     - ``ID``
     - RO
     - 0x43520004
     - from 2.1
     - block identification
   * - 0x01
     - ``CLASS_MAP_LO``
     - RW
     - 0x76543210
     - from 1.0
     - codes of classes 0 to 7, class c in bits 4c+3:4c
   * - 0x02
     - ``CLASS_MAP_HI``
     - RW
     - 0xFEDCBA98
     - from 1.0
     - codes of classes 8 to 15, class c in bits 4(c-8)+3:4(c-8)
   * - 0x03
     - ``RING_STATUS``
     - W1C
     - 0
     - from 1.0
     - bit 0 ``OVERRUN``, bit 1 ``ABORTED``
   * - 0x10
     - ``STATUS``
     - W1C
     - 0
     - from 1.0
     - sticky flags of malformed input, bits 5:0 (see Malformed input)
   * - 0x11
     - ``LOOP_WORST``
     - RO, write clears
     - 0
     - from 1.0
     - bits 7:0, worst fetch loop in cycles (see below)
   * - 0x12
     - ``IDLE``
     - RO
     - 0x3F
     - from 1.1
     - bit L: lane L has no tile in flight (L = 0 to 3), bit 4: load port
       empty, bit 5: command port empty (see Idle register)
   * - 0x20 + L
     - ``TILES_L``
     - RO
     - 0
     - from 1.0
     - tiles returned by lane L (row 31 transferred)
   * - 0x24 + L
     - ``FETCHES_L``
     - RO
     - 0
     - from 1.0
     - node fetches issued for lane L
   * - 0x28 + L
     - ``HOLD_L``
     - RO
     - 0
     - from 1.0
     - context cycles of lane L held for leaf-queue room or tile order

``CLASS_MAP_LO``, ``CLASS_MAP_HI``, ``RING_STATUS`` and ``ID`` are in the ring
domain and reset by the ring reset. The others are in the core domain and
reset by the core reset. The counters wrap at 2^32.

``LOOP_WORST`` is the largest value, over every fetch since it was last
cleared, of the cycles from the fetch's issue (the cycle of its grant) to the
same context's next request (the first cycle in which that request can be
granted), less the cycles in which the context held its node. The time from a
command to the root's request is not measured. It saturates at 255.

Idle register
~~~~~~~~~~~~~

``IDLE`` (from release 1.1) tells the host whether the core still holds a
load, a command or a tile. It is a core-domain register with no state of its
own: the core forms it from the state of its ports and lanes. A write is
ignored and comes back done.

The core answers a register access in one core cycle, the answer cycle, and
a read returns the value that ``IDLE`` has in that cycle, as it does for the
counters. Below, cycle 1 after an edge is the ``core_clk`` cycle that starts
at that rising edge, cycle 2 the next one, and so on. A bit reads v in a
cycle if a read answered in that cycle returns v.

.. list-table::
   :header-rows: 1
   :widths: 9 31 30 30

   * - Bit
     - Reads 1 while
     - Reads 0 from
     - Reads 1 again from
   * - L (0 to 3)
     - lane L has no tile in flight: no context busy, its leaf queue and span
       writer empty, no row of any tile waiting in or offered from its tile
       buffers or its mask port
     - cycle 1 after the edge at which lane L takes a command from the
       command port, at the earliest cycle 2 after the command's transfer on
       ``cmd_*``
     - cycle 1 after the edge at which row 31 of the lane's last tile in
       flight is transferred on ``maskL_*``
   * - 4
     - the load port holds no load
     - cycle 1 after a transfer on ``load_*``
     - cycle 2 after the last transfer on ``load_*``
   * - 5
     - the command port holds no command
     - cycle 1 after a transfer on ``cmd_*`` into an empty command port
     - cycle 1 after the edge at which the command port hands its last
       command to its lane
   * - 31:6
     - never, they read 0
     -
     -

A tile is in flight in lane L in a cycle if the lane took the tile's command
at the edge that starts the cycle or earlier, and row 31 of the tile was not
transferred on ``maskL_*`` at that edge or earlier. Bit L reads 0 in exactly
those cycles in which a tile is in flight in lane L. The lane takes a command
at the edge that ends a cycle in which the command is at the head of the
command port and the lane holds fewer than four tiles (see Tile commands). A
command transferred at edge E into an empty command port, or into one whose
only command leaves at E, is therefore at the head in cycle 1 after E and, if
its lane has a free context, in the lane from cycle 2: bit 5 reads 0 in cycle
1 and bit L reads 0 from cycle 2, in which bit 5 reads 1 again unless another
command has followed. A command passes from the port to its lane at one edge,
so when bit 5 rises, its last command's tile is already in flight in its lane
in that cycle, and no cycle shows a command in neither place. Bit L stays 0
from one tile to the next if the lane takes the next command no later than
the edge at which row 31 of the previous tile is transferred.

A command offered on ``cmd_*`` and not yet transferred is not in the core
and shows in no bit of ``IDLE``. After a core reset, for example, ``cmd_ready``
stays low until the core holds the ring's class map (see Tile commands), and
``IDLE`` reads 0x3F meanwhile even if ``cmd_valid`` is high.

A command waiting in the command port is in no lane yet, and only bit 5
shows it. A command waits at the head while its lane holds four tiles, so
that lane's bit is already 0, but a command behind it, for another lane,
leaves the bit of its own lane at 1 until it has reached that lane, if the
lane has nothing else in flight.

The load port holds a load only in cycle 1 after its transfer, because a
waiting load wins the next node-store slot. Bit 4 reads 0 in cycle 1 after
each transfer on ``load_*`` and 1 in every other cycle, so loads on
consecutive edges keep it at 0. A load has been granted by the time bit 4
reads 1 again: its node is written at the end of cycle 2 after its transfer,
and every fetch granted from cycle 2 on reads the new word.

``IDLE`` therefore reads 0x3F exactly when no load is in the load port, no
command is in the command port and no tile is in flight in any lane. Once the
host has stopped sending, a read of 0x3F means that every load has been
granted and every row of every tile sent has been transferred.

While ``maskL_ready`` is low and a row of lane L is not taken, bit L reads 0
in every cycle, in the cycles of an offer and between offers alike, until
cycle 1 after the edge at which row 31 of the lane's last tile in flight is
transferred. This holds for row 31 as well, although the tile's context is
already free from the first offer of row 31 (see Tile commands). Once the
stalled lane holds four tiles, a command for it waits at the head of the
command port, so bit 5 reads 0 and the commands behind it wait as well. The
other lanes' bits and bit 4 follow their own traffic. For example, with lane
2 stalled, a command for lane 2 waiting and nothing else in flight, ``IDLE``
reads 0x1B.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - ``IDLE``
   * - ``core_rst_n``
     - While the core's synchronized reset is high the core answers no
       register access, so no read returns ``IDLE`` from those cycles (see
       Where requests meet). The reset empties the ports and every lane, so
       ``IDLE`` reads 0x3F from cycle 1 after the synchronized reset falls
       until the first transfer after it: bit 4 falls in cycle 1 after the
       first load, and bit 5 in cycle 1 after the first command, which
       ``cmd_ready`` admits only once the core holds the ring's class map. A read that
       has waited through the reset is answered in cycle 1 after the
       synchronized reset falls at the earliest. Answered in that cycle it
       returns 0x3F, and answered later it shows the transfers since the
       reset. Tiles, commands and loads lost at the reset do not show after
       it.
   * - ``ring_rst_n``
     - No change. Tiles in flight keep running and the bits keep following
       them, though no frame reaches the core while the ring node is in
       reset. A read whose frame is lost at the ring reset is sent again and
       returns the value of its new answer cycle.
   * - ``pass_rst_n``
     - No change.

At power-up ``IDLE`` has no meaning until the core reset has acted, as for
every core register. In release 1.0 address 0x12 reads zero, which would
show every lane and port as busy for ever, so a host that waits for 0x3F
reads ``ID`` first.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``core_clk``
     - 0.943 ns
     - 10 ns
   * - ``pass_clk``
     - 1.000 ns
     - 10 ns
   * - ``ring_clk``
     - 10 ns
     - 10 ns

Every clock runs continuously in mode ``func``. The clocks are stopped only to
change ``scan_en`` (see Scan). A class-map write reaches the core only on
``core_clk`` edges.

The three clocks are mutually asynchronous. Only the ring and core domains
exchange signals: the class-map copy and the core register access, each a
four-phase handshake through two-flop synchronizers with the data held stable
from request to acknowledge, the core's level that asks for a first copy
after a core reset, and the ring's level that reports a write or copy not yet
taken by the core, each through a two-flop synchronizer. The core keeps each
acknowledge through a core reset, so a word that the ring is taking never
changes under it.

Resets
------

Each domain has its own reset, asynchronous at the pin. A two-flop
synchronizer of the domain's clock brings it in, and the logic is reset
synchronously. The synchronized reset rises two to three edges after the pin
falls and falls two to three edges after the pin rises. Every clock gate
passes the clock while its domain is in reset, except those of the words held
for a crossing (the copied class map, the read word and the ring node's frame
registers), which take no reset. Every ready and valid at a port is low while
the synchronized reset of the logic behind it is high.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Reset
     - What it does
     - Minimum length
   * - ``core_rst_n``
     - Empties the load and command ports, every context, leaf queue, span
       writer, tile buffer state and mask output. Clears ``STATUS``,
       ``LOOP_WORST`` and the counters, restarts the slot count, and sets the
       core's class map to identity until the first copy from the ring
       arrives. The node store and the ring domain keep their contents.
     - 4 ``core_clk`` cycles
   * - ``ring_rst_n``
     - Clears the ring node (a frame in it is lost), ``RING_STATUS`` and the
       handshakes' ring side, sets the class map to identity and starts a
       copy of it to the core. Tiles in flight keep running.
     - 4 ``ring_clk`` cycles
   * - ``pass_rst_n``
     - Clears both pass-through valid stages. The data stages are not reset.
     - 4 ``pass_clk`` cycles

The minimum length lets the two-flop synchronizer assert the domain's reset for
at least one full edge. Every register of the domain takes its reset value at
that edge, because every clock gate is open in reset, so no pipeline needs more
than one edge. No handshake across clocks needs the reset to be longer: each
side restarts its handshake from the other side's level after the reset ends,
so a handshake cut by a reset of either side completes afterwards. The three
resets can be applied in any order and overlap in any way.

At power-up every register holds an arbitrary value until its domain's reset
has acted, and the ring can raise a class-map copy from that state. Assert all
three resets at power-up, hold each for its minimum length, and release
``core_rst_n`` no earlier than ``ring_rst_n``. The map that ``cmd_ready``
waits for (see Tile commands) is then the ring's identity map, or the map
written between the two releases.

Transfers lost at a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

* Core reset: every tile whose last row has not been transferred when the
  synchronized reset rises is lost, and no row of it appears after the reset.
  Rows transferred before the synchronized reset rises are complete. A load
  accepted six or more cycles before the synchronized reset rises is written,
  and a later one may or may not be. After the reset, the host sends its lost
  commands again.
* Ring reset: the frame in the node, if any, is lost, and the host sends it
  again.
* Pass reset: the two words in the pass-through stages are lost.

A port accepts a transfer in the first cycle after its synchronized reset
falls. ``load_ready`` rises in that cycle. ``cmd_ready`` rises later, once
the core holds the ring's class map (see Tile commands).

Scan
----

Every flop is a scan flop. There are eight chains, 0 to 5 on ``core_clk``, 6
on ``pass_clk`` and 7 on ``ring_clk``, from ``scan_in[k]`` to
``scan_out[k]``. The chains invert, because the scan flops have only an
inverted output. With ``scan_en`` high every clock gate is open, and the
memories take no read or write. After scan patterns, reset every domain,
because the register state is arbitrary, and load the node store again before
functional use (see Loading the node store). ``scan_out`` has no meaning
while ``scan_en`` is low.
Change ``scan_en`` only while every clock is stopped. Each mode's timing holds
it constant, so no path from it is checked against a clock edge.
