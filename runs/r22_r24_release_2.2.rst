Runs r22 to r24: release 2.2
============================

Release 2.1 raised ``cmd_ready`` after a core reset as soon as the core had
taken the ring's first copy of the class map. The ring started that copy when
it saw ``config_needed``, which the core raises in reset, and held the map as
it stood then. A ring write made while the copy waited for the core only set
``copy_pending``, and the core cleared ``config_needed`` on the take of the
held copy, so the first tiles were written with the map from before the
write. The same held at power-up for a write between the ring's and the
core's release. Commit ``9beaba7`` adds a registered busy level on the ring
(``copy_busy``: a write, a pending copy, a copy starting or a request not yet
acknowledged) with its own synchronizer into the core, and makes
``config_valid`` a register that rises after the first take once the
synchronized request has fallen and the ring reports nothing left.

Testbench
---------

``+test=core_reset`` ends with a sweep of 35 points: class 1 is mapped to
code D, the core is held in reset for 36 ring cycles, and a write of
``CLASS_MAP_LO`` that maps class 1 to A has its last byte arrive from 30 ring
cycles before the core release to 4 after it. A command for a root of four
FULL class-1 quadrants is offered through the release, and every pixel of
every row is checked. ``+test=scan`` releases the ring before the core after
scan shift, maps class 4 to D and checks every row of a class-4 tile sent
when ``cmd_ready`` rises.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=core_reset``
     - ``+test=scan``
   * - 2.1 (``435c111``)
     - fails: 30 of 35 points, last byte 30 to 1 ring cycles before the
       release; ``cmd_ready`` rose 4 core cycles after the release; 945 rows
       all D and 15 rows half D
     - fails: 26 rows read 0x4 (the identity code) and 6 rows 0x4 and 0xD
   * - 2.2 (``9beaba7``)
     - passes; ``cmd_ready`` rose 123 to 124 core cycles after the release at
       34 points, and every row read A
     - passes

The figures of the failing points come from a scratch copy of the bench with
its error limit raised. With no write, ``cmd_ready`` rises 70 to 86 core
cycles after ``core_rst_n`` at 0.833 ns on the 2.2 RTL, against 22 to 38 on
2.1 (a scratch copy of the core-reset run that prints the wait).

On the 2.2 RTL the 1.06 GHz bench failed ``+test=idle`` at seed 1: no read
was answered in an offer cycle of lane 1's held row 31. The run learned the
answer offset only from reads that hit their marker, so after one read had
taught 11 while most answers came at 12, every later read missed. Commit
``5eb6854`` moves the aim by one cycle either way after a miss and allows six
reads per attempt. The run then passed at seeds 1 to 12 at 0.833 and 0.943 ns.

Run r22
-------

Run r22 is ``make release SIGNOFF_FLAGS=--record`` of ``9b862ed`` (the ring
bridge change, before the bench cases) on a fresh clone with an empty build
folder, from 03:27 to 05:05 UTC. The clone lay outside the project's folder,
so sign-off's lock check read not applicable.

- ``care_raster_1200``: SIGNOFF PASS (27 passed), setup +12.0 ps, hold
  +0.4 ps at FF.
- ``care_raster``: SIGNOFF FAIL on the bench (``+test=idle``, above), and with
  it coverage, mutants and gate-level runs, which run the same bench.

The three ECO rounds left 22, 3 and 2 hold endpoints below the 5 ps target,
and sign-off read +0.4 ps. A fourth round run by hand on the third round's
database (eight threads, ``flow/eco.tcl`` in a folder of its own) added one
buffer, routed two nets again with no violation and left one endpoint at
5.0 ps. Commit ``20d9bcf`` adds it to the flow.

Run r23
-------

Run r23 is ``make release SIGNOFF_FLAGS=--record`` of ``20d9bcf`` on a fresh
clone in the project's folder with an empty build folder, from 05:18 to
07:06 UTC, at eight threads.

.. list-table:: Flow timing, core_clk at SS (setup) and FF (hold), mode func, 833 ps
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells (without taps, fill, decap)
     - Time (s)
   * - placement (ideal clocks, no repair)
     - +39.7
     - -9.1
     - 40,756
     - 371
   * - clock tree
     - +20.4
     - +4.3
     - 44,215
     - 203
   * - detailed route, extracted
     - +5.3
     - -0.6
     - 44,304
     - 1,612
   * - timing ECO, four rounds, fill, extracted
     - +5.3
     - +5.0
     - 44,437
     - 648, 649, 480, 427

The rounds inserted 11 clock-pin buffers and 104 and 18 hold buffers, routed
176 and 36 nets again with no violation, and left 19, 1, 1 and 1 endpoints
below 5 ps. The third and fourth rounds found nothing to add. Placement and
the clock tree of r23 equal r22's figures, but global routing did not repeat:
from equal clock-tree figures, r22's global router needed two extra
iterations to remove overflow and r23's three, and the extracted route read
-2.1 and +5.3 ps of setup. The fixed thread count therefore did not make
routing repeat on this machine.

Sign-off of run r23 and run r24
-------------------------------

Run r23 read SIGNOFF PASS at the 1.2 GHz grade (28 passed). At 1.06 GHz the
gate-level scan run of the final netlist failed from every start state: lane
1's tile 9, the first tree sent again after scan shift and the resets, read
zeros (``ERROR lane 1 tile 9 row 0: data 000...0, expected
000033339999000000000000000000ee``). The same netlist failed at 0.900 ns and
with bench seed 3, passed at 0.833 and 1.0 ns, and failed with the 2.1
testbench as well. The first clock edges after scan shift can write one node
from the shifted-in state (*Care-area rasterizer interface*, Loading the node
store), and the scan run expected the store unchanged. Commit ``dcc6310``
loads the first trees again before sending them.

