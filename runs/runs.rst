Runs
====

Each row is a run that decided something. WNS and TNS are setup at SS for
``core_clk`` in mode ``func``, hold is the worst hold slack at FF, overflow is
global routing's, DRC is the router's violation count, and area is the
standard-cell area without fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - ``62d6ad5``
     - placement
     - +21.2
     - 0.0
     - -8.7 (not repaired)
     - not run
     - not run
     - 5,834
     - r01_place.rst
   * - r02
     - ``6ff2cc7``, ``0eb0ac3``
     - routed, full sign-off
     - -11.0
     - -34.7
     - +6.7
     - 0
     - 0 (router), 3 DRC rules
     - 7,610
     - r02_route.rst
   * - r03
     - ``1f4eaed``
     - global route, stopped by the gate
     - -50.9
     - not reported
     - -20.9
     - 0
     - not run
     - not reported
     - r03_route_gate.rst
   * - r04
     - ``a60b402``
     - routed, full sign-off
     - -47.0 (pass_clk input); -13.1 core_clk
     - -105.6
     - -20.3
     - 0
     - 0 (router), 0 DRC rules
     - 7,643
     - r04_route.rst
   * - r05
     - ``a7d4636`` with the flow of ``ef8d7bf``
     - routed, sign-off of slack, clocks, electrical and gate level
     - -14.9
     - -72.5
     - -9.4
     - 0
     - 0 (router)
     - not reported
     - r05_route.rst
   * - r06
     - ``bb9426b``
     - global route, stopped after the clock-tree result
     - +25.6 (global route)
     - not reported
     - +5.1 (global route)
     - 0
     - not run
     - not reported
     - r06_cts.rst
   * - r07
     - ``b9d7dbc`` to ``953d4e0``, sign-off again at ``54a18d3``
     - clean make signoff, ECO, views
     - +1.3 (sign-off, every clock)
     - 0.0
     - +0.7
     - 0
     - 0 (router), DRC clean
     - 6,652
     - r07_signoff.rst
   * - r08
     - ``c0812b0``, on the databases of r07
     - 1.1 ECO on the 1.0 database, routed, sign-off of the ECO
     - +0.8 (sign-off, every clock)
     - 0.0
     - +0.7
     - not run (incremental route)
     - 0 (router), DRC clean in the drawn windows
     - 6,662
     - r08_eco.rst
   * - r09
     - ``892ae33``
     - clean make release: both levels, sign-off, own checks, both hand-off
       sets; ``--release`` of 1.1 on the same build
     - +1.3 (1.0), +0.7 (1.1)
     - 0.0
     - +0.7
     - 0
     - 0 (router), DRC clean in the drawn windows
     - 6,652 (1.0), 6,662 (1.1)
     - r10_release.rst
   * - r10
     - ``dcf9718``
     - clean make release, as r09 with the idle test's row E3 case and the
       timing-model comparison
     - +1.3 (1.0), +0.7 (1.1)
     - 0.0
     - +0.7
     - 0
     - 0 (router), DRC clean in the drawn windows
     - 6,652 (1.0), 6,662 (1.1)
     - r10_release.rst
   * - r11
     - ``dcf9718`` (build), ``2c712f6`` (own check)
     - DRC of r10's two GDS files: more sign-off seeds, and the own check
       on every window that no seed drew
     - as r10
     - as r10
     - as r10
     - as r10
     - 0 violations in every window of both GDS files (sign-off's seeds,
       and the own check on the rest)
     - as r10
     - r11_drc.rst
   * - r12
     - ``991936f`` to ``24ed906``
     - placement at 833 ps of the 1.1 RTL and of each step of the 2.0
       change, and the CI runs beside r13
     - -64.9, -34.3, -8.0, +28.8 (placed, ideal clocks)
     - -44,784.8 to 0.0
     - -9.6 (placed, not repaired)
     - not run
     - not run
     - 5,856 to 6,069 (at the scan swap)
     - r12_place.rst
   * - r13
     - ``24ed906`` (build), ``3cd96e4`` (sign-off), ``218ab56`` (views)
     - clean make release of 2.0 (sign-off failed on configuration faults),
       make release again in its build (both grades SIGNOFF PASS, own
       checks), make netlist views; ``--release`` of both
     - +12.5 (sign-off, 833 ps)
     - 0.0
     - +0.6
     - 0
     - 0 (router)
     - 6,818
     - r13_release.rst

   * - r14
     - ``766ac83`` with ``r14_rtl.patch``
     - placement at four threads of three RTL changes with three versions of
       the command port, and tree-stage trials of the entry gates on r13's
       placement
     - -15.3, -2.4, +28.9 (placed, ideal clocks)
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - r14_trials.rst
   * - r15
     - ``766ac83``
     - clean make release of 2.0 on a fresh clone (both grades SIGNOFF PASS,
       own checks, hand-off set); ``--release`` of both
     - +12.5 (sign-off, 833 ps)
     - 0.0
     - +0.6
     - 0
     - 0 (router)
     - 6,818
     - r15_release.rst
   * - r16
     - ``766ac83`` with ``r14_rtl.patch``
     - release trial, stopped in detailed routing
     - -43.4 (global route)
     - not kept
     - +5.0
     - 0
     - not run
     - not kept
     - r16_trial.rst
   * - r17
     - ``766ac83`` with ``r17_rtl.patch``
     - placement, tree and global route at four threads; the routing stage
       stopped on hold
     - +24.0 (global route)
     - not kept
     - -7.4
     - not kept
     - not run
     - not kept
     - r17_trial.rst
   * - r18
     - ``581a46c`` to ``e2e3cf1``
     - placement of the 2.1 RTL step by step at four threads, then CI's
       placement with the spare cells at eight
     - -30.1, -7.1, +20.2, +25.2 (placed, ideal clocks)
     - 0.0 (last)
     - -7.0 (not repaired)
     - not run
     - not run
     - not kept
     - r18_placements.rst
   * - r19
     - ``9ab2a4e``
     - make release of 2.1 on a fresh clone; sign-off failed on hold after
       the ECO and the build was stopped
     - +11.2 (extracted, after the ECO)
     - 0.0
     - -3.5
     - 0
     - 0 (router)
     - not kept
     - r19_r20_release_builds.rst
   * - r20
     - ``ee8cfd4``
     - make release of 2.1 with the command port's register enables; the
       ECO's routing left 100 violations and the build stopped
     - +18.6 (extracted, before the ECO)
     - 0.0
     - -5.0
     - 0
     - 100 (ECO router)
     - not kept
     - r19_r20_release_builds.rst
   * - r21
     - ``46344a8``
     - make release of 2.1 in run r19's build folder (second and third ECO
       rounds, both grades SIGNOFF PASS, own checks, hand-off set);
       ``--release`` of both
     - +10.7 (sign-off, 833 ps)
     - 0.0
     - +5.0
     - 0
     - 0 (router)
     - 7,094
     - r21_release.rst

   * - r22
     - ``9b862ed``
     - make release of 2.2's ring bridge change from an empty folder, three
       ECO rounds; 1.2 GHz SIGNOFF PASS, 1.06 GHz failed on the idle run
     - +12.0 (sign-off, 833 ps)
     - 0.0
     - +0.4
     - 0
     - 0 (router)
     - 7,055
     - r22_r24_release_2.2.rst
   * - r23
     - ``20d9bcf``
     - make release of 2.2 from an empty folder, four ECO rounds; 1.2 GHz
       SIGNOFF PASS, 1.06 GHz failed on the gate-level scan run
     - +5.3 (sign-off, 833 ps)
     - 0.0
     - +5.0
     - 0
     - 0 (router)
     - 7,056
     - r22_r24_release_2.2.rst
   * - r24
     - ``dcc6310``
     - make release in run r23's folder, every stage of the database reused;
       both grades SIGNOFF PASS, own checks, hand-off set 2.2; ``--release``
       of both
     - +5.3 (sign-off, 833 ps)
     - 0.0
     - +5.0
     - 0
     - 0 (router)
     - 7,056
     - r22_r24_release_2.2.rst
   * - r25
     - ``e2971eb``
     - make release of 2.2 from an empty folder, four ECO rounds, the clock
       tree of run r22; 1.06 GHz SIGNOFF PASS, 1.2 GHz sign-off ended by the
       out-of-memory killer, then SIGNOFF PASS (29 passed, record compared) when run again alone
     - +12.0 (sign-off, 833 ps)
     - 0.0
     - +5.0
     - 0
     - 0 (router)
     - 7,055
     - r25_r26_release_2.2.rst
   * - r26
     - ``e2971eb``
     - make release of 2.2 from an empty folder, four ECO rounds; both grades
       SIGNOFF PASS, own checks, hand-off set 2.2, every figure equal to run
       r24's; ``--release`` of both: SIGNOFF PASS
     - +5.3 (sign-off, 833 ps)
     - 0.0
     - +5.0
     - 0
     - 0 (router)
     - 7,056
     - r25_r26_release_2.2.rst
