iac_top_ir_bumps_1: the top's IR drop at a 150 um flip-chip bump array
========================================================================

The top's sign-off had fed each rail at 450 points: a 16 um pad on every M9
strap of the rail, in a row of each rail every 50 um. That is about 790
bumps per mm2 at a mean pitch of about 36 um, drawn from the block's own
straps. The feed points now follow a regular flip-chip array at 150 um pitch,
centred on the die, VDD and VSS alternating, each bump taken to the nearest M9
strap of its rail (scripts/top_power_sources.tcl). On the top of 460.9 by
495.5 um that is five VDD and four VSS bumps.

Study
-----

The top was built from commit 10e43f5 in a clone outside the project, to its
floorplan and placement at eight threads. A study script of its own (not
committed, outside the sign-off) gave each slice 28.4 mW and the top's cells
20.4 mW by area, set the sign-off's sheet resistances (0.401 ohm a square on
M7, M8 and M9), fed the rail at the listed points and ran
``analyze_power_grid``. On the floorplan only the slices draw current. The
old feed points on the placed top gave 1.34% on VDD, near the 1.39% of
make_signoff_3's sign-off, so the load model is close for VDD; it gave 0.65%
on VSS against the sign-off's 1.56%.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Database and feed
     - M9 grid
     - VDD worst (mV, %)
     - VSS worst (mV, %)
   * - Placed, 450 points a rail
     - 9 pairs
     - 9.4, 1.34
     - 4.5, 0.65
   * - Placed, 150 um array
     - 9 pairs
     - 67.4, 9.63
     - 125, 17.81
   * - Floorplan, slices only, 150 um array
     - 9 pairs
     - 62.9, 8.99
     - 117.7, 16.81
   * - Floorplan, slices only, 150 um array
     - 65 pairs, 7.02 um apart
     - 58.3, 8.33
     - 69.1, 9.88

The first try at wider straps (M8 at 4 um, M9 at 20 um) stopped in pdngen:
``[ERROR PDN-0107] Width (4.0000 um) specified for layer M8 is greater than
maximum width (2.0000 um)``. A second pair of M8 straps between the pairs
over the slices' pins stopped on ``[ERROR PDN-0175] Pitch 5.4000 is too small
for, must be atleast 6.0000``. The M9 pairs at a sixteenth of a column are
the densest that pdngen takes for 2 um straps, and the flow now draws them.

Result
------

The denser M9 takes VSS from 16.8% to 9.9% and VDD from 9.0% to 8.3% on the floorplan. Both
stay far above the top's 2% share. Each bump feeds about 50,000 um2, and its
current spreads over up to 150 um of M8 and M9 at 0.401 ohm a square, a
figure that the sign-off takes from M7 because the kit gives none for M8 and
M9. The figures are estimates: the load model is uniform, and the signed-off
figure comes from the next full run with the workload's power. The miss is
listed in signoff/pending.
