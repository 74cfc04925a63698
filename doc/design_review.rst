=====================================
Image-atomic coalescer design review
=====================================

The coalescer's architecture was reviewed before any design work, by working
concrete cases through it step by step against the requirements: area and
pin counts against the floorplan, budgets across the boundary and the
corners, the clock and power plans, and the design's own hazards. A second
review of the corrected architecture followed, and a third review took the
response path's overflow lane, the slice's twelve-entry write-back buffer and
the fixed slice outline (cases S8 to S12). Every fault that could be
shown with a failing case is listed below with its fix, which the
*Image-atomic coalescer specification* and the *Image-atomic coalescer
interface* now contain.

The last column names the runs that cover each case. A bench run is named by
its plusargs (``+test=NAME``), a model by its file, and a flow run by its
purpose. When the bench's run list changes, correct that column here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``shd_rsp0_ready`` held low, nothing held off requests to a
       slice, so its input register was overwritten and loads were lost.
       Gating dispatch on four response credits instead would have limited
       a slice to 0.44 requests per cycle.
     - high
     - Both directions across the slice boundary are credited. An input
       buffer of eight entries covers the request credit loop, the tracker
       stops a run at a slice without credit, and each slice has four
       response slots in the top.
     - ``+test=backpressure``, ``+test=workload`` (both throughput figures,
       also with traffic on four slices only)
   * - R2
     - A core reset with 16 reads outstanding on an L2 port. The L2 kept
       returning credits and responses, so the credit counts diverged, and
       a stale response with a reused id filled another texel.
     - high
     - The L2 end of each port is reset with ``rst_core_n``, which the
       integration notes require. Keeping the counters through a core reset
       was not taken, since they would then need a power-on reset of their
       own.
     - ``+test=core_reset`` (L2 model's port end reset with the block, an
       L2 miss in the first cycle after reset)
   * - R3
     - With the window full, operation A on texel Y took the least recently
       used entry, which held X, while B on texel X registered a hit on it.
       B was then applied to Y. Two back-to-back misses on one texel also
       took two entries.
     - high
     - An operation in match compares with the operation in select and
       takes its entry. A registered hit on the entry just taken as a victim
       becomes a miss, and the lookup waits for the victim's write-back.
     - ``model/iac_pipeline.m`` (two-entry window; rule switches
       ``MATCH_TAKES_SELECT_ENTRY`` and ``VICTIM_HIT_BECOMES_MISS``),
       ``+test=eviction`` (eviction racing a request to the victim,
       back-to-back misses on one texel)
   * - R4
     - Every distance from 64 to 4095 behind ``next_ticket`` was both
       "waiting" and "duplicate". A primitive of 3,000 requests on one port
       made another port's head look old, so it was dropped and dispatch
       stopped for good. A core reset also left the shader's numbering out
       of step.
     - high
     - Only distances from 4032 to 4095 are duplicates, every other head
       waits until due, and the tickets in flight span fewer than 4032
       values. The shader's ticket counter restarts at 0 with
       ``rst_core_n``.
     - ``+test=tickets`` (wrap at 4096, one port far ahead, duplicate
       tickets), ``+test=core_reset`` (ticket 0 after reset)
   * - R5
     - A core reset cleared the pass-through stages' valid bits, and about
       five ray-intersection results were lost without a sign.
     - high
     - The pass-through stages are on no reset, and their valid bits follow
       ``ptb_in_valid``.
     - ``+test=core_reset`` (every beat leaves exactly two cycles after it
       enters, through the reset)
   * - R6
     - After one miss on a hot texel, every queued operation took two
       writes and two reads of the single-port queue SRAM. Replay ran at
       0.25 per cycle against one arriving, and the 64-entry queue
       overflowed about 85 cycles after the miss.
     - high
     - While an entry's queue replays, a new operation for that entry holds
       the input buffer until the replay ends, so the texel returns to one
       operation per cycle through the bypass.
     - ``+test=hot_texel`` (same-texel stream from a cold texel, no
       overflow, rate back to one per cycle), ``model/iac_pipeline.m``
   * - R7
     - X sat in the window while Y, in the same set and bank, refilled the
       line. When X was later evicted, its write-back to the bank either
       lost X's update or overwrote Y's data.
     - high
     - A window write-back checks the line's tag and goes straight to the
       L2 on a mismatch, which keeps same-address order because a texel
       always uses one L2 port.
     - ``model/iac_messages.m`` (two texels of one set; rule switch
       ``VICTIM_CHECKS_TAG``), ``+test=eviction`` (two texels that share a
       set), ``+test=cache_sweep`` (every line of every slice filled, evicted
       dirty and retagged from each bank)
   * - R8
     - Four slices each cycling over 40 cached texels. With the state bits
       of both texels of a set in one tag row, every operation needed four
       accesses of the single-port tag SRAM, so the block reached two
       requests per cycle instead of four.
     - high
     - The valid and dirty bits of the 512 texels are registers. The tag
       SRAM is read once per window miss and written once per refill, and
       its six spare bits hold a Hamming code for the tag.
     - ``+test=workload`` (spread figure with a working set larger than the
       window and inside the cache)
   * - R9
     - An 80 by 160 um slice leaves 3,111 um2 for cells after the macros at
       52%, while the planned flip-flops alone take 2,286 um2. A normal cell
       mix gives 57% utilization, and 61% after scan swap.
     - medium
     - The slice area is derived from the first synthesis, as cells after
       scan swap plus macros over 0.52, and the die is sized from it.
     - trial synthesis record in runs/, floorplan check (utilization and
       outline)
   * - R10
     - A 40-bit ring flit left one register-address bit and no status bit,
       so neither the register map nor the error answer for an access
       during a core reset could be carried.
     - medium
     - The ring flit is 49 bits: write, 6-bit node, 8-bit register, 32-bit
       data, acknowledge and error.
     - ``+test=ring`` (reads and writes of every register, an access during
       a core reset)
   * - S1
     - After a flush the block still held its texels. Another agent then
       wrote one of them in the L2, which is allowed between flushes, and
       the next operation in the block used the stale copy.
     - high
     - A flush invalidates every window entry and cache line after the
       write-back.
     - ``model/iac_messages.m`` (rule switch ``FLUSH_INVALIDATES``),
       ``+test=flush`` (L2 changed by the testbench after a flush, then read
       through the block)
   * - S2
     - A cache miss for texel Y sent its L2 read while the line still held
       X's tag. A window victim X was then written into the line, and Y's
       refill overwrote it, losing X's update. A lookup of X in that
       interval could also hit the old line.
     - high
     - The line is invalidated before the L2 read is sent, after its dirty
       texel, if any, is written back. A window victim goes to its bank only
       if the line is valid with the victim's tag. The refill sets tag and
       valid.
     - ``model/iac_messages.m`` (rule switch ``MISS_INVALIDATES_SET``),
       ``+test=eviction`` (on all eight slices at once), ``+test=cache_sweep``
   * - S3
     - The least recently used entry was chosen as a victim while an
       operation on it was in execute or its replay was still in flight.
       The last result was written into the new texel's entry, or the
       write-back took the value from before it.
     - high
     - An entry with an operation in execute or a replay in flight is never
       a victim. Select stalls when no other entry is available.
     - ``model/iac_pipeline.m`` (rule switch ``BUSY_ENTRY_NEVER_VICTIM``),
       ``+test=eviction`` (on all eight slices at once), ``+test=hot_texel``
   * - S4
     - A LOAD refilled a texel from its dirty cache line into the window,
       and the entry was clean because a load changes nothing. A miss on
       another tag then skipped the line's write-back, since its texel was
       in the window, and the window later dropped the clean entry, so the
       L2 kept the old value. Leaving both copies dirty instead let a flush
       that wrote the window entries first put the older value in the L2
       last.
     - high
     - On a cache-hit fill the dirty bit moves from the line to the window
       entry, so exactly one copy is responsible for the write-back.
     - ``model/iac_messages.m`` (rule switch ``DIRTY_MOVES_ON_HIT``),
       ``+test=flush``, ``+test=eviction`` (a dirty texel evicted to its
       bank, reloaded by a LOAD, its line then taken by a conflicting miss)
   * - S5
     - Four slices each cycling over 40 texels held in the cache but not in
       the window. Every operation missed the window and passed through the
       single-port queue SRAM while its entry filled, so each slice took
       about one operation in four cycles.
     - high
     - Operations that hit the cache never pass through the queue SRAM, and
       successive fills overlap. The SRAM wait queue serves L2 misses only.
       The spread figure is measured on cached texels as well.
     - ``+test=workload`` (its own figure,
       ``spread_cache_atomic_requests_per_kcycle``, on atomics that all miss
       the window and hit the cache, failing on any L2 traffic while it is
       measured), ``model/iac_messages.m`` (only an entry with an L2 read in
       flight queues operations)
   * - S6
     - Stitching by location alone put ``clk_ring`` and ``clk_core``
       flip-flops in one chain, which then crossed between asynchronous
       clocks in shift mode.
     - medium
     - Scan flip-flops are grouped by clock before they are stitched by
       location. Top chain 39 holds only ``clk_ring`` flip-flops.
     - scan shift simulation, floorplan check (chains)
   * - S7
     - Two texels of one empty set, in different banks and under different
       tags, missed back to back. Both L2 reads were in flight, and the
       later refill wrote its tag over the set while the other bank's line
       was valid, so that line claimed to hold a texel whose data it did not
       have. Found by the message model, not by reading.
     - high
     - A refill writes the line, the set's tag and the valid bit only when
       no line of the set is valid under another tag. Otherwise the texel is
       held in the window only.
     - ``model/iac_messages.m`` (rule switch ``REFILL_CHECKS_SET``),
       ``+test=eviction``
   * - S8
     - The overflow lane and spare registers of the response path: a
       response in a spare register waited as long as the lane refilled the
       skid register in every cycle, 1,401 of 1,500 cycles in a worked case.
     - high
     - The output register takes the skid and spare registers in turn while
       both hold a response.
     - ``+test=backpressure`` (both registers full at a refill 270 to 310
       times a port), ``+test=workload``
   * - S9
     - The lane's data select used the grant, which ``shd_rsp_ready`` gates,
       so the input's 470 ps budget, set at the registers' mean clock
       arrival, ran through the 136-bit select (-11.9 ps at the top's
       placement).
     - medium
     - The data select uses the round-robin choice, and the ready gates only
       the grant, the pops and the loads.
     - make_signoff_6 (the top's timing checks)
   * - S10
     - Two slices in every group and the other two places rotating over three
       pairs: a woken slice answered its first window hits two cycles early,
       and the busy slices lost cycles that their four response credits
       cannot make up (3,396 to 3,416 requests per 1,000 cycles).
     - high
     - Slices keep paced mode while the block dispatched in the previous
       cycle (``block_busy``), and enter it once the block has dispatched in
       two cycles in a row. A slice that is idle as a stream starts then
       answers at the paced latency too, so the busy slices never fall
       behind.
     - ``+test=spread_pairs`` (``make spread-pairs``, in CI), runs
       cache_spread_2 and cache_spread_3
   * - S11
     - The spine's wire budget left out the overflow lane, which at 60% of
       the M4 and M6 tracks would take the die past 230,000 um2.
     - medium
     - The floorplan counts the lane, and the lanes take 64% of the tracks.
     - top floorplan of make_signoff_6
   * - S12
     - A slice's working set of dirty texels held more in one bank than in
       the other needs more than one access per cycle of that single-port
       bank at one operation per cycle: each window miss reads its texel
       and writes a dirty victim back into the same bank.
     - low
     - None in the RTL. The interface states the rate of 4 requests per
       cycle on cached texels for the same number of a slice's texels in
       each data bank (address bit 3), used equally often; with 60 of 96 in
       one bank the rate is 3,976 to 4,000, with 80 3,192 to 3,332 and with
       all 96 2,730 to 2,868 requests per 1,000 cycles. LOADs on clean
       texels reach 4,000 with any split. Listed as a weakness.
     - run bank_split_1 (probe copy of the bench); ``+test=eviction``
       (ADDs at one per cycle over 64 dirty texels, all in bank 0 of one
       slice, so that the write-back buffer fills with bank-0 lines; every
       response checked against the reference)

One point raised in the first review was not a fault. The count of nine
cycles of load hit latency seemed to leave out the slice's own response
register, but the execute stage writes its result into that register, so the
count stands at nine against the allowed ten. The bench figure
``hit_load_latency_cycles`` of ``+test=workload`` measures it.

The remaining bench runs cover the interface without a review case behind
them: ``+test=opcodes`` (every opcode, CMPXCHG, compares of values that
first differ at each bit, and the unused opcodes),
``+test=ring_reset`` (a ring reset alone in mid-traffic, and a ring access
in the first cycle after it), ``+test=random`` (mixed traffic against the
reference model) and ``+test=cache_sweep +tag_upset=128`` (every cache line
of every slice through a fill, a dirty eviction and a retag from each bank,
then fills, hits, retags and a flush on the sets of tag rows 128 to 161, whose
model keeps a different bit of each row upset, each step with the L2 traffic
of a cache without upsets).
