Care-area rasterizer design review
==================================

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. Each row below is a fault
that a case showed, with the fix that the plan now carries and the test or run
that covers it. Rows R1 to R8 come from the first review of the plan, and rows
C1 to C3 from a second review of the same plan. Row C4 comes from the
gate-level runs of ``signoff`` from random start states. Rows E1 to E3 come
from a review of the release 1.1 change (``IDLE`` at 0x12 and the new ``ID``)
before its RTL was written. Their fixes are in the interface specification,
the plan and the ECO's patch, and the run named beside each covers it. Rows
D1 to D6 come from two reviews of the release 2.0 change (the staged
leaf-queue push, the end flags of the child base, the pixel-level flag and
the command port's terms). Both reviews worked their cases on the change's
RTL as written, with unit testbenches of their own and the locked bench, not
before the RTL. The bench was locked for 2.0, so the rows that needed a new
bench test got it in release 2.1. Rows F1 to F6 come from a review of the
release 2.1 tile-end change, worked from the plan's description and then on
its first RTL with a lane testbench of the review's own. The test names are the testbench's runs
(``+test=NAME``) and the flow's stages.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A root with four EMPTY quadrants ends its walk with no leaf, so no
       tile end reaches the writer and the lane returns one tile fewer than
       it was sent.
     - serious
     - The last push of every walk carries tile end, and a walk whose last
       node has no FULL quadrant pushes a tile-end record that writes no row.
     - ``+test=empty`` (all-EMPTY tiles alone and between others) and the
       all-EMPTY tiles of ``+test=workload``
   * - R2
     - Clearing each word behind the reader holds the single write port for
       one cycle per exchange, so an all-FULL tile of 64 writes runs at 64.5
       cycles.
     - serious
     - 64 written-word flags per buffer replace the clear. The first write
       to a word in a tile writes the whole word, and the reader returns zero
       for words whose flag is clear.
     - ``+test=workload`` with all-FULL tiles, ``tile_interval_cycles``
       printed with two decimals
   * - R3
     - A synchronous reset never reaches registers behind a closed clock
       gate, so a leaf queue with five entries keeps them through a core
       reset.
     - serious
     - ``clock_gate`` opens its clock while its domain's synchronized reset
       is asserted.
     - ``+test=reset`` (core reset in mid-traffic with a part-full leaf
       queue), four-state reset simulation
   * - R4
     - Four lanes of tile buffers stacked north to south need 112 um, more
       than the outline's height.
     - serious
     - The tile buffers stand in two rows of four, lanes 0 and 1 on the north
       edge and lanes 2 and 3 on the south edge.
     - floorplan stage and the floorplan check in CI
   * - R5
     - A registered ready stays high for the first cycle of the internal
       reset, so the host completes a transfer that the reset then discards.
     - moderate
     - Every registered ready and valid at a port is gated by the
       synchronized reset, and the specification states which transfers in
       flight are lost.
     - ``+test=reset`` (core reset asserted in each cycle of a load, a
       command and a mask transfer)
   * - R6
     - A work-conserving round-robin over the lanes lets younger contexts
       take the slots of the lanes' oldest contexts, and a 16-fetch walk has
       no slack at 64 cycles.
     - moderate
     - Lane L owns the cycles whose count modulo 4 is L, and a grant to
       another lane never moves the ownership.
     - ``+test=slots`` (lane 1 with one-fetch tiles beside 16-fetch tiles,
       bursts of commands)
   * - R7
     - The static IR-drop target had no power total and no feed model
       behind it.
     - moderate
     - A 48 mW estimate and a feed model of one VDD and one VSS bump every
       50 um on each rail, each fed over the M9 straps under its 16 um pad.
     - IR run of ``signoff`` with the feed points as ``power.sources``
   * - R8
     - Scan shift drives random values onto the macros' enables and writes
       about 300 random words into the node store.
     - minor
     - The macro wrappers hold chip and write enables low while ``scan_en``
       is high, and every domain is reset and the node store reloaded after
       scan.
     - ``+test=ring`` (``scan_en`` raised in idle, node store checked after),
       scan shift simulation on the final netlist
   * - C1
     - After a core reset alone, the core's class map is identity until the
       ring has copied its map again, 20 to 35 core cycles later, so the
       first rows of a tile sent at once carry the unmapped code.
     - serious
     - ``cmd_ready`` stays low after a core reset until the core holds the
       class map of the ring's registers (*Care-area rasterizer interface*,
       Tile commands).
     - ``+test=reset`` (class 3 mapped to 7, core reset, command in the first
       cycle that ``cmd_ready`` allows, every row checked for 7).
       ``+test=core_reset`` writes the map while the core is in reset, with
       the write's last byte from 30 ring cycles before the release to 4
       after it, and checks every row of a command offered through the
       release. At the last six points (1 ring cycle before the release to
       4 after it), the release also moves through the ring cycle in steps
       of about one core cycle.
       ``+test=scan`` writes the map between the ring's and the core's
       release, first from power-up with the core released 0 to 4 ring
       cycles after the write has come back, then after scan. Both fail on
       the 2.1 RTL, in 15 of the 66 new core-reset points (14 of 60 at
       0.943 ns) and in all five power-up points. Both passed in the
       gate-level runs of the 2.2 release netlist at both grades (run r26).
   * - C2
     - Static IR drop judged at the typical corner (0.70 V) passes at 3.0%
       on a grid that reaches about 3.5% at the slow corner's 0.63 V, where
       the macros still take their specified power.
     - moderate
     - The IR run takes its power at the slow corner, where the
       specification sets the target.
     - IR run of ``signoff`` with ``power.corner`` set to the slow corner
   * - C3
     - A tile of 3 fetches and 64 row writes whose walk ends on an all-EMPTY
       node needs a tile-end record after its last leaf, so the writer takes
       65 cycles and repeated tiles run at 65.
     - serious
     - The span writer retires a waiting tile-end record in the same cycle
       as the last row write of the leaf before it.
     - ``+test=workload`` (the 64-write tile that ends on an all-EMPTY node,
       repeated)
   * - C4
     - At power-up the core leaves its 4-cycle reset before the ring's
       synchronized reset has risen. From some start states the ring raises
       a class-map copy in its first cycle, and the core takes that copy of
       the start-state map, so ``cmd_ready`` rises at 8 ns with a wrong map
       instead of at 78 ns with the identity map. A host that starts on
       ``cmd_ready`` then gets its first rows with the start-state map's codes
       (pixels 0 to 15 of the first rows), and its first ring frame arrives
       while the ring is still in reset and is lost.
     - moderate
     - The specification gives a power-up order: assert all three resets,
       hold each for its minimum length and release ``core_rst_n`` no earlier
       than ``ring_rst_n``. The testbench's start-up keeps it. From release
       2.2 the core also waits for the ring's busy level after its first
       take, which the ring's reset raises, and in the CI run of ``a976f4f``
       the 132 random-start runs of a bench copy that drops the order all
       passed. The order stays, because no proof covers every start
       state.
     - every run from ten random seeds and from all ones in the random-start
       simulation (``make random-start``, with its self-test that keeps the
       ring out of reset), and the gate-level runs of ``signoff``
   * - E1
     - ``+test=ring`` checks ``ID`` against the model's ``ID_VALUE``
       (0x43520001) and writes and reads 0x12 as an unlisted address that
       must read zero. On the 1.1 RTL ``ID`` reads 0x43520002 and 0x12 reads
       0x3F in an idle core, so the run fails, and with it the bench check of
       ``signoff`` on the RTL and on the ECO netlist. The plan's release 1.1
       change touches only the RTL.
     - moderate
     - The ECO's patch also sets ``ID_VALUE`` in the model to 0x43520002 and
       replaces 0x12 in the run's list of unlisted addresses with 0x13. The
       bench may hold twelve runs, so in 1.1 the run ``+test=idle`` runs the
       register ring test and then the idle test, in place of
       ``+test=ring``.
     - ``+test=idle`` in the ECO's sign-off, on the 1.1 RTL, the patched
       synthesis and the ECO netlist (runs r08 and r09)
   * - E2
     - The plan expects no hold repair on the new paths into ``read_hold``
       because they start about 60 ps after its clock. That figure sets the
       late launch (376 to 381 ps) against the early capture (317 ps), which
       is the setup case. Hold sets the early launch against the late
       capture. In run r07 at FF the source flops are clocked at 187 to 195
       ps and ``read_hold`` at 210 to 211 ps, so a new path launches up to 24
       ps before its capture and must take at least about 39 ps with the 10
       ps of uncertainty and 4 ps of hold time. The setup figure also misses
       lane 1, whose output stage is clocked at 386 ps at SS, which leaves
       about 819 ps rather than 829 ps.
     - minor
     - The plan derives the hold requirement from the FF latencies. The
       shortest new path, from lane 0's origin count about 37 um from
       ``read_hold[0]``, has a clock-to-output and three gates, so no repair
       is expected. The setup budget is taken from the latest source, lane
       1's output stage.
     - the ECO run's timing report, hold at FF and setup at SS on
       ``read_hold[5:0]``
   * - E3
     - After a core reset, ``cmd_ready`` stays low with the command port
       empty until the core holds the ring's class map (row C1). A host that kept a command offered on ``cmd_*``
       through the reset reads ``IDLE`` as 0x3F in that window, because an
       offered command is in no place that ``IDLE`` shows. It then writes the
       map as the Class map rule allows, but the command enters when
       ``cmd_ready`` rises, and its tile is written with the previous map or
       partly with each.
     - moderate
     - *Care-area rasterizer interface*, Class map, has the host hold
       ``cmd_valid`` low from before its first read of ``IDLE`` until the
       map write has returned. The Idle register section states that a
       command offered but not transferred does not show in ``IDLE``, and
       Tile commands states that ``cmd_valid`` may fall without a transfer.
     - ``+test=idle``, case "a command offered through a core reset": a
       command is offered on ``cmd_*`` during a core reset and a read of
       ``IDLE`` is answered in the first cycle after it, which reads 0x3F,
       and the command is taken later; then the host withdraws an offer made
       through a reset, reads 0x3F, writes an inverted class map and offers
       the command again, and the scoreboard checks its tile against the new
       map. The case was added after runs r08 and r09 and first ran in run
       r10
   * - D1
     - The room check for a push in the cycle right after another push is
       never the deciding case in the bench. Context A's last node pushes
       three records while 18 are written and none staged, and context B
       becomes oldest in the next cycle and offers four, which would make
       25. Only ``room_wide[6]`` holds B back. In the review's own mutant
       runs, ``room_wide[7]`` stuck at 1 passes all twelve bench runs,
       though it lets a later push of four overwrite unread entries.
     - minor
     - None in the RTL, which is exact (a unit bench of 200,000 random
       cycles at depths 8 and 24 matched a scoreboard). The assertion
       ``count + staged_count <= DEPTH`` fires once a run reaches the case.
     - ``+test=stall``, pushes behind a push: with lane 2's mask port stalled
       and the writer waiting behind two tiles, a tile whose last node pushes
       three or four records with 17 to 20 entries written, followed by an
       all-FULL root that becomes oldest in the next cycle. It passes on the
       2.0 RTL. A copy with ``room_wide[7]`` stuck at 1 fails it at the
       assertion when 17 entries are written and both pushes are four.
       With assertions off, as in the mutant check and the gate-level runs,
       the same copy fails on the rows of the overwritten tile.
   * - D2
     - A tile-end record now reaches the queue's head one cycle later. When
       the writer is paced by the buffer exchange, the last node (all EMPTY)
       is decoded at X+63 and the last leaf's last row is written at X+64,
       the tile retires at X+64 in 1.1 and at X+66 in 2.0, so that tile
       interval reads 66. The workload does not reach this phase (the
       merges and tile ends equal 1.1's, and the interval reads 64.00).
     - serious
     - The plan's Tile rate section states that the tile-end record must be
       decoded at least two cycles before the leaf's last row. Release 2.1
       reads the head from the staging register, closes a tile when its
       blank record reaches an idle writer and hands the next tile's first
       record straight to the writer at an exchange (the plan's Release 2.1
       section).
     - ``+test=slots``, tile ends against the writer, runs twelve
       16-fetch tiles of 64 row writes that end on one to eight leafless
       nodes after the last FULL leaf, on lane 1 alone and on all lanes. On
       the 2.0 RTL and on the 1.1 RTL every interval from the third tile
       reads 64 cycles (average 64.00). Release 1.0 was not run, but its
       walker, leaf queue, span writer and reader are those of 1.1, whose
       change only added the ``ID`` and ``IDLE`` terms. The case does not
       reach the row's phase. Probed inside the RTL, the last decode falls
       6 cycles before the writer's last row with all lanes loaded, and it
       moves 3 cycles earlier with each tile on lane 1 alone. Of 350 random
       trees of this kind on all lanes, none came closer than 3 cycles. The
       first record of a tile reaches the writer 3 cycles after the tile's
       first decode, and while its rows keep the writer busy from there its
       64 row writes take 64 cycles, and the 16 fetches end within 63 cycles
       of that decode. Such a tile cannot decode its last node one cycle
       before the last row unless a load takes one of its slots. The 2.1
       RTL also reads 64 cycles in this case. A tile whose rows come later
       in its walk is paced by its walk instead, and a single interval can
       then exceed 64 cycles while the mean stays at 64 (*Care-area
       rasterizer interface*, Fetch arbitration and tile rate).

       ``+test=slots``, tile ends moved by loads, takes those slots. Lane 1
       alone gets eight tiles of that kind that end on eight leafless nodes.
       The walks gain three cycles a tile on the writer, so the fifth tile's
       last decode falls at W-17, where W is the cycle of its last row write.
       A burst of loads to node 2047, which no tree uses, starts in the cycle
       of that tile's last fetch. Probed inside the RTL, each load moves the
       last fetch and the last decode one cycle later and leaves the earlier
       fetches and W in place, so 11 to 19 loads put the last decode at W-6 to
       W+2 on 2.1 and 1.1. On 2.0 the fetches fall in the same cycles and W
       one cycle later, so the same loads give W-7 to W+1. The stream also
       runs once without loads, and that stream and the tile ahead of the
       delayed one must keep the specification's rate (64 cycles from the
       fourth tile). A walk with loads is no legal walk at the four-cycle
       loop, so the other limits are those of the 2.1 tile end. With its last
       decode at W+p, for p of 0 or more, the delayed tile may read 65 + p
       cycles, because no tile closes before the cycle after its last decode,
       and every later tile must read 64.

       The 2.1 RTL passes. Up to W-1 every interval reads 64, and at W, W+1
       and W+2 the fifth tile reads 65, 66 and 67 with 64 behind it. The 2.0
       RTL fails the sweeps of 16 to 19 loads. With 16 loads (W-2 on 2.0) the
       fifth tile reads 64 and the sixth 65. With 17 loads (W-1 on 2.0) the
       fifth tile reads 66, as this row predicts, and with 18 and 19 it reads
       67 and 68, each one cycle over the limit. The 1.1 RTL fails the same
       four sweeps. Its fifth tile closes at W when decoded at W-1, but the
       sixth then reads 65, and from W on the fifth tile closes two cycles
       after its last decode and reads 66 + p. Release 1.1 thus loses the
       cycle as well, on the next tile.
   * - D3
     - ``staged_record`` holds 76 flops a lane that load in every cycle
       without a clock gate. With the fixed 1.0 outline the starting
       utilization reads 53.85% against the floorplan check's 54.0%, and
       about 300 more flops toggle in every cycle.
     - minor
     - None for 2.0. Staging only the oldest node's fields and ``finish``
       (26 bits), with an enable from registers, would save about 200 flops.
     - ``make check-floorplan`` (utilization), sign-off's power and IR in
       run r12
   * - D4
     - The documents did not describe the staging, the first tile latency
       of 2.0, or the two gate levels that ``base_end`` adds in front of
       the node register in the RET cycle.
     - none
     - The plan (Units, Node fetch loop, Tile rate, Release 2.0) and
       *Care-area rasterizer interface* (Measured tile rate) now do.
     - ``+test=workload`` (first tile latency 75), setup at SS on the RET
       paths in run r12
   * - D5
     - The assertions catch only an overfull queue. A ``room`` that reads
       low while entries are free would pass every bench run and show only
       as more held cycles in ``fetch_hold_cycles``, which has no limit.
     - minor
     - None for 2.0, whose room is exact on both reviews' unit benches.
       From 2.1 the leaf queue asserts in every cycle that ``room[k]``
       equals ``count + staged_count - skip + k < DEPTH``, armed once the
       queue's reset has been seen (``reset_seen``, a register that
       synthesis drops).
     - The RTL assertion, in all twelve bench runs. It passed in every run
       of the 2.1 RTL, and with the room flags built one entry short
       (``count_next < DEPTH - k - 1``) in a scratch copy it failed in
       eleven of the twelve runs, the first at 1,051 ns in
       ``+test=workload``.
   * - D6
     - No tree of the bench tests ``base_end[3]`` alone: base 2045 with four
       MIXED quadrants, where only index 2048 must be dropped, and base 2044
       with four, where none may be. A wrong flag would go unnoticed, and the
       mutant check's survivor 7 (``base_end[3]`` stuck at 0 in lane 2,
       context 0) is this case. Release 1.1 had the same gap.
     - minor
     - None in the RTL, which both reviews worked by hand for bases 2044 to
       2047 with one to four MIXED quadrants.
     - ``+test=malformed``, child bases 2044 and 2045: a root with base 2044
       or 2045 and one to four MIXED quadrants (the first one, two, three
       or four, since a child's index counts the MIXED quadrants before it)
       goes four times to every lane, and the rows, ``STATUS`` and
       ``FETCHES_L`` are checked against the model. It passes on the 2.0 and
       2.1 RTL, and the 2.1 mutant check no longer has survivor 7. The
       case first ran all 15 sets of MIXED quadrants, and was cut to these
       four to keep the bench under 40 s. A copy with
       ``base_end[3]`` stuck at 0 in lane 2's context 0 fails it: with base
       2045 and four MIXED quadrants that context walks node 0 as the fourth
       child, and the lane's rows differ from the model.

Release 2.1 change
------------------

The review worked five cases through the change: a phase sweep of the last
decode against the writer's last row (1,872 runs of twelve tiles on its lane
testbench, the last decode from 11 cycles before W to 12 after), a full queue
at bursts of 24 with pushes of one to four records (20 seeds of 40,000
cycles), core resets in each cycle of a walk (819 runs), the fetch loop and
the walker's decision (by inspection), and the depth of the new paths (a
generic synthesis). In every run the change retired each tile and started
the next at the earliest cycle that the walker allows. On the same testbench
the 2.0 RTL was one or two cycles late in 504 of 1,400 runs, with intervals
of 65 to 67 cycles that the walker did not cause.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 25 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The head's blank bit, now read from the staging register or the
       entries, decides the merge and the load, and the writer's ``fresh``
       lookahead gained levels. A first placement at four threads read
       -30.1 ps on that family.
     - moderate
     - The writer looks up the marks of the held record and both queue
       records in parallel and lets the blank bit pick the result at the
       last gate (run r14's span writer change). The same placement then
       read +20.2 ps, with no writer path within 41.7 ps.
     - ``make place`` and ``make path-families`` in the release run
   * - F2
     - New paths start at the walker's decode: the pushed record into the
       writer's ``current``, the push count into ``current_valid``,
       ``skip``, ``head_valid`` and ``second_valid``. Each ends on a plain
       flop one or two gates past the existing paths into the staging
       register, and none reaches a clock-gate enable.
     - minor
     - None in the RTL.
     - placed path families and sign-off's setup in the release run
   * - F3
     - Under full load the next context's root is fetched only in the slot
       after the walk ends, so once a disturbance puts the last decode at
       W-4 or later the next tile is held back by the walker, not by the
       queue. With the four-cycle loop and no disturbance the last decode
       falls at W-5 or earlier (W-6 on 2.0) while the tiles' rows keep the
       writer busy from each walk's first node. The phase of row D2 is then
       not reached with legal traffic alone. Tiles whose rows come later in
       their walk are paced by the walk, as row D2 says.
     - moderate (test plan)
     - The rate is judged on streams of legal tiles, and a tile-end case
       that moves the phase must allow for the walker's own bound.
     - ``+test=slots``, tile ends against the writer
   * - F4
     - The clock gate of ``current`` opens on ``take``, so an idle writer
       loads its 19 flops in every cycle. Function is not affected.
     - minor
     - Accepted. The enable got shallower (11 to 9 levels).
     - sign-off's power in the release run
   * - F5
     - The room assertion (row D5) subtracts ``skip``, which the RTL's
       room leaves out. The two agree because a skip comes only with an
       empty queue.
     - minor
     - The assertion states the exact definition, and a second assertion
       holds the precondition (``skip`` only with ``count`` at 0).
     - the leaf queue's assertions in every bench run
   * - F6
     - A random queue testbench misses ``staged_one`` for a bypassed push
       of one record on some seeds (its mutant survived two seeds of
       three).
     - minor (test)
     - A directed case, a one-row leaf bypassed alone at an exchange.
     - ``+test=slots``, pixel records at the exchange: on lane 1 alone,
       long tiles whose walks end long after their rows alternate with
       short tiles whose first push is one or two one-row records, and a
       scratch probe saw the writer take each of those pushes straight from
       the walker (push counts 1 and 2 at all six exchanges). With
       ``staged_one`` built without the bypass term the bench fails in five
       runs, on the queue's pop assertion and, with the assertions taken
       out, on the rows (``+test=slots`` among them, from 5.3 us). With
       ``staged_two`` built so it passes every run: it changes only
       ``second_valid`` in the cycle after a bypassed push of two or more,
       when the head is the walker's record 1, whose blank bit is always 0,
       and the writer reads ``second_valid`` only behind a blank head, so no
       port can see it.

