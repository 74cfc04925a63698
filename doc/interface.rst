================================
Image-atomic coalescer interface
================================

The image-atomic coalescer takes image atomics and loads from four shader
ports, applies every operation on a texel in primitive order, and keeps hot
texels inside the block so that the L2 sees one fill and one write-back where
the shaders issued many operations. The texels are spread over eight slices by
address. Two credit-based L2 ports fetch and write back texels, a register
ring gives software its control and status registers, and a 256-bit bus from
the ray-intersection unit passes through the block in exactly two cycles.

This guide gives everything that you can see at the pins of ``iac_top``. You
can write a testbench or a model of the block from it alone. How the block is
built inside is described in the *Image-atomic coalescer specification*.

Clocks, modes and resets
========================

The block has two clock domains. Everything except the ring node runs on
``clk_core``. The ring node and its side of the register crossing run on
``clk_ring``, which is asynchronous to ``clk_core``. All inputs are sampled and
all outputs change on the rising edge of their clock.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 64

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``clk_core``
     - input
     - 1
     - Core clock, 850 MHz in functional mode and 100 MHz in scan shift
   * - ``clk_ring``
     - input
     - 1
     - Ring clock, 100 MHz in both modes
   * - ``rst_core_n``
     - input
     - 1
     - Active-low reset of the core domain, synchronous to ``clk_core`` at
       the pin
   * - ``rst_ring_n``
     - input
     - 1
     - Active-low reset of the ring domain, synchronous to ``clk_ring`` at
       the pin
   * - ``scan_en``
     - input
     - 1
     - 0 in functional mode, 1 in scan shift

The two modes are functional (``scan_en`` at 0) and scan shift (``scan_en`` at
1, both clocks at 100 MHz). Scan is described in `Scan`_.

Reset of the core domain
------------------------

In this section, edge *r* is the first rising edge of ``clk_core`` at which
``rst_core_n`` is sampled low, and edge 0 is the first later edge at which it
is sampled high again. The block registers the reset pin once, so the core
domain is in reset at every edge from *r* + 1 up to and including edge 0, and
it works again from edge 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Behaviour from the cycle after edge *r* until the domain has left reset
   * - ``shd_reqN_ready``
     - Held at 0. It is sampled high at edge 8 at the latest when nothing
       else holds it.
   * - ``shd_rspN_valid``
     - 0
   * - ``l2_reqN_valid``
     - 0
   * - ``l2_rspN_credit``
     - 0
   * - ``l2_rspN_valid``, ``l2_reqN_credit``
     - Ignored. A response or credit that arrives while the domain is in reset
       is dropped.
   * - Ring accesses to the registers
     - Answered with the error bit set and data 0
   * - ``ptb_out_valid``, ``ptb_out_data``
     - Unaffected

A core reset discards everything that the block holds. Requests accepted at
edge *r* or earlier that have not been answered are lost without a response,
and so are texel updates that have not been written back to the L2. Flush the
block first (see `Flush`_) if you need those updates. Every register returns
to its reset value, and the ticket tracker starts again at ticket 0.

The outputs are undefined from power-up until the first reset of each domain,
because the registers have no defined power-up value. Hold ``rst_core_n`` and
``rst_ring_n`` low from power-up, and the rules above apply from edge *r* + 1.
At power-up, run both clocks, and keep ``rst_core_n`` low until
``rst_ring_n`` has been sampled low at two rising edges of ``clk_ring``.

Reset of the ring domain
------------------------

The ring reset works in the same way on ``clk_ring``. With edge *r* and edge 0
defined as above on ``clk_ring`` and ``rst_ring_n``, the ring node is in reset
from edge *r* + 1 up to and including edge 0. ``ring_out_valid`` is 0 from the
cycle after edge *r* until the node has left reset. A flit sampled at edge *r*
or at any edge up to and including edge 0 is lost, whether it was addressed to
this node or was to be forwarded. A flit sampled at edge 1 or later is handled
normally.

