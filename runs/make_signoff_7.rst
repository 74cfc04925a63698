make_signoff_7: make signoff on paced mode from the start of a stream
======================================================================

The run builds both levels of the RTL of commit 49460c6, in which a slice's
paced mode also starts once the block has dispatched in two cycles in a row
(run cache_spread_3), from a clone of the main branch.

.. code-block:: text

   make signoff THREADS=12 SIGNOFF_CORES=11 SIGNOFF_SIDE_CORES=3 SIGNOFF_RECORD=1

The top sign-off of make_signoff_6 ran beside it at low priority.

Starts
------

The run was started ten times. Each restart kept the stages whose inputs
had not changed.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Start
     - Reached
     - Cause of the restart
   * - 1 (commit 49460c6)
     - The slice's clock tree stage, in setup repair
     - The clock gates' cause of the slice's insertion delay was found
       (run slice_clock_gates_1); the tree stage's latest register stood at
       417.0 ps after padding
   * - 2 (commit cbe0c7b)
     - The slice's global route: GRT-0116, 446 overflows, all in the
       south-west corner beside the request pins (354 on M6)
     - Global placement had put 221.6 um2 of cells in the corner's 20 by
       20 um, against 190.5 um2 on the RTL of make_signoff_6
   * - 3 (commit f8eaf10)
     - The slice's clock tree stage
     - Routability-driven placement inflated no cell (its own estimate of
       0.92 stayed below its target), so the placement was the same as in
       start 2
   * - 4 (commit 57a10d7)
     - The slice's detailed route, down to one M3 spacing violation by its
       29th iteration and still at one in its 53rd, whose stubborn-tile
       pass ran for more than 35 minutes without finishing
     - The router stood still on one violation that the ECO's retry can
       take over
   * - 5 (commit fa0f28e)
     - The slice's detailed route, in its second iteration
     - The session ended, and the run with it
   * - 6 (commit cf00384)
     - The slice's first ECO round, in the 14th iteration of its detailed
       route's retry, at 1,335 violations
     - The hold buffers of the ECO all stood in the south-west corner,
       whose square of 20 by 20 um was already 76% full (see below)
   * - 7 (commit a7525e9)
     - The slice's views, after three ECO rounds that left hold at -12.6 ps
       at FF
     - Each round split a clock driver and left hold misses behind it
       (see below)
   * - 8 (commit 38ab069)
     - The slice's views and sign-off; the top's second ECO round at the
       end of the session
     - The session ended, and the run with it
   * - 9 (commit 054b924)
     - The top's views, from the database of the first ECO round
     - The ECO's first round writes 5_eco.odb, which the next make run
       took for the ECO's result; its setup was -35.5 ps (see below)
   * - 10 (commit 8ce7b9a)
     - The top's ECO, final stage, views and sign-off; the own scripts,
       the IR drop over the levels and the hand-off as make targets of
       their own (see below)
     - 

Global routing alone, on the clock tree database of start 2:

.. code-block:: text

   adjustment 0.25: GRT-0116, 446 overflows (M2 3, M3 27, M4 9, M5 53, M6 354)
   adjustment 0.20: still in its extra congestion iterations after 68 of 100, stopped
   adjustment 0.15: 0 overflows, 633,414 um

The slice now keeps 15% of the tracks back in global routing
(flow/iac_slice/route_settings.tcl), as the top does for its pin edge, and
its detailed route ends after 40 iterations. The ECO stage routes again
with the wires of every net named in a violation taken off.

Slice
-----

Starts 4 and 5 share the stages up to the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - Clock tree (40 clock gates moved, 190 padding buffers)
     - +6.1
     - +7.9
   * - Global route (0 overflow, 633,414 um)
     - +0.3
     - +8.0
   * - Detailed route of start 4
     - one M3 spacing violation from the 29th iteration on
     - 

.. code-block:: text

   Clock arrivals at the sinks after padding: 312.5 to 363.5 ps (51.0 ps)
   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M3
   Metal Spacing        1

Start 6: detailed route and first ECO round
-------------------------------------------

