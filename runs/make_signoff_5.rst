make_signoff_5: make signoff on the hit-buffer RTL and the top's M9 straps across the die
=========================================================================================

A clone of commit bef2e3f (the RTL of commit a72cd86, with the grid and bump array of commit 67e7ca8)
ran the full sign-off target:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_CORES=11 SIGNOFF_SIDE_CORES=3 SIGNOFF_RECORD=1

The build folder held only the slice's synthesis, floorplan and placement of the same RTL, so every
later stage of the slice and every stage of the top ran. A first start on 24 December reached the
slice's detailed route and was stopped with its machine session. The run was started again at 23:08
UTC on the same folder, and make kept the slice's clock tree, whose inputs had not changed. The clone had been brought
to commit 0b36da8 (README changes only) before the second start.

Before the top's sign-off started, the testbench and the pending list of commit 8c22cf6 were checked
out into the clone (``git checkout FETCH_HEAD -- tb/iac_tb.sv signoff/pending``). No flow stage reads
either file. The slice's sign-off inside make signoff ran with the testbench of commit bef2e3f.

Builds
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice (s)
     - Top (s)
   * - Synthesis
     - kept
     - 45
   * - Floorplan, placement
     - kept
     - 206, 307
   * - Clock tree
     - 907 (first start)
     - 992
   * - Global route
     - 2,670 with the detailed route
     - 1,323
   * - Detailed route
     - 
     - 3,707
   * - ECO
     - 2,093, two rounds
     - 4,878, three rounds
   * - Fill, GDS, extraction
     - 213
     - 420
   * - Views, five sessions
     - 282
     - about 560

Slice
-----

The slice's clock port drives a BUFx24 of its own (slice_clock_entry_3), built through both levels here
for the first time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - Placement
     - +13.1
     - +14.7
     - 54,186 cells
   * - Clock tree
     - +9.6
     - +7.5
     - 
   * - Global route, after repair
     - -1.5
     - +5.5
     - no overflow, 610,495 um
   * - Detailed route
     - +6.1
     - +1.1
     - 0 violations; 73 slew pins and 11 clock drivers over 60 ps
   * - ECO round 1
     - +6.6
     - -0.5 (FF)
     - no slew pin or clock driver over the limit
   * - ECO round 2
     - +6.6
     - +3.0 (FF), +10.1 (SS)
     - 0 violations, 0 antenna violations

No ECO round stopped on DRT-1231.

The slice's sign-off ran beside the top's build on three cores:

