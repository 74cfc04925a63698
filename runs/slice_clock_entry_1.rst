slice_clock_entry_1: a buffer at the slice's clock port, on estimates
=====================================================================

Flat timing of iac_top_route_11 (attempt b) puts every clock pin over
60 ps at the two buffers that each slice's clk_core port drives:
clkbuf_0_clk_core/A at 87.0 to 90.7 ps at SS, and 127.1 and 129.1 ps in
column 2's slices, and delaybuf_14_clk_core/A at 60.5 to 101.7 ps. The
port, on the slice's south edge at x = 50.3 um, drives delaybuf_14
(BUFx16f, 16 um in) and clkbuf_0 (BUFx16f, about 81 um in and 7 um
across), and the slice's pin reads 16.2 fF in its Liberty view.

A trial outside the build read a copy of slice_route_9's tree stage
(4_cts.odb) in one OpenROAD session at 2 threads, timed it at SS in mode
func on placement estimates with propagated clocks, and changed only what
drives the port:

.. list-table::
   :header-rows: 1

   * - Case
     - clkbuf_0/A slew (ps)
     - delaybuf_14/A slew (ps)
     - Latest register clock pin (ps)
   * - As built: the constraints' BUFx4 driving cell, no input transition
     - 83.5
     - 72.2
     - 368.3
   * - A BUFx24 driving cell, 55 ps input transition
     - 47.0
     - 26.5
     - 338.0
   * - The same, and a BUFx24 placed at the port (2 um west of it, on the
       first row) driving both buffers
     - 49.4
     - 28.6
     - 365.6

What it shows
-------------

- Even alone, the slice's port wire takes clkbuf_0's input over 60 ps on
  estimates (83.5 ps). The flow's clock count (``clock_slew_drivers`` in
  ``flow/lib/clock_slew.tcl``) counts a clock pin over the limit only by
  the cell that drives it, and a pin driven by a port has none, so the
  slice's ECO reported no clock driver over 60 ps with these pins over it.
  This is a weakness of the flow's own count, found here and not yet
  mended.
- A BUFx24 at the port holds both buffers' inputs under 50 ps, and the
  slice's latest register stays within 2.7 ps of the as-built case. The
  top's wire would then load one BUFx24 input in place of the 16.2 fF of
  the port's wire and two BUFx16f.
- These are placement estimates on one database; the extracted figures
  through the hierarchy need a rebuild of the slice from its tree stage
  and of the top from its floorplan, which has not run.
