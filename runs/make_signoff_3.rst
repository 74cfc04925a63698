make_signoff_3: make signoff with the ECO's load split, on make_signoff_2's build folder
=========================================================================================

A fresh clone of commit d63a2e9 ran the full sign-off target:

.. code-block:: text

   make signoff THREADS=12 SIGNOFF_CORES=11 SIGNOFF_SIDE_CORES=3 SIGNOFF_RECORD=1

It started at 01:06 UTC. The build folder was a copy of make_signoff_2's (commit ebac0e8), so make
kept every stage whose inputs' content had not changed. Between the two commits, three files that stages
read had changed:

- flow/lib/clock_slew.tcl (efcca08): the tree stage and the ECO list the clock pins over the limit that a
  port drives. It only prints, and both levels' tree stages ran again and wrote the same databases, so
  make kept both levels' routes.
- flow/lib/eco.tcl (d63a2e9): the ECO splits the loads of a data buffer over the transition limit that is
  already at its largest size, after the upsizing passes. A clone on the buffer's input takes the farther
  half of its loads, and both nets are routed again.
- Both levels' ECO stages ran again. The slice's ECO split nothing and wrote the same database as in
  make_signoff_2, so make kept the slice's final stage and views, and the top's floorplan, placement and
  routes.

A trial of the slice's clock entry (slice_clock_entry_3) ran beside the build on 2 threads at low
priority, outside the build folder, from 01:07 to 03:10 UTC. It was then stopped, to keep memory for the
top's sign-off and the own scripts, and went on at 04:00 UTC on 4 threads beside the top's sign-off,
after the top's scan shift had ended.

Builds
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice (s)
     - Top (s)
   * - Synthesis, floorplan, placement
     - kept
     - kept
   * - Clock tree
     - 377, same database
     - 615, same database
   * - Global and detailed route
     - kept
     - kept
   * - ECO
     - 1,445, two rounds, same database
     - 3,697, three rounds
   * - Fill, GDS, extraction
     - kept
     - 376
   * - Views, five sessions
     - kept
     - 696

- Slice ECO: the same rounds as make_signoff_2. Round 1 stopped on DRT-1231, and one retry routed it.
  It ended at setup +41.1 ps, hold +1.6 ps, and no pin over the transition limit.
- Top ECO, from setup -36.7 ps, hold -3.7 ps, 126 slew pins and 1 clock driver over 60 ps:

  - Round 1: after three upsizing passes, 55 pins were still over the repair's 85 ps. The new split
    divided two BUFx24 drivers: place83488 (11 of 22 loads to ecobuf_split_0\_) and place64398, the
    driver of make_signoff_2's 8 pins (21 of 42 loads to ecobuf_split_1\_). The round ended at +1.3 ps,
    -1.3 ps and 29 pins.
  - Round 2: upsizing only. It ended at +6.8 ps, +2.9 ps and 14 pins.
  - Round 3: upsizing only. It ended at +5.2 ps, +3.0 ps and no pin over the limit, so no fourth round
    ran (make_signoff_2 ran four and ended with 8 pins).
  - Every round's detailed route ended with 0 violations and 0 antenna violations. No round stopped on
    DRT-1231.

Slice sign-off
--------------

.. code-block:: text

   signoff run -j 3 --record signoff/iac_slice.toml --out build/signoff/iac_slice
   SIGNOFF PASS iac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the locked limits and passed. The figures that the run wrote to runs/signoff.csv
are the same as make_signoff_2's.

Top sign-off
------------

The top's sign-off started at about 03:03 UTC, beside the own scripts, and ended at about 05:00 UTC:

