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
       5 cells swapped in Vt
     - +2.3
     - -2.2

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
