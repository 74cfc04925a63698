cache_spread_2: spread traffic on any four of the eight slices
===================================================================

The workload's eight-slice run of cached texels dealt the eight slices once
in each run of eight tickets, so every slice took one request every two
cycles and never fell idle. The interface's definition of spread traffic
lets any four of the eight slices make up a group. With four slices picked
at random for each group, and each random cached-texel case run at three
stimulus seeds drawn from ``+seed``, the RTL of commit 779512e failed every
eight-slice run and several four-slice runs (testbench of commit b7c47bc):

.. list-table:: Requests per 1,000 cycles on the RTL of commit 779512e, three stimulus seeds a cell
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - ``+seed=1``
     - ``+seed=2``
     - ``+seed=3``
   * - LOADs, 4 slices, clean
     - 4000 4000 4000
     - 4000 4000 4000
     - 4000 4000 2727
   * - LOADs, 4 slices, dirty
     - 4000 4000 3613
     - 3240 4000 4000
     - 4000 4000 4000
   * - atomics, 4 slices, dirty
     - 4000 2900 2736
     - 3984 3564 4000
     - 3676 3588 3420
   * - LOADs, 4 of 8 slices, clean
     - 3376 3368 3307
     - 3364 3348 3328
     - 3344 3364 3320
   * - atomics, 4 of 8 slices, dirty
     - 3360 3440 3332
     - 3436 3318 3371
     - 3414 3349 3396

Cause
-----

A slice's four response slots in the top leave in order, and four slots
cover exactly its four-cycle credit loop. At four requests per cycle every
shader port returns a response in every cycle. A slice that answers a cycle
early (a window hit after the slice fell idle) or late (a lost cycle) meets
another slice at a port, one of the two waits, the slots behind it wait with
it, and the slice's execute stage stops for want of a credit. The stall
reaches the other slices through the dispatch.

Response path
-------------

The variants were tried in copies of the RTL, each on 24 stimulus offsets of
six cases (four-slice clean and dirty LOADs, four-slice dirty atomics,
four-of-eight LOADs and dirty atomics, one-slice stream), with the slice of
commit 779512e:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Response path
     - Four of eight LOADs, lowest (falls)
     - Four slices dirty atomics, lowest (falls)
   * - Two grants per port into a queue of 4, registered ready
     - 4000 (0)
     - 3992 (2)
   * - The same with a queue of 3
     - 3696 (10 of 20)
     - 3972 (3 of 20)
   * - Two lanes per port split by even and odd slices, queue of 4
     - 3657 (22)
     - 3844 (5)
   * - Two grants, queue of 2 with the shader's ready counted
     - 3696 (10)
     - 3880 (5)
   * - Two grants, queue of 3 with the shader's ready counted
     - 4000 (0)
     - 3992 (2)
   * - One overflow lane for all ports, queue of 3 with the shader's ready
       counted
     - 4000 (0)
     - 3980 (2)

A second lane for every port would cost four 8:1 selects of 136 bits, and
the top's synthesis had 3,213 cells of room under its ceiling, so one
overflow lane shared by the ports and a spare register at each port went
into the RTL (commit b7c47bc). Top synthesis: 48,923 cells.

The first layout of it (make_signoff_6 as first started, stopped after the
clock tree) missed setup at the spare register's clock-gate enable:

.. code-block:: text

   0* |  0 | 0 | 0 | 0 | 0 | +0.0% | -387.907 | -3116.3 | -316505.3 | 1848 | g_shader_port[0].u_port.u_out_spare_gate.u_icg/ENA

The path ran from ``shd_rsp0_ready`` at 470 ps through the lane's request
gating, its round-robin grant and the overflow lane's grant. Commit 7b22545
takes the round-robin choice before the enable, which now gates only the
grant, and gives the spare register a registered ready. A top placement on
the previous slice's views then gave -11.9 ps with ideal clocks, on
``shd_rsp_ready`` to the output register, which the capture clock's
insertion delay covers after the clock tree. Top synthesis: 49,016 cells.

Write-back buffer
-----------------

With the response path mended, the four-slice runs on dirty texels still
fell in 8 of 12 workload seeds (3,968 to 3,996). A probe in a copy of the
slice printed every cycle in which select held an operation that did not
leave. Of 37 such cycles in 180 streams, 36 were a launch turned down by a
forced write-back into its own bank, with the eight-entry buffer full of that
bank's write-backs. A slice at one request per cycle never makes up such a
cycle, and the single spare request credit absorbs only the first.

.. list-table:: Forced-write-back stalls in copies of the RTL
   :header-rows: 1
   :widths: 50 25 25

   * - Buffer
     - Streams
     - Stalls
   * - 8 entries
     - 180
     - 37
   * - 8 entries, free cycles drain the fuller bank
     - 180
     - 19
   * - 10 entries, with the bank rule
     - 192 (dirty atomics)
     - 3
   * - 12 entries, with the bank rule
     - 192 (dirty atomics) and 180
     - 0 and 0

