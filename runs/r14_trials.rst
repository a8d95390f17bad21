Run r14: the last placed families and the entry gates' clocks
==============================================================

Run r14 tried to take the five path families that the 2.0 freeze left within
5% of 833 ps off in the RTL, and to clock the leaf-queue entry gates later
by the tree builder. Three RTL changes took four of the families off at
placement. They are ``r14_rtl.patch`` (``git apply`` on ``766ac83``), and
their release trial, run r16, stopped at global routing, so release 2.0
keeps the RTL of ``24ed906``. The command port's family and the gate
clocking were tried and not kept, for the reasons below.

Placements
----------

Each placement is ``make place`` and ``make path-families`` at four threads,
not the flow's eight, so the figures are trials and not those of the release
build. Each carried the three changes and one version of the command
port.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Command port in the trial
     - Worst (ps)
     - Families within 5% (41.7 ps)
   * - reserved bits in one flop with ``accept`` registered apart
     - -15.3
     - ``cmd_valid`` to the head gate (-15.3), reset to ``cmd_ready``
       (-7.3), span writer ``current`` to the mark flops of lane 0 (+24.8,
       82 endpoints) and three more
   * - reserved bits in four flops, each with ``accept``
     - -2.4
     - ``cmd_valid`` to the head gate (-2.4), ``cmd_valid`` to the four
       flops (+35.2)
   * - reserved bits in two flops, each with ``accept``
     - +28.9
     - ``cmd_valid`` to the head gate (+28.9)

In the last trial the three changes stood at +91.7 ps (span writer
``fresh``), +246.4 ps (the walker's ``candidate``) and +91.0 ps (the
walker's ``oldest``), against +28.8, +40.4 and +40.4 ps at the freeze. The
three changes are:

- The span writer looks up the held record's next word and both queue
  entries' first words in parallel, each with its own bypass of the write in
  the same cycle, and the load decode picks one result. A loaded record starts
  on row 0, because ``row`` is 0 whenever no record is held. An RTL assertion
  checks that.
- The walker's loop monitor compares the four counts in pairs straight from
  their flops, and the sample bits pick the largest sampled count.
- The walker forms ``oldest`` for both values of ``finish`` and lets
  ``finish`` choose, because it comes late from the node decode.

Every version of the command port that moved the reserved-bit flag off the
27-input OR also moved the port's flops away from the ``cmd_valid`` pin, and
``cmd_valid`` into the head gate's enable, at +132.7 ps before, fell into the
band. The command port is therefore left as frozen, with its family at
+35.4 ps at the freeze, and the plan lists it.

The bench, coverage and mutant checks (``make ci-bench``) passed on all three
trials: 17 of 17 runs, 100% of lines and branches, mutants 86.7% (26 of 30)
and control 85% (17 of 20). Two survivors lie in the changed walker RTL:
number 2 (``~loop_sample[d]`` stuck at 1 in ``winner``, which differs only
when two contexts sample a loop in the same cycle with different counts) and
number 21 (``order[1]`` bit 0 stuck at 0 in ``oldest_moved``). The locked
bench kills neither, so each needs a test or a written argument before
the changes go into a release. The
new walker terms were compared with the old ones by a Yosys equivalence run,
and the span writer by 400,000 random cycles of the old and new module side
by side, both outside the repository. Neither run is kept, so the locked
bench's runs are what covers the changes here. With the patch alone and
the command port as frozen, ``make ci-bench`` passed with the same runs and
coverage, mutants 90% (27 of 30, one more proved equivalent) and control 85%,
and the same two survivors in the walker.

Entry gate clocks
-----------------

The tree builder clocks every clock gate at the one level of its gate tree
and balances the registers behind each gate with the other registers, so an
entry gate's clock pin is early by its own delay and by the two buffer levels
of its entry's branch. Trials on the placed database of run r13 at three
threads, the tree alone first and then the full tree stage with repair:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS, placement parasitics)
     - Stock tree
     - Entry gates ICGx4, no tree behind them
   * - entry gate clock pins, mean (ps)
     - 248.1
     - 272.5
   * - entry flops, range (ps)
     - 304.4 to 338.8
     - 281.3 to 377.0
   * - staging flops, mean (ps)
     - 325.7
     - 325.7
   * - worst entry gate enable, before repair (ps)
     - -9.0
     - +32.0
   * - worst entry gate enable, after the tree stage's repair (ps)
     - +43.9
     - +60.8
   * - clock buffers
     - 1,361
     - 1,073
   * - hold endpoints repaired in the tree stage
     - 1,775
     - 1,925
   * - worst slew at a load of a gate's output (ps)
     - 22.1 (branch buffer)
     - 128.0 (entry flop)

Without a tree of its own, each gate drives its 19 flops over 40 to 76 um of
wire, and the tree builder then clocks the gates about 24 ps later on
average. The enables gain 17 ps after repair, but the clock slew at the
entries is twice sign-off's 60 ps, the entries spread over 96 ps, and 55
registers, most of them entry flops, lie up to 54 ps from the mean arrival, beyond the 5% that the
tree stage's port-register report allows. The change was not kept. A
third trial on the same placement, the tree builder's own level balancing
(``clock_tree_synthesis -balance_levels``), built the same tree as the stock
command: the gates at 248.1 ps on average and the worst enable at -8.6 ps
before repair. The stock tree stays, with the enables at +42.2 ps in the
final database of run r13, and the item stays open.

Not run
-------

- No trial of this run placed at the flow's eight threads. Run r16 placed
  the patch at eight threads.
- The trial databases were not routed.
