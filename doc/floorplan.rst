Care-area rasterizer floorplan and flow
=======================================

The block is one flat placement of about 38,000 cells and 20 SRAM macros on
ASAP7. Data flows west to east: the host ports and the node store sit in the
west, the four walkers in the middle, the tile buffers and the mask ports in
the east. The 512-bit image bus enters on M7 pins at the north edge, crosses
to the south edge and touches none of the rasterizer's logic. This guide
tells you how the flow builds the block up to placement, and where each size
and margin comes from. The floorplan follows *Care-area rasterizer
architecture, Floorplan*.

Release 2.0 keeps this floorplan as it stands: the outline, the pins, the
macro places and the bands are those of 1.0 and 1.1, and the floorplan stage
takes the core of 183.168 x 114.480 um from the flow's settings instead of
sizing it from the netlist. The changes that the 833 ps clock needed were
made in the RTL (*Care-area rasterizer plan*, Release 2.0), and after them
the placed paths between the node store's banks and the walkers and on the
mask buses kept more than 5% of the period, so no bank or bus was moved.

Running the flow
----------------

You run every stage from the repository's root with make. Each stage reads
the previous stage's result and writes ``build/care_raster/N_STAGE.odb`` (the
netlist for synthesis), its log under ``build/care_raster/logs`` and its
reports under ``build/care_raster/reports``. The placement stage also draws
``reports/4_place.png`` (macros red, flops blue, buffers orange, other logic
green), which you should look at after every change to the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make platform``
     - run-time copy of the ASAP7 platform in ``build/platform/asap7``
   * - ``make synth``
     - ``1_synth.v`` and its cell count
   * - ``make floorplan``
     - ``2_floorplan.odb``: outline, macros, pins, taps and power grid
   * - ``make scan``
     - ``3_scan.odb``: every flop a scan flop
   * - ``make spares``
     - ``3_spares.odb``: the spare cell groups, fixed in place
   * - ``make place``
     - ``4_place.odb``, placed timing of both modes and ``4_place.png``
   * - ``make check-floorplan``
     - the floorplan and scan checks on the placed database
   * - ``make check-floorplan-selftest``
     - the same checks on damaged copies, which must fail
   * - ``make test-withdrawn-macro``
     - shows that a netlist with the withdrawn RAM cannot be built

A stage runs again only when the content of one of its inputs has changed
(the scripts, the constraints, the previous result, the sources), so touching
a file does nothing. The checksums are kept in ``build/care_raster/stamps``.
``THREADS`` sets the thread count of every tool (default 4, at most 8). The
sources are the files that ``design.json`` lists, and you can name others with
``RTL_FILES``.

Platform
--------

``flow/setup_platform.sh`` copies the kit's ASAP7 platform into
``build/platform/asap7`` and deletes the LEF, Liberty and model of the
withdrawn ``fakeram7_2048x39`` from the copy, with its entry in the RAM
generator's list. It fails if any file of the copy still names it. Synthesis
and linking read every RAM that the copy offers, so a design that uses the
withdrawn RAM stops with an unknown module in synthesis and with ORD-2013 at
linking. The copy also holds a second view of each of the three macros under
its own library name, because the fast corner needs the macros' single typical
view and a timer session loads each library name once.

Synthesis
---------

Yosys reads the sources with ``read_slang``, maps them flat to LVT cells of the
SS Liberty and runs ABC with a delay target of 943 ps. Flops map to DFFHQN
only, because DFFHQx4 has no scan twin. Each register is named after its net
inside its own module before the design is flattened, so a synchronizer's
first stage is always ``..._sync.stage1_reg`` and a reset synchronizer's
``..._reset.stage1_reg``. The constraints and the chain stitching find them by
these names.

Floorplan
---------

The core is sized from the synthesized netlist for 53% starting utilization at
an aspect ratio of 1.6. The scan swap replaces each DFFHQNx1 (0.2916 um2) by
an SDFHx1 (0.3645 um2), so the netlist's flop count gives the growth. The
script prints this derivation, which for the current netlist reads:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - standard cells after synthesis
     - 5,244.9 um2
   * - scan growth, 8,566 flops x 0.0729 um2
     - 624.5 um2
   * - macros, 8 x 375.1 + 4 x 87.8 + 8 x 234.1
     - 5,224.2 um2
   * - core area, sum / 0.53
     - 20,931 um2
   * - core, height rounded up to rows of 0.27 um
     - 183.168 x 114.480 um
   * - starting utilization
     - 52.90%

