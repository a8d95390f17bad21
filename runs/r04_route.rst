Run r04: clean rebuild to GDS and full sign-off
===============================================

Commit ``a60b402``, ``make final THREADS=8`` (route restarted from the
clock-tree database of run r03 with two repair rounds), then
``signoff run signoff/care_raster.toml --record``. The RTL is the frozen RTL
of ``d338f57``.

.. image:: r04_final.png
   :width: 600

After the second repair round, global routing read setup -48.3 ps and hold
+10.6 ps, inside the gate. Detailed routing ended with 0 violations, and the
flow's extracted report read core_clk setup -13.1 ps and pass_clk setup
-93.5 ps at SS. The final database holds 54,540 cells (SLVT 0.8%).

.. code-block:: text

   PASS  placement, grid, size, design, bench, coverage, crossings, macros,
         parasitics, corners, lvs, power, routing, mutants, sdc, constrained,
         exceptions, goals, lock
   FAIL  slack        setup/func/SS: -0.047045 ns, pass_in_data[163] to
                      u_pass_pipe.g_slice[2].first_slice[35]_reg/D, 11 endpoints
                      hold/func/FF: -0.020326 ns, scan_in[6] to
                      u_pass_pipe.g_slice[0].first_slice[27]_reg/SI, 47 endpoints
   FAIL  clocks       port_skew/func/SS/pass_clk: 0.061235 ns (at most 0.05)
                      slew/func/TT: 66.374 ps (at most 60), u_ring_reset.stage1_reg/CLK
   OPEN  electrical   slew/func/SS: 21 pins over, worst hold17458/A 0.4244 ns
   OPEN  ir           drop/VDD: 3.2854 %, drop/VSS: 4.0786 % (at most 3)
   OPEN  gatesim      synth/test=stall, synth/test=malformed, final/test=stall
                      fail from some random start states

Changes against run r02:

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r04
   * - core_clk setup at SS (flow report)
     - -11.0 ps
     - -13.1 ps
   * - worst setup at sign-off
     - -11.0 ps (core_clk)
     - -47.0 ps (pass_clk input)
   * - worst hold at sign-off
     - +6.7 ps
     - -20.3 ps
   * - IR drop VDD / VSS
     - 5.96% / 8.01%
     - 3.29% / 4.08%
   * - DRC rules broken
     - M4.W.3, M6.W.3, M7.W.3
     - none
   * - structure, equivalence, rtl
     - fail (scan tie net)
     - pass
   * - scan shift simulation of the final netlist
     - not run
     - pass, all eight chains, memories unchanged

The power grid and pin fixes worked. The new misses come from the placement
and repair of this run: the pass-through's first stage now sits far enough from
its north pins to miss the 450 ps input budget, its port registers spread 61
ps around the mean, and the second repair round at global route left slow hold
buffers and a short scan-input path. These are the next work, in the place
and route stages and by the ECO stage, which has not yet run.

The gate-level failures from random start states are new in the list because
run r02's final-netlist failures hid them. They point at a register that the
resets do not reach and that the RTL bench, which starts from Verilator's own
random state, did not expose. They are not yet explained.
