slice_clock_entry_3: a buffer at the slice's clock port, through the slice's route and ECO
==========================================================================================

Flat timing of make_signoff_2 and make_signoff_3 puts 16 clock pins over 60 ps at SS, all at the two
buffers that each slice's clk_core port drives (clkbuf_0_clk_core/A at 87.1 to 94.7 ps,
delaybuf_14_clk_core/A at 60.7 to 68.2 ps). slice_clock_entry_2 tried two fixes at the slice's tree
stage:

- A: a BUFx24 of its own at the port, about 20 ps more insertion. This was not taken further then, since
  flat timing had 5.7 ps left below 595 ps.
- B: the roots moved to the port. This did not converge in the ECO.

make_signoff_2 left 27.9 ps below 595 ps, so this trial took A through the slice's route and ECO.

Set-up
------

- Code: the tree stage of commit d63a2e9 with ``clock_port_buffer {clk_core BUFx24_ASAP7_75t_L}`` in
  the slice's settings. flow/lib/cts.tcl places the buffer at the port, and the tree builder builds from
  its output net, clknet_port_clk_core.
- Start: the slice's placement of make_signoff_2 (the same database in make_signoff_3).
- Folder: a trial folder outside the build.
- Stages: the slice's tree stage, route and ECO stages.
  - The tree stage and the route ran on 2 threads at low priority beside make_signoff_3.
  - The ECO was stopped at 03:10 UTC to keep memory for make_signoff_3's sign-off. It ran again from the
    trial's route, on 4 threads, from 04:00 to 05:03 UTC.
- The final stage filled and wrote its database, then stopped at the GDS, since the trial folder had no
  logs folder for the stream's log. Nothing below needs the GDS.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - make_signoff_3's slice
     - A
   * - Delay buffers from the tree builder's latency balancing
     - 18
     - 34
   * - Register clock pins after padding, placement estimates (ps)
     - 306.1 to 374.0 (67.8)
     - 346.9 to 394.4 (47.4)
   * - Padding buffers
     - 176
     - 178
   * - Clock drivers over 60 ps, sized and split by the stage's repair
     - 3 sized, 1 split, and 2 port-driven pins left over
     - 1 sized, 34 split
   * - Worst setup and hold slack at the stage's end (ps)
     - +75.1 and +7.7
     - +10.2 and +7.7

The tree builder took clknet_port_clk_core as the clock's root net (CTS-0011). Setup at the stage's end
fell to +10.2 ps after the stage's setup repair (to its 10 ps margin). The route and the ECO then held it
at +29.2 ps (below).

Route and ECO
-------------

- Route: 0 violations and 0 antenna violations.
- ECO: three rounds, and no round stopped on DRT-1231 (make_signoff_3's slice needed one retry).
  - Before round 1: setup +29.3 ps, hold -1.7 ps, 40 slew pins, 18 clock drivers over 60 ps.
  - Round 1: sized 5 clock drivers and split 14. Ended at +29.2 ps, -2.7 ps, 0 slew pins and 2 clock
    drivers.
  - Round 2: split the 2. Ended at +29.2 ps, -3.3 ps, 0 and 0.
  - Round 3: repaired hold only. Ended at +29.2 ps, +3.1 ps, 0 and 0, with 0 port-driven clock pins over
    60 ps.
- make_signoff_3's slice ECO ended at +41.1 ps, +1.6 ps, 0 and 0, with 2 port-driven clock pins over
  60 ps.

The clock splits made hold worse in the first two rounds, as in B, but by 1.6 ps in all rather than
38.6 ps. The third round, with nothing left to split, repaired it.

Clock entry on the extracted ECO result
---------------------------------------

Each level's ECO database and its extracted SPEF (5_eco.odb and 5_eco_after.spef) were read in one
OpenROAD session. The setting was SS, mode func, with the slice's constraints (their driver on the
port), and propagated clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - make_signoff_3's slice
     - A
   * - Latency to the register clock pins, rise (ps)
     - 243.6 to 367.2
     - 282.6 to 392.4
   * - Port's loads and their transition (ps)
     - clkbuf_0_clk_core/A 76.2, delaybuf_14_clk_core/A 61.7
     - clkbuf_port_clk_core/A 16.0
   * - delaybuf_14_clk_core/A (ps)
     - 61.7
     - 27.4

What it means
-------------

- The port now drives one buffer input next to it. Every clock pin inside the slice is held to 60 ps by
  the slice's own repair, which no pin driven by the port could be before.
- The latest register clock comes 25.2 ps later in the slice. make_signoff_3's flat timing had 27.8 ps
  below the 595 ps insertion limit, so A leaves an estimated 2.6 ps.
- In flat timing the top's column buffer will drive only that one input at the far end of its 43 um
  wire, instead of about 81 um more wire and two root buffers, which should take some of the added
  latency back.
- This is an estimate, not a measurement. Only make signoff through both levels measures it.

Taken: from the commit that adds this record, the slice's settings name the port buffer, so the next make
signoff builds the slice with it. The flat figures stay open until a make signoff run has built both
levels with it.
