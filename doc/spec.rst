====================================
Image-atomic coalescer specification
====================================

The image-atomic coalescer sits in the GPU's texture and image unit, between
the shaders and the L2. It takes image atomics and loads on four shader ports,
spreads them over eight address-interleaved slices, and applies the operations
on each texel in primitive order. Hot texels stay in the slices, in a match
window of in-flight texels and a texel cache behind it, so the L2 sees one
fill and one write-back where the shaders issued many operations. The chip
has eight texture and image units, and one coalescer sits in each.

The block is built on ASAP7 and closed at 850 MHz (a period of 1,176 ps) at
the slow corner, SS 0.63 V 100 C, with an aging derate for a 15-year mission
profile. Everything that you can see at its pins, including the operations,
the ticket rules, the registers and the outcome wherever requests meet, is
specified in the *Image-atomic coalescer interface*. This guide tells you how
the block is built, and derives its main sizes and margins. Figures marked as estimates
rest on planning assumptions or on the SRAMs' typical-only models, and are
replaced by measured figures as the flow produces them.

Levels and units
================

The design has two levels. ``iac_slice`` is a hard partition, hardened once
and placed eight times as ``u_slice_0`` to ``u_slice_7``. ``iac_top`` holds
the eight slices, the logic that they share and the pass-through pipeline.

.. list-table:: Top-level units
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Module
     - Contents
   * - Shader ports
     - ``iac_shader_port`` (4)
     - Input skid register pair, response output, skid and spare registers
   * - Ticket tracker
     - ``iac_ticket_tracker``
     - ``next_ticket``, head compare, dispatch mask, request credits of the
       slices
   * - Request crossbar
     - ``iac_request_xbar``
     - Four request lanes along the spine, one 4:1 tap per slice
   * - Response crossbar
     - ``iac_response_xbar``
     - One response lane per port and one overflow lane for all ports,
       four response slots per slice, an 8:1 select per lane with
       round-robin grant
   * - L2 arbiter
     - ``iac_l2_arbiter``
     - Two ports, each shared by the four slices whose number has the same
       bit 0, credits, response routing by id
   * - Ring node
     - ``iac_ring_node``
     - Ring node on ``clk_ring``, handshake crossing, core-domain register
       file
   * - Pass-through
     - ``iac_passthrough``
     - Two 257-bit stages on ``clk_core``

.. list-table:: Slice units
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Module
     - Contents
   * - Input buffer
     - ``iac_slice_input``
     - Eight requests, request credits to the tracker
   * - Match window
     - ``iac_match_window``
     - ``WINDOW_DEPTH`` entries, each with a 37-bit address, state, the
       128-bit texel value and the head and tail of its wait queue
   * - Atomic ALU
     - ``iac_atomic_alu``
     - Four 32-bit channels, result bypass to the next operation on the same
       entry
   * - Texel cache
     - ``iac_texel_cache``
     - Direct mapped, 256 sets of two texels, tag SRAM, valid and dirty
       registers, two data banks, fill and eviction
   * - Wait queue
     - ``iac_wait_queue``
     - Operations queued behind an entry whose L2 read is pending, linked per
       entry
   * - Write-back buffer
     - ``iac_writeback_buffer``
     - Twelve dirty victims on their way to a bank or to the L2
   * - L2 interface
     - ``iac_slice_l2``
     - Fill and write-back requests, response capture

``WINDOW_DEPTH`` is the only sizing parameter. It was planned at 32 entries,
may be set between 24 and 48 after the first synthesis, and is 24 (see
`Size`_).

Every SRAM is instantiated through a wrapper (``iac_sram_256x128``,
``iac_sram_256x34``, ``iac_sram_128x64``). So are the clock gates
(``iac_clock_gate``, an integrated clock gate whose test enable is
``scan_en``) and the synchronizers (``iac_sync``, two flip-flops).

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Clock
     - Frequency
     - Contents
   * - ``clk_core``
     - 850 MHz in mode ``func``, 100 MHz in mode ``shift``
     - Everything except the ring node. 850 MHz is one eighth of the SoC's
       LPDDR5X-6800 data rate.
   * - ``clk_ring``
     - 100 MHz in both modes, asynchronous to ``clk_core``
     - The ring node and its side of the register crossing

In mode ``func``, ``scan_en`` is 0. In mode ``shift``, ``scan_en`` is 1 and
both clocks run at 100 MHz. The design has full scan and clock gating, and
every reset is synchronous.

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_ring_n``,
synchronous to its clock at the pin. The top registers each reset once, and
its own logic uses that copy. ``rst_core_n`` is then pipelined through two
more registers to the slices, so a slice's boundary registers enter and
leave reset three cycles after the pin, two cycles after the top. The slice
registers the reset once more before it fans out, so its units leave reset
one cycle after its boundary registers, which stay in reset until then. Every ready, valid and credit output
is forced to 0 from the registered copy, so it falls in the cycle after the
pin is sampled low. The top dispatches nothing to a slice before the slice has left
reset, because the first request that the ports can take reaches a slice's
input register no earlier than the cycle in which the slice works again.
The top registers that sample slice outputs (credits, responses and L2
requests) are held in reset by a further copy until the slices have left
theirs. Without it, a core reset of one or two cycles lets the top count a
credit that a slice returned from before the reset, and the slice's credit
count then exceeds its input buffer.

The pass-through stages are on no reset. Their valid bits follow
``ptb_in_valid``, which the SoC keeps defined, so the bus keeps its two-cycle
latency through a core reset.

The registers live in the core domain, so a ring reset alone leaves the
datapath running with its settings. A ring access crosses into the core
domain by a request and acknowledge handshake through ``iac_sync``. The core
domain's reset state also crosses into the ring domain through ``iac_sync``,
so that the ring node can answer an access during a core reset with an error
instead of waiting. After a reset of either domain alone, the handshake must
restart from its idle state on both sides, so that the first access after the
reset is answered normally. After each answer and after a ring reset, the
ring node waits three ring cycles and then for the synchronized acknowledge
to be low before it sends the next request into the core domain, so that a
late acknowledge of an earlier access never answers a new one.

Operations and ordering
=======================

The operations, the ticket rules and the dispatch rule are given in the
*Image-atomic coalescer interface*, sections "Opcodes" and "Tickets and
ordering". This section describes how the block keeps them.

