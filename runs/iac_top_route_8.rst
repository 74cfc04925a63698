iac_top_route_8: the top rebuilt with the clock estimate on M5, long wires buffered and an ECO stage
=====================================================================================================

The top was rebuilt from its floorplan with the fixes that the study of iac_top_route_7 called for
(runs/iac_top_route_7_study.rst): clock wires estimated on M5, the column balance's half step rounded
up, clock wires buffered every 60 um, a delay chain ending on the master of the driver that it replaces,
signal wires buffered every 50 um, and an ECO stage before the final stage. The shift constraints of
commit 38d9e6b were in the build from its floorplan.

The slice's ECO stage had to run again, since its script changed; while it ran, the top read a copy of
the routed slice's views and GDS (slice_route_6), which the slice's rerun then reproduced byte for byte:

.. code-block:: text

   make top-route THREADS=8 SLICE_VIEWS=<copy of slice_route_6's views> SLICE_GDS=<copy>/6_final.gds
   make top-final top-views top-route-image THREADS=8 SLICE_VIEWS=<the same> SLICE_GDS=<the same>

The stamps of the top's stages name those paths, so a plain ``make`` rebuilds the top from its floorplan
once, to the same content.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - Floorplan, placement
     - 416 s
     - +80.7
     - +8.8
     - 73,196 cells
   * - Clock tree, balancing, stitching, repair
     - 729 s
     - +12.2
     - +8.0
     - 5,010 hold buffers, 82,563 cells
   * - Global route and repair
     - 948 s
     - +0.2
     - +7.9
     - 3,358 buffers on wires over 50 um before routing and 863 after, no overflow, 1,616,881 um,
       126 hold buffers, 86,854 cells
   * - Detailed route
     - 2,933 s
     - 
     - 
     - 47,159 markers in the first iteration, 0 after 30, 0 antenna violations, 1,453,263 um,
       1,131,882 vias
   * - ECO, three rounds
     - 3,564 s
     - -6.6
     - +3.1
     - see below; 1 slew pin over 90 ps
   * - Fill, GDS with the slices, extraction
     - 357 s
     - -6.6
     - +3.1
     - 87,026 cells

The tree stage's estimate, on the view's middle latency:

.. code-block:: text

   Clock: clk_core top registers 566.4 to 620.7 ps, slice pins 309.9 to 320.9 ps, slice registers 582.2 to 593.2 ps
   CLOCK_TREE clk_core skew 54.3 ps, insertion delay 620.7 ps through the hierarchy

With the estimate on M5, the top registers' target rose from 488.1 ps (iac_top_route_7) to 552.2 ps in
the first pass, and the slice columns, balanced now within 11 ps, to 309.9 to 320.9 ps. The trunk from
the clock pin at the west edge reaches the easternmost column last, and the other columns are padded to
it, so the slice registers end up to 310 ps behind a pin at about 320 ps.

ECO
---

.. code-block:: text

   ECO round 1 before: setup -29.4 ps, hold -3.5 ps, 159 slew violations
   ECO clock: 28.0 ps a delay buffer, slice pins 307.7 to 338.6 ps, target 320.9 ps; top registers' target 593.2 ps
   ECO clock: 106 of 162 register groups moved, 5 delay buffers added and 111 taken out; groups predicted from 579.4 to 607.1 ps
   ECO: 267 new cells, 752 nets to route again
   ECO round 1 after: setup -48.4 ps, hold 2.0 ps, 46 slew violations (before -29.4, -3.5 and 159)
   ECO round 2 after: setup -35.8 ps, hold 3.1 ps, 14 slew violations (before -41.0, 2.0 and 46)
   ECO round 3 after: setup -6.6 ps, hold 3.1 ps, 1 slew violations (before -30.7, 3.1 and 14)

Each round's own repair session reached positive setup slack (+2.2, +6.5 and +3.0 ps); its reroute and
a fresh extraction then read less. Every detailed route of the rounds ended with 0 violations and 0
antenna violations, and none stopped on DRT-1231, so the ECO's retry was not used in this run (it was
seen to work on iac_top_route_7's database, runs/iac_top_route_7_study.rst).

After round 1, every failing endpoint was a scan port of a chain of slice 3, the easternmost: in mode
func, scan_out[14] and scan_out[15] and u_slice_3/scan_in[1] at -48.4, -41.4 and -30.6 ps, with every
register-to-register path at +7.2 ps or better. The path from slice 3's scan_out[2] to the port at the
west edge crossed about 400 um through 12 repeaters and the port buffer in 531 ps, after 482 ps inside
the slice. Eight of the repeaters are named wire*, those of the long-wire repair, which this build
bounds at 50 um where the resizer's own bound had been 151 um; the study had found the slew misses on
wires of about 80 um. After round 3 only scan_out[15] fails, at -6.6 ps.

Sign-off
--------

The full run ran alone on eight cores in 7,174 s, most of it in the DRC deck (470 windows, 4,780 s):

