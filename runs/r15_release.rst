Run r15: release 2.0 from one clean make release
================================================

Run r15 is ``make release`` on a fresh clone of commit ``766ac83`` with an
empty build folder, at eight threads, from 08:19 to 11:30 UTC (191 minutes).
It ran in one go: it synthesized, placed and routed the 2.0 database at
833 ps, ran the timing ECO stage, signed the database off at both grades
with every own check, and wrote the hand-off set ``build/handoff/2.0``. Runs
r16 and r17 and a bench run ran beside it from 09:34 UTC on. Then
``signoff run ... --release`` ran on both levels side by side on the same
build, each with its own ``--out``, from 11:11 to 11:48 UTC, partly beside
the hand-off step.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - ``make release``
     - ``signoff run ... --release``
   * - ``care_raster_1200`` (833 ps)
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - SIGNOFF PASS, 29 passed, release bars met (record compared)
   * - ``care_raster`` (943 ps)
     - SIGNOFF PASS, 29 passed; not applicable as above
     - SIGNOFF PASS, 29 passed, release bars met

The record check compared both levels with the rows of ``runs/signoff.csv``
that run r13 wrote, and passed without ``--record``. Every own check passed:
the scan shift of the eight chains (1,565 shifts, in 311 s), the four-state
reset simulation of the final netlist, the Vt mix, the floorplan and scan
check and the withdrawn-macro test, and the withdrawn-macro test over every
view of the hand-off set.

Same database as run r13
------------------------

No RTL, flow or constraint file changed between ``24ed906`` and ``766ac83``,
and every stage repeated run r13's figures. The final netlist, the LEF and the
Liberty models are equal byte for byte to run r13's, the GDS and the SPEF
differ only in their date stamps, and the layout pictures ``r13_final.png``
and ``r13_routed.png`` are equal to this run's.

.. list-table:: Flow timing, core_clk at SS (setup) and FF (hold), mode func, 833 ps
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells (without taps, fill, decap)
     - Time (s)
   * - placement (ideal clocks, no repair)
     - +28.8
     - -9.6
     - 38,363
     - 575
   * - clock tree
     - +27.1
     - +3.9
     - 41,791
     - 428
   * - detailed route, extracted
     - -2.4
     - +0.6
     - 41,954
     - 3,767
   * - timing ECO, fill, extracted
     - +12.5
     - +0.6
     - 41,969
     - 1,403

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 at 833 ps
     - 2.0 at 943 ps
   * - setup slack, every mode and clock, SS
     - +12.5 ps
     - +122.5 ps
   * - hold slack, every mode, SS, TT and FF
     - +0.6 ps
     - +0.6 ps
   * - power at SS, the workload
     - 139.7 mW
     - 128.6 mW
   * - static IR drop, VDD and VSS
     - 2.31% and 1.93%
     - 2.11% and 1.76%
   * - cells, SLVT share
     - 41,969, 0.9%
     - the same database
   * - mutants killed, all and control
     - 96.7% (29 of 30), 85% (17 of 20)
     - 93.3% (28 of 30), 85% (17 of 20)
   * - first tile latency, fetch hold cycles
     - 75, 761
     - 85, 628

The worst ``core_clk`` setup path runs from lane 2's context 0 node register
into ``stack_pending``, and the worst hold path from lane 3's span writer
``current[18]`` into its tile buffer macro, as in run r13. The surviving
mutants are 7 (``base_end[3]``, design review row D6), 100, 104 and 108 at
833 ps, and 5 as well at 943 ps, whose bench runs at that level's clock. The
plan's section Mutants that no port can see gives the reasons. Sign-off's DRC
drew 46 of the die's 228 windows at each level and found no violation in
them; the other windows were not checked by DRC in this run.

Abstract and models
-------------------

``make lef-compare OLD_HANDOFF=`` with 1.1's set of run r10: ``outline, pin
names, order, directions, layers and shapes are equal`` (185.328 x 116.64 um,
1,821 pins, 1,887 pin shapes). ``make views-compare`` wrote the same
comparison as run r13 (``r13_compare_1.1_2.0.txt``). The manifest names
release 2.0 and commit ``766ac83``.

Not run or not checked
----------------------

- DRC covered the 46 drawn windows alone.
- Figures through the SRAM macros rest on typical-only views and are
  estimates.