Each shader port has a skid pair of input registers. Its ready comes from a
register, so the second register takes the request that arrives in the cycle
in which ready falls. The ticket tracker compares the ticket at the head of
each port with ``next_ticket`` and forms the dispatch mask of the run. The
duplicate test is a single compare, because the duplicates are exactly the
values of *d* whose top six bits are all ones.

The ticket window of 4032 follows from that test. The duplicate zone covers
the 64 tickets just behind ``next_ticket`` (4096 - 64 = 4032). Every legal
head lies less than 4032 tickets ahead of ``next_ticket``, so one port may run
ahead of the others by a primitive of up to 4031 requests and still not look
like a duplicate.

Ticket order reaches every texel by construction. A run is dispatched in
ticket order and takes at most one request for each slice, and each slice
takes its requests through one lane tap in dispatch order. A slice keeps
that order through its input buffer, its pipeline and its wait queue, as
`Slice`_ describes, and one texel is always held by one slice. Unused opcodes
are answered at the top and never reach a slice.

Top level
=========

The top is a horizontal spine of logic between two rows of four slices (see
`Floorplan`_). The request lanes run east along the spine past every slice
tap, and the response lanes run west to the shader ports.

Slice boundary
--------------

The boundary between the top and a slice is registered on both sides, and
both directions are credited. No combinational path and no ready signal
crosses it. Every slice output comes from a flip-flop, and every slice input
goes straight into a flip-flop. The slice knows nothing of its own number.
The top adds the slice bits to the L2 address and routes L2 responses by id.

.. list-table:: Slice boundary credits
   :header-rows: 1
   :widths: 22 20 58

   * - Credit
     - Count
     - Returned
   * - Request
     - 8 per slice, held by the tracker
     - When an entry leaves the slice's input buffer (``req_credit``)
   * - Response
     - 4 per slice, held by the slice
     - When one of the slice's response slots in the top drains
       (``rsp_credit``)
   * - L2 request
     - 4 per slice, held by the slice
     - When the arbiter forwards one of the slice's requests to the L2
       (``l2_req_credit``)

L2 responses to a slice are always accepted, at most one per cycle, because
the slice reserved the window entry before it sent the read.

Each count is set by its credit round trip, so that one slice sustains one
transfer per cycle in each direction.

.. list-table:: Credit round trips
   :header-rows: 1
   :widths: 16 64 20

   * - Credit
     - Cycles of the loop
     - Depth
   * - Request
     - Dispatch, lane tap, slice input register, pop from the buffer,
       credit output register, credit tap in the spine, counter (7)
     - 8, one spare
   * - Response
     - Slice output register, response slot, slot drain with credit
       register, slice credit input and counter (4)
     - 4
   * - L2 request
     - Slice L2 output register, arbiter queue, forward to the port
       register with credit register, slice credit input and counter (4)
     - 4

A full response port therefore stops the response crossbar first, then the
slice's execute stage, its input buffer, the tracker, and finally
``shd_reqN_ready``. No transfer is dropped on the way.

L2 ports
--------

