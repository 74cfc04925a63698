make_signoff_6: make signoff on the response path's overflow lane and the twelve-entry write-back buffer
==========================================================================================================

The run builds both levels of the RTL of commit a5f097d (overflow lane and
spare response registers at the top, twelve-entry write-back buffer and
``block_busy`` paced mode in the slice, fixed slice outline) and the top's
spine with the overflow lane (commit 0308aaf), from a clone of commit
a5f097d. The RTL, constraints and flow have not changed since; the
testbench gained ``+test=spread_pairs`` after it, which no sign-off run
takes.

.. code-block:: text

   make signoff THREADS=12 SIGNOFF_CORES=11 SIGNOFF_SIDE_CORES=3 SIGNOFF_RECORD=1

Two earlier starts of the same run were stopped and are not part of this
record's figures. The first, on the RTL of commit b7c47bc with the slice of
make_signoff_5, showed the spare register's clock-gate enable 388 ps late
after the top's clock tree (run cache_spread_2). The second stopped in the
slice's global route when the review of the response path led to commit
a5f097d.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - Placement
     - -7.0 at one bank data pin (RTL of commit 5357cc0, ideal clocks)
     - 
   * - Clock tree
     - +7.3
     - +7.9
   * - Global route
     - -13.0
     - +7.6
   * - Detailed route
     - 0 violations
     - 
   * - ECO, three rounds
     - +2.2
     - +3.1

The ECO's second round stopped once on DRT-1231 at a scan-enable pin
(``decide_data[53]_reg/SE``) and retried with that net routed again, as the
ECO does.

The slice's sign-off gives SIGNOFF FAIL on two checks:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 2715 s
           fail pending/*/test=workload: nothing fails under the pending row iac_slice:gatesim:*/test=workload: remove the row
   FAIL  mutants      1 of 2 items passed, 3146 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Every gate-level run passes, the workload among them, so the pending rows
of the gate-level workload are removed. The mutants' miss stands in
signoff/pending with its five survivors.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Slice figure
     - make_signoff_5
     - make_signoff_6
   * - Setup at SS (ps)
     - +6.6
     - +2.2
   * - Hold at FF, at SS (ps)
     - +6.9, +10.1
     - +6.7, +14.6
   * - Worst data slew at SS (ps)
     - 88.8
     - 88.4
   * - Clock skew (ps)
     - 63.7
     - 57.3
   * - Port registers' mean clock arrival at SS (ps)
     - 331.8
     - 386
   * - IR drop
     - 0.62%
     - 0.63%
   * - Power at TT (mW)
     - 32.8
     - 33.6
   * - Cells after synthesis, placed
     - 49,341, 63,165
     - 50,903, 64,853
   * - Mutants, control mutants
     - 27 of 30, 100%
     - 25 of 30, 90%
   * - Coverage, lines and branches
     - 98.69%, 98.74%
     - 98.71%, 98.76%

Top
---

The top's floorplan counts the overflow lane: an 87.21 um spine and a die
of 460.944 by 495.990 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - Synthesis
     - 
     - 
     - 49,537 cells
   * - Placement
     - +41.3
     - +8.7
     - 
   * - Clock tree
     - +5.5
     - +7.7
     - 
   * - Global route
     - -3.3
     - +8.0
     - 0 overflow, 1,703,131 um
   * - Detailed route (2,226 s)
     - -37.2, extracted
     - +2.1
     - 0 violations; 55 slew violations and 7 clock drivers over 60 ps,
       before the ECO
   * - ECO, three rounds (6,403 s)
     - +5.5
     - +3.1
     - no slew violation, no clock driver over 60 ps

The ECO took three rounds (6,403 s), the first of which stopped once on
DRT-1231 at a scan input pin (``slice_req_addr[121]_reg/SI``) and routed
that net again:

.. code-block:: text

   ECO round 1 after: setup -7.0 ps, hold -1.4 ps, 2 slew violations, 4 clock drivers and 0 port-driven clock pins over 60 ps (before -37.2, 2.1, 55 and 7)
   ECO round 2 after: setup -1.9 ps, hold 2.9 ps, 0 slew violations, 0 clock drivers and 0 port-driven clock pins over 60 ps (before -7.0, -1.4, 2 and 4)
   ECO round 3 after: setup 5.5 ps, hold 3.1 ps, 0 slew violations, 0 clock drivers and 0 port-driven clock pins over 60 ps (before -1.9, 2.9, 0 and 0)

The final stage reads setup +5.5 ps and hold +3.1 ps at SS on the
extracted wires, at a core utilization of 0.981 (59,592 um2 of cells and
164,367 um2 of slices in 228,375 um2).

The run was resumed in a second session from its saved stages. The slice's
sign-off ran again there (the sign-off empties its folder), on the
testbench of commit 2ce5a41, and gave SIGNOFF OPEN with only the mutants
open (25 of 30). The top's sign-off then ran at low priority beside
make_signoff_7 and gave SIGNOFF OPEN, with only the static IR drop open
(pending ``iac_top:ir``) and the levels check, which reads the slice's
OPEN:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 7506 s
           fail drop/VDD: 10.292 % (at most 2), 72 mV at wire98533 (226.26, 39.96)
           fail drop/VSS: 12.559 % (at most 2), 87.9 mV at u_slice_0 (61.992, 394.74)
   SIGNOFF OPEN iac_top (not signed off): 27 passed; open: ir, levels

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Top figure
     - make_signoff_5
     - make_signoff_6
   * - Setup at SS, hold at FF (ps)
     - +9.4, +6.6 (timing checks alone)
     - +5.6, +4.2
   * - Gate-level runs
     - not run to a result
     - 24 of 24 pass
   * - Mutants, control mutants
     - 
     - 29 of 30, 90%
   * - Coverage, lines and branches
     - 
     - 98.99%, 98.77%
   * - Static IR drop, VDD and VSS
     - not run to a result
     - 10.29%, 12.56%
   * - Power (mW)
     - 
     - 297.8, of which 268.8 in the slices
   * - Cells after synthesis, placed
     - 
     - 49,529, 91,193
   * - DRC, LVS
     - not run to a result
     - pass, pass

The IR drop is above the study's estimate of 8.33% and 9.88% for the same
grid and bumps (run iac_top_ir_bumps_1). runs/iac_top_route.png shows this
top (``make top-route-image``). Of the own scripts, the SLVT share, the
cell count over the levels (610,017 cells as placed, +2.7% from the plan's
594,000) and the top's channel widths passed. The run was then stopped,
since its two flat-timing sessions (13.4 and 12.2 GB) left 1 GB of memory
free beside make_signoff_7's slice route (13.5 GB) and CI. Flat timing, the
scan shift, ir-levels and the hand-off have no result from this run;
make_signoff_7 repeats them on the present RTL.
