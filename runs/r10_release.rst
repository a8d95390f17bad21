Runs r09 and r10: both releases from one make run
=================================================

Both runs are ``make release`` on a fresh clone with an empty build folder
and an empty ``HOME``, with no step by hand. The command builds the 1.0
database, signs it off and runs the own checks on it, applies the 1.1 change
as an ECO on the 1.0 final database, signs that off and runs the own checks
on it, and writes the hand-off sets ``build/handoff/1.0`` and
``build/handoff/1.1``, each with a manifest that names its release and
commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What differs
     - Result
   * - r09
     - ``892ae33``
     - the first such run
     - SIGNOFF PASS at both levels, every own check passed, both hand-off
       sets written
   * - r10
     - ``dcf9718``
     - the idle test's case of a command offered through a core reset (the
       design review's row E3), and the comparison of the two sets' timing
       models at the end of ``make release``
     - SIGNOFF PASS at both levels, every own check passed, both hand-off
       sets written and their models compared; ``--release`` of 1.1 passed
       on the same build

``signoff run signoff/care_raster_eco.toml --release`` passed on the build of
run r09 (SIGNOFF PASS, 30 checks passed, not applicable: antenna, rebuilt,
levels, faults; 41 minutes at six cores), and
again on the build of run r10, from 18:51 to 19:33 UTC at six cores:
``SIGNOFF PASS care_raster-eco: 30 passed; not applicable: antenna, rebuilt,
levels, faults``, with the release bars applied and no check left out.
Release 1.1 is the ECO database of run r10.

Findings on release 1.0
-----------------------

