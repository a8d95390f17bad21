Run r08: release 1.1 ECO on the 1.0 database
============================================

The first runs of the ECO stages, on the released database of run r07, at
commit ``c0812b0`` with the scripts of that commit except the fix below. The
base stages were not rebuilt: ``build/care_raster`` held the r07 databases,
and the ECO stages (``make eco-netlist``) wrote ``build/care_raster_eco``.
Sign-off of the ECO ran with ``signoff/care_raster_eco.toml`` and
``--record``, which wrote the ECO's rows of ``runs/signoff.csv``.

Size of the change
------------------

The goals of the ECO configuration were set from the change's size before
the first ECO run on the database. The patch finder compared the base and
patched netlists at all 20,705 register inputs, macro inputs and output
ports: 13,801 matched gate for gate, 6 differed on random vectors and z3
settled the other 6,898 (2 differ, 6,896 proved equal). The 8 changed points
are the inputs of ``read_hold[5:0]`` in the ring bridge and of
``frame_data[1:0]`` in the ring node:

.. code-block:: text

   find_changes: 13801 points match by structure, 6904 differ in structure
   find_changes: z3 on 6898 points: 2 differ, 6896 proved equal
   find_changes: 8 changed points, 191 cells in their cones, 191 new nets

The cones of those points in the patched netlist hold 191 cells and reach 160
existing nets. In the base netlist 73 cells feed only those points. The goals
allow 240 cells added (191 and room for repair buffers on the new wires of
up to 110 um), 120 removed (73 and room for buffers of the database on those
nets), none moved, and 800 nets routed again (191 new nets, 160 reached
nets, 8 flop inputs, and room for the router's neighbours).

Result
------

The ECO added 191 cells, removed 73 and moved none. Repair found nothing to
buffer. 364 nets were routed again, and detailed routing ended with 0
violations after 28 minutes, most of it the router's passes over the whole
die. Sign-off counted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - r08
   * - ``cells_added``
     - at most 240
     - 191
   * - ``cells_removed``
     - at most 120
     - 73
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 800
     - 516

The first sign-off read SIGNOFF FAIL with 27 checks passed and two failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_valid

The bench may hold twelve runs, and ``+test=idle`` was a thirteenth. In the
patch, the run ``+test=idle`` now runs the register ring test and then the
idle test, and takes the place of ``+test=ring``. The copied cone of
``frame_data[0]`` reads ``ring_in_valid``, and the ECO script had joined the
new gates to the port's own net, ahead of its port buffer. The script now
takes an input port's signal after its buffer, as the 1.0 logic does. Both
fixes are in ``c0812b0``. A second ECO run with the fixed script routed with
0 violations and left the port buffer as the only load of ``ring_in_valid``.
Its sign-off was not run. Run r09 signs off the fixed ECO from a clean
checkout.

Every other check passed, among them equiv (the ECO netlist against the
patched synthesis), rtl (against the patched RTL), frozen (pins, pin order,
outline, placement with the 73 removed cells excepted, clock tree), gatesim,
coverage and mutants on the patched RTL, drc and lvs.

Timing before and after
-----------------------

Sign-off figures of r07 (1.0) and r08 (the ECO on it), in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup r07
     - Setup r08
     - Hold r07
     - Hold r08
   * - func, SS
     - +1.3
     - +0.8
     - +19.4
     - +19.4
   * - func, TT
     - +186.0
     - +186.7
     - +8.4
     - +8.4
   * - func, FF
     - +246.3
     - +246.3
     - +0.7
     - +0.7
   * - shift, SS
     - +358.1
     - +357.1
     - +19.4
     - +19.4
   * - shift, TT
     - +526.1
     - +537.5
     - +8.4
     - +8.4
   * - shift, FF
     - +619.4
     - +636.1
     - +0.7
     - +0.7

The worst setup path is the 1.0 path into lane 1's leaf-queue clock gates,
which the ECO does not touch. It lost 0.5 ps to the wiring that the router
moved around the new cells. The paths into the changed flops
(``eco/report_paths.tcl``, mode ``func``, one corner loaded):

.. list-table::
   :header-rows: 1

   * - Flop input
     - Setup SS r07
     - Setup SS r08
     - Hold FF r07
     - Hold FF r08
   * - ``read_hold[0]``
     - 415.0
     - 396.2
     - 20.4
     - 45.1
   * - ``read_hold[1]``
     - 440.3
     - 414.4
     - 20.1
     - 26.0
   * - ``read_hold[2]``
     - 411.5
     - 445.1
     - 20.4
     - 36.7
   * - ``read_hold[3]``
     - 455.3
     - 422.1
     - 16.6
     - 20.3
   * - ``read_hold[4]``
     - 398.0
     - 470.0
     - 33.4
     - 23.0
   * - ``read_hold[5]``
     - 398.7
     - 357.1
     - 20.6
     - 67.5
   * - ``frame_data[0]``
     - 815.0
     - 827.8
     - 35.8
     - 35.2
   * - ``frame_data[1]``
     - 818.6
     - 818.8
     - 31.6
     - 33.6

IR drop stayed at 2.11% (``VDD``), power rose from 128.070 to 128.078 mW,
and the placed cells from 41,996 to 42,114.
