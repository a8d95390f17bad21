Run r13: release 2.0 from one make run
======================================

Run r13 is ``make release`` on a fresh clone of commit ``24ed906`` with an
empty build folder, at eight threads, from 03:02 to 06:03 UTC (175 minutes) with CI runs
beside it. It synthesized, placed and routed the 2.0 database at 833 ps, ran
the timing ECO stage, and signed the database off at both grades with the
own checks. The first pass ended in SIGNOFF FAIL at both levels on faults of
the sign-off configurations, not of the layout, which the next section
gives. After the fixes (``3cd96e4``) ``make release SIGNOFF_FLAGS=--record``
ran again in the same checkout and build folder from 06:03 UTC: every stage
was up to date by content, so the database is the one of the first pass, and
both levels were signed off, with every own check. Its hand-off step then
stopped: the SDC view check compared the 1.2 GHz view with the 1.06 GHz
constraints (``worst_setup is 12.46 ps with care_raster_1200_func.sdc and
122.46 ps with constraints/care_raster_func.sdc``). After the fix
(``218ab56``), ``make netlist`` ran the netlist stage again, since its checker
had changed, and wrote netlists equal by SHA-256 to the signed-off ones, and
``make views`` wrote the hand-off set ``build/handoff/2.0`` from the same
database and sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - ``make release`` (second pass)
     - ``signoff run ... --release``
   * - ``care_raster_1200`` (833 ps)
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record (recorded)
     - SIGNOFF PASS, 29 passed (record compared); not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``care_raster`` (943 ps)
     - SIGNOFF PASS, 28 passed; not applicable as above
     - SIGNOFF PASS, 29 passed; not applicable as above

The ``--release`` runs ran on the same build after ``f7fd37a`` had
committed the recorded figures, each with its own ``--out``.

What failed in the first pass
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Level and check
     - Report line
     - Fix
   * - ``care_raster_1200:record``
     - ``runs/signoff.csv has no row for care_raster_1200``
     - the rerun records the level's figures (``--record``), committed in
       ``runs/signoff.csv``
   * - ``care_raster:record``
     - ``setup_slack_ns: 0.12246, recorded as 0.001298``, and the cell area,
       latency, held cycles and timed endpoints of 2.0 against 1.0's row
     - the same
   * - ``care_raster:sdc``
     - ``target/core_clk: 0.943 ns (at most 0.833), the shortest period of
       any mode, against the design's target_ns``
     - the 1.06 GHz level reads ``design_1060.json``, equal to
       ``design.json`` but for the 943 ps core clock
   * - ``care_raster:power`` and ``ir``
     - ``the workload test=workload runs core_clk at 0.834 ns, and the mode
       func signs it off at 0.943 ns``
     - the same: that level's bench and workload now run at 943 ps

Every other check passed at both levels in the first pass (28 and 25
passed), and every own check passed: scan shift of the eight chains (1,565
shifts), the four-state reset simulation, the Vt mix, the floorplan and scan
check and the withdrawn-macro test.

Flow
----