Twelve entries with the bank rule went into the RTL (commit 922b71c). Slice
synthesis: 53,068 cells and 7,813 um2, from 49,341 and 7,337 um2. The cells
after scan swap grew from 8,242 to 8,769 um2, and the flow's starting
utilization moved from 0.58 to 0.606 so that the outline stays at 100.656 by
204.120 um (commit b79a812). The slice's placement then missed setup by
267.3 ps on the bank counts, which lay on the path from the entries' valid
bits to the banks' write data. Commit 5357cc0 registers the fuller bank a
cycle late, and the placement gives -7.0 ps at one bank data pin with ideal
clocks (+13.1 ps on the RTL of make_signoff_5), utilization 0.644 as placed
(0.615 before). That RTL has 8,713 um2 of cells after scan swap, at which
0.606 gave an outline one width step (0.432 um) narrower, so the setting is
0.603, which gives 100.656 by 204.120 um at 0.602.

Spine
-----

The overflow lane runs along the spine beside the four response lanes. The
top's floorplan counted 1,892 lane wires and gave an 86.67 um spine at 60% of
the M4 and M6 tracks. With the overflow lane it counts 2,031, which at 60%
would give a 93 um spine and a die of about 231,000 um2, over the
specification's 230,000. The lanes now take 64% of the tracks. A floorplan of
the top on the slice's views of make_signoff_5:

.. code-block:: text

   Floorplan: lanes 4 x 180 request + 5 x 139 response + 2 x 173 L2 request + 2 x 135 L2 response = 2031 wires
   Floorplan: spine 87.21 um = 2031 wires / (36.46 M4 and M6 tracks per um x 0.64), in whole rows
   Floorplan: die 460.944 = 2 x 11.664 edge + 3 x 112.320 + 100.656 um wide, 495.990 = 2 x 204.120 + 87.210 spine + 2 rows um high

Review of the change
--------------------

The change was reviewed against the requirements and the specification by
working cases through it. The findings that could be shown, and what
followed:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Finding
     - Outcome
   * - A response in a spare register waited for as long as the lane
       refilled the skid register in every cycle (a worked case held one for
       1,401 of 1,500 cycles).
     - The output register takes the skid and spare registers in turn while
       both are full (commit a5f097d).
   * - The lane's data select used the grant, which ``shd_rsp_ready``
       gates, and the input budget is set at the registers' mean clock
       arrival, so the top placement's -11.9 ps on that path stays after the
       clock tree.
     - The data select uses the round-robin choice, and the ready gates only
       the grant (commit a5f097d).
   * - With two slices in every group and the other two places rotating over
       three pairs, the woken slices answered their first window hits two
       cycles early and the busy slices lost cycles.
     - See below.
   * - The spine's wire budget left out the overflow lane.
     - The floorplan counts it (commit 0308aaf).
   * - A working set held in one bank cannot reach one operation per cycle
       on dirty texels (about 1.25 accesses per cycle on one single-port
       bank).
     - Not mended. The interface's rate assumes working sets spread over
       both banks, as random addresses are; this is listed as a weakness.
   * - The slice's placement missed setup by 7.0 ps at a bank data pin.
     - Left to the clock tree and the ECO; the clock tree stage of the slice
       on commit e2d5287 met setup at +7.3 ps.
   * - The outline held only for utilization settings from 0.6024 to 0.6050.
     - The flow sets the outline itself (commit a5f097d), and the floorplan
       check holds the utilization inside it to 0.59 to 0.61; the slice of
       commit a5f097d gives 0.600.

The rotating-pair stimulus was put into a copy of the testbench, with the
pairs busy for L groups and idle for 2L, on LOADs over clean texels and
atomics over dirty texels:

.. list-table:: Rotating pairs, falls and lowest figure per L (copies of the RTL)
   :header-rows: 1
   :widths: 46 54

   * - RTL
     - Result
   * - One overflow lane, paced mode ending after two idle cycles
     - every stream falls, 3,396 to 3,416 at L = 4
   * - One overflow lane for each port, the same pacing
     - every stream falls, 3,426 to 3,512 at L = 4
   * - Paced mode held while the block is busy, one overflow lane
     - about one stream in twelve falls at each L from 2 to 33 (3,380 to
       3,532)
   * - Paced mode held while the block is busy, two overflow lanes, one for
       each pair of ports
     - 1 of 120 streams falls (3,484)

The probes showed the busy slices 0 and 1 waiting for response credits in
about 90 of 1,000 cycles, after they fell behind at the stream's start. Two
overflow lanes took the top's synthesis to 51,055 cells, over the sign-off's
51,000-cell ceiling for the top, so the RTL keeps one lane with the held
paced mode (commit a5f097d, top synthesis 49,537 cells, slice 50,907). The
remaining falls stay listed.

Result
------

On the RTL of commit a5f097d the workload passes at ``+seed`` 0 to 23 with
every spread run at 4,000 and a load hit latency of 9 cycles, and every other
bench run passes at its seeds (the same held for commit 5357cc0).

Not checked here: the gate-level runs and the layout of the new RTL, which
make_signoff_6 builds; the response path's order and credit cases beyond
those the bench runs reach.