The detailed route of start 6 (2,858 s with global routing) ended after its
40 iterations with one violation, a metal spacing on M3 between VDD and a
signal net at (8.553, 5.146) um, inside the south-west corner.

.. code-block:: text

   ECO round 1 before: setup 8.1 ps, hold 2.4 ps, 28 slew violations, 2 clock drivers over 60 ps
   Clock slew: 1 drivers sized up, 2 split, 0 drivers still over 60 ps
   [INFO RSZ-0046] Found 195 endpoints with hold violations.   (scan_en free, worst -9.5 ps with the 3 ps margin)
   [INFO RSZ-0032] Inserted 76 hold buffers.
   ECO: 78 new cells, 152 nets to route again
   [ERROR DRT-1231] Pin u_input.g_entry\[7\].payload\[149\]_reg/SI does not have access point
   retry 1: 9,877 violations after iteration 0, 1,742 after 10, 1,335 after 14, about 5 minutes an iteration

The worst hold path after the clock split ran from ``u_input.incoming[24]_reg``
(clocked at 163.4 ps at FF through the port registers' tree and the new
clone) to ``u_input.g_entry[7].payload[24]_reg`` (207.9 ps, behind its entry's
clock gate). 69 of the 76 hold buffers stood within 23 um of the south-west
corner (16 within 11 um), and so did the first of the two clock clones, at
(15.2, 12.7) um.

Cell area by stage in that corner (cells whose centre lies in the window):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Window (um)
     - Global placement
     - After the detailed route
     - Global placement with the screen
   * - 0 to 10 by 0 to 10
     - 32.4 um2 (32%)
     - 85.3 um2 (85%)
     - 18.8 um2 (19%)
   * - 0 to 20 by 0 to 20
     - 210.9 um2 (53%)
     - 302.1 um2 (76%)
     - 68.9 um2 (17%)
   * - 20 to 40 by 0 to 20
     - 263.6 um2 (66%)
     - 303.2 um2 (76%)
     - 265.5 um2 (66%)
   * - 0 to 20 by 20 to 40
     - 184.0 um2 (46%)
     - 193.3 um2 (48%)
     - 228.9 um2 (57%)

In the 20 by 20 um square after the clock tree stage stood 1,011 hold
buffers (73.7 um2), nearly all in chains of four or five between a request
pin and its input buffer, and 377 of the input register's flip-flops. The
slice of make_signoff_6 had 1,041 such hold buffers there and 325 of those
flip-flops. The corner was therefore full before the ECO, and the router had
no room for the ECO's buffers.

Start 7 takes a placement screen (flow/iac_slice/place_screens.tcl): global
placement counts the square as 60% filled, and the screen is taken off
before legalization, which read it as a hard blockage (73 cells out of rows
in a trial). Global placement alone on the floorplan of start 6 then gave the
figures of the last column, with setup at -3.0 ps before the clock tree
(+5.6 ps without the screen), on a path away from the corner.

Start 7: the slice with the placement screen
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - Placement (192 s)
     - -3.0
     - +14.1
   * - Clock tree (781 s; 51 clock gates moved, 340 padding buffers)
     - +5.7
     - +7.2
   * - Global route (0 overflow, 630,626 um)
     - -1.6
     - +7.9
   * - Detailed route (1,634 s with global routing): 0 violations after
       22 iterations
     - -28.0 (extracted, ECO round 1 before)
     - +1.1 (FF)
   * - ECO round 1: 2 clock drivers split, 12 hold buffers, 3 slew buffers
     - +4.2
     - -15.9 (FF)
   * - ECO round 2: 1 clock driver split, 5 hold buffers, one DRT-1231
       retry
     - +4.2
     - -8.6 (FF)
   * - ECO round 3: 1 clock driver split, 7 hold buffers
     - +4.2
     - -12.6 (FF)

The corner's square of 20 by 20 um held 150.6 um2 (38%) after the clock tree
stage, against 76% in start 6. The detailed route ran 22 iterations against
40, in 1,634 s against 2,858 s, and ended clean.

