iac_top_cts_7: top clock tree with the kit's hold buffers
=========================================================

Clock tree stage of ``make top-final THREADS=8`` on the routed slice's views
(slice_route_4), after iac_top_place_7; 1,697 s. Two changes since
iac_top_cts_6:

- A slice column whose clock overshoots its target now loses buffers of its
  own delay chain, as the register groups do.
- The hold repair may take the kit's hold buffers ``HB1xp67`` to ``HB4xp67``
  (flow/iac_top/hold.tcl), which the flow's dont-use list kept out as small
  cells.

The slice's stages were not run again. Since slice_route_4, only a line of
the slice's constraints changed, the test for the sign-off role of the aging
derate, which reads a variable that no flow session sets, so the slice's
stage digests were written again by hand and the slice's views, written
again with the typical one added, came out byte for byte the same.

Cause of the second change. A probe session on the tree of iac_top_cts_6,
before its repair, counted 2,167 endpoints below 0 ps of hold slack at the slow
corner (1,982 of them fed from ports, worst -104.8 ps) and 2,823 at the fast
corner (2,005 from ports, worst -68.6 ps). The path report of the worst shader
input shows why:

.. code-block:: text

   313.5   input external delay      (reference register's early arrival)
   325.4   data arrival time
   362.6   g_shader_port[0].u_port.skid_q[187]_reg/CLK  (late arrival)
     0.0   clock reconvergence pessimism
   -52.8   slack (VIOLATED)          (fast corner, without aging)

The port budgets count from a register near the mean arrival, and the timer
gives such a path no credit for the clock path that the reference register
shares with the capturing one. The early and late derates then open a gap of
about 14% of the 570 ps tree at the slow corner. With the same delays but
without aging the probe still found 1,851 port endpoints at the slow corner
(worst -77.0 ps), so the aging derate is not the main part. Each bit took
nine to ten BUFx2, which the resizer picks as the buffer with the most delay
per area among those allowed. HB4xp67 gives 28.5 ps at the fast corner
against 11.0 ps for a BUFx2, at 1.4 times its area.

.. code-block:: text

   Clock: clk_core top registers 555.0 to 587.2 ps, slice pins 251.4 to 272.8 ps, slice registers 562.9 to 584.3 ps
   CLOCK_TREE clk_core skew 32.2 ps, insertion delay 587.2 ps through the hierarchy
   CLOCK_TREE clk_ring skew 2.0 ps, insertion delay 74.0 ps through the hierarchy
   Hold: 8 hold buffer cells allowed
   [INFO RSZ-0046] Found 4812 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5495 hold buffers.
   worst slack max 14.1
   worst slack min 7.3
   SLEW_VIOLATIONS 16
   UTILIZATION 0.782 (core 228126 um2, cells 14020 um2, memories 164367 um2)
   CELLS 84396

Of the 5,495 hold buffers, 5,210 are HB4xp67 and 285 BUFx2, and 2,910 stand
within 50 um of the west edge (7,344 in iac_top_cts_6). Global routing of the
route stage that followed converged after three extra passes, with no
overflow (iac_top_route_4).

The hierarchy figures are the stage's estimate, with the slice registers at
the middle of the view's range (311.5 ps behind the slice pin). The view's
latest register sits 343.8 ps behind it, so the flat insertion delay should
read about 32 ps more than this estimate, above the 595 ps limit.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - iac_top_cts_6
     - iac_top_cts_7
   * - clk_core skew, estimate (ps)
     - 66.2
     - 32.2
   * - clk_core insertion delay, estimate (ps)
     - 621.2
     - 587.2
   * - Slice pins (ps)
     - 251.4 to 309.7
     - 251.4 to 272.8
   * - Worst setup / hold slack (ps)
     - +10.7 / +7.4
     - +14.1 / +7.3
   * - Hold buffers
     - 12,964
     - 5,495
   * - Hold buffers within 50 um of the west edge
     - 7,344
     - 2,910
   * - Slew violations (90 ps)
     - 7
     - 16, worst 111.7 ps at clkbuf_leaf_19_clk_core_regs/A
   * - Cells
     - 91,865
     - 84,396
   * - Utilization
     - 0.784
     - 0.782

Not checked here: clock-pin slew against the 60 ps clock limit, and the flat
timing through the hierarchy.