A ring reset alone leaves the core domain running. The registers keep their
values, a flush that is running carries on, and the shader, L2 and
pass-through ports are not affected. A write whose request had reached the
core domain before the ring reset takes effect, and one that had not is lost.
In either case its answer is lost. The first request after the ring reset is
answered normally.

Shader ports
============

Each of the four request ports (N = 0 to 3) carries one request at a rising
edge of ``clk_core`` at which ``shd_reqN_valid`` and ``shd_reqN_ready`` are
both high.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 58

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``shd_reqN_valid``
     - input
     - 1
     - A request is present
   * - ``shd_reqN_ready``
     - output
     - 1
     - The port can take a request
   * - ``shd_reqN_addr``
     - input
     - 40
     - Index of one 128-bit texel
   * - ``shd_reqN_operand``
     - input
     - 128
     - Four 32-bit channels, channel *c* in bits [32c+31:32c]
   * - ``shd_reqN_opcode``
     - input
     - 4
     - Operation, see `Opcodes`_
   * - ``shd_reqN_ticket``
     - input
     - 12
     - Position of the request in primitive order, modulo 4096
   * - ``shd_reqN_tag``
     - input
     - 8
     - Returned unchanged with the response

Each response port (N = 0 to 3) carries one response at a rising edge at which
``shd_rspN_valid`` and ``shd_rspN_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 58

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``shd_rspN_valid``
     - output
     - 1
     - A response is present
   * - ``shd_rspN_ready``
     - input
     - 1
     - The shader can take a response
   * - ``shd_rspN_data``
     - output
     - 128
     - Texel value as it was before the operation, or zero (see below)
   * - ``shd_rspN_tag``
     - output
     - 8
     - Tag of the request

Once you raise ``shd_reqN_valid``, hold it and the request fields unchanged
until the transfer. The block does the same with ``shd_rspN_valid`` and the
response fields. ``shd_reqN_ready`` does not depend on ``shd_reqN_valid`` in
the same cycle, and ``shd_rspN_valid`` does not depend on ``shd_rspN_ready``.

Every accepted request gets exactly one response, unless a core reset comes
first. The response leaves on the response port with the same number as the
request port, and carries the request's tag. An operation returns
the texel as it was before the operation. A duplicate ticket or an unused
opcode returns zero data (see `Tickets and ordering`_). The block does not
check that tags are unique, so if you need to tell responses apart, keep the
tags of the requests outstanding on one port distinct.

You may hold ``shd_rspN_ready`` low for as long as you like, and no response
is lost. Once the buffers behind that port are full, dispatch stops, and
``shd_reqN_ready`` goes low on each request port as its own buffer fills.

Texel addresses
---------------

A texel address is the index of one 128-bit texel, and the L2 ports use the
same index. Its fields decide where the texel is held and which L2 port it
uses.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Use
   * - [2:0]
     - Slice. Bit 0 also selects the L2 port.
   * - [3]
     - Data bank inside the slice
   * - [11:4]
     - Cache set
   * - [39:12]
     - Cache tag

Opcodes
-------

Every opcode acts on the four 32-bit channels independently. In the table,
*t* is one channel of the texel before the operation and *o* is the same
channel of the operand. The response of every used opcode is the whole texel
before the operation.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Name
     - New value of each channel
   * - 0
     - LOAD
     - *t* (the texel is not changed and the operand is ignored)
   * - 1
     - ADD
     - (*t* + *o*) modulo 2\ :sup:`32`
   * - 2
     - SMIN
     - The smaller of *t* and *o* as signed 32-bit numbers
   * - 3
     - SMAX
     - The larger of *t* and *o* as signed 32-bit numbers
   * - 4
     - UMIN
     - The smaller of *t* and *o* as unsigned 32-bit numbers
   * - 5
     - UMAX
     - The larger of *t* and *o* as unsigned 32-bit numbers
   * - 6
     - AND
     - *t* AND *o*, bit by bit
   * - 7
     - OR
     - *t* OR *o*, bit by bit
   * - 8
     - XOR
     - *t* XOR *o*, bit by bit
   * - 9
     - XCHG
     - *o*
   * - 10
     - CMPXCHG
     - See below
   * - 11 to 15
     - unused
     - *t*. The response is zero and STATUS.OPCODE_ERROR is set.