The outline has not moved since release 1.0, because each later release is
a drop-in for the one before, so a larger netlist starts denser on the same
core. Release 2.0 started at 53.85% and release 2.1 at 54.67% (with the
tile-end change and the span writer's parallel lookup). The floorplan check
held the starting utilization to 53% within 1 point while it sized the core,
and from release 2.1 it allows 52% to 55%, two points of growth over the
sizing, with global routing's overflow and the router's violations judging
the fit.

The die adds 1.08 um (four rows) on every side, so the die is 185.328 x
116.640 um. The macro arrangement needs 2 x 42 um of bank rows and a channel
of at least 12 um between them, so the floorplan stops if the core is lower
than about 104 um.

Every macro is placed with its lower-left corner on the 0.054 um site grid in
x and on a 2.16 um grid in y, the least common multiple of the 0.27 um row
and the 0.048 um M4 track pitch, so the rows line up and the macros' M4 pins
lie on tracks. Each macro has a 1 um keep-out: the rows are cut around it and
a placement blockage covers it. The macros are found by master name and sorted
by instance name, so bank b, lane L and its two buffers take their places
without any instance path in the script.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Margin or channel
     - Width
     - Reason
   * - host strip, west
     - 12.0 um
     - load and command skid buffers, ring node, next to their pins
   * - bank pair channel
     - 6.48 um
     - each pair puts 2 x 79 pins into it, and the RAM inputs need about five
       hold buffers each (about 35 um2 a pair), which the 4.5 um of rows
       between the keep-outs hold at under 20% density
   * - channel between bank rows
     - 20.64 um
     - arbiter, issue register and bank select, about 450 um2 on 51 um of
       width, near 40% density
   * - north and south strips
     - 4.44 and 5.40 um
     - the two pass-through stages, 521 cells in a band of eight rows along
       each edge (nominal 4.32 um; the north row is rounded down and the
       south row up onto the 2.16 um grid, so each strip keeps at least
       nine whole rows)
   * - walker gap
     - 8.64 um
     - node registers and decode between the bank select and the stacks
   * - lane channel
     - 10.8 um
     - span writer and mask reader between a lane's two buffers
   * - gap between lanes
     - 6.48 um
     - leaf queue and writer of the neighbouring lane
   * - mask strip, east
     - 16.2 um
     - 4 x 155 mask output registers and their port buffers

The resulting macro positions (lower-left corners in um):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Macros
     - Orientation
     - Position
   * - banks 0 and 2, north row
     - MY
     - (13.068, 69.120), (39.420, 69.120)
   * - banks 1 and 3, north row
     - R0
     - (28.458, 69.120), (54.810, 69.120)
   * - banks 4 to 7, south row
     - MY, R0
     - as above at y = 6.480
   * - stack RAM of lanes 0 to 3
     - R0
     - x = 72.360, y = 97.200, 69.120, 38.880, 10.800 (one in each quarter
       of the height, lane 0 north)
   * - buffers of lanes 0 and 1
     - MY, R0
     - (106.488, 82.080), (125.658, 82.080), (140.508, 82.080),
       (159.678, 82.080)
   * - buffers of lanes 2 and 3
     - MY, R0
     - as above at y = 6.480

Each pair is mirrored so that the pins of both macros (all on the west edge
in R0) face the channel between them.

The pins are placed by name pattern, spread evenly and snapped to tracks:

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 26

   * - Edge
     - Ports, in order
     - Layers
     - Pitch
   * - west
     - ring, load, ``core_clk``, ``core_rst_n``, command, scan (north to
       south)
     - M4, M6
     - 171 pins, 0.669 um
   * - east
     - ``maskL_*`` in four bands of 28.62 um, lane 0 north
     - M4, M6
     - 155 pins a band, 0.185 um
   * - north
     - ``pass_in_data[255:0]``, ``pass_in_valid``, ``pass_clk``,
       ``pass_rst_n``, ``pass_in_data[511:256]``
     - M7
     - 515 places, 0.356 um
   * - south
     - ``pass_out_data`` and ``pass_out_valid``, each below its input
     - M7
     - the north edge's places

Tap cells (``TAPCELL_ASAP7_75t_L``) go in every row at most 25 um apart and at
the end of every row segment, so short segments beside the macros get their
taps too.

Power grid
----------

``flow/pdn.tcl`` builds the grid at the end of the floorplan stage. M8 and M9
carry only supply, and signals use M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - Layer
     - Width
     - Pitch of each net
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails on every row boundary
   * - M5
     - 0.12 um
     - 5.4 um, 2.16 um over macros
     - joins the rails and the macros' M4 bars
   * - M6
     - 0.288 um
     - 5.4 um, 2.16 um over macros
     - joins M5 to M7
   * - M7
     - 0.544 um
     - 10.8 um
     - carries the M6 straps to the mesh
   * - M8
     - 2.0 um
     - 5.4 um
     - mesh, horizontal
   * - M9
     - 2.0 um
     - 5.4 um
     - mesh, vertical, with the supply pins

M8 and M9 are drawn at the kit's maximum width of 2 um with 0.7 um between
the nets. The deck's 1 um spacing rule for wide metal flags that, as it does on
stock blocks, and sign-off does not judge it. The M6 to M7 cuts use a cut pitch
of 0.34 by 0.08 um in the core and 0.08 by 0.08 um over the macros, and the M8
to M9 cuts 0.114 um, because pdngen's default arrays break the via spacing
rules there. ``check_power_grid`` must find VDD and VSS fully connected.

The grid is fed by one VDD and one VSS bump every 50 um, each over the net's M9
straps under its 16 um pad. Both arrays are centred on the die with VSS half a
pitch from VDD in both directions, and every pad lies inside the die:

.. list-table::
   :header-rows: 1
   :widths: 15 35 35 15

   * - Net
     - x (um)
     - y (um)
     - Bumps
   * - VDD
     - 17.66, 67.66, 117.66, 167.66
     - 33.32, 83.32
     - 8
   * - VSS
     - 42.66, 92.66, 142.66
     - 8.32, 58.32, 108.32
     - 9

``flow/power_sources.py`` writes these feed points into
``signoff/power_sources.toml`` from the routed database, so you must run it
again after every change to M9:

.. code-block:: text

   ODB=build/care_raster/6_final.odb openroad -python -exit flow/power_sources.py

Static IR drop
~~~~~~~~~~~~~~

Sign-off takes M8 and M9 at M7's 0.401 ohm a square, since the kit gives them
no resistance, and not at the ``set_layer_rc`` figures of the flow. The mesh
is therefore no better than its width, and at the 118.5 mW of macro power that
sign-off takes (each macro's clocks at the full rate plus the specification's
macro power) the drop has two parts:

* A gradient across the M8 and M9 mesh from the bumps to the tile buffers,
  which draw 7.8 mW each. The old array, anchored at the die's corner, gave
  VDD 8 bumps and VSS only 6, and left VSS a 50 um strip along the south edge
  with no bump over the tile buffers of lanes 2 and 3, so VSS was the worse
  rail.
* A local drop at the stack RAMs (6 um high), which reach the single M7 strap
  of each net over them through three V6 arrays of six cuts. With M8, M9 and
  their vias made ideal, the worst drop falls from 44.0 to 17.9 mV and moves
  to these RAMs.

The variants below were measured on the placed database, each with the grid
rebuilt by ``flow/pdn_rebuild.tcl`` and its own feed points, so only the grid
differs. ``flow/pdn_ir.tcl`` solves each net with sign-off's resistances, the
workload's activity from a sign-off power run and the macros at sign-off's
power. Wires are estimated from placement, so the logic draws about 6 mW
instead of the routed 12 mW. ``flow/ir_map.py`` prints the worst drop and draws
``VDD.png`` and ``VSS.png`` beside the voltage files.

.. code-block:: text

   ODB=4_place.odb PDN=variant.tcl OUT=6_final.odb openroad -threads 3 -exit -no_init flow/pdn_rebuild.tcl
   ODB=6_final.odb OUT=power_sources.toml openroad -python -exit flow/power_sources.py
   ODB=6_final.odb SOURCES=power_sources.toml ACTIVITY=activity.tcl OUT_DIR=ir openroad -threads 3 -exit -no_init flow/pdn_ir.tcl
   python3 flow/ir_map.py ir

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Grid and feed points
     - VDD
     - VSS
     - Worst place
   * - grid of run r04, corner-anchored array (8 and 6 bumps)
     - 5.52%
     - 6.98%
     - tile buffers
   * - M9 at 2.0 um and 5.4 um pitch
     - 4.43%
     - 5.60%
     - tile buffers, stack RAM
   * - centred array, VDD and VSS rows 25 um apart (8 and 8)
     - 5.91%
     - 5.99%
     - tile buffers, stack RAM
   * - centred array, staggered (8 and 9)
     - 4.56%
     - 3.94%
     - tile buffers, stack RAM
   * - 0.08 um V6 cut pitch over the macros
     - 5.23%
     - 6.65%
     - tile buffers
   * - M9 and the staggered centred array
     - 4.05%
     - 3.60%
     - tile buffers, stack RAM
   * - all three, the current grid
     - 3.78%
     - 3.02%
     - tile buffers, stack RAM

On the grid of run r04 this estimate reads 5.52% and 6.98% where sign-off read
3.29% and 4.08% on the routed database, so it reads about 1.7 times higher.
The ratios between variants are what it is for. Scaled by the same factor,
the current grid should read about 2.3% on VDD and 1.8% on VSS at sign-off.
Only a sign-off run on a routed database of this grid can confirm that. With
M8, M9 and their vias made ideal, the current grid still reads 13.8 mV on VDD
and 14.1 mV on VSS at a tile buffer and a stack RAM, so most of what remains
lies between the macros and M7.

Scan
----

``flow/scan.tcl`` replaces every DFFHQNx1, x2 or x3 by the SDFH flop of the
same drive and Vt, with SE on ``scan_en``. Until the chains are stitched, SI
takes the flop's own D, so that no tie net spans the block. The stage records
the starting cell area in the database for the floorplan check.

Spare cells
-----------

``flow/spares.tcl`` (``make spares``) adds a reserve of spare cells between
the scan swap and placement, so that a later fix can change the logic on the
routing layers alone. The cells come in groups of twelve, each named
``spare_G_NAME`` after its group number G:

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 40

   * - Name
     - Cell
     - Count
     - Connection
   * - ``flop``
     - SDFHx1_ASAP7_75t_L
     - 1
     - D on the tie, SE on ``scan_en``, SI and QN on a scan chain, CLK on
       ``core_clk`` (``ring_clk`` in the ring group)
   * - ``tie``
     - TIELOx1_ASAP7_75t_L
     - 1
     - drives every input of the group
   * - ``inv0``, ``inv1``
     - INVx1_ASAP7_75t_L
     - 2
     - inputs on the tie, outputs open
   * - ``nand0``, ``nand1``
     - NAND2x1_ASAP7_75t_L
     - 2
     - inputs on the tie, outputs open
   * - ``nor0``, ``nor1``
     - NOR2x1_ASAP7_75t_L
     - 2
     - inputs on the tie, outputs open
   * - ``ao``
     - AO21x1_ASAP7_75t_L
     - 1
     - inputs on the tie, output open
   * - ``oa``
     - OA21x2_ASAP7_75t_L
     - 1
     - inputs on the tie, output open
   * - ``xor``
     - XOR2x1_ASAP7_75t_L
     - 1
     - inputs on the tie, output open
   * - ``buf``
     - BUFx2_ASAP7_75t_L
     - 1
     - input on the tie, output open

A group needs no high tie, because a spare inverter on the low tie gives a
constant high. The list is kept in ``flow/settings.tcl``.

The core is divided into the fewest equal tiles of at most 30 um, which are
7 x 4 tiles of 26.17 x 28.62 um. A group at a tile's centre then lies within
19.4 um of every point of the tile, against the reach of 25 um that every
``core_clk`` flop must have to a spare group. Each group is planned at the
free place nearest its tile's centre, in three adjacent rows of about 1.6 um,
so that it also fits the rows of 2.4 um between the keep-outs of a bank
pair. The rows come from the database, which has already cut them around the
macro keep-outs, and the group keeps out of the taps and of the eight-row
pass-through bands along the north and south edges, which the script finds as
``flow/pass_bands.tcl`` does. The tiles are then taken in order of their
share of rows, and a tile all of whose rows lie within 25 um of the groups
already kept gets no group.

One more group, on ``ring_clk``, goes beside the ring node. The ring node's
cells have no place before global placement, so the stage starts the group at
the mean of the pins of the ports that reach ``u_ring_node``'s cells
(``scan_en`` left out). Global placement then puts the ring node near the
lanes that read its class map, far from those pins, so the placement stage
moves the group whole right after global placement and before the chains are
stitched. ``flow/spare_move.tcl`` finds the free place nearest the centre of
the ring node's flops, on the row and site grid and clear of every fixed cell,
and fixes the group there again. Note that the database refuses to move a
fixed or ``dont_touch`` cell (ODB-0360), so the move releases each cell and
then fixes and holds it again. Legalization afterwards moves the logic out of
the group's sites.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - tiles with a group on ``core_clk``
     - 27 of 28
   * - tile without a group
     - (27.25, 29.70) um, 34% rows, reached from its neighbours
   * - group on ``ring_clk``
     - 1, at (105.81, 72.50) um after the move, within 10 um of every flop
       of the ring node
   * - spare cells
     - 28 x 12 = 336
   * - share of the placed cells
     - 0.87% of 38,647
   * - farthest ``core_clk`` flop from a group
     - 21.7 um

Every spare cell is fixed (FIXED in DEF), so global placement and
legalization place the logic around the groups. The gates and the tie are ``dont_touch``, so
that repair neither sizes, buffers nor removes them. The flop is not
``dont_touch``, because the tree builder must connect its clock pin and
stops with ODB-0370 on a ``dont_touch`` sink. Its clock pin is on the clock
port's net before the tree is built, so the tree builder hangs it on a leaf
like any other flop. The stage gives its QN a net of its own, because the
stitcher carries each chain on from a flop's QN net. The stitcher finds the
flop among its clock's registers and puts it on its chain by location, so
chains 0 to 5 and chain 7 grow by a few flops. Its QN then drives the next
flop's SI, and repair treats it as any other link of the chain.

The spares cost 4.3 ps of ``core_clk`` setup at placement. The table
compares the placement stage of the same sources with and without them, at
833 ps, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Without spares
     - With spares
   * - ``core_clk`` setup WNS, func
     - +28.8 ps
     - +24.5 ps
   * - ``core_clk`` hold WNS, func
     - -9.6 ps
     - -9.1 ps
   * - ``pass_clk`` setup WNS, func
     - +287.5 ps
     - +286.6 ps
   * - ``ring_clk`` setup WNS, func
     - +700.0 ps
     - +697.9 ps
   * - ``core_clk`` hold WNS, shift
     - -4.4 ps
     - -1.6 ps
   * - setup TNS, both modes
     - 0
     - 0
   * - placed cells
     - 38,363
     - 38,647 (38,311 function, 336 spare)
   * - utilization after placement
     - 54.83%
     - 54.98%
   * - chains 0 to 5
     - 1279, 1251, 1266, 1265, 1309, 1222
     - 1274, 1268, 1271, 1266, 1274, 1266
   * - chains 6 and 7
     - 1028, 246
     - 1028, 247

The 27 ``core_clk`` spare flops move the band borders of chains 0 to 5, so
each of these chains changes by more than its own spares. After the clock
tree stage every spare flop hangs on a buffer of its clock's tree (26 on a
BUFx8, 2 on a BUFx12), every gate and tie is still ``dont_touch``, and the
floorplan and scan check passes on ``5_cts.odb`` too.

