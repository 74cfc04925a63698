slice_eco_1: the ECO stage on the routed slice, in a scratch folder
===================================================================

The slice's routed database (run slice_route_4, ``build/iac_slice/5_route.odb``, 0 router
violations) leaves 133 pins over the 90 ps transition limit at SS and a hold slack of -4.0 ps in the
flow's own aged timing. The ECO stage (``flow/lib/eco.tcl``) crashed in detailed routing, and the
flow then copies ``5_route.odb`` to ``5_eco.odb``. This record covers the cause, the fix and three
runs of a revised ECO script, kept out of the flow until the slice's next rebuild, in the scratch folder
``build/eco_trial``. No file under ``flow``, ``constraints`` or ``scripts`` was changed.

Every run used 4 threads and was started from the project's root as::

    mkdir -p build/eco_trial && cp build/iac_slice/5_route.odb build/eco_trial/
    LEVEL=iac_slice BUILD=build/eco_trial THREADS=4 openroad -no_init -no_splash -exit -threads 4 \
      eco_candidate.tcl

The script reads nothing else from the build folder; it writes ``5_eco_before.spef`` itself. The
logs and outputs are ``build/eco_trial/try1/``, ``build/eco_trial/try2/`` and, for try 3, the files
left in ``build/eco_trial`` (``try3.log``, ``5_eco.odb``, ``5_eco_after.spef``, ``5_eco_report.txt``).
Probe scripts and their logs are in ``build/eco_trial/scratch``.

Cause of the crash
------------------

The stage extracts the routed wires with ``extract_parasitics`` before the repair, in the same
session that later runs ``detailed_route``. The detailed router then reads back every net's wires
from the database, and it reads them wrongly. The stage's own log (``build/iac_slice/logs/5_eco.log``)
shows it in iteration 0, before the segfault (exit 139)::

    Error2: bp.y() >= ep.y()( 18225 85365 ) ( 18225 85365 )
    Error: _20380_ 2 pin not visited #guides = 11
    Error: clknet_3_3_0_u_window.g_entry\[19\].u_value_gate.gated_clk 3 pin not visited #guides = 27
        Completing 30% with 890883 violations.
        Completing 100% with 2258257 violations.

There are 11,148 "pin not visited" lines, against 351 nets that the ECO touched. The scratch try that
ran a plain ``global_route`` stopped at 891,037 violations for the same reason, since it also
extracted first. Its global router routed only the 351 touched nets, in 18 s.

``extract_parasitics`` calls ``odb::orderWires`` on the whole block before it extracts (OpenROAD's
RCX, ``Ext::extract``), which rewrites the encoding of every net's wire. A count
of the wire entries in one session shows it::

    before: 2815102 entries, length 6237313   (5_route.odb as read)
    after:  527598 entries, length 2805186    (same session, after extract_parasitics)

The final stage already writes its database before it extracts, for this reason ("which drops the
router's patches"); the ECO stage did not. The router's own rule check (``drt::check_drc``) on one
20 by 20 um window of ``5_route.odb`` shows the damage directly::

    CHECK_DRC 5_route.odb 1 violations         (as read)
    CHECK_DRC 5_route.odb 43864 violations     (after extract_parasitics in the same session)

Fix for routing
---------------

The candidate runs the first extraction in a child session (the same script, started again with
``ECO_EXTRACT_ONLY=1``), which reads ``5_route.odb``, writes ``5_eco_before.spef`` and exits without
writing a database. The main session reads ``5_route.odb`` unchanged, reads that SPEF for both
corners, repairs, legalizes only new and resized cells (all others locked), takes the wires off the
touched nets, runs ``global_route -end_incremental`` and then ``detailed_route``. The detailed
router keeps every other net's wires (it runs iterations 0 to 2 in its incremental mode, which
routes only nets without wires) and rips up a neighbour only where a violation lies next to it. The
last extraction runs after ``write_db``.

With that change alone (try 1) the router converged in 6 iterations::

    [INFO DRT-0199]   Number of violations = 944.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 78.
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0199]   Number of violations = 0.       (iteration 6, stubborn tiles)
    ROUTER_VIOLATIONS 0
    [INFO ANT-0002] Found 0 net violations.
    ECO: 37 nets outside the touched set were routed again

Cause of the timing misses in try 1
-----------------------------------

Try 1 kept the stage's repair commands and ended with 8 pins over the transition limit and a hold
slack of -7.2 ps at FF (``u_queue.g_slot[26].slot_link[1]_reg/SI``), worse than before.