The clock tree came out later than in start 4: arrivals of 290.3 to 402.5 ps
before padding and 371.5 to 414.7 ps after it (target 388.5 ps), against
256.8 to 356.7 and 312.5 to 363.5 ps. The latest register,
``u_writeback.g_entry[7].stored[148]_reg``, sits behind two padding buffers
and the root's two balancing buffers. The cause of the later tree was not
found in this run.

Every round's hold misses after its route lay on the scan inputs of the L2
request registers (``l2_req_data[64]_reg/SI`` at -12.6 ps after round 3). A
round splits a clock driver over 60 ps that is already at its family's
largest size and then repairs hold on the new clock nets, which have no
extracted wires. In rounds 1 and 3 the round's own extraction after the
route read 19.2 and 15.9 ps less hold than its repair had reached (+3.3 ps). Each of the three rounds left one clock driver
over the limit for the next, and none after the third. Start 8 gives the
slice a fourth round (flow/iac_slice/eco_settings.tcl), which repairs on
extracted wires alone.

Start 8: the fourth ECO round, the slice's sign-off and the top
----------------------------------------------------------------

The slice's ECO replayed the first three rounds of start 7 exactly and ran a
fourth (2,932 s in all), whose repair found 3 hold endpoints and inserted 5
hold buffers on 10 nets:

.. code-block:: text

   ECO round 4 after: setup 4.2 ps, hold 3.3 ps, 0 slew violations, 0 clock drivers and 0 port-driven clock pins over 60 ps (before 4.2, -12.6, 0 and 0)

The final stage took 157 s; the slice has 65,635 cells as placed.

The slice's sign-off (``signoff run -j 3``, beside the top's flow) passed
every check except the mutants' pending row, since the mutants now all
fail: 30 of 30 caught (100%, at least 85) and 18 of 20 control mutants
(90%, at least 70; one more proved equivalent). The two control survivors
are ``'!entry_queued' stuck at 1`` in the logic of ``go_hit_buffer``
(iac_slice line 407) and ``'fill_set == capture_set' stuck at 1`` in the
logic of ``u_cache.capture_stale`` (iac_texel_cache line 374). Its figures:

.. code-block:: text

   setup  +4.2 ps at SS (func), +195.6 at TT, +248.4 at FF
   hold   +15.4 ps at SS, +12.8 at TT, +6.7 at FF (func and shift alike)
   clock_latency_ns 0.358, clock_skew_ns 0.066, port_skew_ns 0.045
   power 33.6 mW (SRAMs 18.8 mW), IR drop 0.625% (4.4 mV)
   cells 52,464 after synthesis, 65,636 as placed, wire 508,551 um

The pending row ``iac_slice:mutants:all`` was then removed (commit 47d5e10)
and the slice's sign-off run again with ``--record`` (``signoff run -j 3
--record``): ``SIGNOFF PASS iac_slice: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record``, with the
same figures and 24 of 24 gate-level runs, lines and branches covered at
99.57% and 99.50%, and the worst data slew at 89.5 ps against 90. Its
figures are in runs/signoff.csv.

The top's stages so far:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - Placement (257 s), 91,054 cells
     - +12.9
     - +8.9
   * - Clock tree (800 s); slice registers taken at 356 ps behind the
       slice pin (315 to 397 ps)
     - +9.9
     - +7.7
   * - Global route (878 s), 0 overflow, 1,709,933 um
     - -39.2
     - +8.0

The worst path after the repair on the global routes runs from the input
``shd_rsp0_ready`` (470 ps of external delay after a reference clocked at
626.7 ps) through 21 cells, most of them wire and placement buffers, to the
enable of ``g_shader_port[0].u_port.u_out_gate.u_icg``, whose clock pin sees
the clock at 429.0 ps. Two more clock-gate enables missed by 0.5 and 0.35
ps. In make_signoff_6 the top read -3.3 ps at this stage. The top's ECO of
up to four rounds repairs setup to 10 ps.

Start 8 went on with the top's detailed route (1,875 s, 0 violations) and
its first ECO round, which balanced the clock, stopped once on DRT-1231 at
``u_response_xbar.g_slice_tap[1].u_slots.entry_data[158]_reg/SE`` and routed
again with that net's wires taken off:

.. code-block:: text

   ECO round 1 before: setup -35.3 ps, hold -0.8 ps, 27 slew violations, 2 clock drivers and 0 port-driven clock pins over 60 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO round 1 after: setup -35.5 ps, hold -2.1 ps, 0 slew violations, 1 clock drivers and 0 port-driven clock pins over 60 ps (before -35.3, -0.8, 27 and 2)

The session ended in the second round's detailed route.

Start 9: the first round's database taken for the ECO's result
---------------------------------------------------------------

Each ECO round writes 5_eco.odb, and the next make run found it newer than
the ECO's input digest, so it ran the final stage and the top's views on
the first round's database. Start 9 was stopped there, before the top's
sign-off. Since commits 8ce7b9a and dec7570 a marker stands while the rounds run, and a
make run that finds it starts the ECO again.

The enable path on that database, read in a timing session of its own
(both corners, its extracted wires):

.. code-block:: text

   shd_rsp0_ready: 470 ps of external delay after the reference at 632.5 ps
     -> 5 gates and 13 buffers (464 ps) -> g_shader_port[0].u_port.u_out_gate.u_icg/ENA at 1,567.0 ps
   clock at the gate's CLK: 444.0 ps early (SS), 521.9 ps late; setup time of ICGx2_ASAP7_75t_R 53.5 ps
   slack -35.5 ps
   the gate's 138 registers: clock at 622.1 to 626.5 ps; paths that they launch: 433.0 ps or more to spare;
   hold into them: 6.1 ps or more

The port sits at (0.0, 300.4) um on the west edge and the gate at
(42.1, 275.9) um. The path runs east along the channel between the slice
rows to a NAND2 at (175.2, 235.4) um, which joins it to the response
crossbar's slot state, and back to the gate; of its 464 ps, 112 ps are in
the five gates and the rest in the buffers and their wires. The register
path through that NAND2, from ``u_response_xbar.g_slice_tap[6].u_slots.count_q[1]_reg``,
met setup there by 20.3 ps. The gate stands at the head of its registers'
branch, about 100 ps ahead of them, while the port budget counts from the
registers' mean arrival.

On the same database, the same cell in super-low Vt (ICGx2_ASAP7_75t_SL,
the same footprint) took the enable to -14.8 ps, and two delay buffers in
front of its clock pin to +30.2 ps before routing, with hold at -19.9 ps
until repaired. Ports 1 and 2's gates, at 9.9 and 8.7 ps, went to 30.5 and
29.5 ps with the cell alone. The top's ECO now takes these steps in its
first round, after the clock balance, on every gate whose enable misses the
setup margin (flow/iac_top/eco_clock.tcl).

Start 10: the top's ECO with the clock gates' step
--------------------------------------------------

The first round, after its clock balance, changed eight clock gates:

.. code-block:: text

   gate g_shader_port[0].u_port.u_out_gate.u_icg,       enable -37.9 ps, -17.2 ps as ICGx2_ASAP7_75t_SL, 2 delay buffers, 28.0 ps after
   gate g_shader_port[0].u_port.u_out_skid_gate.u_icg,  enable  -7.4 ps,  13.8 ps as ICGx2_ASAP7_75t_SL, 0 delay buffers, 13.8 ps after
   gate g_shader_port[0].u_port.u_out_spare_gate.u_icg, enable -33.2 ps, -12.9 ps as ICGx2_ASAP7_75t_SL, 2 delay buffers, 31.9 ps after
   gate g_shader_port[1].u_port.u_out_gate.u_icg,       enable -13.4 ps,   7.1 ps as ICGx2_ASAP7_75t_SL, 1 delay buffers, 29.7 ps after
   gate g_shader_port[1].u_port.u_out_spare_gate.u_icg, enable  -8.2 ps,  12.5 ps as ICGx2_ASAP7_75t_SL, 0 delay buffers, 12.5 ps after
   gate g_shader_port[2].u_port.u_out_gate.u_icg,       enable  -5.3 ps,  15.6 ps as ICGx2_ASAP7_75t_SL, 0 delay buffers, 15.6 ps after
   gate g_shader_port[2].u_port.u_out_spare_gate.u_icg, enable -27.9 ps,  -7.3 ps as ICGx2_ASAP7_75t_SL, 2 delay buffers, 37.7 ps after
   gate g_shader_port[3].u_port.u_out_spare_gate.u_icg, enable   1.3 ps,  22.7 ps as ICGx2_ASAP7_75t_SL, 0 delay buffers, 22.7 ps after