Each L2 port serves four slices, each with four requests queued at the
arbiter, so 16 request credits let a port pass on every queued request
without waiting. The block's part of the request credit loop is four cycles
(grant register, request output register, credit input register, counter),
so the 16 credits sustain one request per cycle on a port as long as the L2
returns each credit within 12 cycles of taking the request. The 8
response credits cover the response loop. The block's part of that loop is
two cycles (input register, credit output register), since the credit leaves
as the response is captured, which leaves six cycles for the L2 to take the
credit and launch the next response (an estimate of the L2's side).

Requests for one texel always use one port, because address bit 0 selects
both the slice pair and the port. A slice sends its L2 requests through one
queue in the order that it issues them, and the arbiter keeps each slice's
order, so a write-back of a texel always reaches the L2 ahead of a later read
of it.

Load hit latency
----------------

A load that hits the match window passes nine register stages. The register
of cycle 1 takes the request on the edge on which it transfers, and the
shader sees the response on the edge that ends cycle 9. The interface's limit
is ten cycles, which leaves one cycle of margin.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Stage
     - Register that holds the request or its result
   * - 1
     - Port
     - Port input register
   * - 2
     - Dispatch
     - Dispatch register of the tracker
   * - 3
     - Lane tap
     - Tap register of the slice in the spine
   * - 4
     - Slice input
     - Slice input register (an empty input buffer is bypassed)
   * - 5
     - Match
     - Registered hit vector
   * - 6
     - Select and read
     - Entry index and value
   * - 7
     - Execute
     - Slice output register
   * - 8
     - Slice tap
     - Response slot in the spine
   * - 9
     - Response port
     - Response port output register, seen by the shader

Inside the slice, a request sampled at the slice pin on edge *t* gives its
response at the slice pin after edge *t* + 3.

Response path
-------------

Each slice's responses enter its four response slots in the spine, which
leave in order. Each shader port has a lane with an 8:1 select over the
slots' heads that are for the port, plus its own answer queue, and a
round-robin choice. At four requests per cycle every port returns a response
in every cycle, so a port has no spare cycle in which to catch up when two
slices' heads for it arrive together. The top therefore has one overflow
lane, shared by the four ports. In each cycle it takes one head that its
port's lane did not choose, picked round-robin over the slices, and moves it
into that port's spare register. The slot pops, so the slice's credit returns
as if its port had taken it, and the slots behind it are not held.

Each shader port has three response registers. The output register drives
the port, the skid register takes the lane's response when the output
register is busy, and the spare register takes the overflow lane's. The
output register refills from the skid or the spare register, taking them in
turn while both hold a response, and straight from the lane when both are
empty. The order of responses on a port is free, and the turns keep either
register from waiting more than one refill behind the other.

.. list-table:: Response readies of a shader port
   :header-rows: 1
   :widths: 30 70

   * - Ready
     - Condition
   * - Lane
     - The skid register is empty, or it moves to the output register in
       this cycle
   * - Overflow lane
     - The spare register is empty (a registered condition)

The lane's ready counts the response that the shader takes in the same
cycle, so the registers hold a backlog of two responses while the port still
returns one per cycle. The input budget of ``shd_rsp_ready`` is set at the
registers' mean clock arrival, so its path must end within the 706 ps that
remain. The ready therefore gates only each lane's grant, which pops the
slot, loads the registers and moves the round-robin pointer. The lane's data
select and the overflow lane use the choice, which does not depend on it.

A slice that answers out of step with the others of its group makes those
meetings. A slice at one request per cycle that has lost a cycle stays one
cycle late until the dispatch pauses, and the overflow lane absorbs one such
meeting per cycle. A slice that is idle while a stream starts or runs would
answer its first window hits two cycles early outside paced mode, so the top
sends every slice ``block_busy``, a register that is high in the cycle after
any dispatch. A slice enters paced mode once it has been high for two cycles
in a row and leaves it only while it is low (rule 8 of the pipeline rules).
Only window hits of a stream's first two groups can still be answered early,
and no older response is then in flight for them to meet.
With the block idle, a lone window hit is answered in 9 cycles.

Other top units
---------------

The response crossbar gives each shader port an 8:1 select over the slices'
response slots with a round-robin grant, and answers duplicates and unused
opcodes on their own ports. `Response path`_ describes the overflow lane.
The L2 arbiter takes the four slices of a port in round-robin order, adds the slice bits to the address and to the id, and
routes each response to the slice named by its id bits [7:6] and the port.
The ring node removes its own requests from the ring, forwards every other
flit in one cycle, and runs the register accesses through the handshake
crossing. The pass-through unit is two 257-bit register stages whose data
registers load only when the stage's valid input is 1.

Slice
=====

A slice receives at most one request per cycle from its lane tap. The
requests enter the input buffer, which is bypassed when it is empty, and then
pass the stages below. An operation that hits the window goes from select
straight to execute, or through the two-entry hit buffer while execute is
taken. An operation that misses the window takes a victim in select and
passes lookup and decision before it executes or, on a cache miss, joins the
wait queue.

.. list-table:: Slice pipeline
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - Input register
     - The request leaves the input buffer, which returns a request credit.
   * - Match
     - The address is compared with every window entry and with the
       operation in select. The hit vector is registered before it fans out.
   * - Select and read
     - The hit vector becomes an entry index. A hit reads the entry's value
       as it goes to execute, from select or from the hit buffer. A miss
       allocates an entry and launches the tag and bank read.
   * - Lookup
     - Window misses only. The tag and bank outputs are registered.
   * - Decision
     - Window misses only. A cache hit goes to execute with the bank data
       and takes the line's dirty bit. A cache miss queues the operation and
       starts the L2 read.
   * - Execute
     - The ALU applies the operation, and the response goes into the slice
       output register.
   * - Write
     - The result is written into its entry, one cycle after execute. Until
       then the bypass forwards it.

Pipeline rules
--------------

These rules keep one texel in one entry and every operation in ticket order.

#. An operation in match with the same address as the operation in select
   takes that operation's entry, whether that operation hit or is
   allocating the entry.
#. A registered hit on the entry that the operation in select has just taken
   as its victim becomes a miss.
#. The result of an operation is muxed straight into the ALU operand of the
   next operation on the same entry in the following cycle. When the
   operation in execute waits for a response slot, the bypass keeps the
   previous result for its entry until that operation executes, because the
   operation read the entry in the cycle of the previous write.
#. An operation that reaches an entry whose L2 read is pending joins the wait
   queue.
#. While an entry has queued operations, a window hit on that entry waits in
   select until the replay has ended, or joins the queue behind them as rule
   7 allows while the entry's L2 read is pending. Newer operations therefore
   never join a queue that is draining, and the texel returns to one
   operation per cycle through the bypass. The fill can land after an
   operation has registered a hit on the pending entry and before it
   executes.
#. When the wait queue can't take an operation, an operation that would join
   it waits where it is, in select, at the head of the hit buffer or in the
   decision stage. The queue takes none while it is full or a replay runs,
   and none in the cycle after it took one, in which it writes that
   operation's second row.
#. Operations reach execute, or the wait queue, in the order in which they
   left select, and a replay goes ahead of them. A window hit behind a miss
   that is still in lookup or decision waits in the hit buffer, so that
   select takes an operation in every cycle. From a window miss on, every
   window hit waits until two cycles after it left select, as a miss does.
   This paced mode also starts once the block has dispatched in two cycles
   in a row (``block_busy`` high at the slice's pin register in two
   consecutive cycles). It ends once select and the stages between select
   and execute have been empty for two cycles in a row and the block
   dispatched nothing in the previous cycle. Every operation then executes
   three cycles after select, and the responses of one dispatch leave the
   slices together, also when a slice has been idle while the others ran or
   since before the stream began. A lone request keeps the block busy for
   one cycle only, so it is not paced. The head of
   the buffer joins the wait queue when its entry's L2 read is pending, and
   waits while its entry has queued operations. A hit on an entry with queued
   operations never enters the buffer. It joins the wait queue straight from
   select when the entry's read is pending and no operation is between select
   and execute, and otherwise waits in select. A hit also waits in select
   while the buffer is full.
#. An entry with an operation in select, in execute (including one that waits
   for a response slot) or in the write stage, with a hit in the hit buffer,
   with a replay in flight, with queued operations or with a pending fill is
   never chosen as a victim. Select stalls when no other entry can be taken.

The forwarding loop of rule 3 is the execute stage. One 32-bit add or
compare and the bypass mux must fit in a cycle. At the period of 1,176 ps,
less 35 ps of setup uncertainty, the aged setup derate of 1.09 leaves
1,047 ps of cell delay at the slow corner for the clock-to-output, the ALU,
the mux and the setup of the entry register. The match compare (24 entries
by 37 bits) is registered before its hit vector reaches the entry read mux
and the queue select, so neither of the two risks shares a cycle with the
other.

Texel cache
-----------

The texel cache holds 512 texels in 256 sets of two, one texel of a set in
each data bank. Address bit 3 selects the bank, bits [11:4] the set, and
bits [39:12] form the 28-bit tag. The tag SRAM holds one tag for each set,
shared by its two lines. The six bits of each 34-bit tag row beyond the tag hold a
Hamming code that corrects a single-bit error in the tag (six check bits
cover 28 data bits, since 2\ :sup:`6` >= 28 + 6 + 1). The valid and dirty
bits of the 512 texels are kept in registers, so a window eviction costs no
tag SRAM access. The tag SRAM is read once for each window miss and written
once for each refill. It is read again only when a lookup stalls in its
stage, or when a refill of its set makes the first read stale.

