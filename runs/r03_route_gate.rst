Run r03: clean rebuild stopped at the detailed-routing gate
============================================================

Commit ``1f4eaed``, ``make final THREADS=8`` from an empty result folder,
with the strengthened power grid, one-wire pins, the 25 ps setup margin and
the 10% slew and capacitance margins. It stopped before detailed routing, by
the flow's own gate.

The first attempt (commit ``62e5f2c``) stopped in the clock-tree stage on
``get_nets -of_objects [get_ports scan_en]`` (STA-0100), in a scan-enable
delay chain that had never run. The chain was dropped, since hold repair had
closed the scan-enable pins in run r02.

.. code-block:: text

   placed    core_clk setup +32.1 ps, hold -9.8 ps (ideal clocks)
   cts       core_clk setup +23.2 ps, hold -26.5 ps; port registers within limits
   groute    repair: setup +25.0 ps, 1,561 hold buffers, hold +20.0 ps
   route: after global routing, setup WNS -50.9 ps, hold WNS -20.9 ps
   Error: route: timing is too far from met for detailed routing
          (setup at least -50 ps, hold at least -5 ps)

Repair met both margins on the global routes, but legalizing the 1,561 hold
buffers and routing their nets again moved neighbouring cells and lost about
75 ps of setup and 40 ps of hold. The route stage now repairs and legalizes in
two rounds, so the second round repairs what the first round's legalization
moved.

.. image:: r03_cts.png
   :width: 600

The picture shows the database after the clock tree and hold repair.
