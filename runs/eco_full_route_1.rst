eco_full_route_1: the slice ECO routed from its global routes
=============================================================

The ECO of slice_route_8 left its detailed route failed (pending row
slice_eco_route). Its first route stopped on DRT-1231, a pin without an
access point, at ``execute_operand[89]_reg/SE``. Taking off the wires of the
260 nets around that flip-flop got past the stop. The route then left 407
violations on M2 and M3 (203 shorts, 138 end-of-line keep-outs, 29 metal
spacing, 37 others) on 250 nets. The same 407 stayed after those nets, and
then every signal wire, were taken off and routed again in the same session.
A fresh session on the failed database, with the 250 nets' wires taken off,
stopped on DRT-1231 at the same pin again.

Run
---

A fresh OpenROAD session at 12 threads read ``5_eco_failed.odb`` (the
failed ECO's database, with its global routes). It took the wires off all
53,119 signal nets, keeping their global routes, and ran ``detailed_route``
with 64 iterations at most, as the route stage does. The script and log lie
outside the repository, in the build cache.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 14851 violations.
   ...
       Completing 100% with 0 violations.
   FULL dr seconds 775
   FULL violations 0

The route passed the 0th iteration without DRT-1231 and ended with 0
violations after 775 s. Timing was not measured on this database, because
the slice was then rebuilt from its floorplan (slice_route_9).

Cause and fix
-------------

The cause is not isolated. The stop comes when the router works on the
routed database, with other nets' wires in place, and not when it starts
from the global routes. In the routed database, M1 and M2 wires of three
other nets lie over and next to the SE pin.

The ECO (``flow/lib/eco.tcl`` and ``flow/lib/eco_route.tcl``) now routes the
touched nets in the session, as before. If that route stops on DRT-1231, or
leaves violations twice (the second time after the named nets' wires were
taken off), the ECO takes every signal wire off and writes
``5_eco_unrouted.odb``. A new session then routes every net from the global
routes and finishes the round: the violation count, antennas, ``5_eco``,
extraction, the report and the next round.

This costs a full detailed route of the level in that round, about 13
minutes for the slice at 12 threads. Any violation left after that still
stops the ECO, and the database is kept in ``5_eco_failed.odb``.
