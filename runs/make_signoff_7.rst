make_signoff_7: make signoff on paced mode from the start of a stream
======================================================================

The run builds both levels of the RTL of commit 49460c6, in which a slice's
paced mode also starts once the block has dispatched in two cycles in a row
(run cache_spread_3), from a clone of the main branch.

.. code-block:: text

   make signoff THREADS=12 SIGNOFF_CORES=11 SIGNOFF_SIDE_CORES=3 SIGNOFF_RECORD=1

The top sign-off of make_signoff_6 ran beside it at low priority.

Starts
------

The run was started four times. Each restart kept the stages whose inputs
had not changed.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Start
     - Reached
     - Cause of the restart
   * - 1 (commit 49460c6)
     - The slice's clock tree stage, in setup repair
     - The clock gates' cause of the slice's insertion delay was found
       (run slice_clock_gates_1); the tree stage's latest register stood at
       417.0 ps after padding
   * - 2 (commit cbe0c7b)
     - The slice's global route: GRT-0116, 446 overflows, all in the
       south-west corner beside the request pins (354 on M6)
     - Global placement had put 221.6 um2 of cells in the corner's 20 by
       20 um, against 190.5 um2 on the RTL of make_signoff_6
   * - 3 (commit f8eaf10)
     - The slice's clock tree stage
     - Routability-driven placement inflated no cell (its own estimate of
       0.92 stayed below its target), so the placement was the same as in
       start 2
   * - 4 (commit 57a10d7)
     - The slice's detailed route, down to one M3 spacing violation by its
       29th iteration and still at one in its 53rd, whose stubborn-tile
       pass ran for more than 35 minutes without finishing
     - The router stood still on one violation that the ECO's retry can
       take over
   * - 5 (commit fa0f28e)
     - See below
     - 

Global routing alone, on the clock tree database of start 2:

.. code-block:: text

   adjustment 0.25: GRT-0116, 446 overflows (M2 3, M3 27, M4 9, M5 53, M6 354)
   adjustment 0.20: still in its extra congestion iterations after 68 of 100, stopped
   adjustment 0.15: 0 overflows, 633,414 um

The slice now keeps 15% of the tracks back in global routing
(flow/iac_slice/route_settings.tcl), as the top does for its pin edge, and
its detailed route ends after 40 iterations. The ECO stage routes again
with the wires of every net named in a violation taken off.

Slice
-----

Starts 4 and 5 share the stages up to the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - Clock tree (40 clock gates moved, 190 padding buffers)
     - +6.1
     - +7.9
   * - Global route (0 overflow, 633,414 um)
     - +0.3
     - +8.0
   * - Detailed route of start 4
     - one M3 spacing violation from the 29th iteration on
     - 

.. code-block:: text

   Clock arrivals at the sinks after padding: 312.5 to 363.5 ps (51.0 ps)
   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M3
   Metal Spacing        1

The detailed route of start 5, the ECO, the top and every sign-off step were
still to run when this was written.