.. code-block:: text

   signoff run -j 3 --record signoff/iac_slice.toml --out build/signoff/iac_slice
   FAIL  gatesim      20 of 24 items passed, 2556 s
           fail synth/test=workload: fails from seed2, seed3: BENCH FAIL 2 errors in test workload, after:
             [edge 16620] ERROR spread atomics, 4 slices, 96 dirty cached texels a slice at random: 2744
             requests per 1000 cycles, below the specification's 4000
           fail synth/test=hot_texel: fails from seed2: BENCH FAIL 1 errors in test hot_texel, after:
             [edge 9634] ERROR REPLAY_HOLDS_INPUT: the LOADs were taken from -15 to 11 cycles after the
             fill reached the block, with 1 offsets missing
           (the same two items fail on the final netlist)
   SIGNOFF FAIL iac_slice (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

Every other check passed:

- slack: setup +6.6 ps at SS (``l2_req_data[60]_reg/D``, from the write-back buffer's valid bits), hold
  +6.9 ps at FF and +10.1 ps at SS, in both modes.
- clocks: insertion 331.8 ps at SS inside the slice, skew 63.7 ps, port skew 23.2 ps, clock slew at
  most 39.9 ps.
- bench 15 of 15, coverage 98.69% of lines and 98.74% of branches, mutants 27 of 30 (90.0%) and
  control mutants 100%.
- size: 49,341 cells after synthesis, 63,165 placed, utilisation 67.0%.
- ir: 0.625% (4.37 mV). power: 32.8 mW on the workload at TT, of which 18.8 mW in the SRAMs.
- drc, lvs and routing: no marker, open or short; DRC ran on 47 of 231 windows.

The gate-level runs use the sign-off's seeds 1 to 3. The workload's seed 1 reaches 4,000 in every
spread run. At seeds 2 and 3, three of its ten random cached-texel runs fall, to 2,744 (atomics on
dirty texels, seed 2), 2,746 (LOADs on dirty texels, seed 3) and 2,781 (atomics on clean texels,
seed 3). It is the throughput weakness of runs/cache_spread_1, which one lost cycle in a slice starts
and the top's in-order response slots hold, and it stands in signoff/pending.

The hot_texel item is a gap in the testbench's stimulus, not in the design. The step sweeps a LOAD's
release over 24 delays at two L2 latencies and requires the LOADs to be taken at every offset from at
most -12 to at least 4 cycles after the fill. The fill moves by one to three cycles from round to round
with the write-backs of each round's set, and at seed 2 offset -13 was never taken. The same RTL bench
fails the same way at seed 2. Every LOAD returned both ADDs. Commit 8dd60f4 retries each missing offset
on fresh texels, with the same check, and hot_texel then passed at seeds 1 to 20 on the RTL; with no
retries allowed, seed 2 failed again.

The slice's sign-off was run once more with that testbench, outside make signoff and on four cores,
into its own folder:

.. code-block:: text

   signoff run -j 4 signoff/iac_slice.toml --out build/signoff/iac_slice_tb
      OPEN  gatesim      22 of 24 items passed, 1810 s
           fail synth/test=workload: fails from seed2, seed3 ... [open: ...]
           fail final/test=workload: fails from seed2, seed3 ... [open: ...]
   SIGNOFF OPEN iac_slice (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna,
     rebuilt, levels, faults

hot_texel passed at every seed on both netlists, and every other check passed with the figures above.
Three mutants survive: a tag compare bit in the texel cache's decision stage
(``rtl/iac_texel_cache.sv`` line 119), a bit of the atomic ALU's carry tree (``rtl/iac_atomic_alu.sv``
line 40) and the free flag that the wait queue clears with an operation's second row
(``rtl/iac_wait_queue.sv`` line 246).

Top
---

The top kept its RTL, so its synthesis gave the same 47,787 cells. Its floorplan put the M9 pairs
across the die, and the bump array's feed points that scripts/top_power_sources.tcl wrote from this
floorplan equal the committed ``signoff/iac_top_sources.toml``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - Placement
     - +64.5
     - +8.8
     - 
   * - Clock tree
     - +12.0
     - +7.8
     - 5,232 hold buffers; skew 31.4 ps and insertion 546.4 ps through the
       hierarchy by the tree stage's estimate
   * - Global route, after repair
     - -2.6
     - +8.0
     - no overflow, 1,628,297 um, 3,580 buffers on long wires
   * - Detailed route
     - -43.3
     - -1.5
     - 0 violations; 119 slew pins and 1 clock driver over the limits
   * - ECO round 1
     - +5.2
     - -8.2
     - 48 slew pins, 2 clock drivers
   * - ECO round 2
     - +8.8
     - +3.0
     - 12 slew pins
   * - ECO round 3
     - +8.8
     - +3.0 (SS), +3.1 (FF)
     - no pin over the limits; 0 violations, 0 antenna violations

The tree stage inserted 5,232 hold buffers, where make_signoff_1 inserted 728 at the same stage. The
whole top holds 5,776 hold buffers after the ECO, against 6,309 in make_signoff_1, so the repair moved
from the later stages to the tree stage. The cause of that shift was not looked into.

The top's sign-off started at 03:53 UTC beside the own scripts:

.. code-block:: text

   signoff run -j 11 --record signoff/iac_top.toml --out build/signoff/iac_top
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  bench        16 of 16 items passed, 115 s
   PASS  crossings    9 of 9 items passed, 193 s
   PASS  placement    4 of 4 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 211 s
   OPEN  gatesim      22 of 24 items passed, 325 s
   make[1]: *** [Makefile:82: signoff-top] Killed

Flat timing's two sessions of 11.7 and 12.9 GB, the sign-off's own 12.7 GB and three synthesis jobs of
its checks filled the machine's 47 GB, and the kernel stopped the sign-off (``Out of memory: Killed
process 24214 (python3)``). In make_signoff_3 the same pair had fitted. The gate-level runs fail at
the top as in the slice: the workload at seeds 2 and 3, with the same figures.

A sign-off of the timing checks alone was then started on four cores, into its own folder:

.. code-block:: text

   signoff run -j 4 signoff/iac_top.toml --only parasitics,slack,electrical,corners,clocks,power,ir \
     --out build/signoff/iac_top_part
   PASS  parasitics   3 of 3 items passed, 1391 s
   PASS  electrical   13 of 13 items passed, 1391 s
   PASS  slack        30 of 30 items passed, 1393 s
   PASS  corners      11 of 11 items passed, 1393 s

- slack: setup +9.4 ps at SS, at the output port ``scan_out[14]`` in mode func, and +608.4 ps in mode
  shift. Hold +12.8 ps at SS and +6.6 ps at FF in both modes. The ECO's own timing had read +8.8 ps
  and +3.0 ps.
- electrical: no slew, capacitance or fanout over its limit at SS, TT or FF.
- The clocks, power and ir checks had not ended when this record was written.

Own scripts
-----------

The own scripts ran beside the top's sign-off:

.. code-block:: text

   PASS check_slvt: SLVT 113 of 63165 cells in iac_slice, 0.18% (at most 25%)
   PASS check_slvt: SLVT 3032 of 88790 cells in iac_top, 3.41% (at most 25%)
   FAIL check_cells: 594110 cells as placed, +14.3% from 520000 (494000 to 546000)
   PASS check_channels: 18 channels, widest 11.664 um (at most 12 um)
   FAIL check_clock_tree: clk_core 116844 sinks (32 memories), latency 537.4 to 611.5 ps, skew 74.1 ps
     (at most 100), insertion 611.5 ps (at most 595)
   PASS check_clock_tree: clk_ring 137 sinks (0 memories), latency 79.8 to 82.8 ps, skew 3.0 ps
   FAIL flat_timing: slow func: clock tree faults
   FAIL flat_timing: slow shift: clock tree faults
   PASS flat_timing: fast func: setup WNS 256.3 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 6.6 ps,
     TNS 0.0 ps, 0 failing endpoints; 0 transitions over 90 ps; 0 clock pins over 60 ps
   PASS flat_timing: fast shift: setup WNS 882.7 ps ...; hold WNS 6.6 ps ...
   PASS check_scan_ports: 40 scan inputs reach only the SI pins of 40 flip-flops
     (SDFHx1_ASAP7_75t_L) and 0 scan outputs, whose SE is 0 and whose next state is then free of SI
   scan-shift: 4 chains, 4 pass, 12413 of 12413 scan flip-flops shifted, 0 flip-flops without scan,
     3360 cycles, 188 s

The top's scan shift, 40 chains, had reached cycle 500 of 3,360 when this record was written.

- Flat timing at SS reads setup +6.5 ps (``l2_rsp1_credit_reg/D``) and hold +10.0 ps in both modes,
  with no data pin over 90 ps and no clock pin over 60 ps. In make_signoff_3, 16 clock pins at the
  slices' clock ports were over 60 ps. The BUFx24 on each slice's clock port clears them.
- The same buffer costs insertion delay. The slice's port registers lie 331.8 ps after its clock pin
  on average (297.9 ps in make_signoff_3), and the latest sink of the block lies 611.5 ps after the
  block's pin, 16.5 ps over the specification's 595 ps. slice_clock_entry_3 had estimated 2.6 ps
  below the limit from the slice alone. The skew, 74.1 ps, is within 100 ps.
- The cells check ran against the plan of the earlier RTL. The hit buffer, the select order and the
  eight-entry write-back buffer add 9,439 cells as placed to each slice, and the specification's plan
  is corrected to this run's 594,110 in the commit that records it.

What did not run
----------------

- The top's full sign-off: stopped for memory, as above. Of its checks, lvs, drc, grid, macros,
  routing, exceptions, sdc, constrained, mutants, rtl, clocks, power and ir have no result on this RTL.
  The top's IR figure with the 150 um array therefore stays the estimate of runs/iac_top_ir_bumps_1.
- make ir-levels and make handoff, which come after the top's sign-off, and the top's
  scan shift, which had not ended.
