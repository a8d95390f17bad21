Run r07: clean make signoff, SIGNOFF PASS
=========================================

A clean clone of commit ``b9d7dbc`` with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which built every stage
from synthesis to GDS, ran ``signoff`` and the own checks. While it routed,
``c3265ca`` and ``953d4e0`` were pulled into the clone. They change only the
ECO stage's scripts and documents, which no earlier stage reads, so every
stage ran the scripts of ``953d4e0``. Its sign-off
passed every check, and failed only on the rows of ``signoff/pending`` under
which nothing failed any more. Commit ``54a18d3`` removed those rows and
committed the recorded figures, and ``make signoff`` ran again in the same
folder: every stage was up to date, and sign-off read
``SIGNOFF PASS care_raster: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with the record check comparing the committed
figures.
``make views`` then built the hand-off set from the same database.

.. image:: r07_final.png
   :width: 600

Changes against run r05: hold repair may use the HB delay cells, and the ECO
stage runs between routing and fill. Global routing had no overflow, global
route read setup +25.1 ps and hold +3.6 ps, and detailed routing ended with 0
violations after four iterations. The ECO stage's one-corner reports named 11
misses of the routed database and fixed them:

.. code-block:: text

   mode   corner class         before   after
   func   SS     setup              6       0
   func   SS     clock_slew         1       0
   func   FF     hold               2       0
   shift  SS     clock_slew         1       0
   shift  FF     hold               1       0

   insert_buffer at 1 register clock pins: 1 BUFx4_ASAP7_75t_L cells (eco_clock_pin_*)
     u_ring_reset.stage1_reg/CLK 93.9 ps before
   insert_buffer ahead of 6 clock gates: 6 BUFx4_ASAP7_75t_L cells (eco_gate_delay_*)
   insert_buffer on 3 hold endpoints: 7 BUFx2_ASAP7_75t_R cells (eco_hold_*)
   cells against 5_route: 14 added, 0 resized, 0 removed, 0 moved, 9 reconnected
   routing: 21 nets routed again, 0 violations

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
     - r07
   * - hold buffers after the clock tree
     - 10,663
     - 3,234
     - 1,320
   * - hold buffers in the final database (named by the flow's repair)
     - not reported
     - 3,369
     - 1,388, and 7 from the ECO
   * - standard cells in the final database, without taps, fill and decap
     - not reported
     - 43,968
     - 41,996
   * - setup at sign-off, worst of every mode and corner
     - -47.0 ps
     - -14.9 ps
     - +1.3 ps
   * - hold at sign-off, worst of every mode and corner
     - -20.3 ps
     - -9.4 ps
     - +0.7 ps
   * - slew, capacitance, fanout
     - 21 pins over
     - 3 to 32 pins over
     - none over
   * - port skew (worst port register from its clock's mean)
     - 61.2 ps (50 allowed)
     - within every limit
     - 39.4 ps
   * - clock slew at TT, worst flop clock pin
     - 66.4 ps (60 allowed)
     - 82.4 ps
     - 52.8 ps
   * - static IR drop, VDD and VSS
     - 3.29%, 4.08%
     - not run (old grid)
     - 2.11%, 1.76%
   * - gate-level runs from random starts
     - 3 fail
     - all pass
     - all pass
   * - SLVT share
     - 0.8%
     - 1.4%
     - 1.4%

The own checks passed in both runs: the scan shift simulation of all eight
chains on the final database (0 mismatches, memories unchanged), the
four-state simulation of the final netlist (controls known after every reset
alone and after all together), the Vt mix (1.4% SLVT) and the floorplan and
scan checks.

The pass-through's hop between its bands was not held to M7, the layer that
the plan names for it: sign-off counts only 5,053 um of signal wire on M7,
against about 54,000 um for the 512 hops, which the router put on M4 to M6
over and between the macros. Routing had no overflow and timing of the hop
has over 100 ps of slack, but the layer plan is not kept there.

The setup and hold margins at sign-off are small (1.3 ps and 0.7 ps). The
figures through the SRAM macros rest on their typical-only timing views and
are estimates. The power that sign-off takes, 128.07 mW, includes its macro
power on top of each macro's own Liberty power.

Hand-off set
------------

``make views THREADS=8`` then built the hand-off set in ``build/handoff``
from the same database and the sign-off run, and read every view back. Its
first two attempts stopped on the views stage's own checks, which were
wrong for this database, and were fixed in ``d9b5707`` (the SPEF check had
counted the clock tree's 644 dummy-load outputs as unannotated drivers) and
``0678e3b`` (the copy step refused the empty fanout and skew violator lists).
The third, at ``0678e3b``, passed: the withdrawn-RAM test found no
``fakeram7_2048x39`` in any netlist or view, and
``r07_handoff_manifest.txt`` is the set's manifest. The pin tables of the
integration guide are the set's ``care_raster_pins.rst``.

.. code-block:: text

   views_check: median delay over 1151 pins with arcs: care_raster_SS.lib 391.9 ps,
                care_raster_TT.lib 287.8 ps, care_raster_FF.lib 227.6 ps
   withdrawn_macro: build/handoff/care_raster.gds holds 176 cells, none named fakeram7_2048x39
   withdrawn_macro: passed

Release
-------

``signoff run signoff/care_raster.toml --release --out build/signoff/release``
on the same build, with nothing pending, read ``SIGNOFF PASS care_raster: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and its
report marks the run as a release. The block is released as 1.0 from this
database and commit ``0678e3b``'s hand-off set.