A window miss is handled by these rules.

#. The slice allocates a free entry, or else the least recently used entry
   that rule 8 above allows.
#. A dirty victim is written back to its bank when its cache line is valid
   and holds the victim's tag, and straight to the L2 otherwise. This check
   must not read the tag SRAM. A lookup whose own line has a write-back
   buffered launches only as that write-back is written, and takes the
   written data in place of the bank's output.
#. On a cache hit, the entry is filled from the bank in three cycles. The
   dirty bit moves from the cache line to the window entry and the line
   becomes clean, so exactly one copy is responsible for the write-back.
#. On a cache miss under another tag, every dirty line of the set whose
   texel is not in the window is first written back to the L2, and both
   lines of the set are then invalidated, since they share the tag. Only
   then is the L2 read sent, with the window entry's number as its id. Until
   the refill, a window victim of that set goes straight to the L2 (rule 2).
#. The refill from the L2 always fills the entry. It writes the line's data,
   the set's tag and the line's valid bit only when no line of the set is
   valid under another tag. Otherwise the cache is left as it is, and the
   texel is held in the window only.

If two L2 reads for one set could be in flight at once, for example after two
misses on a set with no valid line, their refills could return in either
order. Without the condition of rule 5, the later refill would relabel the
other bank's line, which would then claim to hold another texel. The slice
keeps a cache miss in the decision stage while a refill or a buffered
write-back of its set is pending, so at most one read of a set is in flight
and the condition of rule 5 always holds.

At any time at most one copy of a texel inside the slice is dirty: the window
entry, the victim being written back, or the cache line. A texel can also
have an L2 write in flight while a newer dirty copy exists, which is safe
because the L2 keeps the requests for one texel in order and the texel always
uses one port.

Rule 2 keeps a later refill of the same line from being overwritten, since a
victim whose line now holds another tag goes to the L2 and stays on its own
L2 port. Note that an operation whose texel misses the window and hits the
cache needs two bank accesses when its victim is dirty, a read of its own
texel and a write of the victim. The write-back buffer holds twelve victims,
each a different texel, so they can leave in any order. Each cycle it offers
the lowest entry whose bank the operation in select does not read, and the
write is made when that bank is free. When no operation in select is about
to read, it offers the lowest entry of the bank that holds more of the
buffered write-backs. A full buffer forces its offered entry out and takes
the new victim in its place, and the slice stalls only when every entry is
in the bank that the lookup reads.

On random traffic over cached dirty texels at one operation per cycle, about
three operations in four launch a read and push a dirty victim, so the two
banks take about 1.5 accesses per cycle and the buffer drains at most one
write-back per cycle. With eight entries and no bank rule, the buffer filled
with write-backs of one bank often enough to cost a slice one cycle in about
every 6,000 (run cache_spread_2). A slice at one request per cycle never
makes up a lost cycle, and each one beyond the single spare request credit
stops the dispatch for a cycle. The twelve entries and the bank rule removed
every such stall in the runs of that record.

Spread traffic must reach four requests per cycle on texels in the cache as
well as in the window. Operations that hit the cache therefore never pass
through the single-port wait-queue SRAM, the cache fills of successive misses
overlap, and the slice takes one such operation per cycle. The SRAM wait
queue serves L2 misses only. A window hit could reach execute one cycle
after select, and a cache hit reaches it three cycles after, so the two
would meet at execute whenever a hit follows a miss by one or two cycles.
Rule 7 of the pipeline rules keeps them in select order at one latency
instead, so that the decision stage never waits and the lookup behind it
never has to read again. Two hits at most wait at a time, which the two
entries of the hit buffer hold.

At four requests per cycle, each slice of a group takes one request and gives
one response in every cycle, and so does each shader port. A slice that has
lost a cycle gives responses that meet another slice's at a shader port.
`Response path`_ gives how the top takes such a response without stopping
the slice, and how paced mode keeps every slice at one latency.

Wait queue
----------

The wait queue holds 64 operations in the 128x64 SRAM. Each takes two rows
for its 128-bit operand, and its opcode, tag, port and link sit in a register
array. Each window entry keeps the head and tail of its own list. When the L2
read of an entry returns, its queued operations replay in order, one every
two cycles, because each takes two rows of the single-port SRAM. Rule 5
above bounds the stall that a hot texel sees after a miss to the replay of
the operations that arrived while the read was pending.

Flush
-----

A flush is started from the ring. The request ports stop taking requests, the
tracker dispatches every head that comes due until no head is due, and then
``flush_req`` rises to every slice. Each slice completes its operations in
flight, including those in its wait queue, writes every dirty window entry
and every dirty cache line back to the L2, invalidates every window entry and
every cache line, and raises ``flush_done``. Because exactly one copy of a
texel is dirty, the order in which a slice writes back its window entries
and its cache lines is free. When every slice is done and
every L2 request credit has come back, the flush ends and ``flush_req``
falls. The outcome seen at the ports is given in the *Image-atomic coalescer
interface*, section "Flush".

Protocol models
---------------

The ticket dispatch, the wait-queue replay and the fill and eviction rules
are model-checked in Murphi at the smallest size at which requests collide:
two shader ports, one slice with two window entries and a wait queue of two
operations, and three texels that share a cache set and an L2 port, two of
them in one bank under different tags. The message model
(``model/iac_messages.m``) treats every message that a state does not expect
as an error. The pipeline model (``model/iac_pipeline.m``) steps the slice
pipeline cycle by cycle, with its tables and only the stalls and bypasses
listed in `Pipeline rules`_. Both check ownership, data, order and freedom
from deadlock. ``make model`` runs them outside continuous integration, each
within five minutes, and ``make -C model model-faults`` shows that breaking
any one of the rules above is found. The message model leaves out the other
slices of the L2 port and ticket wrap. The pipeline model leaves out the
contents of the cache and the L2 and has a write-back buffer of one entry,
as the README of the model folder describes.

