make_signoff_2: make signoff from a clean clone, stopped by the session's end in the top's sign-off
======================================================================================================

The build machine was replaced and its build folder was empty. A fresh clone of commit 6f55f80 ran the
full sign-off target:

.. code-block:: text

   make signoff THREADS=12 SIGNOFF_CORES=11 SIGNOFF_SIDE_CORES=3 SIGNOFF_RECORD=1

It started at 19:07 UTC.

First attempt: stopped at the top's tree stage
----------------------------------------------

The slice was built to its views, and the top to its placement, when the top's tree stage stopped after
35 s:

.. code-block:: text

   [ERROR ORD-1011] No NDR named clock_trunk found.
   Error: cts.tcl, 234 ORD-1011

Commit 1aa1103, which gave the top's trunk rule the minimum width, had taken out the rule's create_ndr
line with its width. Commit ebac0e8 creates the rule again at twice the spacing and the minimum width.
The make was stopped at 20:33 (the slice's sign-off, beside it, was 25 minutes in), the clone was moved
on to ebac0e8 by a fast-forward pull, and ``make signoff`` was started again in the same folder at 20:37.
The stages compare their inputs' content, and the slice's and the top's synthesis, floorplan and
placement inputs are the same at both commits, so make kept those stages and rebuilt the top from its
tree stage. Every figure below is of commit ebac0e8.

Builds
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice (s)
     - Top (s)
   * - Synthesis
     - 62
     - 31
   * - Floorplan
     - 40
     - 156
   * - Placement
     - 161
     - 325
   * - Clock tree
     - 357
     - 691
   * - Global route
     - 1,188 with the detailed route
     - 1,127
   * - Detailed route
     - 
     - 2,626
   * - ECO
     - 1,531, two rounds
     - 4,769, four rounds
   * - Fill, GDS, extraction
     - 147
     - 340
   * - Views, five sessions
     - 206
     - 610

- Slice ECO: round 1 stopped on DRT-1231 at execute_operand[89]_reg/SE, and a new session took off the
  wires of that pin's net (net21475) and routed again, with no full route. Round 1 ended at setup
  +41.1 ps, hold +1.9 ps, 1 slew pin and 1 clock driver over 60 ps; round 2 at +41.1 ps, +1.6 ps, 0 and
  0.
- Top: global routing kept M3 off the eight slice clock wires and gave them M5 guides. Its detailed
  route ended with 0 violations and 0 antenna violations (1,131,009 vias).
- Top ECO: no round stopped on DRT-1231. It went from setup -36.7 ps, hold -3.7 ps, 126 slew pins and 1
  clock driver over 60 ps before round 1 to +1.8, -1.4, 39 and 0 after it, +6.1, +3.0 and 22 after
  round 2, +4.6, +3.0 and 8 after round 3, and +6.0, +3.0 and 8 after round 4, its last. The 8 pins
  left, at 91.1 to 92.7 ps, are the B1 inputs of AO22 cells on net64396, which a BUFx24 (place64398)
  drives with 42 loads: the ECO's slew repair only sizes drivers up, and BUFx24 is the largest.

Slice sign-off
--------------

.. code-block:: text

   signoff run -j 3 --record signoff/iac_slice.toml --out build/signoff/iac_slice
   SIGNOFF PASS iac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the locked limits and passed (2 of 2). The run wrote its figures to
runs/signoff.csv: setup +41.1 ps, hold +6.2 ps, 28.4 mW, 8,453.03 um2 of cells and 408,284 um of wire.

Top sign-off: stopped by the session's end
------------------------------------------

.. code-block:: text

   signoff run -j 11 --record signoff/iac_top.toml --out build/signoff/iac_top

It started at about 23:21 UTC, beside the own scripts. At 00:33 UTC these checks had ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  bench        16 of 16 items passed, 97 s
   PASS  crossings    9 of 9 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  placement    4 of 4 items passed, 249 s
   PASS  gatesim      24 of 24 items passed, 282 s
   PASS  rtl          6 of 6 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 486 s
   PASS  grid         7 of 7 items passed, 832 s
   PASS  power        4 of 4 items passed, 1722 s
   FAIL  electrical   7 of 13 items passed, 2484 s
           fail slew/func/SS: 8 pins over; worst _59142_/B1 0.09213 ns (at most 0.09), _59134_/B1 0.09186 ns (at most 0.09)
           fail slew/func/TT: 1 pins over; worst _59142_/B1 0.09027 ns (at most 0.09)
           fail slew/func/FF: 8 pins over; worst _59142_/B1 0.09266 ns (at most 0.09), _59134_/B1 0.09235 ns (at most 0.09)
           (the same three for mode shift)
   PASS  parasitics   3 of 3 items passed, 2490 s
   PASS  slack        30 of 30 items passed, 2492 s
   PASS  corners      11 of 11 items passed, 2492 s
   PASS  macros       7 of 7 items passed, 2519 s
   PASS  drc          3 of 3 items passed, 2723 s

- The lock check compared the locked limits and passed; make_signoff_1 had said N/A, outside the
  project's workspace.
- crossings passes with the scan inputs' entry (9 of 9; iac_top_route_11 failed it on 32 scan inputs).
- drc passes with the trunk's rule at the minimum width (iac_top_route_11 had 7 markers of M6.W.3 and
  M7.W.3 at the double width).
