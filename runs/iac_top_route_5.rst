iac_top_route_5: top global and detailed routing
================================================

Routing stages of ``make top-final THREADS=8`` after iac_top_cts_7, with the
slew margin moved before global routing (iac_top_route_4) and detailed
routing split into its own stage. The global stage ran as one stage with the
detailed route; that first detailed route stopped at once on an option that
this router no longer takes:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The detailed route became the stage ``flow/iac_top/detail_route.tcl``, which
reads the saved global routes (5_route_global.odb) and takes its layers from
``set_routing_layers`` (M2 to M7). The global stage's database had been
written by commands that the split left unchanged, so its input digest was
written again by hand instead of routing again for 20 minutes; a clean build
runs both stages. The router found the global routes in the database:
``[INFO DRT-0036] M7 guide region query size = 2443``.

Global stage
------------

.. code-block:: text

   == Repairing design rules with a margin (43 s)
   [INFO RSZ-0034] Found 1644 slew violations.
   [INFO RSZ-0038] Inserted 1901 buffers in 1043 nets.
   [INFO GRT-0102] Start extra iteration 3/100
   Total         10861476       2618040           24.10%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1696637 um
   worst slack max -59.3
   worst slack min -37.2
   == Repairing after global routing (381 s)
   [INFO RSZ-0034] Found 67 slew violations.
   [INFO RSZ-0094] Found 26 endpoints with setup violations.
   [INFO RSZ-0046] Found 852 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 551 hold buffers.
   worst slack max 0.5
   worst slack min 7.3
   SLEW_VIOLATIONS 68
   CELLS 86946

The repair on the global routes took 12 minutes, against the 40 minutes
without end of iac_top_route_4. The stage's report still lists 68 pins over
90 ps, worst 206.9 ps at ``_47899_/B2``. A probe on the saved database
traced it to net62720, a BUFx5 (``place62721``) driving 49 loads and 22.7 fF
of wire, whose own input slew is 40.6 ps. Why the global-route estimate of
that net gives 206.9 ps was not found; the extracted wires of the final
stage decide.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 56638.   (iteration 0, 27 min)
   [INFO DRT-0199]   Number of violations = 23519.   (iteration 1, 35 min)
   [INFO DRT-0199]   Number of violations = 21299.   (iteration 2, 38 min)
   [INFO DRT-0199]   Number of violations = 7957.    (iteration 3, 33 min)
   [INFO DRT-0199]   Number of violations = 5184.    (iteration 4, 14 min)
   [INFO DRT-0199]   Number of violations = 4105.    (iteration 5, 12 min)
   [INFO DRT-0199]   Number of violations = 3145.    (iteration 6, 10 min)
   [INFO DRT-0199]   Number of violations = 2841.    (iteration 7, 11 min)

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   1226     74    521      7    248      2     25
   eolKeepOut           0   2181      0    934      0    733      0     82
   (iteration 3)

Iterations 1 and 2 shared the machine with a CI run. Most violations sit on
M2 and M3, end-of-line keep-outs and shorts, as where cells stand close. From
iteration 4 on each pass removed only 10% to 25% of what was left, where the
slice's route had fallen from 20,074 to 3,507 in its second pass. Where they
lie is not known before the router writes its report. The 5,210 HB4xp67
hold buffers of the clock-tree stage and those among the 551 added on the
global routes, cells that the flow's dont-use list keeps out of the slice as
small cells for routability, are one suspect that the report should confirm
or clear. The stage was still routing when this pass had to land, so it has no router
report, antenna check, extraction or timing on routed wires yet, and no
final stage, GDS or views of the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - iac_top_route_4
     - iac_top_route_5
   * - Global route overflow
     - 0
     - 0
   * - Global route length (um)
     - 1,692,767
     - 1,696,637
   * - Repair on the global routes
     - stopped after 40 minutes
     - 12 minutes
   * - Setup / hold after the repair (ps)
     - 
     - +0.5 / +7.3
   * - Cells
     - 
     - 86,946
   * - Router violations
     - 
     - 2,841 after iteration 7, still routing
