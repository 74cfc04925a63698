iac_top_route_11: the top with a BUFx24 for each slice pin, and its trunk spaced for the extracted wires
=======================================================================================================

``make top-views THREADS=12`` in the working build, on the views of
slice_route_9, from the top's tree stage. The first attempt (a) ran the
tree stage of 86fc3cf, which gives each slice pin a BUFx24 of its own, and
the ECO that only sizes clock drivers. It was stopped after the ECO's first
round, since the routed top showed two faults that sizing can't mend. The
second attempt (b) runs with their fixes.

Attempt a
---------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Stage
     - Seconds
     - Result
   * - Clock tree
     - 542
     - slice pins 200.6 to 213.9 ps, top registers 452.1 to 502.9 ps, slice registers 472.1 to 485.4 ps
       (the stage's estimate); setup +17.4 ps, hold +7.8 ps
   * - Global route
     - 775
     - 0 overflow, 1,617,176 um; setup -0.6 ps and hold +7.8 ps after the repair on the global routes
   * - Detailed route
     - 2,511
     - 0 violations
   * - ECO round 1
     - 
     - before: setup -26.3 ps, hold -1.1 ps, 190 data pins over the limit, 4 clock drivers over 60 ps;
       after: setup +4.5 ps, hold -2.5 ps, 53 data pins, the same 4 clock drivers; 0 router violations

A timing session on the routed database with the ECO's own extraction
(5_eco_before.spef) at SS read these clock pins over 60 ps:

.. code-block:: text

   u_slice_5/clk_core    75.8 ps    clkbuf_slices_column_1_1, 43.3 um of M3
   u_slice_1/clk_core    72.9 ps    clkbuf_slices_column_1_0, 42.6 um of M3
   u_slice_3/clk_core    72.1 ps    clkbuf_slices_column_3_0, 43.4 um of M3
   clkbuf_trunk_2/A      64.3 ps    end of clkbuf_trunk_1's wire, 120.6 um, mostly M6
   clkbuf_delay_298/A    64.2 ps    the same wire

The other five slice pins, whose wires run on M5 for most of their length,
read 47.6 to 58.4 ps.

Two causes:

- The slice pins' wires. Each slice pin's BUFx24 stands on the spine's
  centre line, 43 um from the pin. The router takes that wire as a leaf
  net, since its load is a clock pin, so it runs on the signal layers and
  not on the trunk's M6 and M7. Three of the eight ran on M3, at 36.3 ohm/um
  against M5's 19.3 (the platform's layer figures): 1,502 ohm for
  clkbuf_slices_column_1_1's wire against 899 ohm for an M5 one.
- The trunk's wire. The trunk wires carry a rule of twice the width and
  spacing on M6 and M7, and the tree stage had taken half of M6's
  resistance for them. The extraction gives them the resistance of the
  minimum width: 701 ohm for the 58.9 um M6 segment of clkbuf_trunk_1's
  wire, 11.9 ohm/um, the platform's figure for M6. So the column-to-column
  wires of 112 to 120 um ended at 59.4 and 64.3 ps.

Fixes
-----