- electrical fails on the 8 pins that the top's ECO left (above). The slices' clock pins are no longer
  among them (iac_top_route_11: u_slice_6/clk_core at 91.1 ps).
- lvs, ir, routing, clocks, sdc, exceptions, constrained, levels, goals and record had not ended when the
  session had to end, and the run was stopped with it. In make_signoff_1 the routing check took 6,823 s,
  which from this start would end at about 01:15 UTC, after the time that the session had left. So the top has no
  verdict from this run, and ``make ir-levels`` and ``make handoff``, which come after the top's sign-off,
  did not run. runs/signoff.csv holds the slice's new figures; the top's rows are those of the earlier
  full run.

Own scripts
-----------

The own scripts ran one after another beside the top's sign-off:

.. code-block:: text

   PASS check_slvt: SLVT 150 of 52454 cells in iac_slice, 0.29% (at most 25%)
   PASS check_slvt: SLVT 2719 of 86305 cells in iac_top, 3.15% (at most 25%)
   PASS check_cells: 505937 cells as placed, -2.7% from 520000 (494000 to 546000), 32 memory macros (32)
   PASS check_channels: 18 channels, widest 11.664 um (at most 12 um)
   PASS check_clock_tree: clk_core 104980 sinks (32 memories), latency 490.8 to 567.1 ps, skew 76.3 ps (at most 100), insertion 567.1 ps (at most 595)
   PASS check_clock_tree: clk_ring 137 sinks (0 memories), latency 82.9 to 87.6 ps, skew 4.7 ps (at most 100), insertion 87.6 ps (at most 595)
   FAIL flat_timing: slow shift: 11 transitions over 90 ps; 16 clock pins over 60 ps
   FAIL flat_timing: slow func: 11 transitions over 90 ps; 16 clock pins over 60 ps
   FAIL flat_timing: fast func: 11 transitions over 90 ps; 11 clock pins over 60 ps
   FAIL flat_timing: fast shift: 11 transitions over 90 ps; 11 clock pins over 60 ps
   PASS check_scan_ports: 40 scan inputs reach only the SI pins of 40 flip-flops (SDFHx1_ASAP7_75t_L) and 0 scan outputs, whose SE is 0 and whose next state is then free of SI
   scan-shift: 4 chains, 4 pass, 10930 of 10930 scan flip-flops shifted, 0 flip-flops without scan, 2989 cycles, 190 s

Flat timing (the aged-setup script at SS and the transition script) met setup and hold in every corner
and mode: setup +6.0 ps at SS in mode func (+607.0 ps in mode shift) and +272.5 ps at FF; hold +12.3 ps
at SS and +6.2 ps at FF. The clock tree through the hierarchy is met with 27.9 ps to spare below 595 ps
(make_signoff_1: 640.1 ps; iac_top_route_11: 589.3 ps). Both flat-timing scripts fail on transitions
only:

- 11 pins over 90 ps at SS: the 8 B1 pins on net64396 at 90.8 to 92.1 ps, and clkbuf_0_clk_core/A in
  slices 2, 6 and 5 at 94.7, 93.0 and 92.7 ps;
- 16 clock pins over 60 ps at SS (11 at FF): clkbuf_0_clk_core/A at 87.1 to 94.7 ps in all eight slices
  and delaybuf_14_clk_core/A at 60.7 to 68.2 ps, the two buffers that each slice's clock port drives
  across about 81 um of the slice. Column 2's slices (2 and 6), whose clock wires now have M5 guides,
  read 94.7 and 93.0 ps against 127.1 and 129.1 ps in iac_top_route_11.
- scan-shift of the top: 40 chains, 40 pass, 105,085 of 105,085 scan flip-flops shifted, 2,989 cycles,
  1,904 s. Run one after another with the other own scripts, it kept its memory (make_signoff_1 lost it
  beside the flat-timing sessions).

Pictures
--------

runs/iac_slice_route.png and runs/iac_top_route.png were drawn from this run's final databases with the
commands of ``make slice-route-image`` and ``make top-route-image``.

What stays open
---------------

- iac_top:electrical: the 8 pins on net64396; the ECO needs a load split for a buffer at its largest
  size.
- clock_transition: the slices' clock entry (slice_clock_entry_2).
- make_signoff: a run that ends, with the top's verdict, make ir-levels and make handoff.
