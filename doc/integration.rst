Care-area rasterizer integration
================================

The care-area rasterizer (``care_raster``) is a hard block of 185.328 x
116.640 um on ASAP7. It holds 20 SRAM macros and about 44,000 cells (44,101
function cells and 336 spare cells without taps and fill in release 2.2, run
r26) in one
flat level, with its own power grid up to M9. The image
computer carries two instances, one for each half of the sensor swath. Each
takes host loads and commands and the register ring on its west edge, returns
masks to the comparator on its east edge, and passes the 512-bit image bus
from its north edge to its south edge. This guide tells you how to place the two instances,
what each pin and port budget is, and what the hand-off set contains.

The ports and registers are specified in *Care-area rasterizer interface*. The
sizes, budgets and grid are derived in *Care-area rasterizer plan* and
*Care-area rasterizer floorplan and flow*.

Hand-off set
------------

One command builds release 2.2 from a checkout of its release commit,
``e2971eb``, from the repository's root:

.. code-block:: text

   make release                      # build, both sign-offs, own checks, hand-off set
   make views-withdrawn-selftest     # the withdrawn-RAM test on planted views

``make release`` builds the one 2.2 database, signs it off at the 1.2 GHz
grade (``signoff/care_raster_1200.toml``) and at 1.06 GHz
(``signoff/care_raster.toml``), runs the own checks and writes the hand-off
set into ``build/handoff/2.2``. Every stage runs at eight threads, the only
count that the Makefile accepts. Placement repeats at that count, but the
clock-tree stage's last mirroring pass did not repeat between two builds of
the same inputs (runs r25 and r26), so a rebuild gives one of two databases,
each of which an earlier build also gave, and sign-off judges it again. Run one ``make release`` at a time: two side by side exceed 48 GB of
memory in sign-off. ``make views`` stops without building anything if a
stage of the database is not up to date, so that a hand-off set always comes
from the database that was signed off. Release 2.1 is built the same way from
its release commit, ``46344a8``, into ``build/handoff/2.1``, release 2.0
from ``766ac83`` into ``build/handoff/2.0``, and releases 1.0 and 1.1 from
``dcf9718``, whose ``make release`` writes ``build/handoff/1.0`` and
``build/handoff/1.1``.

Each set is written from its final database. Every view is read back with
the tool that uses it, and a view with an error or a warning that marks it
as bad stops the step. The step then copies the sign-off reports, writes
``MANIFEST.txt`` (the release, the source commit, and the size, SHA-256 and
making stage of each file) and runs the withdrawn-RAM test over every view.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Content
     - Read back by
   * - ``care_raster.gds``
     - layout, top cell ``care_raster``, the three SRAM masters as empty
       cells
     - KLayout: one top cell, bounding box equal to the die
   * - ``care_raster.lef``
     - abstract: size, pins with layers and shapes, ``VDD`` and ``VSS`` on
       M9, obstructions on every layer that holds a shape
     - OpenROAD ``read_lef``
   * - ``care_raster_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model at each corner, mode ``func`` of the 1.2 GHz grade
     - OpenSTA ``read_liberty``, Yosys ``read_liberty -lib``
   * - ``care_raster.v``, ``care_raster_pg.v``
     - final netlist without and with supply pins, taps, fill and decap left
       out
     - OpenSTA ``link_design`` against the kit's Liberty and the macros'
   * - ``care_raster.spef``
     - parasitics of the final layout
     - OpenSTA ``read_spef`` on the linked netlist, every net annotated
   * - ``care_raster_1200_func.sdc``, ``care_raster_1200_shift.sdc``,
       ``care_raster_func.sdc``, ``care_raster_shift.sdc``
     - constraints of each mode, stand-alone, at the 1.2 GHz grade (833 ps
       core period) and at 1.06 GHz (943 ps)
     - OpenSTA ``read_sdc`` on the linked netlist, same worst slacks as the
       project's constraints
   * - ``care_raster_pins.rst``
     - pin table of the abstract, the one below
     -
   * - ``care_raster_spares.csv``
     - spare cells by group: the group's centre and clock, each cell's
       name, type, place, orientation and ``dont_touch``, written by
       ``flow/views_spares.tcl`` from the final database
     -
   * - ``setup_platform.sh``
     - the script that makes the run-time copy of the kit's platform without
       the withdrawn ``fakeram7_2048x39``
     -
   * - ``signoff/care_raster_1200/``, ``signoff/care_raster/``
     - for each grade's sign-off run, ``report.json``, the timing reports of
       every mode and corner (``timing/MODE/CORNER``) and the static IR-drop
       report (``ir``)
     -

