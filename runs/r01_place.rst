Run r01: first placement at full size
=====================================

Commit ``62d6ad5``, ``make place THREADS=4`` from an empty build folder, RTL
with a leaf queue of 24 entries. The run decided the outline and the
leaf-queue depth.

Synthesis gave 36,903 cells with 8,566 flops. The floorplan stage derived the
outline from that netlist and fixed it at 183.168 x 114.480 um:

.. code-block:: text

   floorplan: standard cells        5244.9 um2
   floorplan: scan swap growth       624.5 um2 (8566 flops)
   floorplan: macros                5224.2 um2
   floorplan: core area            20931.3 um2 at 53.0% utilization
   floorplan: core               183.168 x 114.480 um (aspect 1.6000)
   floorplan: utilization        52.90%

Placed timing with ideal clocks and estimated wires, SS for setup and FF for
hold, scan flops and clock gates in:

.. code-block:: text

   clock      check  corner      WNS (ps)     TNS (ps)
   core_clk   setup  ss              21.2          0.0
   core_clk   hold   ff              -8.7       -240.4
   pass_clk   setup  ss             256.4          0.0
   pass_clk   hold   ff              -2.4       -728.0
   ring_clk   setup  ss             809.3          0.0
   ring_clk   hold   ff              13.7          0.0
   Vt mix of 38406 cells: LVT 96.8%, RVT 3.2%, SLVT 0.0% (SLVT limit 32%)

The worst setup paths run from a walker context's node register through the
decode into the leaf queue's room flags, and from the span writer's current
leaf to its first-write flag. Both meet. Hold is not repaired before the clock
tree, so the negative hold figures are expected at this stage.

The first synthesis with a leaf-queue depth of 16 gave 32,810 cells and 35,059
placed cells. Each entry adds about 110 cells a lane, and the clock tree and
hold repair are still to come, so the largest accepted depth, 24, comes
nearest the planned 48,000 placed cells. The placed count at depth 24 is
38,406.

``signoff run --early`` on this database passed lock, placement (taps), sdc,
constrained and exceptions. The floorplan check passed all nine items.

Not run here: clock tree, hold repair, routing, DRC, IR drop and crossings.
The figures rest on the macros' typical-only views and are estimates.