Run r24 is ``make release SIGNOFF_FLAGS=--record`` of ``dcc6310`` in run
r23's build folder, from 07:18 to 08:03 UTC. Every stage of the database
was up to date by its content stamps, so it ran the sign-offs, the own
checks, the hand-off set, the pass-through hop report and the path families.
``signoff run ... --release`` then ran on both levels side by side, each with
its own ``--out``, from 07:55 to 08:26 UTC.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - ``make release`` (run r24)
     - ``signoff run ... --release``
   * - ``care_raster_1200`` (833 ps)
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record (written)
     - SIGNOFF PASS, 29 passed, release bars met (record compared)
   * - ``care_raster`` (943 ps)
     - SIGNOFF PASS, 28 passed; not applicable as above
     - SIGNOFF PASS, 29 passed, release bars met

Every own check passed: the scan shift of the eight chains, the four-state
reset simulation, the Vt mix (44,437 cells, SLVT 415, 0.9%), the floorplan
and scan check with the spare reserve, and the withdrawn-macro test.

.. list-table:: Sign-off figures, run r24 against run r21 (2.1)
   :header-rows: 1

   * - Figure
     - 2.1 at 833 ps
     - 2.2 at 833 ps
     - 2.1 at 943 ps
     - 2.2 at 943 ps
   * - setup slack, func, SS / TT / FF (ps)
     - +10.7 / +94.8 / +138.3
     - +5.3 / +125.6 / +168.3
     - +111.3 / +204.8 / +248.3
     - +115.3 / +235.6 / +278.3
   * - hold slack, func, SS / TT / FF (ps)
     - +23.4 / +12.2 / +5.0
     - +22.4 / +11.4 / +5.0
     - the same as at 833 ps
     - the same as at 833 ps
   * - port skew, func, core / pass / ring (ps)
     - 15.7 / 16.2 / 21.7
     - 40.1 / 20.6 / 27.8
     - the same
     - the same
   * - clock slew at TT (ps)
     - 53.9
     - 47.9
     - the same
     - the same
   * - power at SS, the workload (mW), leakage
     - 140.2, 3.28
     - 140.2, 3.28
     - 129.0, 3.28
     - 128.9, 3.28
   * - static IR drop, VDD and VSS
     - 2.31%, 1.93%
     - 2.32%, 1.93%
     - 2.11%, 1.76%
     - 2.12%, 1.76%
   * - cells (function and spare), synthesized
     - 44,623 and 336, 39,229
     - 44,101 and 336, 39,326
     - the same database
     - the same database
   * - cell area, wire length, vias
     - 7,094 um2, 438,497 um, 577,029
     - 7,056 um2, 433,373 um, 570,523
     -
     -
   * - mutants killed, all and control
     - 29 of 30, 16 of 20
     - 30 of 30, 16 of 20
     - 29 of 30, 16 of 20
     - 30 of 30, 16 of 20
   * - first tile latency, fetch hold cycles
     - 74, 763
     - 74, 867
     - 84, 622
     - 79, 828
   * - bench simulation time in sign-off's figure (s)
     -
     - 23.3
     -
     - 21.4

The worst setup path at 833 ps runs from lane 1's walker ``order[3]`` into
``u_fetch_arbiter.issue_index[7]`` (+5.3 ps), inside the fetch loop. The
worst hold endpoint is a write-data pin of lane 2's tile buffer at +5.0 ps.
The port skew of ``core_clk`` reads 40.1 ps against 41.65 ps, on lane 3's
mask output ``ready`` register. The first tile latency and the fetch hold
cycles of the workload move because ``cmd_ready`` now rises later after the
power-up reset, which shifts the workload's traffic against the ring clock.
The surviving control mutants are 99, 102, 106 and 110 at both levels
(*Care-area rasterizer plan*, Mutants that no port can see). Sign-off's DRC
drew 46 of the die's 228 windows at each level and found no violation in
them.

The layout pictures are ``r23_final.png`` (placement) and ``r23_routed.png``
(wiring, with the layer colours of 2.1's).

Abstract
--------

2.1's hand-off set is not on this machine, so ``make lef-compare`` against
it was not run. An abstract written with the flow's command
(``write_abstract_lef -bloat_occupied_layers``) from the floorplan stage of
``46344a8`` (``make floorplan`` on a clone of it) was compared with the 2.2
hand-off abstract by ``flow/views_lef_compare.py``: ``outline, pin names,
order, directions, layers and shapes are equal`` (185.328 x 116.64 um, 1,821
pins, 1,887 pin shapes). The manifest (``r24_handoff_2.2_manifest.txt``)
names release 2.2 and commit ``dcc6310`` with changes in the working tree,
which were ``runs/signoff.csv`` as the ``--record`` sign-offs of runs r23 and
r24 rewrote it. That file is committed after the run. The spare-cell table
lists 28 groups and 336 cells.

Not run or not checked
----------------------

- ``make views-compare`` and ``make lef-compare`` against 2.1's hand-off set,
  which is not on this machine.
- DRC outside the windows that sign-off drew.
- Figures through the SRAM macros rest on typical-only views and are
  estimates.
- The power-up case runs after scan shift, not from the start of a run, and
  the core-reset sweep steps whole ring cycles at one clock phase and seed.