The Liberty models and the SDC files give times in ps and capacitances in
fF, as the kit's Liberty does. The platform's extraction rules hold one
corner only, so ``care_raster.spef`` is the single extraction and stands for
SS, TT and FF alike. No minimum or maximum RC corner exists. The SRAM macros
have typical timing views only, so every figure through them, in the models
and in the sign-off reports alike, is an estimate at every corner.

The kit has no layout for its SRAM macros, so the GDS holds each of the three
masters as an empty cell under its own name. Your stream-out must put the
macros' layout in.

The power-aware netlist names ``VDD`` and ``VSS`` on every instance. The
kit's macro Liberty has no supply pins, so a timer reports the macros' two
supply connections as unknown pins (20 macros, 40 messages), and nothing else.

Outline and pins
----------------

The block is 185.328 x 116.640 um with its origin at the lower-left corner.
Every signal pin is 0.4 um deep, on M4 and M6 on the west and east edges and
on M7 on the north and south edges, centred on a routing track of the kit's
track definition. Each ``pass_in_data`` bit stands straight above its
``pass_out_data`` bit.

The tables below are generated by ``flow/views_pin_table.py`` from the
abstract ``care_raster.lef`` and pasted here. ``make views`` writes the same
tables to ``care_raster_pins.rst`` of every hand-off set, so take that file
when your hand-off set is newer than this guide. Adjacent pins of one port are
merged into a row. Centres are in um from the origin, and a bus row gives the
bit at each end.

The tables here come from the hand-off set of run r07.

West edge
~~~~~~~~~

171 pins at x = 0, listed north to south.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 12 40

   * - Ports
     - Dir
     - Pins
     - Layers
     - Centre y (um)
   * - ``ring_clk``
     - input
     - 1
     - M4
     - 115.212
   * - ``ring_rst_n``
     - input
     - 1
     - M6
     - 114.576
   * - ``ring_in_data[7:0]``
     - input
     - 8
     - M4, M6
     - 113.868 (bit 0) to 109.200 (bit 7)
   * - ``ring_in_valid``
     - input
     - 1
     - M4
     - 108.540
   * - ``ring_out_data[7:0]``
     - output
     - 8
     - M4, M6
     - 107.856 (bit 0) to 103.164 (bit 7)
   * - ``ring_out_valid``
     - output
     - 1
     - M6
     - 102.480
   * - ``load_data[63:0]``
     - input
     - 64
     - M4, M6
     - 101.820 (bit 0) to 59.664 (bit 63)
   * - ``load_ready``
     - output
     - 1
     - M4
     - 59.004
   * - ``load_valid``
     - input
     - 1
     - M6
     - 58.320
   * - ``core_clk``
     - input
     - 1
     - M4
     - 57.660
   * - ``core_rst_n``
     - input
     - 1
     - M6
     - 56.976
   * - ``cmd_data[63:0]``
     - input
     - 64
     - M4, M6
     - 56.316 (bit 0) to 14.160 (bit 63)
   * - ``cmd_ready``
     - output
     - 1
     - M4
     - 13.452
   * - ``cmd_valid``
     - input
     - 1
     - M6
     - 12.816
   * - ``scan_en``
     - input
     - 1
     - M4
     - 12.108
   * - ``scan_in[7:0]``
     - input
     - 8
     - M4, M6
     - 11.472 (bit 0) to 6.780 (bit 7)
   * - ``scan_out[7:0]``
     - output
     - 8
     - M4, M6
     - 6.096 (bit 0) to 1.404 (bit 7)

North edge
~~~~~~~~~~

515 pins at y = 116.64, listed west to east.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 12 40

   * - Ports
     - Dir
     - Pins
     - Layers
     - Centre x (um)
   * - ``pass_in_data[255:0]``
     - input
     - 256
     - M7
     - 1.232 (bit 0) to 91.984 (bit 255)
   * - ``pass_in_valid``
     - input
     - 1
     - M7
     - 92.304
   * - ``pass_clk``
     - input
     - 1
     - M7
     - 92.688
   * - ``pass_rst_n``
     - input
     - 1
     - M7
     - 93.008
   * - ``pass_in_data[511:256]``
     - input
     - 256
     - M7
     - 93.392 (bit 256) to 184.080 (bit 511)

East edge
~~~~~~~~~

