slice_clock_entry_2: the slice's tree roots at its clock port
=============================================================

The flat timing of iac_top_route_11 (attempt b) put every clock pin over
60 ps at the inputs of the two buffers that each slice's clk_core port
drives: the tree builder stands them at the middle of their sinks, up to
81 um from the port on the slice's south edge, so the top's clock wire
ran on across the slice to them (slice_clock_entry_1). This run tried two
changes to the slice's tree stage, outside the build: a copy of the
placement (3_place.odb) of make signoff's slice at commit 6f55f80, and
flow/lib/cts.tcl run on it at 3 threads.

The two changes
---------------

A. A BUFx24 of its own at the port, with the tree built from its output.
   The tree builder took the new net as the clock's root (CTS-0011 on
   clknet_port_clk_core). Every sink came about 20 ps later: 346.9 to
   394.4 ps after padding, against 306.1 to 374.0 ps in make signoff's
   tree stage, since the buffer adds a stage. Flat timing had 5.7 ps left
   below the 595 ps insertion limit, so A was not taken further.

B. The tree's root buffers moved to the port once the tree is built
   (``clock_port_roots`` in the slice's settings). The port then drives
   only the short wire to the roots' inputs, and the roots drive the
   81 um, with no stage added. In the first trial of B, the tree stage's
   clock-transition repair split the root buffer (BUFx24 by then) by a
   clone on the port's net placed at the middle of its far loads, which
   put the long wire back on the port: the flow's new report named three
   port-driven clock pins over 60 ps (below). A clone of a buffer that a
   port drives now stands beside that buffer, and the second trial of B
   is the one in the table.

Figures on placement estimates
------------------------------

Each tree-stage database (4_cts.odb) was read in one OpenROAD session at
SS, mode func, propagated clocks, placement parasitics, first with the
slice's constraints (a BUFx4 driving the port) and then with a BUFx24
driving it at 55 ps input transition, closer to the top's trunk.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Register clock pins, constraints' driver (ps)
     - Register clock pins, BUFx24 at 55 ps (ps)
     - Root inputs, constraints' driver (ps)
     - Root inputs, BUFx24 at 55 ps (ps)
     - Worst setup slack at the stage's end (ps)
   * - make signoff's slice (6f55f80)
     - 302.1 to 368.3
     - 273.1 to 338.0
     - 72.2 and 83.5
     - 26.5 and 47.0
     - +75.1
   * - B, second trial
     - 276.3 to 348.3
     - 261.9 to 333.8
     - 29.2 (three roots)
     - 14.0 (three roots)
     - +16.3

- The roots' inputs fall from 83.5 to 29.2 ps with the constraints'
  driver, and from 47.0 to 14.0 ps with the stronger one, and the latest
  register comes 20.0 and 4.2 ps earlier.
- The worst setup slack of the stage falls from +75.1 to +16.3 ps, at the
  enable of the clock gate u_input.g_entry[7].u_gate.u_icg. Its clock
  comes 24.3 ps earlier (the port's wire is gone from its path), and the
  launching register and the gate now share no buffer of the tree, so
  the path loses the 16.9 ps of reconvergence pessimism that a shared
  root gave back. The
  stage repaired to its 10 ps margin.
- The padding grew from 176 to 301 buffers, and the clock-transition
  repair split three drivers, against one.

Routed and repaired: B does not converge
----------------------------------------

The trial went on from B's tree stage through the slice's route stage
(flow/lib/route.tcl, 3 threads, 3,757 s beside make signoff) and its ECO
(flow/lib/eco_rounds.sh), as the flow runs them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Slew pins
     - Clock drivers over 60 ps
   * - Route, make signoff's slice (6f55f80)
     - +41.7
     - -2.7
     - 22
     - 5
   * - Route, B
     - +22.7
     - -2.8
     - 25
     - 6
   * - ECO round 1, B (3 clock drivers split, 382 hold buffers)
     - +18.1
     - -14.6
     - 7
     - 2
   * - ECO round 2, B (2 split, 675 hold buffers)
     - +4.7
     - -38.4
     - 12
     - 2
   * - ECO round 3, B (3 split, 17 hold buffers)
     - +16.3
     - -41.4
     - 1
     - 2

Each round split the clock drivers that stayed over 60 ps, the split
buffers moved parts of the tree later, and hold got worse from round to
round (the worst at u_window.g_entry[14].entry_value[84]_reg/D, and
clkbuf_clone_5_/A read 110.5 ps). The trial was stopped after round 3, as
it was not converging. Make signoff's slice, on the same flow without B,
ended its ECO in two rounds at setup +41.1 ps and hold +1.6 ps.

What it shows
-------------

- The root at the port drives the 81 um and then the tree's first level,
  which is more load than the largest buffer holds under 60 ps once the
  wires are routed; the ECO's splits then add stages below the padding
  and break the balance. A stage on the 81 um (A, or a repeater behind
  the root) holds the transition but costs about 20 ps of insertion,
  against the 5.7 ps that flat timing leaves below 595 ps.
- So the clock entry is not changed: the flow keeps the tree as it was,
  and clock_transition stays open. A fix needs the slice's insertion
  lowered first, so that a stage at the port fits: its registers span
  302.1 to 368.3 ps at the tree stage, padded up to the latest.
- Kept from this trial: the flow's clock count now lists clock pins over
  the limit that a port drives (``clock_slew_report_ports`` in
  flow/lib/clock_slew.tcl), and the ECO's round lines count them. The
  first trial of B is the bad input on which it was seen to fire: three
  lines, ``clkbuf_clone_0_/A, driven by a port, is over 60 ps and has no
  cell to repair`` and the same for delaybuf_14_clk_core/A and
  clkbuf_0_clk_core/A.