The models settled these points, which the rules above now state: a
replacement writes back and invalidates both lines of its set, a refill
updates the cache only when no line of its set is valid under another tag,
the bypass holds its result while execute waits for a response slot, and an
operation in select waits for a replay that its entry's fill has started,
and a window hit joins the wait queue from select only with nothing between
select and execute, since it would otherwise overtake an older hit on its
entry that waits in the hit buffer.
Stopping the tracker at the start of a flush, instead of dispatching the
heads that come due, deadlocks the flush.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 16 12 26

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Contents
   * - Data banks
     - ``fakeram_256x128``
     - 2
     - 16.72 by 84.00
     - 2,808.96
     - Cached texels, bank by address bit 3
   * - Tag
     - ``fakeram7_256x34``
     - 1
     - 8.93 by 42.00
     - 375.06
     - 28-bit tag and 6-bit Hamming code
   * - Wait queue
     - ``fakeram7_128x64``
     - 1
     - 16.72 by 21.60
     - 361.15
     - 64 queued operands, two rows each

The four macros of a slice take 3,545 um2, and the block has 32. Every pin is
on the macro's left edge, on M4. The SRAMs have only a typical timing view,
so their timing figures are estimates. The IR analysis assumes 3 mW for each
data bank and 1.5 mW for each smaller macro, which is 9 mW for a slice and
72 mW for the block. The kit ships only an empty stub for
``fakeram7_128x64``, so the project has its own behavioural model of it.

Size
====

The block is planned at about 594,000 standard cells as placed, with 32
SRAMs. The plan holds the counts that the flow measured on the RTL of commit
a72cd86 at ``WINDOW_DEPTH`` 24, rounded, and the project's cells check holds
the placed total of both levels to it within 5% either way.

.. list-table::
   :header-rows: 1
   :widths: 28 22 26 24

   * - Part
     - Synthesized
     - As placed
     - First estimate
   * - Slice
     - about 49,000
     - about 63,000
     - 23,000
   * - Top
     - about 48,000
     - about 89,000
     - 17,000
   * - Block, eight slices and the top
     - 
     - about 594,000
     - about 201,000

The first estimate counted too few flip-flops in each unit and almost no
repeaters, and it left out the clock trees and hold buffers. The plan is
corrected to the measured counts. It is neither padded nor cut to meet the
estimate, and no RTL changes for size.

The RTL frozen at commit 33e461f gave 41,723 cells after synthesis and
53,726 as placed in the slice, and 518,273 over the block (run
make_signoff_1). The slice's hit buffer, select order and eight-entry
write-back buffer (commits 2be6195 and a72cd86) add 7,618 cells after
synthesis, and the flip-flops, repeaters and hold buffers that come with them
add 9,439 as placed.

Match-window depth moves the size most. A slice synthesizes to 41,719 cells
at 24 entries, 46,463 at 32 and 58,191 at 48 on the frozen RTL (runs
window_depth_24, window_depth_32 and window_depth_48), so ``WINDOW_DEPTH`` is
24, the allowed value nearest the first estimate.

The tables below derive the plan from the databases of run make_signoff_5:
the slice's final database and the top's database after its ECO. Each
standard cell is counted under the step that made it. Synthesis gives 49,341
cells for the slice and 47,787 for the top. These counts include the slice's
four SRAMs, the top's eight slices, and the buffers that synthesis inserts,
which placement removes before it buffers the placed nets again.

.. list-table:: Slice cells as placed
   :header-rows: 1
   :widths: 24 12 64

   * - Cells
     - Count
     - Contents
   * - Flip-flops
     - 12,413
     - By unit in the table below
   * - Logic
     - 32,732
     - Match compare, ALU, selects and control, with 202 clock gates
   * - Repeaters and buffers
     - 9,492
     - Repair to the 90 ps transition limit, port buffers
   * - Clock tree
     - 2,018
     - Tree buffers, the clock port's BUFx24, dummy loads and 188 padding
       buffers
   * - Hold buffers
     - 6,510
     - 
   * - Total
     - 63,165
     - 

.. list-table:: Slice flip-flops by unit
   :header-rows: 1
   :widths: 44 28 28

   * - Unit
     - First estimate, 32 entries
     - Measured, 24 entries
   * - Match window
     - 6,000
     - 4,291
   * - Input buffer, 8 requests
     - 1,432
     - 1,622
   * - Wait queue, with its register array
     - 1,280
     - 1,754
   * - Texel cache, with the valid and dirty bits of 512 texels
     - 1,024
     - 1,273
   * - Pipeline, hit buffer, write-back buffer and L2 registers
     - 700
     - 3,473
   * - Total
     - 10,436
     - 12,413

The window's 24 entries hold about 179 flip-flops each, close to the 186
bits that the estimate gave an entry. Every other unit holds more than the
estimate counted. The eight-entry write-back buffer of that RTL alone holds
1,393. The tables count make_signoff_5's databases, on the RTL of commit
a72cd86. The present RTL adds four write-back entries of 171 bits to each
slice and a spare response register of 136 bits to each shader port, and its
counts come with make_signoff_6.

.. list-table:: Top cells as placed
   :header-rows: 1
   :widths: 24 12 64

   * - Cells
     - Count
     - Contents
   * - Flip-flops
     - 17,645
     - L2 arbiter 5,912, of which 5,600 in its queues of four requests for
       each slice, response crossbar 4,636 in 32 slots, shader ports 2,100,
       request crossbar 740, pass-through 257, ring node 193, and 3,807
       lane, port and control registers
   * - Logic
     - 26,918
     - Crossbar selects, arbiters, ticket tracker, ring node, with 106 clock
       gates
   * - Repeaters and buffers
     - 34,188
     - Repair to the 90 ps transition limit on lanes up to about 450 um
       long, and 3,580 buffers on wires over 50 um after global routing,
       port buffers
   * - Clock tree
     - 4,263
     - Trunk and tree buffers, dummy loads, and the delay buffers that pad
       the top's registers to the slices' insertion
   * - Hold buffers
     - 5,776
     - 
   * - Total
     - 88,790
     - 

The first estimate counted about 9,600 flip-flops at the top and gave the L2
arbiter 2,000 cells, without its queues. Over the block the count is
8 x 63,165 + 88,790 = 594,110 standard cells (counted on make_signoff_5's
databases).

The limits' ``cells`` settings, 46,000 for the slice and 34,000 for the top,
are twice each level's first estimate. The sign-off holds a level's
synthesized netlist to 1.5 times that setting, 69,000 and 51,000 cells, so
the settings are the sign-off's synthesis ceilings, not a statement of the
planned size. Both levels synthesize below them.

