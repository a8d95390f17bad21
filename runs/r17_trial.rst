Run r17: command port with register enables, to global routing
===============================================================

Run r17 took the RTL of run r14 and changed the command port so that its
head gate opens whenever the head is empty or handed on (``~head_valid |
pop``) and its tail gate whenever the tail is empty (``~tail_valid``). The
head loads the tail's word when the tail holds one and ``cmd_data``
otherwise. A word loaded with no command behind it is never used, because
the valid flags say which words hold a command, so ``cmd_valid`` now reaches
only the valid flags, the room flag and the reserved-bit flag. The RTL is
``r17_rtl.patch`` (``git apply`` on ``766ac83``). The flow ran ``make place
path-families``, ``make cts`` and ``make route`` at four threads, not the
flow's eight, from 10:22 UTC beside the sign-off of run r15.

.. list-table:: Flow timing, core_clk at SS (setup) and FF (hold), mode func, 833 ps
   :header-rows: 1

   * - Stage
     - r17 setup / hold (ps)
     - r16 (ps)
     - r13 (ps)
   * - placement (ideal clocks, no repair)
     - +40.7 / -8.3
     - +7.9 / -8.4
     - +28.8 / -9.6
   * - clock tree, after repair
     - +18.9 / +1.1
     - -23.5 / +2.2
     - +27.1 / +3.9
   * - global route
     - +24.0 / -7.4
     - -43.4 / +5.0
     - +25.5 / +5.1

At placement one endpoint was within 5% of the period: ``cmd_valid``
through ``accept`` into ``flag_command_reserved`` (+40.7 ps, 1.0 ps inside
the band). After the tree the worst ``core_clk`` endpoint was the same flag,
and the head gate's enable left the worst paths. The routing stage stopped
after global routing on its own gate, since hold was 7.4 ps short at
``u_load_port.flag_load_reserved`` (from ``load_data``), beyond the 5 ps
that the stage allows before detailed routing. That input path is the
worst hold path of run r13's sign-off as well (+20.4 ps at SS there).

``make ci-bench`` on this RTL passed the bench (17 of 17 runs) and coverage
(100%). Its mutant check was stopped so as not to load the machine during
the sign-off of run r15, so mutants were not run on the command port change.

Not run
-------

Detailed routing, the timing ECO, sign-off and the hand-off set were not
run, and no run placed this RTL at eight threads.
