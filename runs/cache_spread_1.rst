cache_spread_1: spread traffic on cached texels picked at random
===================================================================

The workload gained six runs of spread traffic on texels held in the texel
caches with a working set larger than the window (96 texels a slice, or 64 on
eight slices), picked at random, so that about one operation in four hits the
window. Each run warms every texel with one LOAD (clean) or one ADD (dirty),
then counts request transfers over 1,000 cycles from 300 cycles after the
stream starts, and fails on any L2 access in that window or below the
specification's rate.

On the RTL of commit 10e43f5 every new run failed (bench on the testbench of
this change, before the RTL change):

.. code-block:: text

   spread LOADs, 4 slices, 96 clean cached texels a slice at random: 2672 requests per 1000 cycles
   spread LOADs, 4 slices, 96 dirty cached texels a slice at random: 2578
   spread atomics, 4 slices, 96 clean cached texels a slice at random: 2600
   spread atomics, 4 slices, 96 dirty cached texels a slice at random: 2581
   spread LOADs, 8 slices, 64 clean cached texels a slice at random: 3514
   LOAD stream, slice 0, 96 clean cached texels at random: 773 requests per 1000 cycles

Cause and changes
-----------------

A window hit went from select to execute and waited there while the
decision stage held an operation, so every hit that followed a window miss
by one or two cycles held select. The changes, in the order in which the
measurements led to them:

#. A two-entry hit buffer takes the hits that can't go to execute, and a
   write-back reads its victim's value through a read port of its own, so
   the hit buffer's head can read its entry as it leaves.
#. With a dirty victim on every window miss, the two-entry write-back
   buffer filled: one slice at one LOAD per cycle on dirty texels reached 801
   per 1,000 cycles, 183 stall cycles of 200 on the full buffer. It now holds
   eight write-backs and offers the lowest one away from the bank that the
   operation in select reads, since its entries are different texels.
#. The lookup of a texel whose own write-back was buffered waited for it (22
   stall cycles per 1,000). It now launches as that write-back is forced
   out and takes the written data. The line match is registered, since the
   first version put the buffer's compare and choice in front of the launch
   and the bank address (placement: -79.5 ps at the bank address, then
   +41.0 ps with the registered match).
#. A write-back was made urgent by a set conflict of the decision stage even
   when that stage held a cache hit, which needs no write-back, and it then
   blocked a launch on its bank (6 stalls per 1,000). Only a cache miss makes
   it urgent now.
#. Operations reach execute in select order, and from a window miss on every
   hit is held to the lookup's latency, so that each slice executes every
   operation three cycles after select.
#. A full write-back buffer makes room for a dirty victim in the cycle in
   which it forces its offered write-back out. The first version of item 3
   had dropped this for timing, and a trace of a fallen run showed one select
   stall on a full buffer whose write-back was leaving.

A slice alone (a slice-level stimulus outside the project) then took one
operation per cycle with no stall cycle, clean or dirty, LOADs or atomics.

Measurements
------------

