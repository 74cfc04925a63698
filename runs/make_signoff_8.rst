make_signoff_8: make signoff with the slice's clock tree in SLVT and the top balanced to the slice registers' mean
====================================================================================================================

The run builds both levels of the RTL of commit 49460c6, the RTL of
make_signoff_7, from scratch on a new build machine, with the flow of commit
6528b3c:

* The slice's tree takes its buffers, the buffer at its clock port, the
  memories' clock buffers and its 206 clock gates in SLVT
  (flow/lib/kit.tcl, flow/lib/cts.tcl). The padding buffers stay LVT.
* The slice's views stage writes its registers' mean clock arrival at SS
  beside the timing view (iac_slice_clock.txt), and the top's tree and its
  ECO's clock balance aim the top registers at the slice pins plus that mean,
  where they took the middle of the view's range before
  (flow/iac_top/clock_lib.tcl).
* The top's ECO repairs setup to 20 ps, where it repaired to 10, and starts
  another round while setup is under 8 ps, where it started one only on a
  miss (flow/iac_top/eco_settings.tcl).

Synthesis, floorplan and placement ran with ``make slice-place top-synth``
and then ``make slice-route top-synth THREADS=12``; from the slice's ECO on,
one run of

.. code-block:: text

   make signoff THREADS=12 SIGNOFF_CORES=11 SIGNOFF_SIDE_CORES=3 SIGNOFF_RECORD=1

took the stages that were built.

Slice
-----

The placement is that of make_signoff_7's start 7 (setup -3.0 ps, hold
+14.1 ps, 247 s), since its inputs give the same result.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - Clock tree (644 s; 206 gates taken as SLVT, 51 gates moved, 183
       padding buffers, 4,065 hold buffers)
     - -7.6
     - +7.8
   * - Global route (0 overflow, 625,524 um)
     - +0.5
     - +8.0
   * - Detailed route (2,288 s with global routing): 0 violations after
       20 iterations
     - -13.6 (extracted, ECO round 1 before)
     - -0.8
   * - ECO round 1: 3 clock drivers sized up and 3 split, 49 hold buffers,
       5 cells swapped in Vt; 2 clock drivers over 60 ps after
     - +2.3
     - -2.2
   * - ECO round 2: 5 clock drivers sized up; 3 over 60 ps after
     - +2.3
     - +2.9
   * - ECO round 3: 3 sized up and 1 split, 2 hold buffers; 1 over 60 ps
       after
     - +2.2
     - +1.3
   * - ECO round 4: 3 sized up, 1 hold buffer; 1 over 60 ps after
       (3,479 s for the four rounds)
     - +2.2
     - +4.3 (+12.3 at SS)
   * - Clock transition stage (838 s): one BUFx24 midway, routed again
     - +2.2
     - +1.3 (+12.3 at SS)

The tree stage's clock arrivals, late at SS, on the same placement:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - make_signoff_7, start 7 (LVT buffers, RVT gates)
     - make_signoff_8 (SLVT)
   * - Before padding
     - 290.3 to 402.5 ps
     - 238.2 to 324.8 ps
   * - After padding
     - 371.5 to 414.7 ps
     - 283.5 to 328.7 ps (45.2 ps)

