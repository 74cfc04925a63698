cache_spread_3: paced mode from the start of a stream
======================================================

On the RTL of commit a5f097d, ``make spread-pairs`` (two slices in every
group, the other two places rotating over three pairs of slices) fell in 10
of 240 streams at ``+seed`` 1 to 12, to 3,423 to 3,660 requests per 1,000
cycles. Every stream either held 4,000 or settled near 3,450, so a falling
stream was decided early.

Cause
-----

A probe bound into a copy of the RTL printed each slice's execute stage,
its requests in flight and its response slots in every cycle of the third
stream at ``+seed=1`` (atomics on dirty texels, pair moving every two
groups, 3,430 requests per 1,000 cycles). Dispatch starts at cycle 4408 with
slices 0 to 3; slices 4 and 5 take groups 2 and 3.

.. code-block:: text

   cycle  slice 0  slice 1  ...  slice 4  slice 5
   4413   fire                            -
   4415            fire                   fire     (group 2, 5 cycles after dispatch)
   4416   fire     fire                   fire     (group 3, 5 cycles after dispatch)
   4417   fire     fire          fire              (group 2, 7 cycles after dispatch)
   4422   fire     stall (no response credit)
   4427   fire     stall (no response credit)
   4431   fire     fire, 7 requests in flight (5 when in step)

Slices 4 and 5 had been idle since before the stream, so they were outside
paced mode, which only a window miss starts. Slice 5's first window hits
executed one cycle after select and answered two cycles ahead of the other
slices of their groups. Those responses met the responses of earlier
groups at the shader ports, the one overflow lane could not take every
meeting, and a slot head of slice 1 waited. Slice 1 has four response
credits and a round trip of four cycles, so the wait cost it a cycle, which
a slice that takes a request in every cycle never makes up. From then on
its responses were a cycle late, met other slices' at the ports in every
few cycles, and the block settled at 10 to 34 dispatch stalls in every 100
cycles.

Fix
---

Paced mode also starts once the block has dispatched in two cycles in a row
(``block_busy`` high at the slice's pin register in two consecutive cycles),
commit 49460c6. A slice that is idle when a stream starts then answers at
the paced latency from the stream's third cycle on. Only window hits of the
first two groups can be answered early, and no older response is in flight
for them to meet. A lone request sets ``block_busy`` for one cycle only, so
it is not paced and the load hit latency stays at 9 cycles.

.. list-table:: Copies of the RTL, ``+test=spread_pairs``, 20 streams a seed
   :header-rows: 1
   :widths: 46 54

   * - RTL
     - Result
   * - Commit a5f097d
     - 10 of 240 streams fall at ``+seed`` 1 to 12 (3,423 to 3,660), run
       cache_spread_2
   * - Paced mode never ends
     - 0 of 120 streams fall at ``+seed`` 1 to 6, but the load hit latency
       is 11 cycles, over the specification's 10
   * - Paced mode also starts after two busy cycles (commit 49460c6)
     - 0 of 360 streams fall at ``+seed`` 1 to 18, hit latency 9 cycles

On the copy that became commit 49460c6, every run of the sign-off's bench
list passes, and the workload at ``+seed`` 0 to 23 gives 4,000 requests per
1,000 cycles in every spread run, 1,000 same-texel operations per 1,000
cycles and a load hit latency of 9 cycles. The probe's trace of the same
stream shows every shader port loading its output register from the lane in
every cycle from cycle 4419 on, with no spare register used.

The Murphi pipeline model lets the surroundings start paced mode in any busy
cycle. It explored 2,226,809 states with no error and reached every cover
statement, the new start among them.

Not checked here: the gate-level runs and the layout of the new RTL, which
make_signoff_7 builds.