620 pins at x = 185.328, listed north to south.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 12 40

   * - Ports
     - Dir
     - Pins
     - Layers
     - Centre y (um)
   * - ``mask0_valid``
     - output
     - 1
     - M4
     - 115.452
   * - ``mask0_ready``
     - input
     - 1
     - M6
     - 115.280
   * - ``mask0_last``
     - output
     - 1
     - M4
     - 115.116
   * - ``mask0_origin[23:0]``
     - output
     - 24
     - M4, M6
     - 114.896 (bit 0) to 110.652 (bit 23)
   * - ``mask0_data[127:0]``
     - output
     - 128
     - M4, M6
     - 110.480 (bit 0) to 87.036 (bit 127)
   * - ``mask1_valid``
     - output
     - 1
     - M4
     - 86.844
   * - ``mask1_ready``
     - input
     - 1
     - M6
     - 86.672
   * - ``mask1_last``
     - output
     - 1
     - M4
     - 86.460
   * - ``mask1_origin[23:0]``
     - output
     - 24
     - M4, M6
     - 86.288 (bit 0) to 82.044 (bit 23)
   * - ``mask1_data[127:0]``
     - output
     - 128
     - M4, M6
     - 81.872 (bit 0) to 58.428 (bit 127)
   * - ``mask2_valid``
     - output
     - 1
     - M4
     - 58.236
   * - ``mask2_ready``
     - input
     - 1
     - M6
     - 58.064
   * - ``mask2_last``
     - output
     - 1
     - M4
     - 57.852
   * - ``mask2_origin[23:0]``
     - output
     - 24
     - M4, M6
     - 57.680 (bit 0) to 53.436 (bit 23)
   * - ``mask2_data[127:0]``
     - output
     - 128
     - M4, M6
     - 53.264 (bit 0) to 29.772 (bit 127)
   * - ``mask3_valid``
     - output
     - 1
     - M4
     - 29.628
   * - ``mask3_ready``
     - input
     - 1
     - M6
     - 29.392
   * - ``mask3_last``
     - output
     - 1
     - M4
     - 29.244
   * - ``mask3_origin[23:0]``
     - output
     - 24
     - M4, M6
     - 29.072 (bit 0) to 24.828 (bit 23)
   * - ``mask3_data[127:0]``
     - output
     - 128
     - M4, M6
     - 24.592 (bit 0) to 1.164 (bit 127)

South edge
~~~~~~~~~~

513 pins at y = 0, listed west to east.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 12 40

   * - Ports
     - Dir
     - Pins
     - Layers
     - Centre x (um)
   * - ``pass_out_data[255:0]``
     - output
     - 256
     - M7
     - 1.232 (bit 0) to 91.984 (bit 255)
   * - ``pass_out_valid``
     - output
     - 1
     - M7
     - 92.304
   * - ``pass_out_data[511:256]``
     - output
     - 256
     - M7
     - 93.392 (bit 256) to 184.080 (bit 511)

Supply pins
~~~~~~~~~~~

Each supply pin is a set of vertical straps, given by the centres of the first and the last.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 8 10 10 12 12 24

   * - Pin
     - Use
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First x (um)
     - Last x (um)
     - y (um)
   * - ``VDD``
     - power
     - M9
     - 34
     - 2
     - 5.400
     - 5.780
     - 183.980
     - 1.071 to 115.569
   * - ``VSS``
     - ground
     - M9
     - 34
     - 2
     - 5.400
     - 3.080
     - 181.280
     - 1.071 to 115.569

Clocks and resets
-----------------

The three clocks are mutually asynchronous. Only the ring and core domains
exchange signals, through the block's own synchronizers, so you need no
relation between the clocks at your level.

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Mode ``func``
     - Mode ``shift``
   * - ``core_clk``
     - west
     - 0.943 ns (1.06 GHz)
     - 10 ns
   * - ``pass_clk``
     - north
     - 1.000 ns
     - 10 ns
   * - ``ring_clk``
     - west
     - 10 ns
     - 10 ns

Each domain has its own reset, active low and asynchronous at the pin. A
two-flop synchronizer of the domain's clock brings it in, so the pin needs no
timing relation to its clock. In operation the resets can be applied in any
order and overlap in any way. At power-up, assert all three, hold each for its
minimum length and release ``core_rst_n`` no earlier than ``ring_rst_n``, so
that the first class map that the core takes is the ring's reset map.

.. list-table::
   :header-rows: 1

   * - Reset
     - Edge
     - Minimum length
   * - ``core_rst_n``
     - west
     - 4 ``core_clk`` cycles
   * - ``ring_rst_n``
     - west
     - 4 ``ring_clk`` cycles
   * - ``pass_rst_n``
     - north
     - 4 ``pass_clk`` cycles

The clock must run while its reset is asserted, because the synchronizer and
the synchronous reset of the logic need its edges. After scan patterns, reset
every domain and load the node store again.

Port budgets
------------

