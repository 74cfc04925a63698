guide_trial_1: slice clock wires on M5 guides, and a retry for DRT-1231
========================================================================

Trials outside the build, on copies of the databases of iac_top_route_11
(attempt b) and slice_route_9, with the flow's own scripts and OpenROAD
at 3 or 4 threads. They decided two changes to the flow:

- ``flow/iac_top/route_guides.tcl``: after global routing, the eight
  slice clock wires get guides for one straight M5 column
  (``flow/iac_top/route.tcl``), and the ECO gives them those guides again
  when it routes one of them anew (``flow/lib/eco.tcl``).
- ``flow/lib/eco.tcl``: where an ECO's detailed route stops on DRT-1231,
  a new session takes off the wires of the pin's net as well and routes
  again, from the database as it stood before the detailed route, up to
  three times in a round, before it falls back to routing every net.

Trial 1: the routed top, column 2's two wires routed again
----------------------------------------------------------

In attempt b, global routing had sent the wires from column 2's BUFx24s
to u_slice_2 and u_slice_6 round their M3 strips onto M3 (guides on M3,
43.9 and 42.8 um). The trial read 5_route.odb, took off the wires of
those two nets, gave them the guides that global routing had given the
M5 wires of the other columns (one M5 column in the pin's gcell, an M4
step and the via stack at the driver's row), and ran the detailed router.

It stopped in its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_response_xbar.g_slice_tap\[7\].u_slots.entry_data\[131\]_reg/D does not have access point

That is the pin at which the ECO's round 1 of the same run had stopped.
The ECO had not touched that net, and here nothing but the two clock
wires had changed: the stop comes from routing a routed database in a
new session, not from the ECO's changes. Read in the router's source
(``FlexDRWorker::initNet_term_helper``), the message comes where a pin of
a net in a routing window has no access point inside that window's
route box; why this pin has none in the window is not known.

Trial 2: the same, with that pin's net routed again too
-------------------------------------------------------

With the wires of that D pin's net (net74205) also taken off, the router
went past it and ended with 0 violations after two iterations (25 min 42 s
at 3 threads). Column 2's two wires ran on M5:

.. code-block:: text

   clkbuf_slices_column_2_0_net  45.01 um: M5 43.19, M4 1.47, M3 0.34
   clkbuf_slices_column_2_1_net  44.37 um: M5 42.88, M4 1.47
   (the other six: M5 41.30 to 44.30 um)

Extracted (the flow's extraction rules) and timed at SS in mode func:

.. list-table::
   :header-rows: 1

   * - Slice pin
     - Transition (ps)
     - Wire capacitance (fF)
   * - u_slice_0 .. u_slice_7, columns 0, 1, 3
     - 50.6 to 54.4
     - 5.0 to 6.6
   * - u_slice_2 (column 2)
     - 62.9
     - 8.2
   * - u_slice_6 (column 2)
     - 60.9
     - 8.1

Each driver's input read 13.8 to 14.3 ps and its output 21.2 to 23.0 ps.
Column 2's wires are as long as the others but carry about 2 fF more,
among the 13 M5 nets that cross column 2's pin line. For comparison, the
final stage of attempt b, with the M3 wire, read 91.1 ps at u_slice_6.

Trial 3: twice the spacing on M4 and M5
---------------------------------------

The same as trial 2 with a non-default rule of 0.072 um spacing on M4
and M5 assigned to the two nets: 0 violations, and 63.0 and 62.4 ps at
the two pins. The rule did not lower the readings and was not taken.

Trial 4: guides on M7
---------------------

The same as trial 2 with the column on M7 and via stacks at both ends:
0 violations, but the router took only one of the two wires onto M7
(36.5 um) and ran the other on M3 (42.6 um). Not taken.

Trial 5: the retry on the slice
-------------------------------

The ECO with the retry, from a copy of slice_route_9's 5_route.odb, at 3
threads:

.. code-block:: text

   ECO round 1 before: setup 41.7 ps, hold -2.7 ps, 22 slew violations, 5 clock drivers over 60 ps
   ECO: attempt 1 stopped on DRT-1231 at execute_operand\[89\]_reg/SE
   ECO: ... a new session takes off the wires of net21475 and routes again
   ECO round 1 after: setup 41.1 ps, hold 1.9 ps, 1 slew violations, 1 clock drivers over 60 ps
   ECO round 2 after: setup 41.1 ps, hold 1.6 ps, 0 slew violations, 0 clock drivers over 60 ps
   eco_rounds: 3 sessions

slice_route_9's ECO took six sessions, three of them full routes of
every net (about 13 min each at 12 threads), and ended at setup
+41.7 ps and hold +2.7 ps. With the retry, no round routed every net.
The hold after round 2 is 1.6 ps at FF, under the ECO's 3 ps margin,
and no round follows for it, as before: the ECO starts a round only for
a negative slack, a transition or a clock driver that it can mend.

The guides' procedures were also run on attempt b's global routes: all
eight nets got the guides, the ECO's procedure gave them to 2 of 3
touched nets (the two clock wires), and given net74205 as a clock wire
the procedure stopped the session with its failure message.

What this leaves
----------------

- Column 2's two pins at 60.9 and 62.9 ps, over the 60 ps clock limit.
- Not tried: keeping the M3 strips out of global routing now that the
  guides hold the eight wires, which may leave fewer nets on M5 at
  column 2.
- The flat timing of attempt b (iac_top_route_11) shows that the slice's
  own clock input wire, not the top's, sets the worst clock transitions
  through the hierarchy.
