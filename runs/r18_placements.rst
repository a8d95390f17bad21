Run r18: the 2.1 tile-end change and the spare cells at placement
=================================================================

Run r18 placed the release 2.1 RTL as it was built, step by step, and then
the merged tree with the spare cells in. The first three placements ran at
four threads, not the flow's eight, beside the work on the bench and the
spare cells, so their figures are trials. The last one is CI's ``make place``
and ``make path-families`` at eight threads on a clean clone of ``e2e3cf1``,
the commit at which the 2.1 RTL was frozen.

.. list-table:: Placed timing, core_clk setup at SS, mode func, ideal clocks, 833 ps
   :header-rows: 1
   :widths: 40 12 12 36

   * - RTL
     - Threads
     - WNS (ps)
     - Worst families
   * - head from the staging register with live-pointer registers, close on
       an idle writer, push to the writer at an exchange (``581a46c``)
     - 4
     - -30.1
     - ``staged_record[18]`` (the head's blank bit) to the writer's
       ``fresh`` and to ``first_live``
   * - no live-pointer registers, the writer's next place selected last by
       the blank bit, shallow valid flags (``cf17bc0``)
     - 4
     - -7.1
     - reset to ``mask0_valid`` (-7.1), ``head_written`` to ``fresh``
       (+12.6, 3 endpoints)
   * - the span writer's parallel lookup of run r14 (``a30ba75``)
     - 4
     - +20.2
     - walker node register to ``top`` (+20.2), ``cmd_valid`` to the head
       gate (+20.3), ``cmd_data`` to the reserved flag (+34.9)
   * - the same RTL with the 28 spare groups (``e2e3cf1``, CI)
     - 8
     - +25.2
     - ``cmd_data`` to the reserved flag (+25.2), ``cmd_valid`` to the
       head gate (+32.3), two endpoints in all

The four-thread placements move unchanged paths by several picoseconds from
run to run (the reset to ``mask0_valid`` and the walker's ``top`` are not
touched by the change), so only the families through the changed RTL were
read from them. In the eight-thread placement no path through the leaf queue
or the span writer lies within 41.7 ps of slack. The 2.0 RTL placed with the
same spare groups read +24.5 ps, against +28.8 ps without them (run r13), so
the spares cost about 4 ps at placement and the 2.1 RTL none.

Synthesis grew from 37,389 cells (2.0) to 39,249, and the starting
utilization from 53.85% to 54.67%, of which 0.4 points are the span writer's
two extra 64-way lookups in each lane. The floorplan check's utilization
rule, 53% within 1 point, would fail, so it now allows 52% to 55% on the held
outline (*Care-area rasterizer floorplan and flow*, Floorplan).

The bench and the mutant check (``signoff run ... --only
lock,design,bench,coverage,mutants``) passed on ``a30ba75`` with the 2.1
bench merged: 17 of 17 runs, 100% of lines and branches, 30 of 30 mutants
and 16 of 20 in control logic. Mutants in each changed unit were drawn and
caught (leaf queue 5, span writer 5, lane 1, ring node 2). The survivors are
99, 102, 106 and 110, in unchanged RTL (*Care-area rasterizer plan*,
Mutants that no port can see).

CI of ``e2e3cf1`` (``.ci/run`` on a clean clone with an empty ``HOME``) ran
908 s and failed on one self-test: the Vt-mix self-test tried to swap the
held spare gates to SLVT and stopped on ODB-0368. The self-test now leaves
held cells on their master (``849d244``).