The block is implemented and timed against the budgets below. Each delay
counts from the mean clock arrival at the block's own registers. In the hand-
off SDC this appears as ``-reference_pin`` on the clock pin of the register
nearest that mean, so your tool places the budget at the right point of the
block's clock tree. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output loaded with 10 fF. The clock uncertainty is 30 ps for setup and 10 ps
for hold, with 5% on-chip variation (10% on the SRAM macros).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Ports
     - Clock
     - Outside, ``func``
     - Left inside, ``func``
     - Outside, ``shift``
     - Minimum
   * - ``load_*``, ``cmd_*``
     - ``core_clk``
     - 470 ps
     - 443 ps
     - 4 ns
     - 0
   * - ``mask*``
     - ``core_clk``
     - 380 ps
     - 533 ps
     - 4 ns
     - 0
   * - ``pass_in_*``, ``pass_out_*``
     - ``pass_clk``
     - 450 ps
     - 520 ps
     - 4 ns
     - 0
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - 5.97 ns
     - 4 ns
     - 0
   * - ``scan_in[k]``, ``scan_out[k]``
     - the chain's clock
     - no setup check
     - 
     - 4 ns
     - 0

The outside delay is the part of the period that your logic and wires take
(the maximum input or output delay), and the minimum is the hold side. Chains
0 to 5 run on ``core_clk``, chain 6 on ``pass_clk`` and chain 7 on
``ring_clk``. ``scan_en`` is held low in ``func`` and high in ``shift``, where
it has a 4 ns budget against ``core_clk``. Change it only while every clock is
stopped. Each reset pin reaches only the
first stage of its synchronizer, within one period of its clock, and has no
hold check.

Placing the two instances
-------------------------

Place both instances in R0, one above the other, with their west edges on
one vertical line. Both then face the host with their load, command, ring,
clock, reset and scan pins and face the comparator with their mask ports.
The two instances share one register ring. Run it from the host into one
instance's ``ring_in``, from its ``ring_out`` into the other's ``ring_in`` and
on from the second ``ring_out``, all along the west side. The order sets each
instance's hop count, and no strap pin is needed.

The image bus of each half enters its instance on the north edge and leaves
on the south edge at the same x positions. In the stack, the upper
instance's ``pass_out`` pins therefore face the lower instance's ``pass_in``
pins. Leave a routing channel between the two for the 513 outputs of one and
the 513 inputs of the other, since they stand on the same M7 tracks and
cannot be joined by abutment.

Give ``place_macro`` the lower-left corner of each instance. Without
``-exact`` it moves the instance so that every pin lies on your tracks, which
for R0 puts the corner on a multiple of 0.064 um in x and 0.192 um in y. With
``-exact`` you must choose such a corner yourself.

A mirrored copy (MY) would change the following:

* The west and east edges swap. The host, ring, clock, reset and scan pins
  move to the east edge and the mask ports to the west edge, so an MY copy
  only fits where the host lies east of it and the comparator west.
* The pass-through keeps ``pass_in`` on the north edge and ``pass_out`` on the
  south edge, but the order along x reverses: ``pass_in_data[511:256]`` comes
  first from the west, then ``pass_rst_n``, ``pass_clk`` and
  ``pass_in_valid``, then ``pass_in_data[255:0]`` with bit 0 easternmost. An
  MX or R180 copy would instead bring the bus in from the south.
* The scan chains themselves do not change, because their order is fixed in
  the netlist, but both ends of every chain then lie near the east edge, so
  your scan routing must reach the block from the comparator side. The
  north-to-south order of ``scan_in[7:0]`` and ``scan_out[7:0]`` stays.
* The block's width, 185.328 um, is not a whole number of M7 pitches
  (0.064 um), so the M7 pins of an MY copy land on your tracks only with the
  corner at a multiple of 0.064 um plus 0.048 um in x. ``place_macro``
  without ``-exact`` finds this position. The y grid of 0.192 um stays.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9, each a set of vertical straps
over the full height of the core (see the supply rows of the pin table). The
block's grid has M1 and M2 rails, M5 and M6 straps that also reach the
macros' M4 supply pins, M7 straps, and an M8 and M9 mesh. Connect your grid to
the M9 straps from above. *Care-area rasterizer floorplan and flow*, Power
grid, gives every layer's width and pitch and the bump positions.

The feed model of the plan is one ``VDD`` and one ``VSS`` bump every 50 um on
each rail, each feeding the M9 straps under its 16 um pad, and the sign-off
IR run feeds the grid at exactly those points. The plan estimates the block's
power at about 48 mW, 36 mW of it in the macros. The sign-off IR run takes
118.5 mW of macro power, so its drop is a bound rather than an estimate of
normal operation. In run r07 it took 128.07 mW in all and read 2.11% on
``VDD`` and 1.76% on ``VSS``.

The static IR-drop target is 3% per rail at the slow corner (18.9 mV at
0.63 V), and the block's own grid takes the whole 3%. No part of it is left
for your level. The drop of your grid and bumps from the supply to the
block's M9 pins adds to the block's figure, so the total at the cells will
be above 3% unless your budget for the chip allows for it. If your bumps sit
elsewhere than the feed model assumes, the block's own drop changes too.

Routing over the block
----------------------