CMPXCHG compares texel channels 0 and 1 with operand channels 2 and 3. For
channel *c* of 0 and 1, if texel channel *c* equals operand channel *c* + 2,
texel channel *c* becomes operand channel *c*, and otherwise it keeps its
value. Texel channels 2 and 3 are never changed. The response is the whole
texel before the operation, so you can tell for each of channels 0 and 1
whether the exchange took place by comparing the returned channel with the
expected value that you sent.

Tickets and ordering
====================

The shader numbers every request in primitive order, across all four ports,
modulo 4096. The block applies the operations on each texel in ticket order,
so every operation sees exactly the operations on its texel with older
tickets since the last core reset. Across different texels, no other order
can be seen at the ports.

The block relies on three rules, which the shader must keep:

* Tickets are dense. Every ticket is sent exactly once, and the first request
  after a core reset carries ticket 0.
* Each port carries its tickets in increasing order, modulo 4096.
* For every request that you present, (ticket - *T*) modulo 4096 is below
  4032, where *T* is the oldest ticket that the block has not yet dispatched.
  Because a request is dispatched before it is answered, it is enough to take
  *T* as the oldest ticket whose response you have not yet received, whether
  that request has been sent or not.

Dispatch
--------

The block keeps ``next_ticket``, the oldest ticket not yet dispatched, which
starts at 0 after a core reset and can be read in the NEXT_TICKET register. In
each cycle it looks at the head of each request port, which is the oldest
request taken on that port and not yet dispatched. For each head it computes
*d* = (ticket - ``next_ticket``) modulo 4096.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - *d*
     - The head is
   * - 0
     - due, and can be dispatched in this cycle
   * - 1 to 4031
     - waiting. It stays at the head until its ticket is due.
   * - 4032 to 4095
     - a duplicate

In one cycle the block dispatches the longest run of heads carrying
``next_ticket``, ``next_ticket`` + 1 and so on, one head from each port and so
at most four. The run stops before a ticket that is at no head, before a
second request for a slice already in the run, and before a request for a
slice that has no room in its input buffer. ``next_ticket`` then advances by
the length of the run, modulo 4096, so it wraps from 4095 to 0 like the
tickets.

A request with an unused opcode takes its place in the run and advances
``next_ticket``, but goes to no slice, so it needs no room in a slice and
takes no slice from the run. The block answers it on its own port with zero
data and its tag, and sets STATUS.OPCODE_ERROR. Like a duplicate, it waits
at the head while its response port has no room for the answer.

A duplicate head is removed without being dispatched, as soon as its
response port has room for the answer. The block answers it on its own port
with zero data and its tag, adds one to DUP_COUNT, and leaves
``next_ticket`` where it is. A duplicate is recognised by its ticket before
its opcode is looked at, so a duplicate with an unused opcode counts only as
a duplicate. Note that a repeated ticket more than 64 behind ``next_ticket``
is not recognised. It waits until ``next_ticket`` comes round to it and is
then applied as a new operation.

Throughput and latency
======================

Spread traffic is traffic in which every group of four consecutive tickets
arrives on four different request ports and addresses four different slices.
The figures below hold once the texels are held in the block, with every
response port ready.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Figure
     - Condition
     - Requirement
   * - Spread requests
     - Spread traffic on texels held in the match windows, and equally on
       texels held in the texel caches with a working set larger than the
       windows, with the same number of texels in each data bank of a slice
       (address bit 3), used equally often
     - 4 requests per cycle, sustained
   * - Same-texel operations
     - Consecutive operations on one texel held in the block
     - 1 operation per cycle, sustained
   * - Load hit latency
     - A LOAD on a texel held in the match window, with no other traffic
     - At most 10 cycles

A working set of dirty texels, or one that atomics make dirty, that lies
more in one bank of a slice gets less, down to about 2,700 requests per
1,000 cycles when it lies in one bank (run bank_split_1). LOADs on clean
texels reach 4 requests per cycle with any split.

