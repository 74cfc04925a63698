====
Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner (SS 0.63 V 100 C) with the aging derate, from the stage's own report,
on placement parasitics and ideal clocks up to placement, on the built tree
after it, and on extracted wires from the final stage on. The SRAMs have only
a typical view, so every figure through them is an estimate. Overflow is that
of global routing and the DRC count that of the detailed router.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 8 9 9 7 8 23

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice_place_1
     - global placement, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - slice_place_1 (scan enable stall)
   * - slice_place_2
     - placement
     - +13.2, with scan_en free
     - 0
     - +14.5
     - 
     - 
     - 8,819 of standard cells, utilization 0.552
     - slice_place_1 (47,267 cells after synthesis, 52,686 placed)
   * - slice_place_3
     - placement
     - -21.6, all on scan_en with it free
     - -1.14
     - +14.9
     - 
     - 
     - 7,619 of standard cells, utilization 0.549
     - slice_place_scan_enable (41,821 cells, 46,021 placed)
   * - slice_place_4
     - placement
     - +85.4, with scan_en at 0
     - 0
     - +14.8
     - 
     - 
     - 7,559 of standard cells, utilization 0.546
     - slice_place_scan_enable (12,025 slew violations on the unrepaired scan enable tree)
   * - slice_place_5
     - placement
     - +86.1, with scan_en at 0
     - 0
     - +14.8
     - 
     - 
     - 7,604 of standard cells, utilization 0.548
     - slice_place_scan_enable (41,719 cells, 45,929 placed, 4 slew violations on the tied scan outputs)
   * - slice_place_6
     - placement
     - +83.3, with scan_en at 0
     - 0
     - +14.5
     - 
     - 
     - 7,614 of standard cells, utilization 0.548
     - slice_place_6 (one tie cell for each load, 45,968 placed, no slew violation)
   * - slice_route_1
     - clock tree, stopped
     - -39.2 before repair
     - 
     - -89, 7,651 endpoints
     - 
     - 
     - 
     - slice_route_1 (memory clock pins, stitching before the tree)
   * - slice_route_2
     - detailed route, finished in a second session
     - +6.8 at global route
     - 0
     - +7.9 at global route
     - 0
     - 0 (router), 3,413 when first stopped
     - utilization 0.591, 53,614 cells
     - slice_route_2 (tree, stitching by clock leaf, global route)
   * - iac_top_synth_1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 8,025
     - iac_top_synth_1 (47,774 cells, 2.8 times the first estimate)
   * - iac_top_floorplan_1
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 228,126 core
     - iac_top_floorplan_1 (die 460.944 x 495.450 um)
   * - iac_top_place_1
     - placement
     - -256.6, and -24.0 with scan_en at 0
     - -631.5, and -0.05
     - +8.7
     - 
     - 
     - 12,410 of standard cells
     - iac_top_place_1 (scan enable timed at speed)
   * - iac_top_place_2
     - placement
     - -3.9
     - -0.01
     - +8.7
     - 
     - 
     - 12,314 of standard cells
     - iac_top_place_2 (scan enable held, tree unrepaired)
   * - iac_top_place_3
     - placement
     - -12.0
     - -0.01
     - +8.8
     - 
     - 
     - 12,403 of standard cells
     - iac_top_place_3 (scan enable bounded in the flow)
   * - iac_top_place_4
     - placement
     - -25.2
     - -0.08
     - +8.7
     - 
     - 
     - 12,404 of standard cells
     - iac_top_place_4 (views of slice_place_6, one tie cell for each load)
   * - slice_route_3
     - GDS and views, sign-off cut off
     - +14.9 after extraction
     - 0
     - -3.0 (fast, aged)
     - 0
     - 0 (router)
     - utilization 0.588, 52,647 cells after the tree
     - slice_route_3 (first pass under make, 148 slew violations, gate-level power-up fault)
   * - slice_route_4
     - GDS and views, full sign-off
     - +28.3 after extraction
     - 0
     - -4.0 (fast, aged)
     - 0
     - 0 (router)
     - 52,432 cells after global route
     - slice_route_4 (padded tree, ECO stage crashed, 133 slew violations)
   * - iac_top_place_5
     - placement
     - +34.7
     - 0
     - +8.8
     - 
     - 
     - 73,351 cells, utilization 0.776
     - no record: the build machine was replaced before it was written; the run placed the RTL of commit 33e461f with soft blockages in the channels, and iac_top_place_6 repeats it
   * - iac_top_place_6
     - placement on the slice's views from its clock tree
     - +38.3
     - 0
     - +8.6
     - 
     - 
     - 72,550 cells, utilization 0.775
     - iac_top_place_6 (views written at 4_cts)
   * - iac_top_cts_1 to _3
     - clock tree, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - iac_top_cts_1, _2, _3 (skew through the hierarchy 151.7 and 121.2 ps, report crash)
   * - iac_top_cts_4
     - clock tree
     - +11.1
     - 0
     - +7.4
     - 
     - 
     - 85,135 cells, utilization 0.781
     - iac_top_cts_4 (219 slew violations on register clock pins)
   * - iac_top_cts_5
     - clock tree
     - +11.1
     - 0
     - +7.4
     - 
     - 
     - 85,247 cells, utilization 0.781
     - iac_top_cts_5 (leaf nets split, 6 slew violations)
   * - iac_top_place_7
     - placement on the routed slice's views
     - +37.8
     - 0
     - +9.3
     - 
     - 
     - 74,036 cells, utilization 0.776
     - iac_top_place_7
   * - iac_top_cts_6
     - clock tree on the routed slice's views
     - +10.7
     - 0
     - +7.4
     - 
     - 
     - 91,865 cells, utilization 0.784
     - iac_top_cts_6 (insertion 621.2 ps through the hierarchy, 12,964 hold buffers)
   * - iac_top_route_1 to _3
     - global route, stopped
     - 
     - 
     - 
     - 0 on the trial trees, not converged on the routed views
     - 
     - 1,606,238 um of global routes
     - iac_top_route_1
   * - slice_route_5
     - detailed route, stopped
     - +14.6 at global route
     - 0
     - +8.0 at global route
     - 0
     - 3,507 after two passes
     - 52,758 cells after global route
     - slice_route_5 (slew margin of 20% in the repair on the global routes)
   * - iac_top_cts_7
     - clock tree with the kit's hold buffers
     - +14.1
     - 0
     - +7.3
     - 
     - 
     - 84,396 cells, utilization 0.782
     - iac_top_cts_7 (5,495 hold buffers, insertion 587.2 ps estimated through the hierarchy)
   * - iac_top_route_4
     - repair on the global routes, stopped
     - -45.2 before the repair
     - 
     - -28.4 before the repair
     - 0
     - 
     - 1,692,767 um of global routes
     - iac_top_route_4 (incremental repair with a slew margin did not end in 40 minutes)
   * - iac_top_route_5
     - detailed route, still running at landing
     - +0.5 at global route
     - 0
     - +7.3 at global route
     - 0
     - 2,841 after eight iterations
     - 86,946 cells, 1,696,637 um of global routes
     - iac_top_route_5 (slew margin before global routing, detailed route as its own stage)
   * - slice_eco_1
     - ECO on the routed slice, scratch folder
     - +28.5
     - 0
     - +2.8 at FF
     - 
     - 0
     - 52,544 cells
     - slice_eco_1 (extraction in a child session, slew mended by upsizing: 133 pins to 0)
   * - iac_top_route_6
     - detailed route, stopped by the machine's replacement
     - 
     - 
     - 
     - 0
     - 5,184 after five iterations
     - as iac_top_route_5
     - iac_top_route_6 (markers packed over the response crossbar's selects)
   * - slice_clock_latency_1
     - clock-tree trials on copies, not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - slice_clock_latency_1 (view script order, stronger tree buffers, padding target)
   * - slice_route_6
     - GDS and views, full sign-off
     - +13.2 after extraction
     - 0
     - +6.7 at FF
     - 0
     - 0 (router)
     - 53,726 cells, 8,577.5 of standard cells
     - slice_route_6 (rebuilt on a new machine, ECO in two rounds, no slew violation)
   * - iac_top_place_8
     - four placement trials, scratch worktrees
     - +121.0 for the chosen one
     - 0
     - +8.8
     - 
     - 
     - 73,159 cells
     - iac_top_place_8 (densest tile from 18.5 to 11.9 signal pins per um2)
   * - iac_top_route_7
     - GDS with the slices; placement, tree and routing on the slice's clock-tree views
     - -52.9 after extraction (+2.7 at global route)
     - -1.29
     - -9.7 (fast, aged)
     - 0
     - 0 (router), 23 after eight iterations of a first try in two sessions
     - 82,802 cells, 1,450,422 um of wires
     - iac_top_route_7 (spread placement routed in 64 minutes; extracted wires far heavier than estimated),
       iac_top_route_7_study (why: clock estimate, delay chains, long wires)
   * - iac_top_route_8
     - GDS with the slices after a three-round ECO; routed slice views
     - -6.6 after extraction (+0.2 at global route); -6.4 in sign-off, one scan output port
     - -0.007
     - +3.1 (sign-off: met at every corner)
     - 0
     - 0 (router and each ECO round); sign-off shorts, DRC and LVS errors at five pins
     - 87,026 cells, 1,453,263 um of wires
     - iac_top_route_8 (clock on M5, long wires buffered, ECO clock balance; skew 68.0 ps through the
       hierarchy)
   * - iac_top_route_9
     - GDS with the slices after a two-round ECO; routed slice views
     - +6.9 after extraction (+0.2 at global route); +6.9 in sign-off
     - 0
     - +2.0 (sign-off: +6.7)
     - 0
     - 0 (router and each ECO round); sign-off verdict lost with the machine
     - 88,462 cells, 1,457,825 um of wires
     - iac_top_route_9 (pins clear of strap ends, early slice arcs for hold, ECO to 10 ps; flat hold met,
       insertion delay 640.1 ps)
   * - make_signoff_1
     - both levels from a clean clone to GDS, views, full sign-off and own scripts
     - +13.2 slice, +6.9 top, in sign-off
     - 0
     - +6.7 slice and top (sign-off)
     - 0
     - 0; the top's sign-off fails only on stale pending rows, IR open
     - the databases of slice_route_6 and iac_top_route_9
     - make_signoff_1 (4 h 43 min on 15 cores; scan shift of the top stopped for memory, passed alone)
   * - scan_ports_func
     - flat timing of both routed levels at SS in both modes, with the new functional constraints
     - +6.9 flat in mode func (-11.3 before)
     - 0
     - +5.2 flat
     - 
     - 
     - the databases of slice_route_6 and iac_top_route_9
     - scan_ports_func (setup from the scan inputs dropped in mode func, proved by make scan-ports-func)
   * - iac_top_grid_1
     - new grid on the placed top of make_signoff_1, IR analyses and global routing outside the flow
     - 
     - 
     - 
     - 0
     - 
     - die unchanged
     - iac_top_grid_1 (static drop 4.54% to 1.04% on VDD and 4.55% to 1.16% on VSS in the sign-off's load
       model; 1.22% and 1.34% on the routed top with its workload powers)
   * - handoff_1
     - hand-off views of both routed levels, each constraint file read back in OpenSTA
     - +13.2 slice, +6.9 top, equal to the sign-off within 0.01 ps
     - 0
     - +6.7 slice and top, equal to the sign-off
     - 
     - 
     - the databases of make_signoff_1
     - handoff_1 (30 files and the read-back table, which fails with one exception taken out)
   * - clock_budget_1 (top_a to top_e)
     - the top's clock tree stage on the placed top of make_signoff_1, outside the build
     - 
     - 
     - 
     - 
     - 
     - die unchanged
     - clock_budget_1 (slice pins 212.7 to 230.1 ps and 527.8 ps through the hierarchy on the tree stage's
       estimate, against 311.0 to 323.8 and 643.4)
   * - slice_route_7
     - ECO, final and views, from the slice's new tree stage
     - +23.4
     - 0
     - +1.8
     - 
     - 0
     - 
     - clock_budget_1 (0 clock pins over 60 ps, but the latest register 72 ps later through a 50 um clock wire
       bound and a split stage)
   * - slice_route_8
     - ECO, stopped
     - +41.7 at the route stage
     - 0
     - -2.7 before the ECO
     - 
     - 407 after the ECO
     - 
     - clock_budget_1 (DRT-1231 on execute_operand[89]_reg/SE, then 407 violations that no reroute removed)
   * - eco_full_route_1
     - detailed route of slice_route_8's failed ECO database, every signal wire taken off, outside the build
     - 
     - 
     - 
     - 
     - 0
     - 
     - eco_full_route_1 (0 violations in 775 s at 12 threads, no DRT-1231)
   * - slice_route_9
     - views, from the floorplan; then the full sign-off
     - +41.7
     - 0
     - +7.3 at FF (+2.7 on the flow's extraction)
     - 0
     - 0
     - 8,454 cells, 20,546 die
     - slice_route_9 (each ECO round routed every net again after DRT-1231; sign-off failed only on the record,
       renewed for setup, hold and power)
   * - iac_top_route_10
     - ECO round 2 of 4, stopped; on the views of slice_route_9
     - -20.2 after ECO round 1, -28.8 after round 2
     - 
     - +2.0 at FF after round 1, -38.4 after round 2
     - 0
     - 0 after each round
     - 
     - iac_top_route_10 (the ECO's clones broke the clock trunk; tree stage with a buffer for each slice pin,
       outside the build: skew 50.8 ps, insertion 502.9 ps, estimates)
   * - iac_top_route_10, second ECO
     - ECO round 1, by hand, with clock sizing only, on the same routed database
     - +4.3
     - 
     - +2.0 at FF
     - 
     - 0
     - 
     - iac_top_route_10 (31 data pins over the limit and the 4 column buffers over 60 ps left for round 2)
   * - gds_stream_1
     - the top's GDS streamed again from make_signoff_1's DEF with the new stream script, outside the build
     - 
     - 
     - 
     - 
     - 
     - die unchanged
     - gds_stream_1 (117 cells held their shapes twice; now each cell once, and the hand-off layout check fails
       on the old stream)
   * - iac_top_route_11, attempt a
     - ECO round 1, stopped; from the tree stage with a BUFx24 for each slice pin, on the views of slice_route_9
     - +4.5 after ECO round 1
     - 
     - -2.5 after ECO round 1
     - 0
     - 0
     - 
     - iac_top_route_11 (trunk ends at 59.4 and 64.3 ps: the extraction gives the double-width trunk the minimum
       width's resistance; three slice pins on M3 wires at 72.1 to 75.8 ps)
   * - iac_top_route_11, attempt b
     - ECO round 4, then the stage failed for memory; trunk buffers about 100 um apart, M3 kept off the slice clock
       wires
     - +9.5 after ECO round 4
     - 
     - +1.7 after ECO round 4
     - 0
     - 0 after each round
     - 
     - iac_top_route_11 (slice pins 248.3 to 264.4 ps; column 2's two slice pins still on M3 and over 60 ps; the
       nested ECO sessions held about 15 GB each, and make deleted 5_eco.odb)
   * - iac_top_route_11, attempt b, ECO again
     - views, flat timing and the top's sign-off; the ECO's sessions one after another, from attempt b's routed
       database
     - +9.5 after ECO round 4; +9.5 flat at SS
     - 0
     - +1.7 after ECO round 4; +6.6 flat at FF
     - 0
     - 0 after each round
     - 
     - iac_top_route_11 (clock insertion 589.3 ps and skew 86.1 ps through the hierarchy; 16 clock pins over
       60 ps at SS, all at the two buffers on each slice's clock port; u_slice_6/clk_core 91.1 ps; the top's
       IR drop 1.53%, 1.042% over the levels)
   * - guide_trial_1
     - trials outside the build on copies of the routed top and slice
     - 
     - 
     - 
     - 
     - 0 in each trial
     - 
     - guide_trial_1 (column 2's slice clock wires on M5 with their own guides, 60.9 and 62.9 ps; DRT-1231
       passed by routing the pin's net again; the slice's ECO in three sessions without a full route)
   * - slice_clock_entry_1
     - a trial outside the build on the slice's tree stage, placement estimates
     - 
     - 
     - 
     - 
     - 
     - 
     - slice_clock_entry_1 (a BUFx24 at the clock port holds clkbuf_0's input at 49.4 ps against 83.5 ps; the
       flow's clock count misses pins driven by a port)
   * - make_signoff_2
     - both levels from a clean clone to GDS and views, the slice's sign-off and the own scripts in full, the
       top's sign-off up to the session's end
     - +41.1 slice (sign-off), +6.0 top (ECO), +6.0 flat
     - 0
     - +6.2 slice (sign-off), +3.0 top (ECO), +6.2 flat at FF
     - 0
     - 0; the top's sign-off fails electrical on 8 pins over 90 ps, its routing check did not end
     - 
     - make_signoff_2 (slice SIGNOFF PASS; clock tree 567.1 ps met; flat timing fails on 11 data and 16 clock
       transitions)
   * - slice_clock_entry_2
     - trials outside the build from the slice's placement of make signoff (6f55f80) through route and
       three ECO rounds
     - +16.3
     - 
     - -41.4
     - 
     - 
     - 
     - slice_clock_entry_2 (a buffer of its own at the port adds about 20 ps of insertion; the roots moved to
       the port hold their inputs at 29.2 ps, but the ECO's clock splits then took hold from -2.8 to -41.4 ps
       and the trial was stopped; the flow's clock count now lists port-driven pins)
   * - make_signoff_3
     - both levels to GDS and views on make_signoff_2's build folder (stages with unchanged inputs kept), both
       sign-offs, the own scripts, make ir-levels and make handoff in full
     - +41.1 slice (sign-off), +5.2 top (sign-off), +5.2 flat
     - 0
     - +6.2 slice (sign-off), +6.6 top (sign-off), +6.2 flat at FF
     - 0
     - 0; the top's sign-off fails electrical only on its stale pending row
     - 
     - make_signoff_3 (slice SIGNOFF PASS; the ECO's load split leaves no data pin over 90 ps; IR 1.56% top,
       1.086% over the levels; flat timing fails on 16 clock pins over 60 ps)
   * - slice_clock_entry_3
     - a trial outside the build: the slice's tree stage with a BUFx24 at the clock port, route and three ECO
       rounds
     - +29.2
     - 
     - +3.1
     - 
     - 0
     - 
     - slice_clock_entry_3 (every clock pin inside the slice at most 60 ps, the port's load 16.0 ps; 25.2 ps
       more latency, about 2.6 ps below the 595 ps insertion limit by estimate; taken into the slice's
       settings)
   * - slice_place_hit_buffer
     - slice placement of the hit buffer and the eight-entry write-back buffer, first with the buffer's line
       match in front of the launch, then registered (commit 2be6195, 0.58 utilization)
     - -79.5, then +48.8
     - -35.6, then 0
     - +14.4, then +14.8
     - 
     - 
     - 8,720 of standard cells, utilization 0.542
     - cache_spread_1 (49,044 cells after synthesis; outline kept at 100.656 by 204.120 um; the floorplan
       checks pass)
   * - iac_top_ir_bumps_1
     - a study outside the build: the top of commit 10e43f5 to placement, and its floorplan again with 65 M9
       pairs, IR drop at a 150 um bump array
     - 
     - 
     - 
     - 
     - 
     - 
     - iac_top_ir_bumps_1 (8.99% and 16.81% with nine M9 pairs, 8.33% and 9.88% with 65, against 2%)
   * - slice_place_forced_room
     - slice placement with the full write-back buffer's room rule (commit a72cd86, 0.58 utilization)
     - +13.1
     - 0
     - +14.7
     - 
     - 
     - 8,758 of standard cells, utilization 0.544
     - cache_spread_1 (49,345 cells after synthesis, 54,186 placed; the worst path runs from select's hit
       register through the launch to the bank address; the floorplan checks pass)
   * - make_signoff_5
     - both levels of commit a72cd86's RTL and commit 67e7ca8's grid to GDS and views, on a folder with the
       slice's synthesis, floorplan and placement; the slice's sign-off, the own scripts; the top's sign-off
       was killed for memory beside flat timing
     - +6.6 slice (sign-off), +8.8 top (ECO), +6.5 flat
     - 0
     - +6.9 slice (sign-off), +3.0 top (ECO), +6.6 flat at FF
     - 0 (slice and top)
     - 0 (slice and top, after the detailed route and every ECO round)
     - 
     - make_signoff_5 (slice SIGNOFF OPEN with the testbench of commit 8dd60f4, only the gate-level workload
       at seeds 2 and 3 open; 594,110 cells as placed; the top's sign-off stopped for memory after 10 checks; its timing checks alone pass, setup +9.4 ps and hold +6.6 ps; flat timing misses the 595 ps insertion at 611.5 ps and has no clock pin over 60 ps)
   * - make_signoff_6
     - both levels of commit a5f097d's RTL (overflow lane, twelve-entry write-back buffer, block_busy pacing, fixed
       slice outline) to GDS, views and sign-off; the own checks; flat timing stopped for memory beside make_signoff_7
     - +2.2 slice (sign-off), +5.6 top (sign-off)
     - 0
     - +6.7 slice (sign-off), +4.2 top (sign-off, FF)
     - 0 (slice and top)
     - 0 (slice and top, after the detailed route and every ECO round)
     - top die 228,624
     - make_signoff_6 (slice SIGNOFF OPEN, only the mutants, 25 of 30, open; top SIGNOFF OPEN, only the IR drop, 10.29% VDD
       and 12.56% VSS, and the levels check open; 24 of 24 gate-level runs at each level; 610,017 cells as placed)
   * - slice_clock_gates_1
     - slice clock tree stage on the placement of commit 49460c6, clock gates where placed and moved to their registers
     - +6.1 (gates moved)
     - 0
     - +7.9 (gates moved)
     - 
     - 
     - 
     - slice_clock_gates_1 (latest register after padding 417.0 ps where placed, 363.5 ps with 40 gates moved)
   * - make_signoff_7
     - both levels of commit 49460c6's RTL with the clock gates moved, 15% of the slice's tracks kept back, the slice's
       placement screen, a fourth slice ECO round and the top ECO's clock-gate step; ten starts; both sign-offs, the
       own scripts, flat timing, scan shift, ir-levels and hand-off
     - +4.2 slice (sign-off); +0.2 top (sign-off); -6.5 flat
     - 0 slice and top; -0.02 flat
     - +6.7 slice (sign-off, FF); +7.3 top (sign-off, FF); +15.4 flat at SS
     - 0 slice and top (15% kept back); 446 slice with a quarter (start 2)
     - 0 slice and top (detailed route and every ECO round)
     - top die 228,624
     - make_signoff_7 (slice SIGNOFF PASS, 30 of 30 mutants; top SIGNOFF OPEN, only the IR drop, 10.32% VDD and 12.51% VSS;
       616,523 cells as placed; scan shift 40 of 40 chains at the top; flat timing misses setup by 6.5 ps and the
       595 ps insertion at 643.7 ps)
   * - make_signoff_8
     - both levels of commit 49460c6's RTL again, on a new build machine, with the slice's tree buffers and clock
       gates in SLVT, the top balanced to the slice registers' mean arrival, the top ECO's setup margin of 20 ps and
       the new clock transition stage; the slice to GDS, views and sign-off; the top to its ECO when recorded
     - +2.2 slice (sign-off); -12.4 top (global route)
     - 0 slice
     - +4.7 slice (sign-off, FF); +7.0 top (global route)
     - 0 slice and top
     - 0 slice (detailed route, every ECO round and the clock transition stage)
     - 
     - make_signoff_8 (slice SIGNOFF PASS, registers 285 ps after the pin on average against 358 ps; the top's tree
       stage estimates 537.3 ps of insertion through the hierarchy; no top sign-off or flat timing yet)