The enables read worse after the balance than before it, since the balance
moves each register group to the target, the gates' branches with them.
The round then inserted 185 hold buffers and repaired setup to +10.2 ps
before its route, which stopped once on DRT-1231 at the same scan-enable
pin as in start 8 and was routed again:

.. code-block:: text

   ECO round 1 after: setup -1.7 ps, hold -2.2 ps, 0 slew violations, 1 clock drivers and 0 port-driven clock pins over 60 ps (before -35.3, -0.8, 27 and 2)
   ECO round 2 before: setup -1.7 ps, hold -2.2 ps (u_response_xbar.g_slice_tap[0].u_slots.count_q[1]_reg/D, u_request_xbar.g_lane[0].data_q[37]_reg/SI)

The second round inserted 38 hold buffers and resized four cells, and
repaired setup to +10.6 ps before its route, which stopped on DRT-1231
twice (the same scan-enable pin, then
``g_shader_port[1].u_port.out_skid_q[35]_reg/SE``) and was routed again
each time. Nothing missed the constraints after it, so no third round ran:

.. code-block:: text

   ECO round 2 after: setup 0.4 ps, hold 0.6 ps, 0 slew violations, 0 clock drivers and 0 port-driven clock pins over 60 ps (before -1.7, -2.2, 0 and 1)
   ECO after at the slow corner: setup 0.4 ps, hold 0.6 ps
   ECO after at the fast corner: setup 222.3 ps, hold 3.1 ps
   worst setup: u_response_xbar.g_slice_tap[0].u_slots.count_q[1]_reg/D, +0.42 ps
   5_eco 3,329 s (five sessions), 6_final 370 s; 91,432 cells as placed

The setup repair of both rounds ended at +10.2 and +10.6 ps on its own
estimate, and each route took 10 to 12 ps off the worst path, which ends at
the response crossbar's slot counter of slice 0.

The final stage took 370 s and the views' five sessions 633 s. The
slice's sign-off ran again beside them (make signoff runs it each time) and
gave SIGNOFF PASS with the same figures as in start 8.

The top's sign-off
~~~~~~~~~~~~~~~~~~

``signoff run -j 11 --record signoff/iac_top.toml`` (6,626 s):
``SIGNOFF OPEN iac_top (not signed off): 28 passed; open: ir; not
applicable: frozen, antenna, rebuilt, faults, record``. Its figures:

.. code-block:: text

   setup  +0.2 ps at SS (func; the ECO's own timing read +0.4), +165.9 at TT, +235.3 at FF
   hold   +18.6 ps at SS, +14.3 at TT, +7.3 at FF (func and shift alike)
   IR drop 10.322% on VDD (72.3 mV at wire99563), 12.511% on VSS (87.6 mV inside u_slice_0)
   power 297.6 mW at TT, each slice counted with its own 33.6 mW
   gate-level runs 24 of 24, bench 16 of 16, DRC 3 of 3 and LVS 7 of 7 items
   mutants 29 of 30 (one hung counted caught, one survivor), control 19 of 20
   levels: passed (the slice's sign-off: SIGNOFF PASS)
   cells 49,529 after synthesis, 91,435 as placed, wire 1,532,590 um

The only open check is the static IR drop, listed in signoff/pending as
``iac_top:ir`` with the same grid and bumps as make_signoff_6 (10.292% and
12.559% there).

The steps after the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the top's sign-off ran its single-threaded timing audits, make
signoff was stopped after it had started the top's sign-off, which went on
to its end, and the steps that make signoff runs after it were started as
make targets of their own, in the same clone, so that the top's scan
shift could run beside the sign-off: ``make scan-shift-top``,
``make own-checks``, ``make flat-timing-slow_func``, then
``flat-timing-slow_shift``, ``flat-timing-fast_func``,
``flat-timing-fast_shift`` and ``scan-ports-func`` one after another,
``make scan-shift-slice``, and after the sign-off ``make ir-levels`` and
``make handoff``.

.. code-block:: text

   SCAN-SHIFT PASS: 40 chains, 40 pass, 123102 of 123102 scan flip-flops shifted, 3534 cycles, 2546 s (top with its slices)
   SCAN-SHIFT PASS: 4 chains, 4 pass, 13112 of 13112 scan flip-flops shifted, 3534 cycles, 208 s (slice)
   PASS check_slvt: SLVT 210 of 65636 cells in iac_slice, 0.32% (at most 25%)
   PASS check_slvt: SLVT 3093 of 91435 cells in iac_top, 3.38% (at most 25%)
   check_cells: pass 616523 cells as placed, +3.8% from 594000 (564300 to 623700); 32 memory macros
   PASS check_channels: 18 channels, widest 11.664 um (at most 12 um)

Flat timing (both netlists, each slice with its own SPEF):

.. code-block:: text

   slow func:  setup WNS -6.5 ps, 7 failing endpoints; hold +15.4 ps; 0 transitions over 90 ps; 0 clock pins over 60 ps
   slow shift: setup +654.5 ps; hold +15.4 ps; fails on the clock tree alone
   fast func:  setup +252.1 ps; hold +6.7 ps; 0 transitions over 90 ps; 0 clock pins over 60 ps (PASS)
   fast shift: setup +905.7 ps; hold +6.7 ps; 0 transitions over 90 ps; 0 clock pins over 60 ps (PASS)
   PASS check_scan_ports: 40 scan inputs reach only the SI pins of 40 flip-flops and 0 scan outputs, whose SE is 0 and
        whose next state is then free of SI
   FAIL check_clock_tree: clk_core 122997 sinks (32 memories), latency 558.2 to 643.7 ps, skew 85.5 ps (at most 100), insertion 643.7 ps (at most 595)
   PASS check_clock_tree: clk_ring 137 sinks, latency 75.0 to 79.4 ps, skew 4.4 ps

The seven setup misses of flat timing are the top's paths from the shader
ports' ready inputs to the response crossbar's slot registers of slices 0
and 2, the same paths that the top's sign-off met by 0.2 ps. Flat timing
takes the port budgets' reference at the mean arrival over all 122,997
sinks, 640.1 ps, and the top's sign-off over the top's registers with the
slices as their views, 633.4 ps, so every input path reads 6.7 ps less in
flat timing. The ECO ended its rounds once nothing missed the top's own
timing, at +0.4 ps, which leaves no room for that difference.

The clock reaches the slice pins at 208.1 to 228.9 ps (the ECO's balance)
and the slice registers 329 to 415 ps after their pin, so the insertion
through the hierarchy is 643.7 ps, 48.7 ps over 595 ps, against 611.5 ps in
make_signoff_5. The slice's tree is later than in make_signoff_5 (see
start 7); its cause is not found.

The IR drop over the levels (``make ir-levels``, from both sign-off runs):

.. code-block:: text

   FAIL check_ir_levels: VDD slice 4.37 mV (0.625%) + top at u_slice_5 71.31 mV = 75.68 mV, 10.804% of 0.700 V (at most 3%);
                         VSS slice 4.36 mV (0.623%) + top at u_slice_0 87.58 mV = 91.94 mV, 13.130% of 0.700 V (at most 3%)

The hand-off (``make handoff``, from both sign-off runs):

.. code-block:: text

   handoff: PASS, 31 files in build/handoff
   PASS handoff_readback: iac_slice and iac_top, func and shift, SS, FF and TT: within 0.5 ps of the sign-off (12 of 12)

The top's setup at SS stands at +0.2 ps in its sign-off, with no margin
left for the difference between the top's own timing and flat timing.