The load hit latency counts rising edges of ``clk_core`` from the edge at
which the request transfers (edge 0) to the first edge at which
``shd_rspN_valid`` is sampled high with the request's tag.

L2 ports
========

The block has two L2 ports (N = 0 and 1). A texel always uses the port given
by its address bit 0, so all requests for one texel go through one port. Both
directions are credit based and have no ready signal.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``l2_reqN_valid``
     - output
     - 1
     - One request in this cycle
   * - ``l2_reqN_write``
     - output
     - 1
     - 1 for a write, 0 for a read
   * - ``l2_reqN_addr``
     - output
     - 40
     - Texel index, with bit 0 equal to N
   * - ``l2_reqN_data``
     - output
     - 128
     - Texel value on a write, zero on a read
   * - ``l2_reqN_id``
     - output
     - 8
     - Bits [7:6] are address bits [2:1], bits [5:0] the slice's own read
       number. Writes carry an id as well, which the L2 may ignore.
   * - ``l2_reqN_credit``
     - input
     - 1
     - Each cycle in which it is high returns one request credit
   * - ``l2_rspN_valid``
     - input
     - 1
     - One read response in this cycle
   * - ``l2_rspN_data``
     - input
     - 128
     - Texel value
   * - ``l2_rspN_id``
     - input
     - 8
     - Id of the read that is answered
   * - ``l2_rspN_credit``
     - output
     - 1
     - Each cycle in which it is high returns one response credit

After a core reset the block holds 16 request credits for each port and the
L2 holds 8 response credits for each port. The block sends a request only
while it holds a request credit, and spends one with each request. The L2
sends a response only while it holds a response credit, and spends one with
each response. Only reads are answered. The block takes every response in the
cycle in which it arrives.

The block gives these guarantees on each port:

* At most one read with a given id is outstanding at a time.
* At most one read of a given texel is outstanding at a time.
* Requests for one texel leave in the order in which the block needs them,
  so a write-back of a texel always leaves before a later read of it.

The L2 may answer reads in any order. It must keep requests to one address in
order, so that a read returns the data of every earlier write to that
address.

Pass-through bus
================

The ray-intersection unit's result bus crosses the block from the north edge
to the south edge through two register stages on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``ptb_in_valid``
     - input
     - 1
     - A beat is present
   * - ``ptb_in_data``
     - input
     - 256
     - Beat data
   * - ``ptb_out_valid``
     - output
     - 1
     - Equal to ``ptb_in_valid`` two cycles earlier
   * - ``ptb_out_data``
     - output
     - 256
     - Equal to ``ptb_in_data`` of the beat two cycles earlier, while
       ``ptb_out_valid`` is 1

Every beat leaves exactly two cycles after it enters. The stages have no
reset, so a core reset, a flush or a ring access never delays or drops a
beat. ``ptb_out_valid`` is therefore known two cycles after ``ptb_in_valid``
is known, and you must keep ``ptb_in_valid`` at a defined value from power-up.
``ptb_out_data`` has no meaning while ``ptb_out_valid`` is 0.

Register ring
=============

Software reaches the block's registers over a ring of nodes on ``clk_ring``.
One node sits in each of the eight texture and image units, and each has its
own ``ring_node_id``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``ring_in_valid``
     - input
     - 1
     - A flit is present
   * - ``ring_in_data``
     - input
     - 49
     - Flit
   * - ``ring_out_valid``
     - output
     - 1
     - A flit is present
   * - ``ring_out_data``
     - output
     - 49
     - Flit
   * - ``ring_node_id``
     - input
     - 6
     - Number of this node, tied by the SoC and never changed while the block
       is powered

.. list-table:: Ring flit
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [48]
     - Write (1) or read (0)
   * - [47:42]
     - Node
   * - [41:34]
     - Register
   * - [33:2]
     - Data. Write data in a write request, ignored in a read request, and the
       result in an answer.
   * - [1]
     - Acknowledge. 0 in a request, 1 in an answer.
   * - [0]
     - Error. Ignored in a request, set in an answer that failed.

Node behaviour
--------------

