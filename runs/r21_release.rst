Run r21: release 2.1
====================

Run r21 is ``make release SIGNOFF_FLAGS=--record`` of commit ``46344a8`` at
eight threads, from 17:36 to about 19:00 UTC, in the build folder of run r19
(a fresh clone of ``9ab2a4e`` with an empty build folder, run at 14:22 UTC).
Run r19's sign-off had failed on hold after the timing ECO (runs r19 and r20,
``r19_r20_release_builds.rst``). Commit ``527b355`` added a second ECO round
and ``46344a8`` a third, and the stage stamps reused every stage of run r19
through the first ECO, whose inputs were equal in content. The second round
ran at 17:10 UTC under ``527b355``, whose build was stopped once the round
had left two endpoints at 0.0 ps, and ``46344a8`` then reused it. Both levels
read SIGNOFF PASS in that build, every own check passed, and the build wrote
the hand-off set ``build/handoff/2.1``. No build of ``46344a8`` from an
empty folder was run, so the claim that it repeats this database rests on
the stage stamps and the fixed thread count, not on a run. ``signoff run
... --release`` then ran on both levels side by side, each with its own
``--out``, from 18:47 to 19:24 UTC, and passed on both, with the record
compared against the rows that the build wrote.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - ``make release``
     - ``signoff run ... --release``
   * - ``care_raster_1200`` (833 ps)
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record (written)
     - SIGNOFF PASS, 29 passed, release bars met (record compared)
   * - ``care_raster`` (943 ps)
     - SIGNOFF PASS, 28 passed; not applicable as above
     - SIGNOFF PASS, 29 passed, release bars met

The record check wrote ``runs/signoff.csv`` (``--record``), since the
figures of 2.1 move from 2.0's. The own checks passed: the scan shift of the
eight chains with the spare flops on them, the four-state reset simulation
of the final netlist, the Vt mix, the floorplan and scan check with the
spare reserve, and the withdrawn-macro test on the netlist and every view of
the hand-off set.

Flow
----

.. list-table:: Flow timing, core_clk at SS (setup) and FF (hold), mode func, 833 ps
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells (without taps, fill, decap)
     - Time (s)
   * - placement (ideal clocks, no repair)
     - +25.2
     - -7.0
     - 40,852
     - 652
   * - clock tree
     - +0.7
     - +3.5
     - 44,394
     - 331
   * - global route, after repair
     - +12.8
     - +5.0
     - 
     - 
   * - detailed route, extracted
     - +11.2
     - -1.4
     - 44,786
     - 3,836
   * - timing ECO, first round
     - +11.2
     - -3.5
     - 44,934
     - 1,314
   * - timing ECO, second round
     - 
     - 0.0
     - 
     - 1,252
   * - timing ECO, third round, fill, extracted
     - +11.2
     - +5.0
     - 44,959
     - 1,258

The three ECO rounds inserted 13 clock-pin buffers and 135, 23 and 2 hold
buffers, and routed 237, 46 and 4 nets again, each with no violation. Each
round's hold buffers sped up other loads of the same drivers, so the first
round's extraction showed 10 endpoints below zero and the second's two at
0.0 ps, all on tile buffer write-data pins and one scan input. After the
third round the least hold at FF is 5.0 ps, on ``mask_data[51]`` of lane
0's output register and on a node bank's chip enable.

Sign-off figures
----------------

``r21_figures.csv`` (written by ``flow/release_figures.py``) gives every
figure of both grades beside run r15's. Hold does not depend on the period,
so both grades read the same hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 at 833 ps
     - 2.1 at 833 ps
     - 2.0 at 943 ps
     - 2.1 at 943 ps
   * - setup slack, func, SS / TT / FF (ps)
     - +12.5 / +130.2 / +177.9
     - +10.7 / +94.8 / +138.3
     - +122.5 / +240.2 / +287.9
     - +111.3 / +204.8 / +248.3
   * - hold slack, func, SS / TT / FF (ps)
     - +20.4 / +10.9 / +0.6
     - +23.4 / +12.2 / +5.0
     - the same as at 833 ps
     - the same as at 833 ps
   * - hold slack, shift, SS / TT / FF (ps)
     - +20.4 / +10.9 / +2.2
     - +23.4 / +12.2 / +5.0
     - the same
     - the same
   * - clock slew at TT, clock skew (ps)
     - 50.8, 81.8
     - 53.9, 85.0
     - the same
     - the same
   * - power at SS, the workload (mW), leakage
     - 139.7, 3.25
     - 140.2, 3.28
     - 128.6, 3.25
     - 129.0, 3.28
   * - static IR drop, VDD and VSS
     - 2.31%, 1.93%
     - 2.31%, 1.93%
     - 2.11%, 1.76%
     - 2.11%, 1.76%
   * - cells (function and spare), SLVT share
     - 41,969, 0.9%
     - 44,623 and 336, 1.0%
     - the same database
     - the same database
   * - cell area, wire length, vias
     - 6,818 um2, 390,320 um, 522,597
     - 7,094 um2, 438,497 um, 577,029
     - 
     - 
   * - mutants killed, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 16 of 20
     - 28 of 30, 17 of 20
     - 29 of 30, 16 of 20
   * - first tile latency, fetch hold cycles
     - 75, 761
     - 74, 763
     - 85, 628
     - 84, 622

The worst setup path at 833 ps runs from ``cmd_valid`` into the command
port's head gate (+10.7 ps), whose gate the tree clocks ahead of the mean
arrival that the port budget counts from; next come lane 1's context 2 node
register into its spill and request gates (+11.2 and +11.4 ps). The worst
hold path is ``low[51]`` of lane 0's mask reader into its output register
(+5.0 ps). The surviving mutants are 5, 99, 102, 106 and 110 at both levels
(*Care-area rasterizer plan*, Mutants that no port can see). Sign-off's DRC
drew 46 of the die's 228 windows at each level and found no violation in
them; the other windows were not checked by DRC in this run.

The layout pictures are ``r21_final.png`` (placement: macros red with their
keep-outs, cells blue and orange, pass-through bands at the north and south
edges) and ``r21_routed.png`` (wiring: M2 blue, M3 green, M4 orange, M5 red,
M6 purple, M7 black, the M8 and M9 supply straps light grey, macros outlined
in teal).

Abstract and models
-------------------

``make lef-compare OLD_HANDOFF=`` with 2.0's set of run r15: ``outline, pin
names, order, directions, layers and shapes are equal`` (185.328 x 116.64 um,
1,821 pins, 1,887 pin shapes). ``make views-compare`` wrote
``r21_compare_2.0_2.1.txt``. The manifest (``r21_handoff_2.1_manifest.txt``)
names release 2.1 and commit ``46344a8`` with changes in the working tree,
which were ``runs/signoff.csv`` as the ``--record`` sign-off rewrote it; that
file is committed after the run. The spare-cell table
``care_raster_spares.csv`` lists 28 groups and 336 cells.

Not run or not checked
----------------------

- A build of ``46344a8`` from an empty folder.
- DRC outside the 46 drawn windows.
- Figures through the SRAM macros rest on typical-only views and are
  estimates, and the macros' hold checks are the views' flat 50 ps.