- The tree stage spaces the trunk buffers evenly from the clock pin to the
  last column, about 100 um apart, in place of one at each column. Each
  column hangs on the trunk wire that passes it, so every column keeps its
  number of stages from the clock pin. A wire's own delay grows with the
  square of its length, so 100 um has about 70% of the delay of 120 um.
  The stage's trunk estimate now takes the extracted 11.9 ohm/um and
  0.16 fF/um (19.4 fF on clkbuf_trunk_1's 120 um).
- Global routing gets no M3 capacity on a strip along each slice pin's
  wire, 8 um wide and 2 um short of either end. On attempt a's tree stage,
  outside the build, global routing put all eight wires on M3. With strips
  1.2 um wide it still did, with 4 um two wires stepped round the strip on
  M2, and with 8 um all eight ran on M5, at 54.4 to 57.6 ps on the global
  routes' estimate. Taking M5 away too sent them back to M3 beside the
  strips (93.6 to 101.1 ps).

Attempt b
---------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Stage
     - Seconds
     - Result
   * - Clock tree
     - 770
     - trunk buffers every 99.7 um from the clock pin at x = 0.2 um; slice pins 218.2 to 232.8 ps, top
       registers 479.5 to 514.0 ps, slice registers 489.7 to 504.4 ps (the stage's estimate, now with the
       extracted trunk resistance); setup +12.0 ps, hold +7.9 ps
   * - Global route
     - 868
     - M3 kept off the eight slice clock wires; six ran on M5, and the two of column 2 (u_slice_2 and
       u_slice_6) stepped round their strips on M2 and M4 and ran on M3 beside them (43.9 and 42.8 um)
   * - Detailed route
     - 2,360
     - 0 violations; the same six wires on M5 (41.3 to 44.3 um), column 2's on M3 (43.2 and 42.2 um)
   * - ECO
     - 6,236
     - four rounds, then the stage failed for memory (below)

.. code-block:: text

   ECO round 1 before: setup -34.0 ps, hold -7.3 ps, 123 slew violations, 2 clock drivers over 60 ps
   ECO clock: 27.2 ps a delay buffer, slice pins 248.3 to 264.4 ps, target 264.4 ps; top registers' target 535.9 ps
   ECO: attempt 1 stopped on DRT-1231 at u_response_xbar.g_slice_tap\[7\].u_slots.entry_data\[131\]_reg/D
   ROUTER_VIOLATIONS 0          (every net routed again in a new session, 2,951 s)
   ECO round 1 after: setup -10.1 ps, hold -1.6 ps, 13 slew violations, 2 clock drivers over 60 ps
   ECO round 2 after: setup 8.6 ps, hold 1.7 ps, 1 slew violations, 2 clock drivers over 60 ps
   ECO round 3 after: setup 9.4 ps, hold 1.7 ps, 1 slew violations, 2 clock drivers over 60 ps
   ECO round 4 after: setup 9.5 ps, hold 1.7 ps, 1 slew violations, 2 clock drivers over 60 ps

The slice pins came within 16.1 ps of each other on the extracted wires
(248.3 to 264.4 ps), against 51.6 ps in attempt a (217.7 to 269.3 ps), and
no trunk pin was over 60 ps. The two clock drivers left over 60 ps are
those of column 2, whose wires ran on M3. The top's ECO stopped on
DRT-1231 too, at a pin of a net that it had not touched, as the slice's
does, and its full route took 49 minutes.

The stage failed for memory
---------------------------

Each round, and the full route, started the next session from inside
itself and waited for it, so every session stayed in memory under the next.
During round 3 the kernel killed the round-2 session, which held 15.1 GB
while it waited (the kernel log). The sessions above it failed, rounds 3 and
4 went on by themselves to the end, and make then deleted 5_eco.odb, since
the stage had failed. So this run has no final stage, views, flat timing or
sign-off.

Fix: a round that hands over writes the next session's settings to
``5_eco_next`` and ends, and ``flow/lib/eco_rounds.sh`` starts the sessions
one after another. The stage runs that script in place of one OpenROAD
session. It was run on a copy of slice_route_9's routed slice, outside the
build, at 11 threads: round 1 began as in slice_route_9 (setup +41.7 ps,
hold -2.7 ps, 22 data pins and 5 clock drivers over the limits), stopped
on DRT-1231 at the same SE pin, wrote its hand-over and ended, and the
script then started the full-route session, with one OpenROAD session
running at a time. That run had not ended when this record was written, so
the later hand-overs are not yet shown.

Column 2's wires
----------------

Global routing stepped round the strip at column 2 only. In the routed
database, 13 signal nets have M5 wires within 0.15 um of column 2's pin line
near the slices' edges, against 5 or 6 at the other columns. Taking M3 out
of the strip moves the other nets' north-south wires there onto M5 as well,
and at column 2 that crowds M5 enough for the router to take M3 beside the
strip. A trial that also took 60% of M2 and M4 in the strips did not end
its global routing within 30 minutes and was stopped. Not yet tried: giving
the slice pins' nets global routes of their own on M5 before the detailed
route, or routing them first.

Attempt b, the ECO again with the sessions in turn
--------------------------------------------------

``make top-views THREADS=12`` in the working build, from attempt b's
routed database, with ``flow/lib/eco_rounds.sh`` (6abd4ce). The slice's
ECO stage had run again before it in the same build, since the ECO's
scripts had changed: six sessions in 3,369 s, and a 5_eco.odb identical to
slice_route_9's, byte for byte, so the slice's later stages and views did
not run again.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Stage
     - Seconds
     - Result
   * - ECO
     - 7,287
     - five sessions, one at a time: round 1, its full route after DRT-1231 at the same D pin, rounds 2 to 4;
       the same figures as before, round for round
   * - Final
     - 346
     - fill and the GDS, streamed with ``flow/lib/stream_gds.py``
   * - Views
     - 310
     - slow, fast and typical Liberty and LEF, one session each, and both modes' SDC

.. code-block:: text

   ECO round 1 after: setup -10.1 ps, hold -1.6 ps, 13 slew violations, 2 clock drivers over 60 ps
   ECO round 2 after: setup 8.6 ps, hold 1.7 ps, 1 slew violations, 2 clock drivers over 60 ps
   ECO round 3 after: setup 9.4 ps, hold 1.7 ps, 1 slew violations, 2 clock drivers over 60 ps
   ECO round 4 after: setup 9.5 ps, hold 1.7 ps, 1 slew violations, 2 clock drivers over 60 ps
   ECO after at the fast corner: setup 242.1 ps, hold 3.2 ps

The one transition left is a clock pin: u_slice_6/clk_core at 91.1 ps
(the final stage's report), on column 2's M3 wire.

Flat timing
-----------

``make flat-timing`` on the final netlists and extracted parasitics of
both levels (the slice of slice_route_9), the four corner and mode
sessions:

.. code-block:: text

   slow func:  setup WNS 9.5 ps, hold WNS 14.5 ps, 5 transitions over 90 ps, 16 clock pins over 60 ps
   slow shift: setup WNS 577.1 ps, hold WNS 14.5 ps, 5 transitions over 90 ps, 16 clock pins over 60 ps
   fast func:  setup WNS 275.1 ps, hold WNS 6.6 ps, 5 transitions over 90 ps, 12 clock pins over 60 ps
   fast shift: setup WNS 859.3 ps, hold WNS 6.6 ps, 5 transitions over 90 ps, 12 clock pins over 60 ps
   PASS check_clock_tree: clk_core 104980 sinks (32 memories), latency 503.2 to 589.3 ps, skew 86.1 ps
        (at most 100), insertion 589.3 ps (at most 595)
   PASS check_clock_tree: clk_ring 137 sinks, latency 83.4 to 88.5 ps, skew 5.0 ps

Against make_signoff_1 (setup -11.3 ps, 292 clock pins over 60 ps at
SS, insertion 640.1 ps), setup and hold now pass through the hierarchy
in every corner and mode, and the clock tree meets its insertion and
skew limits, 5.7 ps inside the insertion limit.

Every pin over a limit lies in the slices, at the two buffers that the
slice's clk_core port drives (SS, mode func):

.. code-block:: text

   u_slice_6/clkbuf_0_clk_core/A     129.1      u_slice_6/delaybuf_14_clk_core/A  101.7
   u_slice_2/clkbuf_0_clk_core/A     127.1      u_slice_2/delaybuf_14_clk_core/A   99.8
   u_slice_5/clkbuf_0_clk_core/A      90.7      u_slice_5/delaybuf_14_clk_core/A   64.2
   u_slice_1/clkbuf_0_clk_core/A      89.7      ...
   u_slice_0/clkbuf_0_clk_core/A      87.0      u_slice_0/delaybuf_14_clk_core/A   60.5

Inside the slice, the port (on the south edge at x = 50.3 um) drives
delaybuf_14_clk_core (BUFx16f, 16 um in) and clkbuf_0_clk_core (BUFx16f,
about 81 um in and 7 um across). The slice's constraints drive the port
from a BUFx4 with no wire and no input transition, and on that model the
slice's own ECO and sign-off find no clock pin over 60 ps. In the flat
timing, the top's wire hands the port 50 to 55 ps (up to 91.1 on column 2's M3 wires), and
the 81 um inside the slice takes it to 87 to 91 ps at clkbuf_0's input.
So the slice's clock entry, and its constraints' model of what drives
it, set these figures; the top's guides (guide_trial_1) mend only the
top's part. Not yet tried: a strong buffer at the slice's clk_core port,
which would also take the slice pin's 16.2 fF off the top's wire, and
constraints that give the port the top's worst transition at its pin.

The top's sign-off
------------------

``signoff run -j 8 signoff/iac_top.toml`` on the working build's final top
(not recorded), 1 h 46 min:

.. code-block:: text

   SIGNOFF FAIL iac_top (not signed off): 24 passed; failed: crossings, ir, drc, electrical, levels, record
   FAIL crossings  32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_slice_7.scan_in[3] (clk_core) ...
   FAIL ir         nothing fails under the pending row iac_top:ir: remove the row
   FAIL drc        rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width'
                   rule/M7.W.3: 3 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
   FAIL electrical slew/func/SS: 1 pins over; worst u_slice_6/clk_core 0.09111 ns (at most 0.09)
   FAIL levels     iac_slice: build/signoff/iac_slice/report.json says FAIL
   FAIL record     excepted_endpoints 583 (544 recorded), exceptions 7 (6), power_mw 247.9 (253.26)
   PASS lvs, routing, slack, corners, clocks, constrained, sdc, grid, power, placement, equiv, rtl, ...

- IR drop: 1.53% (10.7 mV) at most on the top's own grid, at most 2%,
  against 4.53% in make_signoff_1. ``make ir-levels`` on both sign-off
  runs then read 0.758% on VDD and 1.042% on VSS over the levels (at most
  3%): the slice's 0.62% plus the top's drop at the slices' terminals
  (0.93 and 2.93 mV). The rows iac_top:ir and ir_levels are taken out of
  signoff/pending.
- Crossings: since mode func drops the setup checks of the core scan
  inputs (scan_ports_func), the sign-off takes those ports as asynchronous.
  An entry of scheme static for them, run on the same netlist with
  ``--only crossings`` and its own out folder, passed (9 of 9 items, the
  entry printed as listed with a reason and not verified).
- DRC: the markers lie at the trunk's short steps across the preferred
  direction, at twice the minimum width. The trunk's rule now keeps the
  minimum width (its spacing stays doubled); this has not been through DRC.
- Electrical: the clock pin on column 2's M3 wire; see guide_trial_1.
- Levels: the slice's report in the working build is that of an earlier
  run (04:53), which failed only on its record before the record was
  renewed; the slice's sign-off was not run again here.
- Record: the figures differ from make_signoff_1's, as the design's flow
  has changed since; the record is renewed by a make signoff run with
  SIGNOFF_RECORD=1.
