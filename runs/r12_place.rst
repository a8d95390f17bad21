Run r12: placement at 833 ps, and the RTL of release 2.0
=========================================================

Run r12 placed the block at the 833 ps core period four times, once on the
RTL of release 1.1 and once after each step of the 2.0 change, to find the
path families that the change must take off and to decide the RTL freeze.
Each placement is ``make place`` (synthesis at 833 ps, the fixed 1.0 core,
scan swap, timing-driven placement, port buffers and ``repair_design``, no
timing repair) followed by ``make path-families``, at eight threads. Timing
is mode ``func`` at SS with ideal clocks, estimated wires, scan flops, clock
gates, 5% OCV and 30 ps of uncertainty. The family report of each step is in
``r12_path_families.txt`` (written by ``flow/path_families.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - RTL
     - WNS (ps)
     - TNS (ps)
     - Endpoints within 5%
     - Families
     - Placed cells
   * - release 1.1, flow of ``991936f``
     - -64.9
     - -44,784.8
     - 2,024
     - 30
     - 39,234
   * - pushes staged, room from compares with the new push count
     - -34.3
     - -169.2
     - 92
     - 18
     - 38,211
   * - ``56c9752``: room shifted by the staged count, base end flags
     - -8.0
     - not kept
     - 13
     - 9
     - not kept
   * - ``24ed906``: pixel-level flag, command tail on every accept
     - +28.8
     - 0.0
     - 6
     - 5
     - 38,363

On the 1.1 RTL, 1,615 of the 2,024 endpoints were leaf-queue entry flops and
96 were their clock gates, all from the walker contexts' node registers
through the leaf-count decode. Staging the push took all of them off. The
next worst paths then ran from the same node registers into the queue's
room flops (the new push count still chose among the room compares), into
the contexts' stack tops and into the walker's age order. The last two began
with about 250 ps in an OR tree on the node register's child base, the test
whether a child index passes 2047. Reading the room through the staged count
and loading the end flags with the node took those families to +4.2 ps and
above. What then remained were ``cmd_valid`` into the command port's gate
enables (-8.0 ps) and the level compare in the walker's decode, which the
last step removed. The run's placed hold of -9.6 ps at FF is repaired by the
tree stage.

The floorplan check on the last placement passed with a starting utilization
of 53.85% (53% within one point) on the fixed 1.0 core.

CI
--

Three clean CI runs (``.ci/run`` on a fresh clone of main, empty ``HOME``)
ran beside run r13's ``make release``, so each had about half of the
machine. The first, on ``24ed906``, stopped in the random-start simulation,
whose Verilator call had no include folder for the bench's
``idle_test.svh``. Its flow stream passed, and it ended after 1,314 s. The
fix gave the simulation the bench's folders (``48b22e0``), and the second
run, on that commit, passed in 1,239 s with the checks of the placed
database in sequence. The third, on ``6b68a3d`` with those checks four at a
time, passed in 912 s.