Floorplan
=========

Slice outline
-------------

The slice area was planned as the standard-cell area after scan swap plus
the 3,545 um2 of macros, divided by the starting utilization of 0.52. The RTL
of the first layouts gave the outline of 100.656 by 204.120 um, and the flow
now sets that outline directly. The hit buffer, the operation order, the
twelve-entry write-back buffer and the paced-mode rule took the cells after
scan swap from 6,997 to 8,598 um2, so the utilization inside the outline is
0.600, which the floorplan check holds to 0.59 to 0.61. The top's outline
then stays within the specification's die area of 230,000 um2. With the first estimate
above, each flip-flop becomes a scan flip-flop of 0.3645 um2 and the other
cells average 0.09 um2:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term
     - um2
   * - 10,436 scan flip-flops at 0.3645 um2
     - 3,804
   * - 12,564 other cells at 0.09 um2
     - 1,131
   * - Standard cells
     - 4,935
   * - Macros
     - 3,545
   * - Slice area, (4,935 + 3,545) / 0.52
     - 16,308

With an outline of about 2:1 this is about 90 um by 181 um. The figure is a
planned value. The outline is set from the first synthesis's cell area by the
same formula, and the run records keep the measured figures. The outline puts the upright 84 um data banks at the far
end and leaves about 181 - 84 = 97 um of height for the logic near the pin
edge.

The slice's pins sit on the short edge that faces the spine, on M3 and M5,
with the clock pin at the middle of that edge. The slice has about 640
signal pins, and a 90 um edge offers 2,500 tracks on M3 and 1,875 on M5, so
the pins take about 15% of them. The match window, the ALU and
the pipeline sit near the pin edge. The two data banks stand at the far end
against the two side edges, with their pin sides (M4, the macro's left edge)
turned toward the centre, so the bank against the west edge is mirrored
about its vertical axis (MY). The tag SRAM and the wait-queue SRAM sit
between the banks, nearer the logic.
That leaves about 90 - 2 x 16.72 = 57 um between the banks for the two
smaller macros (8.93 and 16.72 um wide) and their keep-outs. Each macro keeps
a keep-out of about 2 um on its pin side for hold buffers, about five for
each input pin (an estimate).

Top outline
-----------

The slices stand in two rows of four, with their pin edges facing a
horizontal spine of top logic. The upper row is placed R0 with its pins on
its south edge, and the lower row is mirrored (MX) with its pins on its north
edge, so every slice reaches the spine over the same short distance. A west
column holds the shader ports, the ticket tracker and the response crossbar,
next to the shader pins. An east column holds the L2 arbiter next to the L2
pins. The ring node and the scan pins sit at the west edge.

The spine's height comes from the wires that run along it on the horizontal
layers M4 and M6.

.. list-table:: Lane wires along the spine (estimate)
   :header-rows: 1
   :widths: 40 40 20

   * - Lanes
     - Wires each
     - Wires
   * - 4 request lanes
     - valid, slice 3, address 37, operand 128, opcode 4, port 2, tag 8
     - 732
   * - 4 response lanes
     - valid, data 128, tag 8
     - 548
   * - Overflow lane
     - valid for each port 4, data 128, tag 8
     - 140
   * - 2 L2 request lanes
     - valid, write, address 40, data 128, id 8
     - 356
   * - 2 L2 response lanes
     - valid, data 128, id 8
     - 274
   * - Total
     - 
     - 2,050

M4 gives 1 / 0.048 = 20.8 tracks per um of height and M6 gives
1 / 0.064 = 15.6, together 36.5. With 64% of the tracks given to the lanes
and the rest left for the power straps and local wiring, the spine is
2,050 / (0.64 x 36.5) = 88 um high. The share was 60% before the overflow
lane, which at 60% would have taken the die past its 230,000 um2. The flow
counts the lanes at the slice's pins (139 bits a response lane, with the
port bits) and gives 87.21 um in whole rows. The top holds about 9,600 flip-flops,
most of them in the 32 response slots of 139 bits, and with its other cells
takes about 4,200 um2 (an estimate). That is 12% of a spine 87 um by about
400 um, so the spine's height is set by its wires, not by its cells. The
first synthesis gave 17,679 flip-flops and 8,025 um2 (run iac_top_synth_1),
23% of that spine, so the wires still set its height.

Every gap between two slices is a plain channel of at most 12 um. The
pass-through bus enters on the north edge over the central gap between slice
columns 1 and 2, runs down that gap to its two stages in the spine, and
leaves on the south edge. Its 257 pins lie on the vertical layers M3, M5 and
M7 at the edge. In the channel, M5 and M7 alone give 250 and 187 tracks in
12 um, so the bus needs 59% of those two layers.

The die is set by the slices and the spine. Its height is two slices and the
spine, 2 x 181 + 87 = 449 um. Its width is four slices, three channels and
the two columns, 4 x 90 + 3 x 12 + about 20 = 417 um. Both are estimates
that follow the slice outline. With the measured slice outline of 100.656 by
204.12 um (run slice_place_6), the floorplan run iac_top_floorplan_1 set the
die at 460.944 by 495.450 um, with an 86.67 um spine and 11.664 um channels.
With the overflow lane, the spine is 87.21 um and the die 460.944 by
495.990 um (228,624 um2), from a floorplan of the top on the slice's views
of make_signoff_5 (run cache_spread_2).

.. list-table:: Top-level pins
   :header-rows: 1
   :widths: 30 16 54

   * - Pins
     - Edge
     - Layers
   * - Shader ports, ring, ``ring_node_id``, scan, clocks and resets
     - West
     - M4 and M6
   * - L2 ports
     - East
     - M4 and M6
   * - ``ptb_in_``
     - North, over the central channel
     - M3, M5 and M7
   * - ``ptb_out_``
     - South, under the central channel
     - M3, M5 and M7

Slices route on M1 to M6, and the top on M1 to M7. M8 and M9 carry power
only.

Clock tree
==========

Each slice has its clock pin at the middle of its pin edge and a trunk on M5
and M6 with leaves below. The top runs a trunk on M6 and M7 along the spine,
from the clock pin at the west edge to the eight slice clock pins and the
top's registers. ``clk_ring`` drives only the ring node and its side of the
crossing, at the west edge, and has its own small tree.