The rates below are those of the workload's random runs, with the run's
seeds offset by 0, 100, 200 and 300 in a copy of the testbench (offset 0 is
the committed workload). Columns: LOADs clean, LOADs dirty, atomics clean,
atomics dirty (four slices), LOADs on eight slices.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - Requests per 1,000 cycles, offsets 0 / 100 / 200 / 300
   * - Items 1 to 4, hits ahead of misses
     - 4000 4000 2759 2698; 4000 2744 4000 2741; 4000 4000 2992 3678;
       2712 2748 4000 4000; 3384 3458 3520 3447
   * - Items 1 to 4, and select order
     - 4000 4000 4000 4000; 4000 4000 4000 4000; 4000 4000 3276 3632;
       2752 4000 2711 4000; 3384 3540 3472 3464
   * - Items 1 to 5
     - 4000 4000 4000 4000; 4000 4000 2701 4000; 4000 4000 2978 3600;
       2760 4000 4000 4000; 3498 4000 4000 4000
   * - Items 1 to 6 (committed)
     - 4000 4000 4000 4000; 4000 4000 4000 4000; 4000 4000 4000 4000;
       4000 4000 2722 4000; 4000 3528 4000 4000
   * - Items 1 to 5, write-back buffer of 4
     - 4000 4000 4000 4000; 2860 2843 2728 2823; 2820 2752 2744 2814;
       2752 2696 2801 2744; 4000 4000 4000 4000
   * - Items 1 to 5, 8 response slots a slice at the top (not taken)
     - 4000 4000 4000 4000; 4000 4000 2669 4000; 4000 4000 3084 3612;
       2707 4000 4000 2703; 4000 4000 4000 3356
   * - Items 1 to 5, 4 response slots a slice that a port takes in any
       order (not taken)
     - 4000 4000 4000 4000; 4000 4000 3300 4000; 4000 4000 3428 3813;
       3212 4000 3234 4000; 4000 4000 4000 4000
   * - Items 1 to 5, 8 response slots a slice that a port takes in any
       order (not taken)
     - 4000 in all twenty
   * - As above, but each slice gives one response a cycle to one of the
       ports that chose it (not taken)
     - 4000 4000 4000 4000; 4000 4000 2732 4000; 4000 4000 3063 3636;
       2658 4000 2660 4000; 3376 4000 4000 4000

The one-slice stream reaches 1,000 in every case, the load hit latency
stays 9 cycles and the same-texel rate 1,000.

What fails, and why
-------------------

A run either holds 4,000 or falls, mostly to about 2,700, and stays there. In the
runs traced (atomics clean at offset 200, LOADs dirty at offset 200) the fall
started at one select stall on a full write-back buffer early in the stream.
After it, that slice's responses no longer leave in step with the other
slices' and meet them at a shader port. The response slots of a slice leave
in order, and four of them cover exactly the four-cycle credit loop, so the
wait stops that slice's execute stage, and the stall spreads to every slice
through the dispatch. Eight slots a slice did not change this, since the
slots still leave in order. On the RTL of items 1 to 6, a copy with eight
in-order slots a slice (``RESPONSE_SLOTS`` of 8, so the slice's credits as
well) let two of the twenty offset runs fall, to 3,400 (eight slices, offset
100) and 2,692 (atomics on dirty texels, offset 200).

With items 1 to 6 the committed workload reaches 4,000 in all nine spread
runs, and two of the twenty offset runs still fall: atomics on dirty texels
at offset 200 (2,722), where one slice's launch was turned down by a forced
write-back on its bank, and eight slices at offset 100 (3,528).

The last two rows replaced the top's response slots, in a copy of the RTL
only, by a behavioural model: each slice's slots can be taken by any port
that one of them is for, and a counter returns the credits of several slots
taken in one cycle one per cycle. With four slots a run still falls, to about
3,200 to 3,400. With eight slots a slice (the slice's credits as well) every
run reached 4,000, with no other error. That is the fix left, and it is not
in the RTL: eight slots of 136 bits for each of the eight slices double the
slot flip-flops to 8,704, and a port's choice over 64 slots is a 64-input
select of 136 bits on each of four ports, which the spine would have to hold
beside its channels of 11.664 um. The slot count also changes the slice's
credit counter, so the slice would be laid out again. A cheaper form, in
which a slice gives only one response a cycle, to one of the ports that chose
it, lost cycles at the ports that it turned down and fell in six of twenty
random runs.

The mutants and coverage checks need every run to pass with no mutant on. On
the RTL of items 1 to 5 the workload failed, so a copy of the testbench in
which its two rate checks only report ran ``signoff run --only
mutants,coverage`` on the top as a probe:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 685 s
   lines_percent 98.95, branches_percent 98.75, mutants_percent 96.7 (29 of 30), control_mutants_percent 90.0 (18 of 20)

These figures are the probe's, not a sign-off. On commit a72cd86 the
workload passes, and the same command on the committed testbench gave
mutants 29 of 30 and 18 of 20, and 98.96% of lines and 98.75% of branches.
