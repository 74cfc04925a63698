iac_top_route_4: slew margin on the global routes, stopped in the repair
=======================================================================

Route stage of ``make top-final THREADS=8`` after iac_top_cts_7, with the
repair on the global routes given a 20% slew and 10% capacitance margin
(``repair_design -slew_margin 20 -cap_margin 10``), the change that
slice_route_5 tried on the slice.

Global routing converged where iac_top_route_3 had not, since the hold
buffers at the west edge had dropped from 7,344 to 2,910:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 3/100
   M4             1932872        693288           35.87%             0 /  0 /  0
   Total         10861036       2615916           24.09%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1692767 um
   [INFO GRT-0303] Global routing runtime = 00:03:02
   worst slack max -45.2
   worst slack min -28.4

The repair that followed printed its first line and nothing more in
40 minutes, at one busy thread:

.. code-block:: text

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     88353

A stack of the running process showed where the time went:

.. code-block:: text

   grt::FastRouteCore::check2DEdgesUsage()
   grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
   grt::GlobalRouter::updateDirtyRoutes(bool)
   est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
   rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
   rsz::RepairDesign::makeRepeater(...)
   rsz::RepairDesign::repairNetJunc(...) / repairNetWire(...)  (recursing along one net)

In incremental mode every repeater makes the global router route its nets
again and scan the whole grid for overflow before the next repeater. The
slice, with a grid a tenth the size and 38 nets to mend, did not show it; with
the margin the top has about 1,600 nets to mend. The run was stopped.

Fix (iac_top_route_5): the margin repair runs on the placement's estimates
before global routing, where it costs no routing, and the repair on the
global routes keeps the tool's own limits for what the estimates missed.
No figure after the repair exists for this run.