The clock tree of each domain has a skew of at most 100 ps and an insertion
delay of at most 595 ps through the hierarchy. The insertion delay is shared
out as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget at SS
   * - Top clock pin to any slice clock pin
     - 270 ps
   * - Slice clock pin to any slice register or memory
     - 300 ps
   * - Margin
     - 25 ps
   * - Through the hierarchy
     - 595 ps

The top's share follows from the trunk. The easternmost slice pins lie about
400 um from the clock pin, and each trunk stage is a BUFx24 driving up to one
column pitch (112 um) of wire at twice the minimum width and spacing, about
6 ohm and 0.18 fF per um. Such a stage takes about 40 ps at SS with the
aging derate, and its input transition stays near 35 ps. The path to the
farthest column has four trunk stages and the column buffer, which drives the
column's two slice pins directly, so it is planned at about 210 ps, with
60 ps left for routing and the ECO. Repeaters on the trunk would add a stage
of about 25 ps each, so the trunk has none. Every nearer column is delayed to
the farthest one, and the top's registers to the slice registers (the
latest slice pin plus the slice registers' mean arrival behind their pin),
so that the skew stays within 100 ps over the whole domain.

The port budgets count from the mean clock arrival at the registers. The
top's own timing, which reads the slices as timing views, takes that mean
over the top's registers, and flat timing of both levels takes it over the
slice registers too. The slice's views stage therefore writes its
registers' mean arrival beside its timing view, and the top balances its
registers to it, so that both means agree within the balance's tolerance.
The top's ECO repairs setup to 20 ps and starts another round while setup
is under 8 ps, which covers what the balance leaves between the two.

Inside the slice, the tree builder places BUFx8 to BUFx16f buffers in
super-low Vt, with at most 20 sinks within 40 um under each leaf buffer. The
clock gates, which the RTL instantiates in regular Vt, are taken in super-low
Vt before the tree is built, and so are the buffer at the slice's clock port
and the memories' clock buffers. The latest register of run make_signoff_8's
tree, before padding, is clocked through ten buffers and one gate. In
super-low Vt each buffer takes about 18% less time at SS than in low Vt, and
the gate 23 ps less than in regular Vt.
The padding buffers stay in low Vt. The clock gates are
clustered the same way, and the branches are balanced by padding buffers
rather than by dummy loads. The memories hang on the register tree through
short buffer chains. Before the tree is built, each clock gate that lies
more than 20 um from the middle of its registers' bounding box is moved
there, so that the tree below the gate starts beside it. A gate left by the
placer near its enable logic reaches its own tree through long wires and
slew buffers, and the deepest such branch sets the insertion delay of every
register once the branches are padded to it.

The maximum transition on a clock is 60 ps at the slow corner. The timer
checks this limit only while the clocks are ideal, so the flow itself holds
every clock pin to it. After the tree is built, and again in every ECO round
on the extracted wires, the driver of every clock pin over 60 ps is replaced
by the next size of its family. A driver that is already the largest keeps
its nearer loads and hands the others to a new buffer. At the top's tree
stage, drivers are only resized, because the placement estimate takes the
upper tree levels as M5, which route on M6 and M7. After the ECO, a stage of
its own takes the driver of each clock pin still over 60 ps in super-low Vt,
which changes no wire, and where the pins stay over, drives them from a
buffer of the driver's cell midway between the two and routes the changed
nets again. A split buffer stands at the far loads, on the driver's input,
so a long wire that sets a pin's transition only moves one level up the tree
with each split.

A clock gate of the top stands at the head of its registers' branch, about
100 ps ahead of them, while a port budget counts from the registers' mean
arrival, so an enable that a port drives through the channel has less time
than a register behind the same port. In the first ECO round, after the
clock balance, a top clock gate whose enable misses the setup margin takes
the same cell in super-low Vt (setup time about 36 ps at SS against 58 ps),
and one still short takes whole delay buffers in front of its clock pin,
which moves its registers later by as much, within the setup slack of the
paths that they launch. Hold into them is repaired after that.

The clock-layer and transition set-up scripts are separate files, which the
SoC team reuses (see the *Image-atomic coalescer integration notes*).

Power grid
==========

The slice grid uses M1 and M2 rails with M5 and M6 straps, and the slice's
supply pins are its M6 straps: nineteen of each net, 0.288 um wide and
10.8 um apart, with the VDD and VSS pins of a pair 0.384 um apart. The top
adds M7 straps and a mesh on M8 and M9, which is fed at the SoC's bump sites
on M9.

The static IR drop is at most 3% of the supply on each rail. Because the drops
of the two levels add, the limit is shared out as 1% inside the slice and 2%
in the top, from the bumps to the slice's supply pins. The top carries the
whole block's current over the longer distance, so it gets the larger share.
The top's grid is designed to 1.8% (12.6 mV of 0.7 V), which leaves 0.2% for
the difference between the load model below and the signed-off database.

Load model
----------

The sign-off analysis gives each slice the power of the slice's own sign-off
run, 29.03 mW, which is 41.5 mA on each rail at 0.7 V. It draws that current
at the slice's centre line, at one point on each of the slice's nineteen M6
pins of the rail, and ties these points together. The slice's current
therefore has to reach the grid within a few um of the centre line, and
straps that cross the slice elsewhere carry almost none of it. The top's own
cells take 21.0 mW, which is 30.0 mA, most of it in the spine. The eight
slices and the top draw 361.8 mA on each rail.

The SoC's bump map is not known, so the analysis assumes a regular
flip-chip array: bumps 150 um apart in both directions, centred on the die,
with VDD and VSS alternating like a checkerboard. On the die of 460.9 by
495.5 um this gives three rows of three bumps, five of VDD and four of VSS.
The package's redistribution layer takes each bump to the nearest M9 strap
of its rail, which it meets over 16 um at the bump's height.
scripts/top_power_sources.tcl writes these feed points from the top's
floorplan.

