Runs r25 and r26: release 2.2 from an empty build folder
========================================================

Runs r25 and r26 are ``make release SIGNOFF_FLAGS=--record`` of commit
``e2971eb`` (release 2.2 with the testbench's class-map cases of ``dac1b3f``)
on two fresh clones in the project's folder, each with an empty build folder
and an empty ``HOME``, started side by side at 10:34 UTC. Every stage ran at
eight threads. Run r25 was pinned to cores 0 to 7, run r26 to cores 8 to 14
(eight threads on seven cores).

Run r26 is the release run: every stage from synthesis to the hand-off set,
SIGNOFF PASS on both grades and every own check, from 10:34 to 13:15 UTC.
``signoff run ... --release`` then ran on both levels side by side, each with
its own ``--out``, from 13:18 to 14:01 UTC. Run r25 built every stage as well,
but the kernel's out-of-memory killer ended its 1.2 GHz sign-off while four sign-offs
and the own checks of both runs ran at once (``Killed`` in its log, and
``Out of memory: Killed process ... (python3)`` in the kernel log, 4.9 GB
resident). Its 1.06 GHz sign-off went on and read SIGNOFF PASS, and its
``make release`` stopped on the failed 1.2 GHz sign-off before the hand-off
set. Its 1.2 GHz sign-off was then run again outside ``make release`` (below).
Two release builds side by side do not fit in the machine's 48 GB during
sign-off, so a release build runs alone.

Where the two runs part
-----------------------

``4_place.odb`` is byte-equal in both runs. The clock-tree stage's databases
differ. Its logs are equal, apart from times and memory, up to the last
detailed placement step, the mirroring pass after hold repair: both mirrored
15,512 instances from an HPWL of 375,853.5 um, and the HPWL after it read
371,658.0 um in run r25 and 371,658.2 um in run r26. From there the two
databases go their own ways, and each repeats an earlier run's:

.. list-table:: Flow timing, core_clk at SS (setup) and FF (hold), mode func, 833 ps
   :header-rows: 1

   * - Stage
     - r25 setup / hold (ps)
     - r26 setup / hold (ps)
     - r25 cells
     - r26 cells
   * - placement (ideal clocks, no repair)
     - +39.7 / -9.1
     - +39.7 / -9.1
     - 40,756
     - 40,756
   * - clock tree
     - +20.4 / +4.3
     - +20.4 / +4.3
     - 44,215
     - 44,215
   * - detailed route, extracted
     - -2.1 / -2.8
     - +5.3 / -0.6
     - 44,309
     - 44,304
   * - timing ECO, four rounds, fill, extracted
     - +12.0 / +5.0
     - +5.3 / +5.0
     - 44,419
     - 44,437

Run r26's routed setup of +5.3 ps and every sign-off figure of both grades
(``r26_figures.csv``) equal run r24's, whose database run r23 built, and its
layout pictures are byte-equal to ``r23_final.png`` and ``r23_routed.png``.
Run r25's routed setup of -2.1 ps is run r22's, and its four ECO rounds left
22, 3, 2 and 1 endpoints below 5 ps, as r22's three rounds and the fourth
round then run by hand on r22's database did. So the earlier finding that
global routing did not repeat from equal clock-tree figures (runs r22 and
r23, in *Runs r22 to r24*) is wrong: those two databases already differed at
the clock-tree stage's mirroring, and from an equal clock-tree database the
route and the ECO rounds repeated. Runs r25 and r26 differ only in the cores
that they were given, so the mirroring's outcome follows how the eight
threads were scheduled, not their count. The flow was not changed for it: a
rebuild gives one of the two databases, and sign-off judges each.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - r25: misses before and after, cells added, nets routed again
     - r26: the same
   * - 1
     - 91 and 22; 9 clock-pin and 79 hold buffers, 1 resized; 147 nets
     - 106 and 19; 11 clock-pin and 104 hold buffers; 176 nets
   * - 2
     - 22 and 3; 1 clock-pin and 17 hold buffers, 1 resized; 38 nets
     - 19 and 1; 18 hold buffers; 36 nets
   * - 3
     - 3 and 2; 3 hold buffers; 6 nets
     - 1 and 1; nothing added
   * - 4
     - 2 and 1; 1 hold buffer; 2 nets
     - 1 and 1; nothing added

Every round routed its nets again with no violation. The one endpoint left
in each run is a tile buffer's write-data pin at 5.0 ps, which the round does
not count as repaired at the flow's 5 ps margin and sign-off passes.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Level
     - ``make release`` (run r26)
     - ``signoff run ... --release`` (run r26)
   * - ``care_raster_1200`` (833 ps)
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record (written)
     - SIGNOFF PASS, 29 passed, record compared
   * - ``care_raster`` (943 ps)
     - SIGNOFF PASS, 28 passed; not applicable as above
     - SIGNOFF PASS, 29 passed, record compared

Run r25's database read SIGNOFF PASS at 943 ps in its ``make release`` (28
passed). Its 1.2 GHz sign-off, run again from 13:18 UTC on cores 0 to 6
beside run r26's ``--release`` sign-offs (``signoff run
signoff/care_raster_1200.toml`` with its own ``--out``), read SIGNOFF PASS
(29 passed, record compared; setup +12.0 ps, hold +5.0 ps at FF).

Run r26's own checks all passed: the scan shift of the eight chains, the
four-state reset simulation, the Vt mix (44,437 cells, SLVT 415, 0.9%), the
floorplan and scan check with the spare reserve, and the withdrawn-macro test.
The ``--record`` sign-offs rewrote ``runs/signoff.csv`` with the figures that
it already held, so the clone's tree stayed clean and the hand-off manifest
(``r26_handoff_2.2_manifest.txt``) names commit ``e2971eb`` with no changes.
Against run r24's manifest the netlists, the abstract, the Liberty models and
the SDC files are byte-equal. The GDS and the SPEF are equal in size and
differ in hash, and both carry their write date in their header; run r24's
files are not on this machine to compare further.

The testbench on the release netlist
------------------------------------

Run r26's sign-offs ran the bench of ``dac1b3f`` on the RTL and, in the
gate-level runs, on the final netlist from each of sign-off's four start
states. ``+test=core_reset`` read ``0 of 101 write points fail`` at 833 ps
and ``0 of 95 write points fail`` at 943 ps, and ``+test=scan`` read ``0 of 5
power-up points fail`` at both, in every start state. Both grades killed 30
of 30 mutants and 16 of 20 control mutants, and line coverage read 100%.
Sign-off's bench simulation figure read 25.4 s at 833 ps and 32.3 s at 943
ps, against 23.3 and 21.4 s in run r24, with two builds running beside it.

Not run or not checked
----------------------

- ``make views-compare`` and ``make lef-compare`` against 2.1's hand-off set,
  which is not on this machine.
- DRC outside the windows that sign-off drew.
- A rebuild from an equal clock-tree database to show directly that routing
  repeats; the evidence is that run r26 repeated run r24's every figure, and
  run r25 run r22's routed and ECO figures.
- Figures through the SRAM macros rest on typical-only views and are
  estimates.