* The 8 pins (4 nets, 90.6 to 94.9 ps) were never touched. ``repair_design`` plans buffers and sizes
  on estimated wires, and for these short nets the estimate is far below the extraction. Net
  ``_19452_`` (``_46224_/Y`` AND3x1 to ``_46225_/B``, 11 um apart) has 6.60 fF of extracted wire;
  its slew is 94.3 ps on the SPEF and 38.4 ps on ``estimate_parasitics -placement``. Over the whole
  slice, setup is +61.9 ps on the placement estimate against +28.3 ps on the SPEF.
* The hold miss came from the slew repair. ``repair_design`` split the load of ``fill_data[7]_reg/QN``
  with a buffer. Without an estimate source, the resizer kept the old net's SPEF (15.5 fF) on the
  driver side, so the hold repair saw a slow path to the SI pin. Extracted after routing, that net
  has 4.9 fF, and the arrival came 9.9 ps earlier (235.0 ps before, 225.1 ps after).

Using the global route as the estimate source, as the route stage does, fails on this database::

    [WARNING EST-0026] Missing route to pin u_queue.head\[16\]\[2\]_reg/SI in net _00043_.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14877/Y' and net
    'net14877' at grid (35625, 86925): found route to 8 pins, expected 9

Fix for timing
--------------

The candidate now fixes the transition limit by upsizing the driver of each pin over the limit to
the next size of the same cell and flavour (``replace_cell``), on the SPEF, before anything else.
Upsizing keeps every net, so the SPEF stays valid for the hold repair that follows.
``repair_design`` runs only if a violation is left (none was). Two passes cleared all 133 pins::

    ECO: upsized 47 drivers, pass 1, 1 slew violations left
    ECO: upsized 1 drivers, pass 2, 0 slew violations left
    [INFO RSZ-0032] Inserted 112 hold buffers.
    ECO: 112 new cells, 410 nets to route again

The script also stops (``flow_fail``) on a missing router report, on any router violation and on
any antenna violation, so that a failed ECO never becomes ``5_eco.odb``.

Results
-------

Before is ``5_route.odb`` on ``5_eco_before.spef``; after is the ECO database on
``5_eco_after.spef``, extracted after routing. Timing uses the flow's constraints with scan_en held
and the aging derate at both corners.

=============================== ============ ============ ============ ============
Figure                          Before       Try 1        Try 2        Try 3
=============================== ============ ============ ============ ============
Pins over 90 ps at SS           133          8            0            0
Setup at SS                     +28.3 ps     +28.4 ps     +28.5 ps     +28.5 ps
Setup at FF                     +261.1 ps    +258.1 ps    +258.3 ps    +258.3 ps
Hold at SS                      +7.0 ps      +9.5 ps      +9.6 ps      +9.6 ps
Hold at FF                      -4.0 ps      -7.2 ps      +2.8 ps      +2.8 ps
Cells added                                  158          112          112
Cells resized                                10           48           48
Nets routed again (touched)                  353          410          410
Other nets changed by router                 37           42           42
Router violations               0            0            0            0
Antenna violations (nets)       0            0            0            0
``drt::check_drc``, whole die   299                                    294
Run time, wall (4 threads)                   41:44        31:41        36:52
Peak memory                                  11.2 GB      11.2 GB      11.2 GB
=============================== ============ ============ ============ ============

Try 2's run time splits into the child extraction (30 s), reading and repair (2.5 min), pin access
(10 min), iterations 0 and 1 (7 min each, since the router's incremental mode still visits every
tile of the die), the rest of the router (2.5 min) and the final extraction and reports (1.5 min). Its
hold at FF, +2.8 ps, is positive but below the stage's 3 ps repair margin, so a second run of the
stage would repair again. Cell count went from 52,432 to 52,544; SLVT stayed at 206 cells (0.4%).
Try 3 is the final script, in which the router and antenna checks stop the stage. It gave the same
figures as try 2 (same violation counts in every router iteration) in 36:52, the machine being busier.

The router's rule check, run in a fresh session on the whole die (``build/eco_trial/scratch/check_db.tcl``),
finds 299 markers on ``5_route.odb`` although its router ended at 0, and 294 on try 3's ``5_eco.odb``.
293 of the 294 are the same markers at the same places; 6 of the route's are gone, and one is new::

    violation type: Corner Spacing
        srcs: net:_00101_ net:net17227
        bbox = (41.8860, 76.8110) - (41.9040, 76.8190) on Layer M3