Inside the block, M1 to M7 carry signals and M8 and M9 carry only power. The
abstract obstructs M1 to M9 over the whole outline, because every layer holds
shapes, so route no signal of your own across the block. Bring your wires to
the pins at the edges and your supply to the M9 straps.

Image bus pass-through
----------------------

The pass-through is two register stages of the 512-bit bus on ``pass_clk``,
its own 1.0 GHz clock, with no logic of the rasterizer on the path. A word
that the block samples with ``pass_in_valid`` high at one ``pass_clk`` edge
leaves the second stage at the next edge, with ``pass_out_valid`` high, so
your receiver samples it two cycles after the block did. There is no ready:
every valid word passes, one per cycle at most. The data stages take no
reset, so ``pass_out_data`` is unknown until the first word has passed, and a
``pass_rst_n`` loses the two words in the stages. ``pass_out_valid`` is low
while the synchronized pass reset is asserted.

Timing views and their limits
-----------------------------

The models are written in mode ``func``, one corner per timer session, with
the extracted parasitics and propagated clocks. They leave out the port
drivers of the block's constraints, so your own drivers apply. The block's
port budgets are not part of the models. Time scan shift with the netlist,
the parasitics and the shift SDC of your grade.

The SDC files are written by OpenSTA after it has read the project's
constraints of each mode on the final netlist and parasitics at SS, where the
reference register of each clock's port budgets is picked. They source no
other file and name the kit's library cells only for the drivers and the
macro derates. Read on the same netlist and parasitics, they give exactly the
worst setup and hold slack of the project's constraints.

Every figure that passes through an SRAM macro rests on the kit's typical-only
macro views, with a 10% derate on top of the 5% on-chip variation, and is an
estimate at every corner. This holds for the macros' clock-to-output in the
fetch loop, for every arc of the models that crosses a macro, and for the
macro power in the IR figure.

State of sign-off
-----------------

The current hand-off set is release 2.2's (``build/handoff/2.2``), whose
figures are in section Release 2.2 below. It comes from run r26,
``make release`` of commit ``e2971eb`` on a fresh clone with an empty build
folder: every stage from synthesis on, both grades signed off (SIGNOFF PASS,
28 passed each), every own check and the hand-off set, and then
``signoff run --release`` on both grades (SIGNOFF PASS, 29 passed each,
record compared). The gate-level runs of run r26 include the class-map writes
during and around a core reset and at power-up, on the final netlist. Port skew in mode ``func`` reads 40.1 ps on ``core_clk``, 20.6 ps on ``pass_clk`` and 27.8 ps on ``ring_clk``, within each
clock's limit at both grades.

The margins are small, so leave the block's own setup and hold margin to
your level's timing. Sign-off's DRC drew 46 of the die's 228
windows of 10 um in run r26, weighted to where there are more wires, and found
no violation in them. The other windows of the 2.2 GDS were not checked. The
values are in ``report.json`` of each grade's sign-off folder in the hand-off
set.

The hand-off set of release 2.1 (run r21) was built by ``make release`` of
its release commit in the build folder of an earlier build, reusing its
stages through the first timing ECO. The hand-off sets of release 2.0 (run r15) and of releases 1.0 and 1.1 (run
r10) were each built by one ``make release`` on a clean checkout of their
release commit with an empty build folder.

Release 1.1
-----------

Release 1.1 adds one register and changes one value, and nothing else that
you connect to. ``IDLE`` at ring address 0x12 reads 0x3F exactly when no
load, command or tile is in flight, and ``ID`` reads 0x43520002 in place of
0x43520001 (*Care-area rasterizer interface*, Registers and Idle register).
A host that waits for ``IDLE`` should read ``ID`` first, because 0x12 reads
zero in 1.0. Before it changes the class map, the host holds ``cmd_valid``
low and waits for ``IDLE`` bits 3:0 and 5 to read 1 (Class map).

1.1 is an ECO on the 1.0 database. The outline, the pins (shapes, layers and
order), the macros, the clock tree and the place of every 1.0 cell are
unchanged, which sign-off's frozen check confirms, so the LEF and the pin
table of 1.0 stand for 1.1 as well. The ECO added 191 cells and
removed 73 in the ring bridge's read path and the ring node's ID
logic, and routed about 500 nets again.

``make release`` ends by comparing the timing models of the two sets, table
by table (``build/handoff/compare_1.0_1.1.txt``, written by
``flow/views_compare.py``). Of the 7,250 tables at each corner, 5,021 differ
at SS (5,020 at TT, 5,014 at FF), nearly all by less than a picosecond, from
the wiring that the ECO routed again. One input moves by more:

.. list-table:: Largest changes from the 1.0 to the 1.1 timing models (run r10)
   :header-rows: 1

   * - Arc
     - SS 1.0
     - SS 1.1
     - FF 1.0
     - FF 1.1
   * - ``ring_in_valid`` hold to ``ring_clk``, falling input
     - 23.7 ps
     - 55.9 ps
     - 16.9 ps
     - 45.0 ps
   * - ``ring_in_valid`` hold, rising input
     - -12.8 ps
     - 23.1 ps
     - 5.6 ps
     - 33.3 ps
   * - ``ring_in_valid`` setup, falling input
     - 301.9 ps
     - 257.4 ps
     - 168.5 ps
     - 130.5 ps

The port buffer of ``ring_in_valid`` drives the ring node's byte counter and
the old gates of the ring node's ``frame_data[1:0]`` cone, which the ECO
replaced by the new ones, so the ECO routed that net again. It came out
shorter (20.3 fF in place of 27.0 fF at FF), the slew at the gates that it
drives fell from 72 to 56 ps, and the shortest path from the port, into the
ring node's ``byte_count[1]``, became 26.5 ps faster at FF (an own timing
report of the two final databases, mode ``func``, FF alone). The hold
requirement of ``ring_in_valid`` therefore rises
by up to 36 ps and its setup requirement falls by up to 44 ps. The port
budget above still holds, since its minimum of 0 counts from the mean clock
arrival at the block's ring registers (211 ps after the ``ring_clk`` pin at
SS in sign-off), and sign-off's port timing passes in 1.1. A top that times
the ring with the models must use the 1.1 models for a 1.1 instance.
``ring_in_data[5]`` moves by 6.6 ps at SS. Every other arc,
clock-to-output and clock-tree path included, moves by at most 2.6 ps at SS,
1.7 ps at TT and 2.2 ps at FF. No arc was added or removed.


Release 2.0
-----------

Release 2.0 is a drop-in for release 1.1's abstract at a faster grade. It has
1.1's function and registers, and ``ID`` reads 0x43520003, so a host tells
the releases apart by ``ID`` alone. The outline, the pin names, layers,
shapes, positions and order of the 2.0 LEF equal those of 1.1
(``flow/views_lef_compare.py`` on both sets: 1,821 pins and 1,887 pin shapes
compared, runs r13 and r15), so you swap the abstract without touching the chip
floorplan. The first tile comes one cycle later than in 1.1 at the same clock
(*Care-area rasterizer interface*, Measured tile rate), and the tile interval
and the fetch loop do not change.

One database serves both grades. It is signed off with the core clock at
833 ps (``signoff/care_raster_1200.toml``) and at 943 ps
(``signoff/care_raster.toml``), every other clock and every port budget as in
1.1. Use ``care_raster_1200_func.sdc`` and ``care_raster_1200_shift.sdc`` for a
1.2 GHz instance and ``care_raster_func.sdc`` and ``care_raster_shift.sdc`` for
a 1.06 GHz one. The Liberty models are written with the 1.2 GHz grade's
functional constraints.

.. list-table:: Sign-off figures of release 2.0 (runs r13 and r15, one database) against 1.1 (run r10)
   :header-rows: 1

   * - Figure
     - Limit
     - 1.1 at 943 ps
     - 2.0 at 833 ps
     - 2.0 at 943 ps
   * - Setup WNS at SS, every mode and clock
     - 0
     - +0.7 ps
     - +12.5 ps
     - +122.5 ps
   * - Hold WNS at SS, TT and FF, every mode
     - 0
     - +0.7 ps
     - +0.6 ps
     - +0.6 ps
   * - Clock slew at TT
     - 60 ps
     - 52.8 ps
     - 50.8 ps
     - 50.8 ps
   * - Power at SS, the workload
     -
     - 128.1 mW
     - 139.7 mW
     - 128.6 mW
   * - Static IR drop, worst rail, at SS
     - 3%
     - 2.11%
     - 2.31%
     - 2.11%
   * - SLVT share
     - 32%
     - 1.4%
     - 0.9%
     - 0.9%
   * - Cells without taps and fill
     -
     - 42,114
     - 41,969
     - 41,969