Note that ``global_connect`` skips a ``dont_touch`` cell (ODB-0383), so the
stage connects the supplies of the groups before it holds them. The spare
cells are not counted in the starting cell area, which the scan stage records
before them, and the placement stage prints the function and spare cells
apart.

Using a spare in a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix that uses spares changes only the signal routing on M2 to M7 and the
vias V1 to V6. No cell is moved, added or removed, so the cells' own layers,
the placement, the fill and the power grid stay as they are, and only the
masks of the changed routing layers are made again. You make the fix on the
final database:

#. Pick the spare gates nearest the logic to be changed from
   ``care_raster_spares.csv`` in the hand-off set.
#. Start an incremental global route with ``global_route
   -start_incremental``.
#. Clear ``dont_touch`` on each gate that you use, because the database
   refuses to change the pins of a held cell.
#. Disconnect each used input from the group's tie net and connect it to its
   new net. The inputs that you do not use stay on the tie.
#. Connect the gate's output to its new loads, after you have disconnected
   them from their old driver.
#. Destroy the wires of every net whose pins changed (``odb::dbWire_destroy``)
   and leave every other wire as it is.
#. Finish with ``global_route -end_incremental`` and ``detailed_route``,
   which route the touched nets alone, and extract and time the result.

A spare flop keeps its SI, SE and QN on its scan chain and its clock pin on
its leaf of the tree. Only its D moves from the tie to the new logic, so the
fix needs no clock route, the chain keeps its length and order, and the scan
shift simulation still passes through the flop. The tie cell stays, and keeps
driving the inputs that the fix does not use.

