slice_route_6: the slice rebuilt with the stronger clock tree and the routed ECO
================================================================================

The build machine was replaced, so this run rebuilt the slice from the RTL of commit 33e461f to GDS
and views under make, with the flow of commit fab93f5: the clock tree of slice_clock_latency_1
(BUFx16f root, padding 14 ps below the latest register), a 20% slew margin before global routing and
the ECO stage of slice_eco_1. Everything up to the final stage ran on eight threads; the ECO and
everything after it ran again on six threads once the ECO took a second round (commit dabff7c).

.. code-block:: text

   make slice-views slice-route-image THREADS=8
   make slice-views slice-route-image THREADS=6

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - Synthesis, floorplan, placement
     - 394 s
     - +83.3
     - +14.5
     - 41,723 cells after synthesis, the same placement figures as slice_place_6
   * - Clock tree, padding, stitching, repair
     - 526 s
     - +13.3
     - +7.7
     - 332 pad buffers, 4,216 hold buffers, 4 chains of 2,732 and 2,733
   * - Global route and repair
     - 
     - +0.8
     - +7.6
     - 340 slew pins mended with the margin, no overflow, 506,974 um, 53,655 cells
   * - Detailed route
     - 1,879 s with the above
     - 
     - 
     - 20,608 violations in the first pass, 0 after the seventh; 409,528 um, 626,879 vias, 0 antenna
       violations
   * - ECO, round 1
     - 1,052 s
     - +13.2
     - -4.7
     - 53 slew pins before, 23 drivers upsized, 8 hold buffers, 93 nets routed again, 7 slew pins after
   * - ECO, round 2
     - 978 s
     - +13.2
     - +3.0
     - 1 driver upsized, 62 hold buffers, 126 nets routed again, 0 router violations, 0 slew pins
   * - Fill, GDS, extraction
     - 176 s
     - +13.2
     - +3.0
     - 53,725 cells
   * - Views
     - 185 s
     - 
     - 
     - LEF, Liberty at SS, FF and TT, each in its own session, and both modes' SDC

Setup and hold are the flow's own figures at SS with the aging derate and at FF, on estimated wires
up to global routing and on extracted wires after it. The flow's hold at FF carries the aging derate
of SS, which sign-off applies at SS only.

Clock tree
----------

.. code-block:: text

   Clock arrivals at the sinks before padding: 286.3 to 373.6 ps
   Clock padding: 332 buffers, target 332.7 ps
   Clock arrivals at the sinks after padding: 312.8 to 373.6 ps (60.9 ps)

The routed view puts the slice's registers 235.1 to 309.5 ps behind its clock pin (nominal), against
279.2 to 343.8 ps for slice_route_4, and the view written at the clock-tree stage read 237.1 to
308.5 ps, so routing now adds about 1 ps. The clock-tree study (slice_clock_latency_1) expected about
315 ps at the latest register.

The tree costs setup slack. After the tree the worst path reads +13.3 ps, against +61.9 ps in
slice_route_4, and after global routing +0.8 ps. The worst paths end on the input buffer's clock gate
enables (``u_input.g_entry[1].u_gate.u_icg/ENA``), whose gate is clocked at 188.5 ps while the wait
queue's free-list register that starts the path is clocked at 331.3 ps. Extraction then gave +13.2 ps.

ECO
---

The first sign-off run on the one-round ECO's database (stopped once its timing and electrical
checks had reported) read:

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst u_input.g_entry[2].u_gate.u_icg/SE 0.09119 ns (at most 0.09)
   fail hold/func/FF: -0.001015 ns (at least 0), decide_data[58]_reg/QN to execute_value[58]_reg/D;
        4 of 22449 endpoints miss, by 0.00206 ns in all