.. code-block:: text

   signoff run -j 8 --record signoff/iac_top.toml --out build/signoff/iac_top
   SIGNOFF FAIL iac_top (not signed off): 23 passed; failed: routing, ir, drc, lvs; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - iac_top_route_7
     - iac_top_route_8
   * - slack
     - setup -52.9 ps on 80 endpoints; hold -18.5 ps (SS), -0.5 (TT), -9.2 (FF)
     - setup -6.4 ps on 1 of 1,254 endpoints (u_slice_3/scan_out[3] to scan_out[15], mode func);
       29 of 30 items pass, hold met at every corner in both modes
   * - electrical
     - 568 pins over 90 ps at SS, 207 at TT, 189 at FF
     - 1 pin, place63828/A at 91.1 ps, at SS
   * - gatesim
     - 0 of 24
     - 24 of 24 (testbench of commit d21fa48)
   * - routing
     - not reported
     - 5 shorts: VSS to ptb_out_data[123] to [125], VDD to ptb_in_data[127] and [129]
   * - lvs
     - not reported
     - 2 shorts, the same pins
   * - drc
     - not reported
     - M5.AUX.3 (4) and M5.S.2 (8) at the same pins
   * - ir
     - not reported
     - 4.53% on VDD, 4.54% on VSS (at most 2%), worst at the slices' terminals
   * - power
     - not reported
     - 252.5 mW with the slices (workload at TT)
   * - every other check
     - 
     - pass: lock, size, structure, design, equiv, bench, coverage, rtl, crossings, grid, mutants,
       macros, placement, parasitics, corners, clocks, constrained, sdc, exceptions, levels, goals

The five pins are pass-through pins at the north and south edges, on the central channel's M5 supply
straps, which end 0.25 um inside the die edge; the floorplan kept pins clear only of straps that reach
the edge. The floorplan of iac_top_route_7 was the same. Commit 49d5b01 keeps pins clear of straps
within 1 um of the edge: a floorplan written with it has no signal pin on a supply shape, against five on
this build's floorplan. The routed top was not rebuilt with it.

The IR analysis reports each slice's supply terminal as one node on M1 at the slice's west edge, and
the eight worst nodes are those (31.7 mV at u_slice_7); the mean drop is 4.45 mV. How far the single node
sets the figure was not measured.

Own scripts
-----------

.. code-block:: text

   make own-checks OWN_STAGE=6_final
   PASS check_slvt: SLVT 227 of 53726 cells in iac_slice, 0.42% (at most 25%)
   PASS check_slvt: SLVT 2732 of 87026 cells in iac_top, 3.14% (at most 25%)
   FAIL check_cells: 516834 cells as placed, +157.1% from 201000 (180900 to 221100)
   PASS check_channels: 18 channels, widest 11.664 um (at most 12 um)

   make flat-timing-slow_func flat-timing-fast_func flat-timing-slow_shift flat-timing-fast_shift, one after another
   (make flat-timing, which runs two at a time, was stopped: beside sign-off, memory ran short)
   check_clock_tree: clk_core u_slice_0  10934 sinks, latency  558.1 to  614.3 ps
   check_clock_tree: clk_core u_slice_7  10934 sinks, latency  569.9 to  626.1 ps
   check_clock_tree: clk_core top        17508 sinks, latency  578.0 to  613.3 ps
   FAIL check_clock_tree: clk_core 104980 sinks (32 memories), latency 558.1 to 626.1 ps, skew 68.0 ps (at most 100), insertion 626.1 ps (at most 595)
   PASS check_clock_tree: clk_ring 137 sinks (0 memories), latency 81.4 to 85.7 ps, skew 4.3 ps (at most 100), insertion 85.7 ps (at most 595)
   FAIL flat_timing: slow func: setup WNS -13.9 ps, TNS -44.4 ps, 5 failing endpoints; hold WNS -20.3 ps, TNS -4817.4 ps, 628 failing endpoints; 1 transitions over 90 ps; 287 clock pins over 60 ps
   FAIL flat_timing: fast func: 120 clock pins over 60 ps
   FAIL flat_timing: slow shift: hold WNS -20.3 ps, TNS -4817.4 ps, 628 failing endpoints; 1 transitions over 90 ps; 287 clock pins over 60 ps
   FAIL flat_timing: fast shift: 120 clock pins over 60 ps

   make scan-shift-top
   scan-shift: 40 chains, 40 pass, 105085 of 105085 scan flip-flops shifted, 0 flip-flops without scan, 2989 cycles, 2013 s
   SCAN-SHIFT PASS

   make ir-levels
   FAIL check_ir_levels: VDD slice 4.36 mV (0.624%) + top at u_slice_7 31.49 mV = 35.85 mV, 5.123% of 0.700 V (at most 3%); VSS ... 5.159%

The skew through the hierarchy fell from 147.2 to 68.0 ps and now meets its limit; the insertion delay
stayed at 626 ps. The flat setup misses are all scan paths between the west edge's scan ports and slices
3 and 7. The flat hold misses are L2 arbiter slot registers capturing slice outputs (worst: u_slice_2's
l2_req_data[85] register at 516 ps into u_l2_arbiter.g_slice_tap[2].u_slots.entry_data[430]_reg at
658 ps), which the top's ECO, timing the slices through their Liberty views, saw met at +3.1 ps.

Not checked
-----------

- Whether a fourth ECO round or a longer wire bound would close the scan output port and the slew pin.
- Why the trunk's latency at the easternmost column rose from 285 to 317 ps between the tree stage's
  first and second balancing passes.
- The top was not rebuilt at another thread count.