.. list-table:: Flow timing, core_clk at SS (setup) and FF (hold), mode func, 833 ps
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells (without taps, fill, decap)
     - SLVT
   * - placement (ideal clocks, no repair)
     - +28.8
     - -9.6
     - 38,363
     - 0.0%
   * - clock tree
     - +27.1
     - +3.9
     - 41,791
     - 0.6%
   * - global route (the routing stage's gate)
     - +25.5
     - +5.1
     -
     -
   * - detailed route, extracted
     - -2.4
     - +0.6
     - 41,954
     - 0.9%
   * - timing ECO, fill, extracted
     - +12.5
     - +0.6
     - 41,969
     - 0.9%

Global routing had no overflow, and detailed routing ended with 0
violations. The one setup miss at 5_route ran from a walker context's node
register (``node[1]``) to the walker's ``flag_node_reserved`` (-2.4 ps). The
ECO stage resized one cell in its fan-in, gave 12 register clock pins over
the 60 ps clock slew limit (11 node-register bits of lane 0's contexts 2 and
3, and the ring reset synchronizer) a BUFx4 of their own, and put three
buffers on one hold endpoint in shift mode: 26 misses before, 0 after, 15
cells added, 23 nets routed again with no violation. No clock gate was
delayed. The worst paths of 1.0 and 1.1, into the leaf-queue gates' enables,
do not appear: from the staging register their enables have at least +42.2 ps at SS (entry 13 of lane 1, an STA session on the final database with its parasitics). The gates still stand at the head of their branches, clocked at 236.1 ps against 357.6 ps at the staging register, so the tree builder does not balance the gates themselves with the node registers, only the entries behind them.

The image bus hop is routed as the plan's Pass-through hop section gives
(``make pass-hop``).

Sign-off figures
----------------

``r13_figures.csv`` (written by ``flow/release_figures.py``) sets the
sign-off reports of 1.1 (run r10) and of 2.0 at both grades side by side.
Some lines of it:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 at 943 ps
     - 2.0 at 833 ps
     - 2.0 at 943 ps
   * - setup slack, func, SS
     - +0.70 ps
     - +12.46 ps
     - +122.46 ps
   * - hold slack, func, FF
     - +0.70 ps
     - +0.63 ps
     - +0.63 ps
   * - setup slack, shift, SS
     - +362.11 ps
     - +265.95 ps
     - +375.95 ps
   * - clock slew at TT
     - 52.76 ps
     - 50.83 ps
     - 50.83 ps
   * - worst IR drop
     - 2.11%
     - 2.31%
     - 2.11%
   * - power at SS
     - 128.08 mW
     - 139.69 mW
     - 128.55 mW
   * - placed cells
     - 42,114
     - 41,969
     - 41,969
   * - registers
     - 8,566
     - 8,866
     - 8,866
   * - fetch_hold_cycles
     - 622
     - 761
     - 628

The worst setup path at sign-off runs from ``u_ring_node.frame_address[6]``
into ``u_ring_bridge.read_hold[29]`` under its ring-to-core bound (+266.0 ps,
the path-delay group); of the ``core_clk`` paths the worst is lane 2's
context 0 ``stack_pending`` (+12.5 ps, flow report of the same database).
The worst hold path runs from lane 3's span writer ``current[18]`` into its
tile buffer macro (+0.6 ps at FF). The SLVT share is 0.9% (397 of 41,969
cells). Sign-off's DRC drew 46 of the die's 228 windows and found no
violation, and 46,459 markers in the 18 rules that stock blocks break too;
the other windows were not checked by DRC in this run.

Abstract and models
-------------------

``make lef-compare OLD_HANDOFF=`` with 1.1's set of run r10: ``outline,
pin names, order, directions, layers and shapes are equal`` (185.328 x
116.64 um, 1,821 pins, 1,887 pin shapes). ``make views-compare``:
``r13_compare_1.1_2.0.txt``. Every table of the models differs, as expected
for a new placement (*Care-area rasterizer integration*, Release 2.0).

Findings from the review of 1.1
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Finding
     - Change
     - Covered by
   * - G1
     - ``tests/drc_uncovered.py``, ``tests/drc_cover.py``,
       ``tests/drc_draw_rate.py``, ``tests/gds_window_diff.py``, their
       self-tests, ``tests/die_grid.py`` and their make targets left the
       repository and CI (``991936f``). The README no longer has the
       ``tool:`` row and states what this run's DRC checked: 46 of 228
       windows, 0 violations. The record of run r11 stays.
     - ``make ci`` without them (run r12's CI runs), this record
   * - G2
     - The README opens with the design, a small layout picture and the
       targets at both grades, then the releases with commit, run and
       rebuild command, the open items and the build commands, in about
       9 KB. Detail moved to ``doc/`` and ``runs/``.
     - the README
   * - G3
     - *Care-area rasterizer plan*, Mutants that no port can see, drops the
       sentence on formal proofs kept nowhere and keeps the written
       arguments (``991936f``).
     - the plan
   * - G4
     - CI runs the function checks and the flow side by side (``991936f``),
       and the checks of the placed database four at a time (``6b68a3d``).
     - CI in 912 s on ``6b68a3d`` beside a release run (run r12), and in 1,001 s on ``eccb060``, the last CI-read change, its first four minutes beside this run's ``make views``

Not run or not checked
----------------------

- No clean ``make release`` passed in one go: the passing pass ran in the
  build folder of the clean one, with every stage up to date.
- The leaf-queue entry gates are still clocked ahead of their branches
  (about 120 ps before the staging register), not balanced with the node
  registers by the tree builder.
- The five placed path families within 5% of the period that the plan lists
  were not changed in the RTL.
- The design review's rows D1, D2, D5 and D6 need bench tests or an RTL
  assertion after this release, and mutant survivor 7 is row D6.
- DRC covered the 46 drawn windows alone.


The ``--release`` runs of both levels ran side by side from 06:46 to 07:28
UTC on the build of this run, with ``make views`` beside them.
The hand-off set holds 212 files, and its manifest names release 2.0 and
commit ``218ab56`` with a clean working tree. ``r13_handoff_2.0_manifest.txt``
is its list without the 198 copied sign-off reports. The withdrawn-RAM test
passed on every view of the set.

