Runs r19 and r20: two release builds of 2.1 that did not sign off
=================================================================

Run r19 is ``make release SIGNOFF_FLAGS=--record`` on a fresh clone of
``9ab2a4e`` (the 2.1 RTL frozen at ``e2e3cf1``, the spare cells, the ECO's
hold margin) with an empty build folder, at eight threads, from 14:22 UTC.
Run r20 is the same command on a fresh clone of ``ee8cfd4``, which adds the
command port's register enables (``3867bb2``, ``r20_rtl.patch``), from 14:56 UTC. The two ran
side by side, and beside CI and bench runs, so their stage times are longer
than a build alone.

.. list-table:: Flow timing, core_clk at SS (setup) and FF (hold), mode func, 833 ps
   :header-rows: 1

   * - Stage
     - r19 setup / hold (ps)
     - r20 setup / hold (ps)
     - 2.0, run r15 (ps)
   * - placement (ideal clocks, no repair)
     - +25.2 / -7.0
     - +43.5 / -7.9
     - +28.8 / -9.6
   * - clock tree, after repair
     - +0.7 / +3.5
     - +29.3 / +3.7
     - +27.1 / +3.9
   * - global route, after repair
     - +12.8 / +5.0
     - +25.0 / -3.2
     - +25.5 / +5.1
   * - detailed route, extracted
     - +11.2 / -1.4
     - +18.6 / -5.0
     - -2.4 / +0.6
   * - timing ECO, extracted
     - +11.2 / -3.5
     - stopped, 100 routing violations
     - +12.5 / +0.6

In run r19 the worst path after the tree was ``cmd_valid`` into the command
port's head gate (+0.7 ps), whose gate the tree clocks about 105 ps ahead of
the mean arrival that the port budget counts from. The timing ECO, which now
collects every hold endpoint below the 5 ps margin, found 139 of them at FF
in mode func and 6 in mode shift, inserted 135 hold buffers and 13 clock-pin
buffers, and routed 237 nets again with no violation. Its extraction then
showed 25 endpoints below 5 ps, 10 of them below zero, the worst -3.5 ps on
lane 0's ``node[29]`` scan input behind a new clock-pin buffer and the others
on tile buffer write-data pins of lanes 0 and 3. Those pins share their
drivers with pins that got a hold buffer, and a buffer in front of one load
speeds the driver's other loads. Sign-off of both grades failed on that hold
alone (``hold/func/FF`` and ``hold/shift/FF``, -3.5 ps, 10 of 19,687
endpoints). Every other check that had finished passed at both grades:
design, bench, coverage, crossings, equivalence, grid, LVS, macros,
parasitics, electrical, corners, placement, size and structure, with the
spare cells in. The build was stopped in sign-off, and the DRC, power, IR,
gate-level, mutant and record checks of that run did not finish.

In run r20 the ECO inserted 62 hold buffers and 12 clock-pin buffers and
routed 129 nets again. Detailed routing stopped on DRT-1231 (a pin without
access) on one net, dropped its wires and routed again, and ended with 100
violations (70 shorts, 24 end-of-line keep-outs, 3 spacing, 2 cut spacing and
1 cut short), most of them between two M6 wires and the gated clock of lane
0's context 3 node register, which had new clock-pin buffers. The stage
failed, as it must on any violation, and the build stopped at 17:05 UTC.

The fix for run r19's hold is a second ECO round on the first round's
extracted result (``5_eco2``, *Care-area rasterizer floorplan and flow*,
Hold margin). Run r21 continued run r19's build folder with it, and a third round.