The power at 833 ps came out at the plan's budget of about 140 mW, and the
drop at 2.31%, as the plan estimated from 1.1's figures. Budget your supply
for 139.7 mW an instance at 1.2 GHz. Of it, 128.9 mW is in the macros
(36.0 mW of that is the specification's fixed macro power), 4.8 mW in the
clock and 3.3 mW is leakage. Macro figures rest on typical-only views and
are estimates.

Every arc of the timing models differs from 1.1's, because 2.0 is a new
placement and tree. At SS, 4,713 of the 7,250 tables move by more than 1 ps
(4,663 at TT), and 1,736 pins have such a table. The largest moves at SS are
the clock-to-output of ``mask0_data[123]`` (+108.8 ps), the setup of
``ring_in_valid`` (+99.9 ps) and of ``load_data[60]`` (-90.4 ps), and the
hold of ``cmd_data[60]`` (-81.2 ps). The block's clock insertion moves by
-19.3 ps on ``core_clk`` and +28.8 ps on ``pass_clk`` at most. Time a 2.0
instance with the 2.0 models. The port budgets of the specification hold at
both grades, which sign-off's port timing checks. The full comparison,
corner by corner, is ``runs/r13_compare_1.1_2.0.txt``, written by ``make
views-compare OLD_HANDOFF=`` with 1.1's set.

Release 2.1
-----------

Release 2.1 is a drop-in for release 2.0's abstract. Its outline, pin names,
layers, shapes, positions and order equal 2.0's (``make lef-compare`` against 2.0's set: outline, pin names, order, directions, layers and shapes equal, 1,821 pins and 1,887 pin shapes, run r21), so you swap the
abstract, the Liberty models and the netlist without touching the chip
floorplan. ``ID`` reads 0x43520004, so a host tells 2.1 from 2.0 by ``ID``
alone. The function at the ports is 2.0's apart from the tile-end timing
below, and the same database is signed off at 833 ps and at 943 ps with the
constraint files of 2.0.

Tile-end timing
~~~~~~~~~~~~~~~

A tile whose walk ends within a cycle or two of the writer's last row loses
one or two cycles in 2.0, so that tile or the next reads 65 or 66 cycles.
Release 2.1 reads a record at the head one cycle after its decode, closes a
tile one cycle after its last decode when the writer has nothing left, and
hands the next tile's first record to the writer at the buffer exchange
(*Care-area rasterizer interface*, Measured tile rate). The workload reads
64 cycles on 2.1, 2.0 and 1.1 alike. A single interval can exceed 64 cycles
when a tile's rows come later in its walk than those of the tiles before it,
while the mean stays at 64 (*Care-area rasterizer interface*, Fetch
arbitration and tile rate). Node-store loads during traffic take fetch slots
and can move a walk's end to within a cycle or two of the writer's last row.
The bench's tile-end case moves it with loads on one lane and measures the
tile intervals:

