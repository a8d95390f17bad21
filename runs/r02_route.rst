Run r02: first routed database and first full sign-off
======================================================

The database was placed from the tree at commit ``6ff2cc7`` and taken through
the clock tree, routing, fill and GDS with the stage scripts committed in
``0eb0ac3`` (8 threads). ``signoff run`` then judged it whole. The RTL of this
run predates the ring handshake fix of ``d338f57``, and its placement
predates the scan tie-net fix of ``5298c0d``.

.. image:: r02_final.png
   :width: 600

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - place
     - 290 s
     - core_clk setup +21 ps, ideal clocks
   * - cts
     - 633 s
     - 7,545 hold buffers, setup +7.0 ps, hold -23.8 ps estimated
   * - route
     - 1,978 s
     - no global overflow, 0 router violations after detailed routing
   * - final
     - 52 s
     - 53,990 cells without taps and fill, 62% utilization, SLVT 0.9%

The flow's own routed report at SS and FF, extracted:

.. code-block:: text

   clock      check  corner      WNS (ps)     TNS (ps)
   core_clk   setup  ss             -11.0        -34.7
   core_clk   hold   ff               7.5          0.0
   pass_clk   setup  ss              36.2          0.0
   ring_clk   setup  ss             807.5          0.0

Sign-off
--------

``signoff run signoff/care_raster.toml -D result=build/route/care_raster``
ended in SIGNOFF FAIL with 19 checks passed. The failures, with their cause:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.011033 ns, node[22]_reg/QN to
                      u_leaf_queue.g_entry[23].u_entry_gate.u_icg/ENA; 7 of 19003 endpoints
   FAIL  electrical   slew/func/SS: output6902/A 0.3331 ns (at most 0.32),
                      u_ring_node.received[8]_reg/SI 0.3245 ns
   FAIL  ir           drop/VDD: 5.9643 % (at most 3), drop/VSS: 8.006 % (at most 3)
   FAIL  drc          rule/M4.W.3, M6.W.3, M7.W.3: about 320 markers each, at the pins
   FAIL  structure    drivers: scan_out[0]
   FAIL  equiv, rtl   8 macro inputs differ: the stack RAMs' addr_in[2] and addr_in[3]
   FAIL  gatesim      final/test=scan and final/test=stall: wrong rows;
                      synth/test=malformed from seed2: a ring read never came back
   FAIL  crossings    other/core_rst_n: the shift-mode reset entry matched nothing
   ERROR record       runs/signoff.csv does not exist yet

* Setup: the worst endpoints are the enable pins of leaf-queue clock gates,
  which the tree clocks early. The next run repairs setup with a 25 ps margin.
* Slew: two scan nets that stitching joined after the last repair. The next
  run repairs slew and capacitance with a 10% margin after global routing.
* IR drop: each macro reached the grid through one 0.12 um M5 strap per net,
  and the via stack over it carried the whole macro current. Sign-off also
  adds the specification's macro power on top of the macros' own Liberty
  power (118 mW of macro power against the 36 mW of the specification). The
  next run gives the macros their own M5 and M6 straps tied to M7, a denser M8
  and a wider M9. At the specification's macro power the floorplan estimate
  falls from 1.68% and 2.37% to about 0.8% and 1.3%, and at sign-off's power
  from 5.85% and 8.13% to about 3% and 4%, so IR is expected to stay open.
* DRC: pins were drawn two wires wide, an even multiple of the minimum width,
  which the kit's width rule forbids. They are now one wire wide.
* Structure, equivalence and the final-netlist simulations: the tie-low net
  that stitching left behind kept the name ``scan_out[0]``, so the written
  netlist joined the stack RAMs' constant address bits to scan chain 0. Fixed
  in ``5298c0d``.
* Crossings: shift mode is not searched, so its reset entry was removed.
* The gate-level ``malformed`` run from random start seed 2 on the
  synthesized netlist is not explained yet. It is listed and rerun on the next
  database.

Passed: lock, design, bench, coverage, mutants, size, placement, grid,
macros, parasitics, corners, routing, power, lvs, clocks, constrained,
exceptions, sdc, goals.
