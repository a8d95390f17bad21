Run r05: pass-through bands, chains by clock gate, no hold on scan_en
====================================================================

Commit ``a7d4636`` with the flow changes of ``ef8d7bf`` (the same placement,
stitching, constraint and route scripts, and the grid of run r04),
``make final THREADS=6``, then ``signoff run --only
slack,clocks,electrical,gatesim`` on the final database. The run also served
as the test database of the ECO stage, which was written during it.

.. image:: r05_final.png
   :width: 600

Run r04's misses came from the placement and repair scripts. The
pass-through's stages had been spread by the placer (the second stage sat
111 um from its south pins on average), so the run places them in bands of
six rows along the north and south edges, each flop within 1 um of its pin's
x. In r04, 8,321 of the 10,663 hold buffers after the clock tree delayed scan
inputs on chain links between gated branches, and hold repair also buffered
every SE pin from ``scan_en``. The chains now keep each clock gate's flops
together, the flow SDC drops the hold check from ``scan_en`` (the tester
changes it only with the clocks stopped), and the hold margin falls from 20
to 5 ps.

.. code-block:: text

   pass band: first_slice registers, mean 2.3 um and worst 3.6 um from their pins
   pass band: second_inverted registers, mean 2.2 um and worst 3.8 um from their pins
   hold buffers: 3234 in 5_cts.odb, for 8566 flops and 49453 cells
   hold buffers: macro 437, scan 157, enable 0, data 1823, logic 817
   route: after global routing, setup WNS 25.0 ps, hold WNS 5.1 ps

Of the 1,823 data-input hold buffers, 1,536 delay the pass-through's inputs
into its first stage, three BUFx2 per bit (see run r06). Global routing had
no overflow, and detailed routing ended with 0 violations after three
iterations.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - hold buffers after the clock tree
     - 10,663
     - 3,234
   * - of them on scan inputs
     - 8,321
     - 157
   * - standard cells after routing, without taps, fill and decap
     - not reported
     - 43,968
   * - pass_clk setup at SS, sign-off
     - -47.0 ps
     - met (+190.5 ps in the flow's extracted report)
   * - port registers from the mean
     - pass_clk 61.2 ps (50 allowed)
     - every clock within its limit (the check passes)
   * - clock slew at TT
     - 66.4 ps at the ring reset synchronizer (60 allowed)
     - 82.4 ps at ``u_ring_reset.stage1_reg/CLK``, 1 of 8,566 pins
   * - core_clk setup at SS, sign-off
     - -13.1 ps (flow)
     - -14.9 ps, 10 leaf-queue clock-gate enables in lane 1
   * - hold at sign-off
     - -20.3 ps, 47 endpoints
     - -9.4 ps at FF, ``mask0_ready`` to its ready flop, 2 endpoints
   * - slew at sign-off
     - 21 pins, up to 0.424 ns
     - 3 pins at SS (a scan link from the north to the south band), 32 at
       FF on one net, up to 0.348 ns
   * - gate-level runs
     - 3 fail from random starts
     - 24 of 24 pass (synthesized and final netlists, three random starts and
       all ones)

The ECO stage's own report of the routed database (one session for each
mode and corner) named the same 10 setup endpoints, the same 2 hold
endpoints and the same slew pins as sign-off, with the same worst figures.
On this database the stage resized 10 cells on the clock-gate enable paths
(setup then +7.6 ps in its repair session), added 6 hold buffers and
repaired the two slew nets, then routed 48 nets again.

The clock slew miss is one flop: the ring reset synchronizer's first stage
sits at the ``ring_rst_n`` pin in the north-west corner, while the leaf
buffer that clocks it also drives the ring node's flops about 90 um away. The
ECO stage now buffers every flop clock pin over 60 ps at SS beside its flop.

Not run for r05: the IR, DRC, LVS and logic checks, since the grid of this
run was already replaced, and the own checks.