The first round's own reroute made both. It upsized a BUFx10 on the scan enable branch to the input
buffer's clock gates (place21340, 30 loads) to BUFx12, and the rerouted net came out just over the
limit; the hold buffers' new wires moved the data paths beside them. The ECO stage now hands its
result to a new round while setup, hold or slew still fail on the fresh extraction, up to three rounds.
The second round upsized place21340 to BUFx16f and added 62 hold buffers at the 3 ps margin.

Sign-off
--------

The full ``signoff run -j 6 signoff/iac_slice.toml`` on the two-round database passed 26 checks. The
electrical check failed only on the stale open row for slew, whose pins are all mended, and the row
was removed. The record check failed because cell area and power moved by more than 2% from the
figures of slice_route_4:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 592 s
           fail pending/slew/*/SS: nothing fails under the pending row iac_slice:electrical:slew/*/SS: remove the row
   PASS  slack        36 of 36 items passed, 594 s
   PASS  gatesim      24 of 24 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 1388 s
   FAIL  record       21 of 23 items passed, 0 s
           fail cell_area_um2: 8577.5, recorded as 8331 (within 167)
           fail power_mw: 29.033, recorded as 28.025 (within 0.56)
   SIGNOFF FAIL iac_slice (not signed off): 26 passed; failed: electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_route_4
     - slice_route_6
   * - Setup slack at SS, aged (ps)
     - +28.3
     - +13.2
   * - Hold slack, worst corner (ps)
     - +2.5 at FF
     - +6.7 at FF
   * - Slew pins over 90 ps at SS
     - 133
     - 0
   * - Clock latency and skew inside the slice at SS (ps)
     - 333.8 and 47.6
     - 299.1 and 56.2
   * - Cell area (um2)
     - 8,331
     - 8,577.5
   * - Placed cells
     - 
     - 53,726
   * - Wire length (um)
     - 
     - 409,568
   * - Static IR drop
     - 0.62%
     - 0.62% (4.36 mV)
   * - Power, workload at TT (mW)
     - 28.0
     - 29.0, of which 18.7 in the SRAMs
   * - Coverage, lines and branches
     - 98.5% and 98.5%
     - 98.5% and 98.5%
   * - Mutants, all and control
     - 26 of 30 and 19 of 20
     - 86.7% and 95.0%

The stronger tree brought the latency inside the slice down by 35 ps and cost 15 ps of setup slack
and 8.6 ps of skew. The cell area grew by 246 um2 along with the tree's larger buffers, 332 pad buffers
instead of 163, and 4,216 hold buffers at the tree stage instead of 3,714, plus 70 in the ECO rounds;
how the growth splits between them was not measured. A second full run with ``--record``, after the stale row was removed, renewed the figures of
runs/signoff.csv and signed the slice off:

.. code-block:: text

   signoff run -j 6 signoff/iac_slice.toml --record
   SIGNOFF PASS iac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Sign-off with the testbench of commit d21fa48
---------------------------------------------

The testbench then held the design's assertions off until the first reset and drove the reset pins
from a module process, and the ECO script gained the clock-balance hook and the DRT-1231 retry, which
changed the slice ECO stage's inputs. make ran the slice's ECO again at six threads: its rounds read the
same figures, and its database came out byte for byte as before (SHA-256 a6e8fc8a...), so the final
stage and the views were not rerun. A full run with ``--record`` then passed again with the same
figures, which left runs/signoff.csv unchanged:

.. code-block:: text

   make slice-views THREADS=6        5_eco 1,467 s, database unchanged
   signoff run -j 6 --record signoff/iac_slice.toml
   SIGNOFF PASS iac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   gate-level 24 of 24, bench 16 of 16, coverage 98.515% and 98.485%, mutants 26 of 30 and 19 of 20

Not checked
-----------

- The rebuild at six threads repeated round 1 of the ECO exactly as at eight threads (the same counts),
  and the ECO's rerun at six threads repeated its database exactly; the whole run was not repeated at one
  thread count.
- Why five slew pins of the first round's repair session could not be upsized was not looked into;
  they were gone after its reroute.