Each finding on the 1.0 release, with what now covers it:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Finding
     - Change
     - Covered by
   * - The hand-off set did not come from one make run: ``make signoff``
       stopped at sign-off and ``make views`` was a second command.
     - ``make release`` builds both levels, signs both off, runs the own
       checks on both and writes both hand-off sets, each manifest naming
       its release and commit.
     - runs r09 and r10, each on a clean clone with an empty build folder
   * - The thread count was not pinned, so ``make views`` after ``make
       signoff THREADS=8`` rebuilt the flow at four threads.
     - Every target runs at eight threads and the Makefile refuses any
       other ``THREADS``. ``make views`` and ``make views-eco`` check that
       every stage of their database is up to date and stop without
       building if one is not.
     - the views steps of runs r09 and r10, which found every stage up to
       date; at commit ``90777b9``, ``make views`` on a build folder without
       a database stopped with "build/care_raster is not up to date, run
       make signoff first" and wrote no database, and ``make place
       THREADS=4`` stopped with "THREADS=4: the flow runs at 8 threads
       only"
   * - DRC is sampled (46 of 228 windows a run), and the README said
       "clean" without saying so.
     - The README states the windows checked for each release. Further
       seeds were run on both GDS files, and ``tests/gds_window_diff.py``
       finds the windows in which the ECO changed the layout.
     - the DRC coverage section below; the die is not fully covered
   * - Mutant survivors 27, 101, 105, 108 (and 107 on another draw).
     - ``+test=stall`` compares ``HOLD_L`` and ``LOOP_WORST`` exactly with
       the bench's own count, held nodes and the first fetch after a reset
       included, which kills 27. The others change no port in any run, and
       *Care-area rasterizer plan*, Verification, gives the reason for each.
     - the mutant check of runs r09 and r10, both levels
   * - The README's picture was captioned as the routed layout but showed
       cell and macro boxes only.
     - The picture is captioned as the placement. ``runs/r07_routed.png``
       and ``runs/r09_eco_routed.png`` show the routed layout from the GDS,
       signal layers M2 to M7, drawn by the stage ``6_final_routed_image``.
     - runs r07 and r09
   * - The plan named M7 for the pass-through hop, and run r07 routed it on
       M3 to M7.
     - *Care-area rasterizer plan*, Pass-through hop, and the floorplan
       document give the layers that the layout uses, with wire length by
       layer and the global route's usage, and say what a later base would
       change.
     - the r07 route reports
   * - The worst setup paths run into the clock-gate enables of lane 1's
       leaf-queue entries.
     - *Care-area rasterizer plan*, Worst setup paths, says why the path is
       critical (the gates' clock arrives about 110 ps before the source
       register's) and what the next base would change. The path stays as
       released.
     - the r07 and r10 timing reports

Sign-off and own checks of run r10
----------------------------------

``make release`` ran from 15:23 to 19:00 UTC (3 hours 36 minutes) on 15 cores at eight threads a
stage, beside other runs of this record (the DRC seeds below). The log's
verdicts:

.. code-block:: text

   SIGNOFF PASS care_raster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff/care_raster.toml and every own check passed
   SIGNOFF PASS care_raster-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff/care_raster_eco.toml and every own check passed
   release: both levels signed off, hand-off sets in build/handoff/1.0 and build/handoff/1.1

The own checks on the ECO database: scan shift of all eight chains (8,566
of 8,566 scan flops on traced chains, 0 mismatches, 2,816 macro words
unchanged), the four-state simulation of the final netlist (controls known
after each reset alone and after all), the Vt mix (42,114 cells, SLVT 1.4%)
and the floorplan and scan check (every item passed on ``5_eco.odb``). The
same checks passed on the 1.0 database. The 1.0 route and final timing
reports of run r10 are identical to run r09's, and ``tests/gds_window_diff.py``
finds r10's 1.0 GDS equal to r07's and r10's 1.1 GDS equal to r09's in every
window.

Size of the ECO
---------------

The patch finder's result is the same as in run r08: 8 changed points, the
inputs of ``read_hold[5:0]`` in the ring bridge and of ``frame_data[1:0]`` in
the ring node, with 191 cells in their cones.

.. code-block:: text

   find_changes: start netlist 36788 cells, 20705 points; patched netlist 36878 cells, 20705 points
   find_changes: 13801 points match by structure, 6904 differ in structure
   find_changes: z3 on 6898 points: 2 differ, 6896 proved equal

.. list-table:: The ECO's goals, set before the first ECO run (run r08 record)
   :header-rows: 1

   * - Figure
     - Goal
     - r10
   * - ``cells_added``
     - at most 240
     - 191
   * - ``cells_removed``
     - at most 120
     - 73
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 800
     - 512

Figures before and after
------------------------

Sign-off's figures of the 1.0 and the 1.1 level of run r10, written by
``flow/release_figures.py`` from the two ``report.json`` files into
``r10_figures.csv`` (generated; slack in ps, setup at every corner, hold at
every corner). Run r09 gave the same figures to the last digit.

.. csv-table::
   :file: r10_figures.csv
   :header-rows: 1

Setup at SS fell from +1.3 to +0.7 ps on the 1.0 path into lane 1's
leaf-queue clock gates, which the ECO does not touch: the router moved wiring
near it. Hold is unchanged at every corner. The worst IR drop is unchanged
at 2.11% (13.3 mV), and power rose by 0.01 mW. The paths into the changed
flops (``eco/report_paths.tcl``, mode ``func``, one corner loaded, run r10):

.. list-table::
   :header-rows: 1

   * - Flop input
     - Setup SS 1.0
     - Setup SS 1.1
     - Hold FF 1.0
     - Hold FF 1.1
   * - ``read_hold[0]``
     - 415.0
     - 392.5
     - 20.4
     - 44.2
   * - ``read_hold[1]``
     - 440.3
     - 413.7
     - 20.1
     - 25.0
   * - ``read_hold[2]``
     - 411.5
     - 445.2
     - 20.4
     - 36.6
   * - ``read_hold[3]``
     - 455.3
     - 422.2
     - 16.6
     - 19.5
   * - ``read_hold[4]``
     - 398.0
     - 466.7
     - 33.4
     - 23.2
   * - ``read_hold[5]``
     - 398.7
     - 362.1
     - 20.6
     - 66.6
   * - ``frame_data[0]``
     - 815.0
     - 827.8
     - 35.8
     - 35.7
   * - ``frame_data[1]``
     - 818.6
     - 818.6
     - 31.6
     - 33.2

Timing models of the two sets
-----------------------------

``make views-compare``, the last step of ``make release``, compared the 1.0
and 1.1 Liberty models table by table. Its output is kept as
``r10_compare_1.0_1.1.txt`` (generated by ``flow/views_compare.py``).
Of the 7,250 tables at each corner, 5,021 differ at SS, 144 of them by more
than 1 ps. The one input that moves by more than 7 ps is ``ring_in_valid``:
its hold requirement rises by up to 35.9 ps at SS and its setup requirement
falls by up to 44.5 ps, because the ECO routed its port buffer's net again,
shorter (*Care-area rasterizer integration*, Release 1.1). The output is the
same as that of the two sets of run r09. The manifests of both sets are kept
as ``r10_handoff_1.0_manifest.txt`` and ``r10_handoff_1.1_manifest.txt``;
each names release and commit ``dcf9718``, and the withdrawn-RAM test passed
over every view of both.

DRC coverage
------------

Sign-off's DRC runs the deck on 46 of the die's 228 windows of 10 um, drawn
with more weight on windows that hold more wires, and ``--seed N`` draws
others. Every seed was run as ``signoff run ... --only drc --seed N`` with its
own ``--out``. ``tests/drc_cover.py`` places each run's window files on the
grid and writes the tables ``r07_drc_cover.csv`` (1.0) and
``r10_eco_drc_cover.csv`` (1.1), both generated.

**1.0.** The 1.0 GDS of runs r09 and r10 equals run r07's in every window
(``tests/gds_window_diff.py``: no instance and no top-cell shape differs),
so the runs on r07's GDS stand for it. 19 seeds (0, 2 to 19) together drew
182 of the 228 windows, every run with 0 violations and 43,955 to 47,732
markers in the 17 rules that stock blocks break too. 46 windows were never
drawn, most of them over the SRAM macros, where few signal wires run.

**1.1.** ``tests/gds_window_diff.py`` compared the 1.0 and 1.1 GDS of run
r10 window by window, with a margin of 5 um: the ECO changed 120 of the 228
windows, mostly through the vias of the 512 nets routed again and the refill
around the new cells (``r10_eco_changed_windows.csv``, generated). The 1.1
GDS of run r10 equals run r09's in every window. 16 seeds (0 from the
sign-off of run r09, 2 to 13 and 21 to 23) drew 181 windows of the 1.1 GDS,
every run with 0 violations. 3 windows that the ECO left unchanged were
checked on the 1.0 GDS only and count as checked, since the deck sees the
same shapes there. In all 184 of the 228 windows are checked. 44 are not: 15
that the ECO changed (71, 77 to 80, 139, 157, 182, 184, 185, 191 to 193, 210,
213) and 29 unchanged ones that no seed drew on either GDS. The draw depends
mostly on the wires, which the ECO changed little, so a seed draws nearly
the same windows on both GDS files; both together checked 187 windows.

Run r11 (``r11_drc.rst``) adds seeds on run r10's GDS files and an own check
of the windows that no seed drew.

What was not checked
--------------------

- The die is not fully covered by DRC (above). Full cover by seeds alone
  would take several hundred runs of about 14 minutes, because the draw
  seldom picks a window with few wires.
- Figures through the SRAM macros are estimates: the kit's macro views are
  typical-only.
- The setup and hold margins of both levels are under 1.5 ps.
- The host rule of the design review's row E3 (hold ``cmd_valid`` low from
  before the first read of ``IDLE`` until the map write has returned) is a
  rule for the host, not a change of the hardware. The bench shows the case
  and the rule; nothing in the block enforces it.
- The idle test's E3 case was added after run r09, so only run r10 and
  later runs have it.