.. list-table:: Tile intervals around a walk that ends late (``+test=slots``)
   :header-rows: 1

   * - Last decode against the last row (2.1's W)
     - 2.0
     - 1.1
     - 2.1
   * - W-6 to W-2
     - 64
     - 64
     - 64
   * - W-1
     - 65 on the next tile
     - 65 on the next tile
     - 64
   * - W
     - 66
     - 66
     - 65, the walk's own end
   * - W+1, W+2
     - 67, 68
     - 67, 68
     - 66, 67, the walk's own end

Releases 1.1 and 2.0 therefore have the miss, by one cycle on the next tile
from W-1 on. Release 1.0 has 1.1's tile path and was not run. From W on a
walk's end is later than its last row, and 2.1 closes the tile one cycle after
the last decode, one cycle sooner than 2.0 and 1.1. The first tile latency of
2.1 reads 74 cycles at 833 ps, one less than 2.0 and equal to 1.1.

Spare cells
~~~~~~~~~~~

The block holds 28 spare groups, 336 cells beside 44,623 function
cells: in each group one scan flop (on ``core_clk``, or on ``ring_clk`` for
the group beside the ring node), two inverters, two NAND2, two NOR2, an
AND-OR, an OR-AND, an XOR and a buffer, inputs tied through a tie cell and
outputs open. ``care_raster_spares.csv`` in the hand-off set lists every
spare cell with its group, type and place. The spare flops sit on the scan
chains of their clock, so a metal-only fix keeps full scan, and the chains
are a few flops longer than in 2.0 (*Care-area rasterizer floorplan and
flow*, Spare cells). The spares add no path and change no port timing. A
later fix that uses them changes only the routing layers and vias of this
database.

Timing models and power
~~~~~~~~~~~~~~~~~~~~~~~

Every arc of the timing models moves, because 2.1 is a new placement, tree
and routing. At SS, 4,755 of the 7,250 tables move by more than 1 ps (4,761 at
TT, 4,662 at FF), and 1,722 pins have such a table. The largest moves at SS
are the setup of the pass-through inputs (``pass_in_data[175]`` +145.0 ps,
with its hold -140.3 ps), the clock-to-output of ``load_ready`` (-118.3 ps)
and the setup of ``cmd_data[57]`` (-40.2 ps). The clock insertion moves by
-41.5 ps on ``ring_clk``, +3.3 ps on ``pass_clk`` and -8.7 ps at most on
``core_clk``. Time a 2.1 instance with the 2.1 models. The port budgets of the
specification hold at both grades, which sign-off's port timing checks. The
full comparison is ``runs/r21_compare_2.0_2.1.txt``, written by ``make
views-compare OLD_HANDOFF=`` with 2.0's set.

Power rises by 0.5 mW at 833 ps (140.2 mW against 139.7 mW) and by 0.4 mW at
943 ps, and the worst drop stays at 2.31% (2.11% at 943 ps), so the supply
budget of 2.0 serves. Hold is +5.0 ps at FF, against 2.0's +0.6 ps.

.. list-table:: Sign-off figures of release 2.1 (run r21) against 2.0 (run r15)
   :header-rows: 1

   * - Figure
     - Limit
     - 2.0 at 833 ps
     - 2.1 at 833 ps
     - 2.0 at 943 ps
     - 2.1 at 943 ps
   * - Setup WNS at SS, every mode and clock
     - 0
     - +12.5 ps
     - +10.7 ps
     - +122.5 ps
     - +111.3 ps
   * - Hold WNS at SS, TT and FF, every mode
     - 0
     - +0.6 ps
     - +5.0 ps
     - +0.6 ps
     - +5.0 ps
   * - Clock slew at TT
     - 60 ps
     - 50.8 ps
     - 53.9 ps
     - 50.8 ps
     - 53.9 ps
   * - Power at SS, the workload
     -
     - 139.7 mW
     - 140.2 mW
     - 128.6 mW
     - 129.0 mW
   * - Static IR drop, worst rail, at SS
     - 3%
     - 2.31%
     - 2.31%
     - 2.11%
     - 2.11%
   * - SLVT share
     - 32%
     - 0.9%
     - 1.0%
     - 0.9%
     - 1.0%
   * - Cells without taps and fill
     -
     - 41,969
     - 44,959 (336 spare)
     - 41,969
     - 44,959 (336 spare)

Release 2.2
-----------

Release 2.2 is release 2.1 with one change at the ports. After a core reset,
``cmd_ready`` rises only when the core holds the class map of the ring's
registers, so a class-map write made during the core reset, at power-up
between the release of ``ring_rst_n`` and that of ``core_rst_n``, or after
the release reaches the first tile (*Care-area rasterizer interface*, Tile
commands). With no such write ``cmd_ready`` rises within the range that
the same section derives for every reset length. That is later than in 2.1,
where it rose one core cycle after the core took the ring's copy. A write in
the reset delays it until the written map has been copied. ``ID`` reads
0x43520004 as in 2.1. A host that writes the class map only after ``cmd_ready`` has risen
sees no difference between the two.

The outline and pins are those of 2.1. The abstract of the 2.2 set equals an
abstract written from the floorplan stage of 2.1's release commit in outline,
pin names, order, directions, layers and shapes (the abstract of run r24,
byte-equal to run r26's), so you swap the
abstract, the Liberty models and the netlist as from 2.0 to 2.1. 2.1's
hand-off set was not at hand, so the timing models were not compared with
``make views-compare``. 2.2 is a new placement, tree and routing, so every
arc moves, and a 2.2 instance must be timed with the 2.2 models.

.. list-table:: Sign-off figures of release 2.2 (run r26) against 2.1 (run r21)
   :header-rows: 1

   * - Figure
     - Limit
     - 2.1 at 833 ps
     - 2.2 at 833 ps
     - 2.1 at 943 ps
     - 2.2 at 943 ps
   * - Setup WNS at SS, every mode and clock
     - 0
     - +10.7 ps
     - +5.3 ps
     - +111.3 ps
     - +115.3 ps
   * - Hold WNS at SS, TT and FF, every mode
     - 0
     - +5.0 ps
     - +5.0 ps
     - +5.0 ps
     - +5.0 ps
   * - Port skew of ``core_clk`` in mode ``func``
     - 5% of the period
     - 15.7 ps
     - 40.1 ps
     - 15.7 ps
     - 40.1 ps
   * - Clock slew at TT
     - 60 ps
     - 53.9 ps
     - 47.9 ps
     - 53.9 ps
     - 47.9 ps
   * - Power at SS, the workload
     -
     - 140.2 mW
     - 140.2 mW
     - 129.0 mW
     - 128.9 mW
   * - Static IR drop, worst rail, at SS
     - 3%
     - 2.31%
     - 2.32%
     - 2.11%
     - 2.12%
   * - SLVT share
     - 32%
     - 1.0%
     - 0.9%
     - 1.0%
     - 0.9%
   * - Cells without taps and fill
     -
     - 44,959 (336 spare)
     - 44,437 (336 spare)
     - 44,959 (336 spare)
     - 44,437 (336 spare)

The worst setup path at 833 ps runs from lane 1's walker order register into
the fetch arbiter's issue index, inside the fetch loop. The port skew of
``core_clk`` is 40.1 ps against its limit of 41.65 ps at 833 ps, set by lane
3's mask output ``ready`` register, which the tree clocks 40 ps after the mean
of the port registers. Leave that margin to your level's budget for
``mask3_ready``.