A flit is sampled at each rising edge of ``clk_ring`` at which
``ring_in_valid`` is 1. A flit with acknowledge 0 and a node field equal to
``ring_node_id`` is a request for this node. The node removes it from the ring
and later sends an answer. Every other flit is forwarded to ``ring_out``
unchanged, exactly one cycle later.

An answer carries the write, node and register fields of its request and has
acknowledge set. For a read its data is the register's value, and for a write
it is the data field of the write request, all 32 bits. Its error bit is 0.
A forwarded flit has priority over an answer, which waits for the first cycle
in which nothing is forwarded. On an idle ring, if the request is sampled at
edge *s*, ``ring_out_valid`` is sampled high with the answer at edge *s* + 16
at the latest.

An answer has its error bit set and data 0, and the access has no effect, in
each of these cases:

* the register number is not in the register map,
* the request writes a read-only register,
* the core domain is in reset, or
* the node is busy with an earlier request.

The ring master keeps at most one request outstanding for each node. Once
the node has taken a request, a further request sampled at an edge at which
``ring_out_valid`` already carries the answer to the earlier request, or
later, is taken. One sampled earlier is refused as busy. The error answer
takes the request's place on the ring and leaves one cycle later, as a
forwarded flit does. The earlier request still gets its own answer, which
leaves after the error answer.

Registers
---------

All registers are 32 bits wide and live in the core domain. A core reset sets
them to their reset values, and a ring reset leaves them unchanged. Bits that
the table does not name read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 16 44

   * - Number
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x00
     - ID
     - read-only
     - 0x1AC0_0100
     - Block identity and version
   * - 0x01
     - CONTROL
     - read-write
     - 0
     - Bit 0 FLUSH. Writing 1 starts a flush. It reads 1 while the flush
       runs and clears itself when the flush ends. Writing 0 has no effect.
   * - 0x02
     - STATUS
     - read, write 1 to clear
     - 0
     - Bit 0 FLUSH_DONE is set when a flush ends and cleared when one
       starts. Writes to it are ignored. Bit 1 OPCODE_ERROR is set when an
       unused opcode is dispatched and stays set until you write 1 to it.
   * - 0x03
     - DUP_COUNT
     - read-write
     - 0
     - Number of duplicate tickets, saturating at 0xFFFF_FFFF. Any write
       clears it, whatever the data.
   * - 0x04
     - NEXT_TICKET
     - read-only
     - 0
     - ``next_ticket`` in bits [11:0]
   * - 0x05
     - SCRATCH
     - read-write
     - 0
     - Free for software

Flush
=====

A flush writes every texel that the block holds back to the L2 and leaves the
block empty. You start it by writing 1 to CONTROL.FLUSH, and it runs in this
order:

#. STATUS.FLUSH_DONE clears and every ``shd_reqN_ready`` goes low.
#. The block dispatches each request that it has already taken as its ticket
   comes due, and stops once no head is due. A head whose ticket is not due,
   because an older ticket has not arrived, waits until the flush has ended.
#. Every slice completes the operations already dispatched to it, including
   those waiting for an L2 read.
#. Every slice writes each texel that it holds with updates back to the L2 and
   then holds no texel.
#. When every slice has finished and every request credit of both L2 ports
   has come back, CONTROL.FLUSH clears, STATUS.FLUSH_DONE sets, and the
   request ports take requests again.

Responses keep flowing while the flush runs. The flush falls at ticket *F*,
the oldest ticket that had not transferred when the request ports stopped
taking requests. When STATUS.FLUSH_DONE sets, the L2 holds, for every texel,
the value reached by applying in ticket order every operation with a ticket
older than *F*, and NEXT_TICKET reads *F* until a newer request is
dispatched. The requests that were waiting at the port heads are applied
after the flush, and each operation after the flush reads its texel from the
L2 again.

Writing 1 to CONTROL.FLUSH while a flush runs has no further effect and no
error. A core reset during a flush abandons it, and the updates that were not
yet written back are lost.

Scan
====

