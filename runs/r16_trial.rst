Run r16: release trial of the run r14 RTL
=========================================

Run r16 is ``make release SIGNOFF_FLAGS=--record`` on a fresh clone of
``766ac83`` with ``r14_rtl.patch`` applied (commit ``ff07d11`` of a working
branch), with an empty build folder at eight threads. It ran from 09:34 UTC
beside the release run r15 and was stopped by hand at 10:21 UTC in detailed
routing, because global routing ended 43.4 ps short of setup.

.. list-table:: Flow timing, core_clk at SS (setup) and FF (hold), mode func, 833 ps
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - r13 (ps)
   * - placement (ideal clocks, no repair)
     - +7.9
     - -8.4
     - +28.8, -9.6
   * - clock tree, before repair
     - -108.8
     - -65.7
     - -22.2, -42.8
   * - clock tree, after repair
     - -23.5
     - +2.2
     - +27.1, +3.9
   * - global route
     - -43.4
     - +5.0
     - +25.5, +5.1

At placement only one endpoint was within 5% of the period,
``cmd_valid`` into the command port's head gate (+7.9 ps), and the span
writer, ``candidate`` and ``oldest`` paths stood at +53.3, +246.9 and
+86.0 ps. After the tree the head gate was clocked at 209.5 ps, against
335.7 ps at the port registers from which the 470 ps input delay counts:

::

    335.7  805.7 ^ input external delay
      5.5  811.2 ^ cmd_valid (in)
     18.0  829.2 ^ input5573/Y (BUFx12f_ASAP7_75t_SL)
     11.8  841.0 v _63017_/Y (NAND2x2_ASAP7_75t_SL)
     24.2  865.2 v place3785/Y (BUFx6f_ASAP7_75t_SL)
     52.6  917.8 v _63028_/Y (AO21x1_ASAP7_75t_SL)
     39.6  957.4 ^ _63029_/Y (NAND2x2_ASAP7_75t_SL)
     19.1  976.4 ^ u_command_port.u_head_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
    209.5 1042.5   clock network delay (propagated)
    -59.5  953.0   library setup time
                   -23.5 slack (VIOLATED)

The tree stage's repair and the global route's repair both ended on this
endpoint. The second miss after the tree, lane 3's span writer ``fresh``
(-21.4 ps), began with a hold buffer of 136 ps (HB4xp67) on ``current[18]``,
which also drives the tile buffer's write enable and needs the delay there.
Global routing had no overflow.

The same command-port RTL had +132.7 ps on this path at placement in run
r13, so the gate's early clock and the place of the head gate decide it. Run
r17 tries the command port with gate enables from registers only.

Not run
-------

Detailed routing, the timing ECO, sign-off and the hand-off set were not
run. The run's bench, placement and tree reports stayed in its build folder.