Straps and vias
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Layer
     - Straps
     - Vias below
   * - M7
     - A VSS and VDD pair 0.544 um wide and 0.096 um apart on each slice's
       centre line, over the slice only. Four pairs 0.544 um wide to a column,
       28.08 um apart, over the spine and over the slices, as before.
     - V6, 4 by 7 cuts to every slice M6 pin that a strap crosses
   * - M8
     - Pairs 2.0 um wide and 1.0 um apart over every VDD and VSS pin pair of
       the slices, 10.8 um apart, each slice row at its own phase. Seven
       pairs over the spine.
     - V7, 26 by 7 cuts
   * - M9
     - Pairs 2.0 um wide and 1.0 um apart, 7.02 um apart (a sixteenth of a
       column), from half a column west of the first slice centre line to half
       a column east of the last: 65 pairs.
     - V8 at every M8 crossing

M7 is also the top's highest signal layer, so the spine and the channels
keep their M7 straps. The new pairs lie over the slices only and end more
than 3 um from the slices' pin edges.

The upper row of slices is placed R0 and the lower row MX. In the upper row
the VSS pin of a pair lies 0.384 um below its VDD pin and in the lower row
0.384 um above it, and the two rows' pins differ by 2.118 um in phase. The
best single M8 pattern over the whole die would leave some pins 2.37 um from
an M8 strap of their net, so each row gets its own M8 pairs, centred on its
pin pairs, with each net's M8 strap on the side of its own pin. The M7 run from a
pin up to its M8 strap is then (2.0 + 1.0) / 2 - 0.192 = 1.31 um in both rows.

Drop budget
-----------

A slice's current climbs to M9 through nineteen stacks in parallel, one on
each of its M6 pins of the rail, each carrying 2.2 mA. The budget of each
stack part sets its geometry, and the budget of M8 and M9 over the spine sets
their widths and pitches for the top's own cells. The M1 to M6 grid of the
spine is unchanged, and its budget is the share that the hottest cells of the
spine take in it.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Layer or via stack
     - Slice feed (mV)
     - Top cells (mV)
     - What the budget sets
   * - M1 to M6 of the spine
     - 
     - 6.0
     - Unchanged: rails, M5 and M6 straps
   * - M6 run to M7, and V6
     - 1.6
     - 0.3
     - M7 strap 0.32 um from the centre line (0.42 ohm of M6), 28 cuts
       (0.29 ohm)
   * - M7 and V7
     - 2.2
     - 1.0
     - M8 pair over each M6 pin pair, so 1.31 um of M7 (0.97 ohm), 182 cuts
       (0.05 ohm)
   * - M8 and V8
     - 0.6
     - 2.0
     - M9 pair on the centre line, 1.2 um of M8 (0.24 ohm), 306 cuts
       (0.02 ohm); 2.0 um M8 straps 10.8 um apart over the spine
   * - M9 and bumps
     - 2.0
     - 2.0
     - Budget of a bump over every M9 strap, 50 um apart along it
   * - Total
     - 6.4
     - 11.3
     - At most 12.6

The budget above holds for bumps that stand over the M9 straps every 50 um.
With the 150 um array, a bump feeds about 50,000 um2 of the die, and the
current of five or four bumps spreads over up to 150 um of M9 and M8. Spread
at 0.401 ohm a square (the sign-off's figure for M8 and M9, since the kit
gives none), that part alone exceeds the top's whole share. In run
iac_top_ir_bumps_1 the slices' current alone, on the floorplan, gave 62.9 mV
(8.99%) on VDD and 117.7 mV (16.81%) on VSS with nine M9 pairs, and 58.3 mV
(8.33%) and 69.1 mV (9.88%) with the 65 pairs above. The top's share of 2%
is therefore not met with the assumed array.

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Setting
   * - Setup corner
     - SS 0.63 V 100 C
   * - Setup derates on cells
     - 1.09 late (5% variation and 4% aging), 0.95 early
   * - Setup derates on nets
     - 1.05 late, 0.95 early
   * - Setup derates on SRAMs (typical view only)
     - 1.14 late, 0.90 early
   * - Hold corners
     - SS and FF, without the aging part (cells 1.05 late, SRAMs 1.10 late)
   * - Clock uncertainty
     - 35 ps for setup, 10 ps for hold
   * - Maximum transition at SS
     - 90 ps on data, 60 ps on clocks
   * - Threshold voltages
     - SLVT at most 25% of the cells, LVT unrestricted

The port budgets are the delays outside the block, counted from the mean
clock arrival at the registers. What remains of the 1,176 ps period is left
inside.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Outside
     - Inside
     - Clock
   * - ``shd_*``
     - 470 ps
     - 706 ps
     - ``clk_core``
   * - ``l2_*``
     - 590 ps
     - 586 ps
     - ``clk_core``
   * - ``ptb_*``
     - 410 ps
     - 766 ps
     - ``clk_core``
   * - ``ring_*``
     - 5 ns
     - 5 ns
     - ``clk_ring``

At the slice boundary, a slice input or output pin gets 40% of the period
(470 ps) on its own side, and the wire between the slice pin and its tap
register in the spine gets the remaining 20% (235 ps). The slice is
therefore constrained with 706 ps of input and output delay. At the top, the
path between a tap register and a slice pin has the same 706 ps in each
direction.

Verification
============

A Python reference model under ``model/`` gives the result of every
operation at transaction level, with ticket ordering, duplicates, unused
opcodes and flush. The self-checking testbench is written from the
*Image-atomic coalescer interface*, independently of the RTL, and its
sustained workload run prints the figures
``spread_requests_per_kcycle``, ``same_texel_ops_per_kcycle`` and
``hit_load_latency_cycles`` against the interface's throughput and latency
limits. The review cases and the runs that cover them are listed in the
*Image-atomic coalescer design review*.

RTL freeze
==========

The RTL is frozen at commit 33e461f. Its last change drove the L2 request
valid and response credit outputs straight from registers, which the top's
placement in run iac_top_place_4 had missed by 25 ps on reset-gated paths,
and kept only the window-index bits of the L2 ids in the arbiter's queues.
From the freeze on, a change to the RTL is made as an ECO on the frozen
database, with the RTL change as a patch in ``eco/`` and a sign-off
configuration of its own, so that make still rebuilds the frozen design, or
in a new layout of both levels. The slice changed at commits 2be6195 and
a72cd86 for the throughput on cached texels (the hit buffer, the select
order and the eight-entry write-back buffer), and both levels were laid out
again from it, because the top's M9 straps changed in the same run. The
response path's overflow lane and spare registers and the twelve-entry
write-back buffer with its bank rule (commits b7c47bc to a5f097d) complete
that throughput, and both levels are laid out again from them.