The block has 40 scan chains, which are shifted with ``scan_en`` at 1 and both
clocks at 100 MHz. In functional mode keep ``scan_en`` at 0. ``scan_in`` is
then ignored and ``scan_out`` has no meaning.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``scan_in``
     - input
     - 40
     - Chain inputs
   * - ``scan_out``
     - output
     - 40
     - Chain outputs

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Chains
     - Clock
     - Registers
   * - 4k to 4k+3
     - ``clk_core``
     - Slice k, for k from 0 to 7
   * - 32 to 38
     - ``clk_core``
     - Top level
   * - 39
     - ``clk_ring``
     - Top level, ring node only

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one texel or one
resource. Where it says that the order is free, a testbench must accept every
order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two ports, one texel
     - The operations are applied in ticket order, whichever port they use
       and whenever they arrive. Each response shows every older operation on
       the texel and no newer one.
   * - One texel, both heads due in one cycle
     - The run stops before the second request, which is dispatched in a
       later cycle. The outcome is as in the case above.
   * - Two heads with the same ticket
     - One is dispatched and the other is answered as a duplicate once its
       ticket is behind ``next_ticket``. Which of the two is dispatched is
       free.
   * - Responses on one port
     - The order is free. The tag identifies each response.
   * - Responses for one port from several slices, duplicates and unused
       opcodes in one cycle
     - The order is free. None is lost.
   * - Response port not ready
     - Responses wait and none is lost. Requests stop being taken once the
       buffers behind the port are full.
   * - L2 requests for one texel
     - They use one port and leave in the order in which the block needs
       them. At most one read of the texel is outstanding. The L2 must keep
       their order.
   * - L2 requests for different texels on one port
     - The order is free.
   * - L2 reads answered out of order
     - Allowed. The id routes each response.
   * - Ring request while the node is busy
     - Answered with an error and data 0, as given in `Node behaviour`_. The
       earlier request is not affected.
   * - Ring answer and a flit to forward in one cycle
     - The flit is forwarded and the answer waits.
   * - Write to DUP_COUNT and a duplicate in one cycle
     - The order is free, so the duplicates of that cycle may or may not be
       counted.
   * - Write of 1 to STATUS.OPCODE_ERROR and a new unused opcode in one cycle
     - OPCODE_ERROR stays set.
   * - Flush with traffic
     - As described in `Flush`_. Every request is applied exactly once and
       in ticket order, before or after the write-back.
   * - Flush while a flush runs
     - No effect and no error
   * - Core reset alone
     - As described in `Reset of the core domain`_. The ring and the
       pass-through bus keep working.
   * - Core reset with L2 reads outstanding
     - The reads are abandoned. The L2 end is reset with ``rst_core_n``
       (see `Rules for the surrounding system`_), so none of their responses
       or credits arrive afterwards.
   * - Core reset during a flush
     - The flush is abandoned. CONTROL.FLUSH and STATUS.FLUSH_DONE read 0
       afterwards.
   * - Ring access during a core reset
     - Answered with an error and data 0. An access that overlaps the start
       or the end of the reset by up to four cycles of ``clk_ring`` may be
       answered either way, but it is always answered.
   * - Ring reset alone
     - As described in `Reset of the ring domain`_. The datapath keeps
       running and the registers keep their values.
   * - Core reset during pass-through traffic
     - Every beat still leaves exactly two cycles after it enters.

Rules for the surrounding system
================================

The block's core reset reaches beyond its pins on two interfaces, and
the system around the block must keep these rules.

* The L2 end of each L2 port is reset with ``rst_core_n``. A credit link can
  only restart when both ends are empty, so after the reset both ends start
  from the credit counts given in `L2 ports`_, and no response or credit from
  before the reset may arrive at edge 1 or later. If one did, the block could
  not tell it from a new one.
* The shader's ticket counter restarts at 0 with ``rst_core_n``, and the
  shader expects no response for a request sent before the reset.
* A texel may be written by only one unit or agent between flushes. The block
  keeps texels without telling the L2, so a write to the same texel in the
  L2 by another agent, or an operation on it through another unit, can be
  lost or can be overwritten by a later write-back.

The rules for clocks, scan and the hand-off views are in the
*Image-atomic coalescer integration notes*.
