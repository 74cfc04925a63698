bank_split_1: cached-texel spread rate against the split over the data banks
==============================================================================

On the RTL of commit 49460c6, a probe copy of the bench measured spread
traffic on cached texels whose working set lies unevenly over a slice's two
data banks (texel address bit 3).

Probe
-----

A copy of ``tb/iac_tb.sv`` (not committed) with two changes:

* ``cache_texel`` puts texel ``i`` of a slice in bank 0, set ``i``, for
  ``i`` below a count ``n0``, and the rest in bank 1, sets 0 up.
* A test ``bank_split`` makes one call of ``measure_random_cache_spread``,
  the task of the workload's random cached-texel runs, on four slices with
  96 texels each, at ``+n0``, ``+dirty`` (warm each texel with an ADD, else
  with a LOAD), ``+atom`` (stream atomics, else LOADs) and ``+seed``.

The rest is the workload's run: after the warm operations each slice holds
24 of its texels in its window and 72 in its texel cache; 1,600 groups of
four consecutive tickets, each on the four request ports and the four
slices in a random order, each on a texel of its slice picked at random;
every response port ready, each L2 request credit back one or two cycles
after the request; requests counted over 1,000 cycles from 300 cycles into
the stream, with no L2 access in that time. Verilator 5.046, seeds 1 to 10
for each cell, 1.3 s a run.

Result
------

Requests per 1,000 cycles over the ten seeds:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Texels of 96 in bank 0
     - LOADs, clean
     - atomics, clean
     - LOADs, dirty
     - atomics, dirty
   * - 48
     - 4,000 in all 10
     - 4,000 in all 10
     - 4,000 in all 10
     - 4,000 in all 10
   * - 52
     - 4,000 in all 10
     - 4,000 in all 10
     - 4,000 in all 10
     - 4,000 in all 10
   * - 56
     - 4,000 in all 10
     - 4,000 in all 10
     - 3,984 to 4,000; 4,000 in 9
     - 4,000 in all 10
   * - 60
     - 4,000 in all 10
     - 3,976 to 4,000; 4,000 in 9
     - 3,928 to 4,000; 4,000 in 6
     - 3,976 to 4,000; 4,000 in 9
   * - 64
     - 4,000 in all 10
     - 3,732 to 3,976
     - 3,608 to 3,980
     - 3,732 to 3,976
   * - 72
     - 4,000 in all 10
     - 3,397 to 3,520
     - 3,456 to 3,598
     - 3,384 to 3,540
   * - 80
     - 4,000 in all 10
     - 3,200 to 3,312
     - 3,192 to 3,332
     - 3,200 to 3,312
   * - 88
     - 4,000 in all 10
     - 2,964 to 3,072
     - 2,952 to 3,093
     - 2,964 to 3,104
   * - 96
     - 4,000 in all 10
     - 2,732 to 2,850
     - 2,752 to 2,868
     - 2,730 to 2,858

* LOADs on clean texels reach 4,000 at every split, since a window miss on
  a clean working set only reads its bank and evicts without a write-back.
* Where the stream writes (atomics, or any operation on dirty texels), a
  window miss reads its texel from its bank and writes a dirty victim back
  into the same bank. A single-port bank that holds most of the working set
  then needs more than one access per cycle at one operation per cycle, and
  the rate falls with the share of that bank: from about 60 of 96 texels,
  to about 2,700 to 2,870 with all 96 in one bank.
* An even split (48 of 96) holds 4,000 in every case, and 52 of 96 as well.
* A working set of 96 texels picked at random puts 56 or more of them in one
  bank with a probability of 12.5% (binomial, either bank), 60 or more with
  1.8% and 64 or more with 0.14%.

This is the bound of two single-port banks, not a fault of the RTL, and it
is listed as a weakness (review case S12, pending row ``bank_working_set``).
The interface states the condition in its section "Throughput and latency".
