Run r06: pass-through stages clocked apart
==========================================

Commit ``bb9426b``, ``make route THREADS=8`` from an empty build folder.
The run tried to cut the pass-through's input hold buffers by clocking its
north stage ahead of its south stage. It was stopped after global routing
to free the machine for run r07, because the clock-tree stage had already
decided the question.

Before hold repair, the clock-tree stage put two BUFx4 ahead of each
second-stage clock gate and the second valid flop:

.. code-block:: text

   offset_pass_stages: 0 buffers, north stage +0.5 ps and south stage -0.4 ps from the mean at SS
   offset_pass_stages: 2 buffers, north stage -23.7 ps and south stage +23.8 ps from the mean at SS
   port registers: pass_clk, worst -41.9 ps from the mean (limit 50.0 ps)

Hold repair still inserted 3,235 buffers, 1,536 of them on the first stage's
D inputs, as in run r05 without the offset. The hold path of one input bit
at FF shows why: the input counts from the reference pin's early arrival
(132.7 ps, with the 5% early derate), the first-stage flop is captured at its
late arrival (190.0 ps), and with 10 ps of uncertainty and 4.6 ps of hold
time the short input path (about 16 ps) needs about 72 ps more. A 24 ps
offset at SS moves that by about 12 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - hold buffers after the tree
     - 3,234
     - 3,235
   * - of them on pass-through inputs
     - 1,536
     - 1,536
   * - worst pass_clk port register from the mean at SS
     - -17.7 ps
     - -41.9 ps (limit 50)
   * - setup and hold after global routing
     - +25.0 ps, +5.1 ps
     - +25.6 ps, +5.1 ps

The offset was taken out again, since it gave up port-skew margin for
nothing. The next commit lets hold repair use the HB delay cells instead,
one of which covers what three BUFx2 did. Detailed routing, the final
reports and sign-off were not run for r06.
