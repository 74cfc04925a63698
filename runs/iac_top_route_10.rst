iac_top_route_10: the top rebuilt with the new grid, clock trunk and constraints
================================================================================

``make top-views THREADS=12`` in the working build, on the views of
slice_route_9. This is the first top built with the grid of iac_top_grid_1,
the clock trunk of clock_budget_1, the functional constraints of
scan_ports_func and the ECO of eco_full_route_1. The slice's sign-off ran
beside it on three cores.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Stage
     - Seconds
     - Result
   * - Floorplan
     - 147
     - the grid of iac_top_grid_1; the supply sources written again from it (90 bumps of each rail on the
       nine M9 straps, 450 feed points a rail)
   * - Placement
     - 307
     - setup +74.7 ps, hold +9.0 ps
   * - Clock tree
     - 568
     - slice pins 189.3 to 205.6 ps, top registers 451.6 to 527.7 ps, slice registers 460.8 to 477.1 ps;
       skew 76.1 ps and insertion 527.7 ps through the hierarchy (the stage's estimate); setup +17.4 ps,
       hold +7.8 ps
   * - Global route
     - 844
     - 0 overflow, 1,618,423 um; M7 used to 1.06%; setup -2.7 ps and hold +8.0 ps after the repair on
       the global routes
   * - Detailed route
     - 2,661
     - 0 violations, 43 minutes of detailed routing
   * - ECO
     - 
     - see below

On the clock, the slice pins come 105 to 118 ps earlier than in
iac_top_route_9 (311.0 to 323.8 ps), and the insertion estimate is 115.7 ps
lower (643.4 ps).

ECO
---

.. code-block:: text

   ECO round 1 before: setup -34.7 ps, hold -2.5 ps, 128 slew violations, 4 clock drivers over 60 ps
   ECO clock: 27.8 ps a delay buffer, slice pins 215.5 to 248.5 ps, target 238.8 ps; top registers' target 510.3 ps
   ECO clock: 79 of 158 register groups moved, 97 delay buffers added and 7 taken out; groups predicted from 496.7 to 545.7 ps
   ECO: 288 new cells, 918 nets to route again
   ROUTER_VIOLATIONS 0
   ECO round 1 after: setup -20.2 ps, hold 2.0 ps, 12 slew violations, 3 clock drivers over 60 ps (before -34.7, -2.5, 128 and 4)
   ECO round 2 before: setup -20.2 ps, hold 2.0 ps, 12 slew violations, 3 clock drivers over 60 ps
   ECO: 417 new cells, 759 nets to route again

The top's in-session detailed route did not stop on DRT-1231 in round 1, so
it needed no full route. After round 1, the worst setup paths are the
scan outputs ``scan_out[29]`` to ``scan_out[31]`` (-20.2 ps), timed in mode
func against the port budget from the top registers' mean clock arrival.
Each starts at the last flip-flop of a chain inside u_slice_7, at the east
end of the die:

.. code-block:: text

                      278.5  278.5   clock network delay (propagated)
     1    5.4   23.7  485.4  763.9 v u_slice_7/scan_out[1] (iac_slice)
     ...  (14 buffers across the die, 483.1 ps)
                            1247.0   data arrival time
                      556.2 1732.2   clock network delay (propagated)
                     -470.4 1226.8   output external delay
                             -20.2   slack (VIOLATED)

The slice's view gives 485.4 ps from its clock pin to ``scan_out[1]``, and
the wire to the west edge takes 483.1 ps through 14 buffers. The port's
budget of 470.4 ps counts from the reference register at 556.2 ps.

Round 2 and its stop
--------------------

.. code-block:: text

   ECO round 2 before: setup -20.2 ps, hold 2.0 ps, 12 slew violations, 3 clock drivers over 60 ps
   Clock slew: 0 drivers sized up, 3 split, 0 drivers still over 60 ps
   ECO: 417 new cells, 759 nets to route again
   ROUTER_VIOLATIONS 0
   ECO round 2 after: setup -28.8 ps, hold -38.4 ps, 8 slew violations, 1 clock drivers over 60 ps
   clkbuf_clone_6_/A                      90.00  284.71 -194.71 (VIOLATED)
   clkbuf_trunk_3/A                       90.00  236.04 -146.04 (VIOLATED)
   clkbuf_trunk_tap_1/A                   90.00  188.60  -98.60 (VIOLATED)

Round 2 made setup and hold worse, so the run was stopped at the start of
round 3.

The cause is the ECO's clock repair. On the routed top, the four drivers
over 60 ps were the column buffers, each a BUFx24 driving the two slice
pins of its column. They gave 60.5 to 63.0 ps at the slice pins on the
extraction of 5_route (clkbuf_slices_column_0 to _3), and no larger buffer
exists. Round 1 therefore cloned them, and round 2 cloned three trunk
drivers. A clone takes its input from the driver's input net, which is the
trunk, and stands at the centre of the far loads. Each clone so adds a
second long branch to the trunk, and the round's own timing does not see
it, since that branch is missing from the round's extraction. After round
2's route, the trunk buffers' inputs read 185 to 285 ps.

Fixes (86fc3cf)
---------------

- The top's ECO sizes clock drivers only (``eco_clock_split 0`` in
  flow/iac_top/eco_settings.tcl), as its tree stage already did. A round no
  longer starts for clock drivers that sizing can't mend.
- The tree stage gives each slice pin its own BUFx24 at its column, side
  by side on the spine's centre line. This adds no stage, and a column's
  delay chain drives both buffers.

The tree stage with the second fix was run on this run's placed top,
outside the build at three threads (top_cts_test), and compared with this
run's own tree stage:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - On the tree stage's estimate
     - One buffer a column
     - One buffer a slice pin
   * - Skew through the hierarchy
     - 76.1 ps
     - 50.8 ps
   * - Insertion through the hierarchy
     - 527.7 ps
     - 502.9 ps
   * - Slice pins
     - 189.3 to 205.6 ps
     - 200.6 to 213.9 ps
   * - Slice pins' transition, placement estimate of the clock wires
     - 84.5 to 85.6 ps
     - 71.4 to 76.0 ps
   * - Trunk drivers over 60 ps on that estimate
     - 3 (69.1 to 84.0 ps at their loads)
     - 3 (68.8 to 84.6 ps)

The placement estimate takes the clock wires as plain M5, not as the wide
wires that the trunk routes on. On the extraction of 5_route, the trunk
drivers were under 60 ps, and the column buffers read 60.5 to 63.0 ps where
this estimate gave 84.5 to 85.6 ps. Scaled the same way, the new buffers
would come to about 51 to 54 ps. This is an estimate: no routed top has
shown it yet.

A second ECO of this run's routed database, with clock sizing only, was run
by hand in the working build after the stop, on the routed database and the
tree stage of this run:

.. code-block:: text

   ECO: settings of flow/iac_top/eco_settings.tcl: setup margin 10 ps, hold margin 3 ps, last round 4, clock split 0
   ECO round 1 before: setup -34.7 ps, hold -2.5 ps, 128 slew violations, 4 clock drivers over 60 ps
   ROUTER_VIOLATIONS 0
   ECO round 1 after: setup 4.3 ps, hold 2.0 ps, 31 slew violations, 4 clock drivers over 60 ps (before -34.7, -2.5, 128 and 4)

Without the clones, round 1 ended at setup +4.3 ps, where it had ended at
-20.2 ps with them. The four column buffers stay over 60 ps, since sizing
can't mend them on this tree stage. Its later rounds were not waited for:
it was stopped by hand during round 2.