So the ECO adds nothing that its own router counts, and one marker of the kind that a fresh check
finds by the hundred on the routed design as well. Why the fresh check and the router disagree on
``5_route.odb`` is not known; sign-off's DRC decides.

Aging derate at the fast corner
-------------------------------

The flow's sessions leave ``SIGNOFF_ROLE`` unset, so ``iac_slice_common.sdc`` applies the aged late
derate (1.09 on cells) at both corners. At FF the capture clock is then late by an extra 4%, and the
hold repair works against that. Measured on ``5_route.odb`` and ``5_eco_before.spef``
(``build/eco_trial/scratch/hold_derate.tcl`` with ``HOLD_VIEW`` set to ``aged`` or ``unaged``, logs
``hold_aged.log`` and ``hold_unaged.log`` beside it)::

    HOLD aged fast: worst -4.0 ps, tns -81.9 ps, endpoints below 0: 61, below 3 ps: 218
    [INFO RSZ-0032] Inserted 111 hold buffers.
    HOLD unaged fast: worst 2.5 ps, tns 0.0 ps, endpoints below 0: 0, below 3 ps: 2
    [INFO RSZ-0032] Inserted 2 hold buffers.

So the derate costs about 109 of the ECO's 112 hold buffers, over half of its 410 rerouted nets, and
the route time that goes with them. Sign-off's view (FF unaged) needs 2 buffers for the 3 ps margin and
none for zero slack. Hold at SS is +7.0 ps aged and +17.1 ps unaged. On try 3's database and
``5_eco_after.spef`` (``hold_after.tcl``, logs ``hold_after_aged.log`` and ``hold_after_unaged.log``),
hold is +2.8 ps at FF and +9.6 ps at SS aged, and +6.7 ps and +21.7 ps unaged. That fresh session
gives +261.8 ps for setup at FF, against +258.3 ps in the ECO session; the other figures agree.

A script can time hold as sign-off does by reading the constraints with ``SIGNOFF_ROLE`` set to a
role other than ``slow`` (``set ::env(SIGNOFF_ROLE) fast`` before ``flow_read_sdc``), which drops the
aging term at both corners, and then reading the SPEF again. Because a session has one set of
derates for all corners, the same reading cannot also check setup with aging. The hold repair must
therefore run in its own reading of the constraints (before any netlist change, since the SPEF is
read again after it), or in its own session, and setup must be checked afterwards with
``SIGNOFF_ROLE`` unset.

What failed or was not checked
------------------------------

* Try 1 (stage repair commands, extraction in a child session) routed cleanly but left 8 slew
  violations and made hold worse, as above.
* The global route as the resizer's estimate source failed with RSZ-0074. That estimate, read from the
  guides in ``5_route.odb``, shows no slew violation and +1.7 ps hold where the SPEF shows 133 pins
  and -4.0 ps, so a repair on global-route estimates, as in the route stage, cannot see these misses.
* ``detailed_route -no_pin_access`` was not tried. The database holds preferred access points for only
  12,703 of the first 20,001 connected pins, and the new cells have none, so it was not expected to
  work. Pin access and the two whole-die passes are most of the run time.
* Sign-off (``signoff``), the final stage, GDS, DRC and LVS were not run on the ECO database.
* Setup with scan_en free is not a valid check and was not used; setup is reported with scan_en held.
* The upsizing step reads sizes from cell names. It was checked on this kit's names only, and it
  takes the next larger size in the same family whether or not that cell is stronger on every arc.
* The router's DRC report check was seen to fail on a missing report and on a report with two
  violations (``tclsh check_drc_count.tcl missing`` and ``... bad`` in ``build/eco_trial/scratch``,
  which print ``FLOW FAIL: the detailed router wrote no report missing/5_eco_drc.rpt`` and
  ``FLOW FAIL: 2 detailed routing violations after the ECO``); the report text was typed after the
  router's format, since no run here left a violation. The antenna stop was not seen to fail.
* The wires of the 42 other nets were compared by entry count and length only, not shape by shape.

Decision
--------

The revised script replaces flow/lib/eco.tcl in the slice's next rebuild, together with the other
changes that rerun every slice stage. It was not put into the flow in this pass, since any change to
the slice's stages also reruns every stage of the top, which was being routed on the views of
slice_route_4. Until then the slice's final stage reads the unrepaired route, and the 133 pins stay
open in signoff/pending.