The tree stage now prints the clock path of the latest register before
padding (arrivals at each cell's clock input). Of its 320.1 ps, the three
latency buffers that the tree builder put on the clock gates' tree
(``delaybuf_*``) take 87.5 ps, the gate 19.9 ps and the gate's own tree of
three buffers 89.0 ps:

.. code-block:: text

   4.7 ps    clkbuf_port_clk_core/A                          BUFx24_ASAP7_75t_SL   (49.5, 1.1) um
   43.7 ps   clkbuf_0_clknet_port_clk_core/A                 BUFx16f_ASAP7_75t_SL  (54.9, 75.8) um
   72.7 ps   delaybuf_21_clk_core/A                          BUFx16f_ASAP7_75t_SL  (48.0, 83.8) um
   94.6 ps   clkbuf_1_1__f_clknet_port_clk_core/A            BUFx16f_ASAP7_75t_SL  (41.1, 91.6) um
   117.9 ps  delaybuf_9_clk_core/A                           BUFx16f_ASAP7_75t_SL  (45.2, 102.1) um
   147.7 ps  delaybuf_8_clk_core/A                           BUFx16f_ASAP7_75t_SL  (42.8, 90.1) um
   183.5 ps  clkbuf_leaf_4_clknet_port_clk_core/A            BUFx16f_ASAP7_75t_SL  (45.0, 125.8) um
   211.2 ps  u_writeback.g_entry[4].u_gate.u_icg/CLK         ICGx2_ASAP7_75t_SL    (44.2, 133.9) um
   231.1 ps  clkbuf_0_u_writeback.g_entry[4].u_gate.gated_clk/A
   320.1 ps  u_writeback.g_entry[4].stored[71]_reg/CLK       SDFHx1_ASAP7_75t_L    (79.1, 170.1) um

Clock transition stage
~~~~~~~~~~~~~~~~~~~~~~

After the fourth round, the padding buffer ``clkpad_3_28269`` (a BUFx24 in
LVT at (73.3, 67.0) um, in the L2 request gate's tree) drove two clones that
the earlier rounds had put at its far loads, at (72.2, 133.4) and (72.3,
131.8) um, and a leaf buffer beside it. The clones' inputs read 60.9 and
60.6 ps at SS. A split puts its clone on the driver's input net at the far
loads, so each round had moved the long wire one level up, and a fifth
round would have done the same. The new stage between the ECO and the final
stage (flow/lib/clock_fix.tcl, added in this run) first took the
buffer in SLVT, which left the pins at 60.5 and 60.1 ps, since the wire sets
their transition, and then drove the two clones from a BUFx24 in SLVT midway,
at (73.4, 99.9) um, and routed the two changed nets again (39 violations
after the first iteration, none after the fourth):

.. code-block:: text

   CLOCK_FIX 1 drivers taken in SLVT, 1 buffers added; 0 clock pins over 60 ps (before 2); setup 2.2 ps, hold 1.3 ps (before 2.2 and 4.3)
   Clock fix at the slow corner: setup 2.2 ps, hold 12.3 ps
   Clock fix at the fast corner: setup 253.3 ps, hold 1.3 ps

The new stage puts the registers behind the clones one buffer later (26.4
ps at FF), and the worst hold at FF is now the scan input of
``l2_req_data[65]_reg``, one of them, fed from ``u_cache.bypass_data[51]_reg``
through four hold buffers: +1.3 ps, against +4.3 ps before the stage.

The final stage took 209 s and the views' five sessions 335 s. The slice
has 64,387 cells as placed (65,636 in make_signoff_7).

Slice sign-off and scan shift
-----------------------------

``signoff run -j 3 --record signoff/iac_slice.toml`` (3,263 s, beside the
top's flow): ``SIGNOFF PASS iac_slice: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Its figures, in
runs/signoff.csv:

.. code-block:: text

   setup  +2.2 ps at SS (func), +212.1 at TT, +258.5 at FF
   hold   +12.3 ps at SS, +12.6 at TT, +4.7 at FF (func and shift alike)
   clock_latency_ns 0.285 (0.358 in make_signoff_7), clock_skew_ns 0.063, port_skew_ns 0.036, clock_slew_ps 44.1
   power 34.3 mW (SRAMs 18.8 mW, clock 5.2 mW, leakage 0.79 mW), IR drop 0.625% (4.4 mV)
   cells 52,464 after synthesis, 64,387 as placed, wire 504,912 um
   gate-level runs 24 of 24, mutants 30 of 30 and control 18 of 20, lines 99.57% and branches 99.50%

The slice registers now meet the plan's share of 300 ps inside the slice:
the sign-off's mean arrival at the port registers is 285 ps at SS.

``make scan-shift-slice``:

.. code-block:: text

   scan-shift: 4 chains, 4 pass, 13112 of 13112 scan flip-flops shifted, 0 flip-flops without scan, 3534 cycles, 307 s
   SCAN-SHIFT PASS

Top
---

The top's stages read the slice's views of this run: the slice registers
lie 240.4 to 314.3 ps behind the slice pin in the slow view, and 277.3 ps
on average (iac_slice_clock.txt), where make_signoff_7's view gave 315 to
397 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - Floorplan (226 s) and placement (355 s)
     - +35.5
     - +8.7
   * - Clock tree (913 s; 4,764 hold buffers)
     - +5.6
     - +7.9
   * - Global route (1,252 s; 0 overflow, 1,704,200 um), after its repair
     - -12.4 (``scan_out[30]``)
     - +7.0
   * - Detailed route (2,500 s): 0 violations after its last iteration
     - 
     - 

The tree stage's balance, on estimated wires:

.. code-block:: text

   Clock: slice registers 240.4 to 314.3 ps behind the slice pin, 277.3 ps on average
   Clock: 161 register groups from 324.9 to 522.4 ps, target 492.4 ps
   Clock: 18069 top registers on clk_core at 493.3 ps
   Clock: slice pins at 213.9 ps, slice registers at 491.2 ps, top registers at 493.3 ps
   Clock: clk_core top registers 472.2 to 525.7 ps, slice pins 206.5 to 222.9 ps, slice registers 446.9 to 537.3 ps
   CLOCK_TREE clk_core skew 90.4 ps, insertion delay 537.3 ps through the hierarchy

The target of the top registers is now the arrival that nine in ten of
their groups reach, 492.4 ps, since the slice registers (the slice pins'
earliest reachable latency plus 277.3 ps) come earlier than that; the
slice columns are delayed to 215.1 ps. In make_signoff_7 the slices set the
target. The estimate's range for the slice registers takes the view's
earliest arrival, an early path at the early derate, and its latest, a late
path at the late derate, so it is wider than flat timing's, which takes
each sink's latency midway between its early and its late arrival.

The top's ECO
~~~~~~~~~~~~~

The first round, before any repair and after its clock balance:

.. code-block:: text

   ECO: settings of flow/iac_top/eco_settings.tcl: setup margin 20 ps, setup floor 8 ps, hold margin 3 ps, last round 4, clock split 0
   ECO round 1 before: setup -30.4 ps, hold 1.5 ps, 31 slew violations, 3 clock drivers and 0 port-driven clock pins over 60 ps
   ECO clock: 28.8 ps a delay buffer, slice pins 211.0 to 232.6 ps, target 232.6 ps; top registers' target 509.9 ps
   ECO clock: 83 of 161 register groups moved, 98 delay buffers added and 1 taken out; groups predicted from 495.6 to 524.2 ps

Its clock-gate step took seven gates of the shader ports in SLVT, four of
them with two delay buffers in front of their clock pins (enables from
-37.3 to +11.9 ps before, +21.7 to +44.6 ps after). The round inserted 108
hold buffers (hold +3.0 ps on its estimate) and repaired setup to +20.6 ps
before its route, with 224 new cells and 672 nets to route again. The
route stopped on DRT-1231 three times (``u_request_xbar.g_lane[2].data_q[42]_reg/SE``,
``u_response_xbar.g_slice_tap[7].u_slots.entry_data[247]_reg/SE`` and
``g_shader_port[0].u_port.head_addr[36]_reg/D``), and its third retry was
routing when this record was written. The round's result, the later
rounds, the clock transition stage, the final stage, the top's views and
sign-off, flat timing, the top's scan shift, the own checks, ir-levels and
the hand-off have not run on this layout; the next start of ``make
signoff`` in this build folder goes on from the top's ECO, which its marker
starts again from round 1.