Placement
---------

Before global placement, ``flow/pass_bands.tcl`` places the pass-through's
two stages from the data flow. The first stage (512 data flops,
``first_valid`` and the eight first-stage clock gates) goes into the six
inner rows of an eight-row band along the north edge, and the second stage
into the same rows along the south edge. Each flop is centred under (or over)
its own pin, and each clock gate at the middle of its 64-bit slice. The cells
are dealt to the six rows in turn in pin order, so a row holds every sixth
bit and no flop sits more than about 1 um from its pin's x. The two rows next
to each edge are left free for the port buffers. The band cells are fixed
during global placement, so the rest of the logic is placed around them, and
released afterwards so that later legalization can still move them. The hop
between the stages then crosses the macro field as a straight north to south
wire of about 105 um.

Placement is timing driven with the flow's constraints, in which ``scan_en``
is free so that shift paths take part in repair. Hold from ``scan_en`` itself
is not timed there, because the tester changes it only with the clocks
stopped (the specification's scan section), and otherwise hold repair would
buffer every SE pin. After global placement the chains are stitched by
location: chains 0 to 5 take the ``core_clk`` flops in six bands of equal
flop count from north to south, chain 6 the ``pass_clk`` flops and chain 7 the
``ring_clk`` flops. The flops of one clock gate stay together on a chain, in
location order, because a link between two gated branches of the tree carries
their skew and needs hold buffers. Each chain runs east along the upper half
of its band and back along the lower half, so both of its ends lie near the
west edge. A synchronizer's second stage always follows its first stage on
the chain, so a first stage drives nothing but its second stage and no chain
ends on one. Then the ports are buffered, slew and capacitance are repaired,
and the cells are legalized.

The placed timing is reported for both sign-off modes, setup at SS and hold at
FF, with ideal clocks and estimated wires, in
``reports/4_place_summary_MODE.txt`` and, path by path,
``reports/4_place_timing_MODE.txt``. Hold is repaired after the clock tree,
so negative hold here is expected.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Clock
     - Setup WNS, SS
     - Hold WNS, FF
     - Target after placement
   * - func
     - ``core_clk``
     - +21.2 ps
     - -8.7 ps
     - setup at least -47 ps
   * - func
     - ``pass_clk``
     - +256.4 ps
     - -2.4 ps
     - setup met
   * - func
     - ``ring_clk``
     - +809.3 ps
     - +13.7 ps
     - setup met
   * - shift
     - all three
     - +810.1 ps or more
     - +9.7 ps or more
     -

Of the 38,406 placed cells, 96.8% are LVT, 3.2% RVT and none SLVT, against the
specification's limit of 32% SLVT. The macros have typical views only, so
every figure that passes through a macro is an estimate. Note that in shift
mode OpenSTA passes no clock through an ICG whose SE is held at 1, so the
registers behind clock gates are unclocked in the shift report (11,161
endpoints), although sign-off times them.

Checks
------

``flow/check_floorplan.tcl`` holds the placed database and
``flow/settings.tcl`` to the floorplan and scan targets. It runs every check,
prints PASS or FAIL for each, and exits with an error if any failed:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - utilization
     - starting utilization from 52% to 55%
   * - aspect
     - core aspect ratio 1.6 within 1%
   * - macros
     - 8 + 4 + 8 macros, each R0 or MY, fixed, on the grid, inside the core
       with its keep-out, none overlapping
   * - keepouts
     - no standard cell inside a macro's keep-out
   * - pins
     - every pin on its edge by name, on M4 or M6 (west, east) or M7 (north,
       south), each mask pin in its lane's band, each ``pass_in`` bit above
       its ``pass_out`` bit
   * - layers
     - top signal layer at most M7 and top supply layer M9 in the settings,
       no pin or signal wire above M7
   * - scan_flops
     - every flop an SDFH flop with SE on ``scan_en``
   * - chains
     - 8 chains from ``scan_in[i]`` to ``scan_out[i]``, each on its own
       clock, together holding every scan flop, none ending on a
       synchronizer's first stage
   * - spares
     - every ``spare_G_*`` group holds the cells of the settings' list, all
       fixed within 5 x 5 um and outside the pass-through bands, its gates and tie
       ``dont_touch`` with every input on the tie and every output open, its
       flop with D on the tie, SE from ``scan_en`` and a place on a chain;
       one group on ``ring_clk`` and the others on ``core_clk``; the spare
       cells under 1% of all cells; every ``core_clk`` flop outside the
       groups within 25 um of a ``core_clk`` group's centre, and every flop
       of ``u_ring_node`` within 25 um of the ring group's centre
   * - taps
     - every cell within 30 um of a tap along both of its wells

``make check-floorplan-selftest`` runs the checks on the placed database and
on five damaged inputs (a bank turned R180, ``load_valid`` moved to the east
edge, a settings copy with M8 as the top signal layer, a database without
``spare_1_xor``, and one in which the SE of ``spare_2_flop`` is on its tie),
each of which must fail on its own check.

Clock tree
----------

``flow/cts.tcl`` builds one tree for each clock with BUFx4, BUFx8 and BUFx12
(LVT), a BUFx12 root and wires estimated on M5. Every clock gate becomes an
ICGx2 first, so that it can drive its branch. The SRAMs' clock pins are taken
off the clock net before the tree is built and hung on buffers of their own
beside the nearest leaf buffer afterwards, because the tree builder would put
them on a separate macro tree far ahead of the flops. The flow SDC limits
clock slew to 60 ps for the tree builder, against the sign-off limit of 60 ps
at TT.

After the tree the SDC is read again, so that the port budgets count from the
built tree's mean arrival. Setup is then repaired at SS with a 25 ps margin
and hold at FF with a 5 ps margin. Hold repair may use the HB delay cells,
which the dont-use list bars everywhere else: the pass-through's 512 inputs
each need about 60 ps at FF, because their hold counts the first-stage flop's
late arrival against the reference pin's early one, and one HB4 gives what
three BUFx2 gave. ``reports/5_cts_hold_buffers.txt`` counts the hold buffers
by the class of the load that ends each chain (SRAM input, scan input, scan
enable, data input, clock gate, port, other logic).

Routing
-------

``flow/route.tcl`` routes globally on M2 to M7 with a layer adjustment of
0.25 and stops on any overflow. Two rounds follow, each with slew and
capacitance repair, setup repair, hold repair and slew repair again on the
global routes' parasitics, then legalization and incremental global routing.
The second round is there because legalizing the first round's hold buffers
moved neighbours. Detailed routing starts only if setup is within 50 ps and
hold within 5 ps of met, and the stage fails on any violation left.

Pass-through hop
~~~~~~~~~~~~~~~~

The router has no layer rule for the hop between the pass-through bands, so
it routes the 512 hop nets, each from the BUFx3 beside a first-stage flop to
its second-stage flop, on whichever vertical layer has room. In run r07 they
went mostly to M5 and M3, and only 35 of them to M7, the layer of the bus's
pins.
The table gives the hop's wire by layer, summed over the route segments of
the final DEF (the same sum over every net gives sign-off's wire lengths by
layer exactly), beside the layer's usage in the global route.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layer
     - Hop wire (um)
     - Share of the layer's signal wire
     - Global-route usage
   * - M3
     - 13,332
     - 10.7%
     - 36.7%
   * - M5
     - 40,679
     - 65.2%
     - 23.3%
   * - M7
     - 3,675
     - 72.7%
     - 2.6%
   * - M2, M4, M6
     - 1,721
     - 0.9%
     - 13.6 to 37.0%

The global route had no overflow, detailed routing left no violation and the
hop keeps at least +672 ps of setup slack, so the routing stands, and release
1.1 keeps it. If you start a new base, reserve M7 tracks for the 512 hop nets
with a layer range or route guides over their pin columns. M7 has about 2,860
tracks across the core, the straps take about a sixth, and the hop needs 512,
which also frees about 40,000 um of M5.

ECO
---

``flow/eco.tcl`` is the stage between routing and fill. It times every mode
and corner in an OpenROAD session of its own (``flow/eco_report.tcl``), as
sign-off does, with the routed stage's extracted parasitics, and writes the
setup misses at SS, the hold endpoints at FF below the 5 ps hold margin and
the pins over their slew, capacitance or fanout limits to
``reports/5_eco_before.txt``. It then
changes only what that report names:

* A register clock pin over the clock slew limit gets a BUFx4 of its own
  beside the flop.
* Setup endpoints, clock-gate enables among them, get ``repair_timing`` on
  the cells of their fan-in alone (resizing and Vt swaps). From release 2.0
  on no clock is delayed, since a gate enable's miss belongs in the RTL.
* Hold endpoints get chains of BUFx2 at the pin.
* Slew and capacitance pins get ``repair_design`` on their own nets.

Only the new and changed cells are legalized, the nets whose pins changed
lose their wires and are routed again, and the stage fails on any routing
violation. It extracts the result, reports the misses again in
``reports/5_eco_after.txt`` and lists every change in
``reports/5_eco_summary.txt``. With nothing to fix it copies the routed
database unchanged.

Hold margin
~~~~~~~~~~~

The flow repairs hold at FF to a margin of 5 ps (``hold_margin_ps``), and
from release 2.1 it holds that margin on the extracted database. The tree
and routing stages repair on estimated wires, which run 0.4 ps optimistic on
the median hold endpoint and up to 12.3 ps on the worst. The ECO stage's
extraction equals sign-off's on hold: in run r15 the median difference over
11,776 endpoints below 30 ps was 0.00 ps. Release 2.0's ECO collected only
endpoints below zero, so 18 endpoints ended between 0 and 5 ps, the least at
+0.6 ps. That was lane 3's write enable of a tile buffer (``wen_in``), which
the routing stage had left at +5.17 ps on its estimate and which read +0.63
ps once extracted. The ECO now collects and repairs every hold endpoint below
5 ps, with the buffer chains that it used for misses, and checks setup at SS
before each buffer.

A buffer in front of one load takes that load off its driver, so the
driver's other loads switch earlier and their hold falls. In run r19 the
round that brought 139 endpoints to 5 ps left 10 others below zero after
extraction, the worst at -3.5 ps, and sign-off failed on them. The timing ECO
therefore runs four times. The second round (``5_eco2``) runs the same
script in ``build/care_raster/eco2``, where the first round's database and
parasitics stand as the routed stage, and repairs what the first round's
extraction shows. The third and fourth rounds (``5_eco3`` and ``5_eco4``, in
``eco3`` and ``eco4``) each repair the round before's result in the same
way, and the fill stage reads the fourth round's database. Each round's
reports are in its own folder's ``reports``. In run r22, with three rounds,
they left 22, 3 and 2 endpoints below 5 ps, and sign-off read hold at +0.4
ps. A fourth round on that database left one endpoint at 5.0 ps. In run r23
the four rounds left 19, 1, 1 and 1 endpoints below 5 ps, the last at 5.0
ps, which the third and fourth rounds left without a buffer, and in run r26
they did the same. In run r25, whose clock tree came out as run r22's, they
left 22, 3, 2 and 1, the last at 5.0 ps.

The macros' hold check is a flat 50 ps from their typical-only views at
every corner. A 10 ps target on macro pins, 5 ps more for that view, would
need about 173 buffers, most on the tile buffers' write data, and would take
one write-data path from 55.2 ps of setup slack at 833 ps to about 20 ps, so
it was not adopted. The 5 ps margin is thus the same on register and macro
pins, and the macro figures remain estimates. Sign-off finds the least hold
slack at FF on every path that the flow repairs, because no endpoint reads
less at TT or SS than at FF.

Fill and final reports
----------------------

``flow/final.tcl`` fills every gap with decap and filler cells in each Vt and
fails if any site is left empty. The GDS is streamed by KLayout from the
final DEF with the kit's cell layouts, and ``flow/extract.tcl`` extracts the
parasitics with the platform's rules, which hold one corner. Each routed
stage reports timing of both modes with the extracted parasitics, the layout
picture, the Vt mix and the hold buffers by class.