.. code-block:: text

   signoff run -j 11 --record signoff/iac_top.toml --out build/signoff/iac_top
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  bench        16 of 16 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 210 s
   PASS  gatesim      24 of 24 items passed, 286 s
   PASS  crossings    9 of 9 items passed, 606 s
   PASS  rtl          6 of 6 items passed, 660 s
   PASS  mutants      2 of 2 items passed, 755 s
   PASS  lvs          7 of 7 items passed, 1171 s
   PASS  placement    4 of 4 items passed, 1293 s
   PASS  grid         7 of 7 items passed, 1920 s
   PASS  macros       7 of 7 items passed, 1995 s
   PASS  drc          3 of 3 items passed, 2424 s
   PASS  parasitics   3 of 3 items passed, 2546 s
   FAIL  electrical   13 of 14 items passed, 2547 s
           fail pending/*: nothing fails under the pending row iac_top:electrical: remove the row
   PASS  slack        30 of 30 items passed, 2549 s
   PASS  corners      11 of 11 items passed, 2549 s
   PASS  power        4 of 4 items passed, 2691 s
   PASS  exceptions   3 of 3 items passed, 6136 s
   PASS  clocks       16 of 16 items passed, 6137 s
   PASS  constrained  19 of 19 items passed, 6137 s
   PASS  sdc          23 of 23 items passed, 6140 s
   PASS  ir           2 of 2 items passed, 6677 s
   PASS  routing      6 of 6 items passed, 6999 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL iac_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

- electrical: every slew and capacitance item passes in both modes at SS, TT and FF. The worst slew is
  85.4 ps at SS, at _52977_/A2. The one failed item is the project's own list: the pending row
  iac_top:electrical, written for make_signoff_2's 8 pins, had nothing left to cover. The row is removed
  in the commit that records this run. The verdict of this run stays SIGNOFF FAIL.
- slack: setup +5.2 ps at SS, at the clock gate g_shader_port[1].u_port.u_out_gate.u_icg/ENA. Hold is
  +18.9 ps at SS and +6.6 ps at FF, in both modes.
- ir: 1.39% on VDD and 1.56% on VSS (at most 2%). The worst nodes are at column 0's slice clock buffers.
- power: 247.6 mW on the workload at TT, each slice counted at its own run's 28.44 mW.
- drc, lvs and routing: no marker, open or short. DRC ran on 470 of 2,350 windows. LVS traced the metal
  to the cells' pins, without device extraction, since the kit has no LVS deck.
- The run wrote its figures to runs/signoff.csv.

Own scripts
-----------

The own scripts ran one after another beside the top's sign-off:

.. code-block:: text

   PASS check_slvt: SLVT 150 of 52454 cells in iac_slice, 0.29% (at most 25%)
   PASS check_slvt: SLVT 2719 of 86309 cells in iac_top, 3.15% (at most 25%)
   PASS check_cells: 505941 cells as placed, -2.7% from 520000 (494000 to 546000), 32 memory macros (32)
   PASS check_channels: 18 channels, widest 11.664 um (at most 12 um)
   PASS check_clock_tree: clk_core 104980 sinks (32 memories), latency 490.8 to 567.2 ps, skew 76.3 ps (at most 100), insertion 567.2 ps (at most 595)
   PASS check_clock_tree: clk_ring 137 sinks (0 memories), latency 82.9 to 87.6 ps, skew 4.7 ps (at most 100), insertion 87.6 ps (at most 595)
   FAIL flat_timing: slow func: 3 transitions over 90 ps; 16 clock pins over 60 ps
   FAIL flat_timing: slow shift: 3 transitions over 90 ps; 16 clock pins over 60 ps
   FAIL flat_timing: fast func: 3 transitions over 90 ps; 11 clock pins over 60 ps
   FAIL flat_timing: fast shift: 3 transitions over 90 ps; 11 clock pins over 60 ps
   PASS check_scan_ports: 40 scan inputs reach only the SI pins of 40 flip-flops (SDFHx1_ASAP7_75t_L) and 0 scan outputs, whose SE is 0 and whose next state is then free of SI
   scan-shift: 4 chains, 4 pass, 10930 of 10930 scan flip-flops shifted, 0 flip-flops without scan, 2989 cycles, 189 s
   scan-shift: 40 chains, 40 pass, 105085 of 105085 scan flip-flops shifted, 0 flip-flops without scan, 2989 cycles, 2074 s

Flat timing (the aged-setup script at SS and the transition script) meets setup and hold in every corner
and mode:

- setup +5.2 ps at SS in mode func (at g_shader_port[1].u_port.u_out_gate.u_icg/ENA), +607.0 ps in mode
  shift, and +271.8 ps at FF;
- hold +12.3 ps at SS and +6.2 ps at FF.

The clock tree through the hierarchy meets its limits, with 27.8 ps to spare below 595 ps.

Both flat-timing scripts fail on clock pins only. No data pin is over 90 ps; make_signoff_2 had 8, on
net64396. The clock pins over the limit are the same as in make_signoff_2, since the slice is unchanged:

- 16 clock pins over 60 ps at SS (11 at FF). These are clkbuf_0_clk_core/A (87.1 to 94.7 ps) and
  delaybuf_14_clk_core/A (60.7 to 68.2 ps) in all eight slices: the two buffers that each slice's clock
  port drives, across about 81 um of the slice.
- 3 of these pins, clkbuf_0_clk_core/A in slices 2, 6 and 5, at 94.7, 93.0 and 92.7 ps, are also over
  90 ps. They are the script's "3 transitions over 90 ps".

IR drop over the levels and hand-off
------------------------------------

.. code-block:: text

   PASS check_ir_levels: 2 rails within 3% over both levels
   check_ir_levels: VDD slice 4.36 mV (0.623%, at u_queue.u_memory.u_macro) + top at u_slice_6 3.25 mV = 7.61 mV, 1.086% of 0.700 V (at most 3%)
   check_ir_levels: VSS slice 4.35 mV (0.622%, at u_queue.u_memory.u_macro) + top at u_slice_1 2.93 mV = 7.28 mV, 1.045% of 0.697 V (at most 3%)
   handoff: PASS, 31 files in build/handoff

``make handoff`` collected both levels' views from this build:

- It wrote 12 stand-alone constraint files, for each level, mode and corner.
- It read every one back in a fresh OpenSTA session on the hand-off netlist and SPEF. The read-back's
  worst setup and hold came within 0.5 ps of the sign-off's (the largest difference was 0.01 ps).
- It listed every file with its size and SHA-256 in build/handoff/MANIFEST.tsv.

Since release 1.0 is not made from this run, the list is not committed.

``make signoff`` ended with "make signoff: FAIL", on the top's sign-off and flat timing.

Confirmation run
----------------

After the run, the top's electrical check ran alone on the same build, with the stale row removed:

.. code-block:: text

   signoff run -j 8 signoff/iac_top.toml --only electrical --out build/signoff/iac_top_electrical
   PASS  electrical   13 of 13 items passed, 1519 s
   SIGNOFF PARTIAL iac_top (not signed off): 1 passed; not run: lock, design, bench, ... (the other 32 checks)

Every slew and capacitance item of both modes at SS, TT and FF passes. This shows only that the failed
item was the stale row; the top has no SIGNOFF PASS until a full run gives one.

Pictures
--------

runs/iac_top_route.png was drawn from this run's top with the command of ``make top-route-image``. The
slice is the same database as in make_signoff_2, whose picture stands.

What stays open
---------------

- clock_transition and flat_timing: the 16 clock pins over 60 ps. The slice's settings now name a BUFx24
  at the clock port (slice_clock_entry_3), which the next make signoff builds through both levels.
- make_signoff: a run in which both levels say SIGNOFF PASS and flat timing passes.
- The DRT-1231 stop in the slice's ECO, whose cause in the router is not known. The retry passes it.
