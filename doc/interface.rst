.. =============================================================================
   interface.rst : ports, registers and visible behaviour of Lijiang-VDIV
   =============================================================================

==============================================================================
Lijiang-VDIV interface
==============================================================================

1 Overview
==========

Lijiang-VDIV (``vdiv_top``) takes operand beats on a valid/ready link, returns
result beats on a credit link and is configured over a ring. The operand and
result links run on ``clk`` (1,111 ps, or 1,000 ps in the 1.0 GHz grade) and
the ring on ``ring_clk`` (5,000 ps), which is asynchronous to ``clk``. All
clk-domain inputs are sampled and all clk-domain outputs are driven by
flip-flops next to their pins. An edge in this document is a rising edge of the
clock of the port in question, and a signal is "sampled high at edge t" when it
is high just before t.

Sizes that depend on the engine count use ``vdiv_pkg::NUM_ENGINES``, which is
3 (2 to 4 allowed). The engine busy count N of an
operation is ``vdiv_pkg::engine_cycles(opcode, width)``, given in section 6.

2 Top ports
===========

The ports of ``vdiv_top`` are listed below. ``SC`` is
``vdiv_pkg::SCAN_CHAINS`` (9).

==================  ====  ======  ============  ==================================================
Port                Dir   Width   Clock         Description
==================  ====  ======  ============  ==================================================
``clk``             in    1                     core clock
``rst_n``           in    1       clk           core reset, active low, synchronous
``op_valid``        in    1       clk           operand beat valid
``op_ready``        out   1       clk           unit can take a beat
``op_a``            in    512     clk           dividend or radicand, lane i in bits 64i+63..64i
``op_b``            in    512     clk           divisor, lane i in bits 64i+63..64i
``op_opcode``       in    3       clk           operation (section 5)
``op_width``        in    2       clk           element width (0 int8, 1 int16, 2 int32, 3 int64)
``op_tag``          in    7       clk           tag returned with the result
``res_valid``       out   1       clk           result beat valid
``res_data``        out   512     clk           result, lane i in bits 64i+63..64i
``res_tag``         out   7       clk           tag of the result
``res_credit``      in    1       clk           each cycle high returns one credit
``ring_clk``        in    1                     configuration ring clock
``ring_rst_n``      in    1       ring_clk      ring reset, active low, synchronous
``ring_in_valid``   in    1       ring_clk      packet from the previous node
``ring_in_data``    in    48      ring_clk      packet (section 7)
``ring_out_valid``  out   1       ring_clk      packet to the next node
``ring_out_data``   out   48      ring_clk      packet (section 7)
``ring_node_id``    in    7       ring_clk      this unit's node number, static
``scan_en``         in    1                     scan shift enable, 0 in func mode
``scan_in``         in    SC                    scan chain inputs
``scan_out``        out   SC                    scan chain outputs
==================  ====  ======  ============  ==================================================

Within a lane, element k of width w (8, 16, 32 or 64 bits) occupies bits
(k+1)w-1 to kw. ``op_b`` is ignored by SQRTU. ``ring_node_id`` must be stable
from before ``ring_rst_n`` is released, and a change of it at run time is not
supported. In func mode ``scan_en`` must be 0, and ``scan_in`` is then ignored.

The scan chains are described in ``doc/spec.rst``, section 7.1. Before scan
stitching, ``scan_out[8]`` is 0 and ``scan_out[i]`` (i below 8) carries the
last chain of lane i's tile, which the RTL ties low.

3 Tile ports
============

The ports of ``vdiv_tile`` are listed below. Lane i's tile is instance
``u_lane[i].u_tile`` of ``vdiv_top``. All inputs are registered at the tile
pins and all outputs come from flip-flops.

=============  ====  ======  =========================================================
Port           Dir   Width   Description
=============  ====  ======  =========================================================
``clk``        in    1       core clock
``rst_n``      in    1       registered copy of the core reset, active low, synchronous
``fd_valid``   in    1       a lane of one beat is issued to engine ``fd_engine``
``fd_engine``  in    2       engine index, below ``NUM_ENGINES``
``fd_opcode``  in    3       as ``op_opcode``
``fd_width``   in    2       as ``op_width``
``fd_a``       in    64      the lane's dividend or radicand
``fd_b``       in    64      the lane's divisor
``rs_valid``   out   1       a lane result is ready
``rs_data``    out   64      the lane result
``scan_en``    in    1       scan shift enable
``scan_in``    in    4       scan chain inputs, unused before stitching
``scan_out``   out   4       scan chain outputs, tied low before stitching
=============  ====  ======  =========================================================

If ``fd_valid`` is sampled high at edge T, ``rs_valid`` is high for exactly
one cycle after edge T+N+3, with ``rs_data`` holding the lane result. The
stages are listed below. ``rs_data`` holds its value while ``rs_valid`` is
low.

==================  ==============================================
Edge                Tile stage
==================  ==============================================
T                   input register
T+1                 absolute value, sign and leading-zero count
T+2                 normalization
T+3 to T+2+N        engine (load, iterations, remainder sign and
                    zero, correction, denormalization and sign)
T+3+N               result register, ``rs_valid`` high after it
==================  ==============================================

The top gives a lane only to an engine that is free at its load edge, and
does not let two engines of a tile finish in the same cycle. The behaviour of
the tile is undefined when either rule is broken. After a tile reset
``rs_valid`` is low and all engines are idle. The port budgets of the tile are
derived in ``doc/spec.rst``, section 11.

4 Operand and result links
==========================

4.1 Operand link
----------------

A beat is transferred at each edge at which ``op_valid`` and ``op_ready``
are both sampled high, and the unit then takes ``op_a``, ``op_b``,
``op_opcode``, ``op_width`` and ``op_tag`` from that edge. ``op_ready`` does
not depend on ``op_valid`` and can fall in any cycle. Nothing is taken at an
edge at which ``op_ready`` is sampled low, and the sender may change or
withdraw a beat that has not been transferred.

``op_ready`` is low only in the following cases:

* after the first edge at which ``rst_n`` is sampled low, until at most two
  ``clk`` edges after the copy of CTRL has reached the core after the reset
  (section 10.1),
* while the staging buffer of the operand queue holds a beat, which happens
  when an incoming beat meets a read of the operand SRAMs,
* when the beats accepted but not yet dispatched would otherwise exceed 64.

The unit holds at most 64 beats that are accepted and not yet dispatched, and
at most 64 results that are dispatched and not yet sent. A result whose
``res_valid`` is sampled high at edge s frees its room for a dispatch at edge
s+1. With no credit granted and ``op_valid`` held high, exactly 128 beats are
accepted, and ``op_ready`` then stays low until a credit arrives.

4.2 Result link
---------------

A result beat is sent in each cycle in which ``res_valid`` is high, one beat a
cycle at most, and beats may follow each other in consecutive cycles. The
receiver must take all beats, because the unit sends only against a credit
that it holds. ``res_data`` and ``res_tag`` hold their values while
``res_valid`` is low, except at the first edge at which ``rst_n`` is sampled
low, at which they may change once.

Each edge at which ``res_credit`` is sampled high returns one credit, so a
pulse of k cycles returns k credits. A credit is counted only when ``rst_n`` is
also sampled high at that edge. The credit counter resets to 0 and holds at
most 64. Each beat sent uses one credit, which the counter takes when the
result is loaded into the output register. A credit sampled high at edge c
therefore meets the send whose ``res_valid`` is first sampled high at edge
c+3, or at edge c+2 when the result bypasses the result SRAM (section 11.2),
and is counted together with it. A credit that would take the counter above
64 and meets no send is dropped and sets STATUS.credit_overflow. If c is the
edge of the last credit, at most 64 beats are sampled with ``res_valid`` high
after edge c+3. After each core reset the receiver grants its buffer depth
(at most 64) by pulses.

4.3 Result order
----------------

Beats are dispatched in acceptance order, and results leave in the order in
which they complete. A beat accepted after another with an equal or larger N
therefore returns after it, while a beat with a smaller N can overtake it. A
testbench matches results to beats by tag.

5 Operations and results
========================

The operations are listed below with the result of one element. ``a`` is the
element of ``op_a`` and ``b`` that of ``op_b``, both unsigned for DIVU, REMU
and SQRTU and two's complement for DIV and REM.

===========  =========  ======================================  ==========================  ===============
op_opcode    Name       Result                                  b = 0                       MIN / -1
===========  =========  ======================================  ==========================  ===============
0            DIVU       a / b, rounded down                     all ones
1            DIV        a / b, rounded toward zero              all ones (-1)               MIN
2            REMU       a - b x DIVU(a, b)                      a
3            REM        a - b x DIV(a, b), sign of a            a                           0
4            SQRTU      floor of the square root of a
5 to 7       illegal    0 in every element
===========  =========  ======================================  ==========================  ===============

MIN is the most negative element value. A square root is zero-extended in its
element.

An illegal opcode is accepted at any width, returned with its tag and an
all-zero ``res_data``, and takes the latency of an int8 DIVU whatever its
width. It occupies an engine for 8 cycles like an int8 division and sets
STATUS.illegal.

6 Latency and rate
==================

The uncontended latency is N + 10 edges, counted from the edge at which the
beat is transferred to the first edge at which its ``res_valid`` is sampled
high, with credits held and the queues empty. The figures for each operation
and width are given below, with the rate of a stream of one operation and
width (N / ``NUM_ENGINES`` cycles a beat, at least one, except where the
operand queue binds).

=======================  =========  ====  =========  ==========  ==========  ==========
Operation                Width      N     Latency    2 engines   3 engines   4 engines
=======================  =========  ====  =========  ==========  ==========  ==========
DIVU, DIV, REMU, REM     int8       8     18         4           2.67        2
DIVU, DIV, REMU, REM     int16      12    22         6           4           3
DIVU, DIV, REMU, REM     int32      20    30         10          6.67        5
DIVU, DIV, REMU, REM     int64      36    46         18          12          9
SQRTU                    int8       6     16         3           2           1.56
SQRTU                    int16      8     18         4           2.67        2
SQRTU                    int32      12    22         6           4           3
SQRTU                    int64      20    30         10          6.67        5
illegal (5 to 7)         any        8     18         4           2.67        2
=======================  =========  ====  =========  ==========  ==========  ==========

A dispatch waits while no enabled engine is free, while the cycle in which its
result would leave the tiles is taken by an earlier dispatch, or while the
result queue has no room. With four engines it can also wait while its beat
passes through the operand SRAM. A beat that is transferred while the SRAM or
the staging buffer holds a beat, an SRAM read is in flight or both head
entries are full is dispatched no earlier than the third edge after its
transfer, and at most 4 edges later than the other three conditions alone
would allow. A stream therefore runs at the rates above only when credits are
returned fast enough and all engines are enabled. In a mixed stream a beat
can wait one or more cycles for a free exit cycle.

The operand SRAMs are single-port, and a beat that meets a read waits in the
staging buffer with ``op_ready`` low (section 11.1). With four engines an int8
SQRTU stream is bound by this and not by the engines, and runs at 14 cycles
for 9 beats (1.56 cycles a beat) instead of 1.5. Every other entry of the
table is 2 cycles a beat or more, and the engines bind it.

7 Configuration ring packet
===========================

A ring slot carries one packet or nothing, one slot per ``ring_clk`` cycle. An
empty slot has ``*_valid`` low. The packet fields are listed below.

============  ========  ===========================================================
Bits          Field     Meaning
============  ========  ===========================================================
[47:46]       kind      0 read request, 1 write request, 2 response, 3 error response
[45:39]       node      destination node of a request, responding node of a response
[38:32]       address   register address (section 9)
[31:0]        data      write data, read data, 0 for a write response, or error code
============  ========  ===========================================================

The data of a read request is ignored. A response carries ``node`` equal to
``ring_node_id`` and the address of its request. A write response carries
data 0, a read response the register value, and an error response one of the
codes of section 9.3.

8 Ring node
===========

8.1 Forwarding
--------------

The node has one register stage. A slot sampled at edge r appears on
``ring_out_valid`` and ``ring_out_data`` after edge r, changed or unchanged as
described below. Packets of kind 2 and 3, and requests whose node differs from
``ring_node_id``, pass unchanged.

8.2 Requests to this node
-------------------------

A request (kind 0 or 1) whose node equals ``ring_node_id`` is handled in one
of three ways:

* If the node is idle, the request is taken and its slot leaves empty. The
  node is busy from that edge until its response has left.
* If the node holds a ready answer that waits for a slot, the answer leaves in
  the request's slot and the request is taken. The node stays busy with the
  new access.
* If the node's access is still in progress, the request is answered in its
  own slot by an error response with data 1 (busy), and the ring master sends
  it again.

A taken request is always answered once, by a response or an error response.
Once the answer is ready it is placed into the first incoming slot that is
empty or holds a request for this node, at the earliest in the slot sampled
at the edge after the one at which the request was taken. The request whose
slot carries the answer away is taken in the same slot, and the node is idle
again only if no such request came. A ring whose every slot holds a request
for this node therefore still carries each answer away.

An access to ID or CTRL is ready at once, and so is an error answer of checks
1 to 3 of section 8.3. An access to STATUS, OPS_DONE or
BUSY_CYCLES crosses to the clk domain, and its answer must be ready within 16
``ring_clk`` cycles of the request being taken, or 32 cycles when it waits
behind a CTRL copy. These bounds assume the clocks of section 1. They also
hold for an access that meets a core reset, however long the reset, so a core
reset never holds the node busy beyond them (section 10.1). Only one access
crosses at a time, and a CTRL copy that is due goes first.

8.3 Checks and their order
--------------------------

A taken request is checked in this order, and the first check that applies
gives the answer:

1. An address above 0x04, or a write to ID, OPS_DONE or BUSY_CYCLES, gives
   error 4.
2. An access to STATUS, OPS_DONE or BUSY_CYCLES while the ring side sees
   "copy wanted" gives error 3 at once. Section 10.1 gives when the ring side
   sees it.
3. A CTRL write whose bits [NUM_ENGINES-1:0] are all zero gives error 2 and
   leaves CTRL unchanged.
4. Otherwise the access is made.

The busy answer of section 8.2 comes before all of these, because a busy node
does not take the request.

8.4 Crossing to the core
------------------------

The accesses to STATUS, OPS_DONE and BUSY_CYCLES and the copies of CTRL share
one request and acknowledge channel to the clk domain, which carries one of
them at a time. A request is raised at a ``ring_clk`` edge, and the clk side
takes it and reads or writes its register at the third ``clk`` edge after it.
The answer of an access is ready 3 ``ring_clk`` cycles after the request was
raised, and the channel raises its next request 7 cycles after it, or later
if none is waiting then. An access taken while the channel is idle is raised
at the next edge. The clk side takes and answers requests in the same way
while the core is in reset, so these times also hold through a core reset.

A CTRL copy is due after each accepted CTRL write, after a ring reset ends, and
while the ring side sees "copy wanted". The kind of copy is chosen when it is
raised, as listed below.

=============  ===============================================  ==============================================
Copy           Raised                                           Effect in the clk domain
=============  ===============================================  ==============================================
plain copy     while the ring side does not see "copy wanted"   engine_mask loaded
reset copy     while the ring side sees "copy wanted"           engine_mask loaded and "copy wanted" cleared
=============  ===============================================  ==============================================

Only a reset copy clears "copy wanted", and only when it was raised after the
core reset ended, so ``op_ready`` rises after a core reset only once a copy
made after that reset has arrived. A copy that the clk side takes while the
core is in reset, or one that was already raised when the core reset ended,
is answered and has no effect.

After a ring reset the node raises no request for 3 ``ring_clk`` cycles. If r
is the first edge at which ``ring_rst_n`` is sampled high, the copy is raised
at r+3, and an access taken at r is raised at r+10.

An access waits while the channel carries another request. The longest time
from the edge at which an access is taken to the ``clk`` edge at which its
register is read is given below for each state of the channel at the take.

=================================================================  ======================
Channel when the access is taken                                   Register read within
=================================================================  ======================
idle                                                               2 ring_clk cycles
releasing the previous access                                      4 ring_clk cycles
one CTRL copy under way or due, or in the wait after a ring reset  11 ring_clk cycles
a CTRL copy under way and a second one due                         14 ring_clk cycles
=================================================================  ======================

The figures hold for the clocks of section 1 in simulation. In silicon each
synchronizer can take one edge more of its clock.

9 Registers
===========

9.1 Register map
----------------

The registers are listed below. Unlisted bits read as 0 and are ignored on
write.

=========  ===============  ==========  ======================================  ===================
Address    Name             Access      Reset or value                          Domain
=========  ===============  ==========  ======================================  ===================
0x00       ID               RO          ``{16'h5644, 8'h01, 8'(NUM_ENGINES)}``  ring
0x01       CTRL             RW          engine_mask all ones                    ring, copied to clk
0x02       STATUS           R, W1C      0                                       clk
0x03       OPS_DONE         RO          0                                       clk
0x04       BUSY_CYCLES      RO          0                                       clk
=========  ===============  ==========  ======================================  ===================

ID reads 0x5644_0103 with three engines. CTRL.engine_mask is bits
[NUM_ENGINES-1:0]. A read of CTRL returns the value last written by an
accepted write (or the reset value), not the copy in the clk domain. A write
to CTRL is answered as soon as CTRL is written, and dispatch uses the new mask
once the copy has reached the clk domain. When CTRL is written again while a
copy is under way, the last value written is copied next. Disabling an engine
that is busy only stops new dispatch to it. OPS_DONE counts the result beats
sent (cycles with ``res_valid`` high) and BUSY_CYCLES the clk cycles in which
at least one engine is busy, so a lone beat on an idle unit adds exactly N to
BUSY_CYCLES. Both are 32 bits wide and wrap.

The value of a clk-domain register is taken in one clk cycle between the edge
at which the request is taken and the edge at which its answer is placed.

9.2 STATUS
----------

The STATUS bits are listed below. Each bit is sticky and cleared by writing 1
to it. Bits written 0 are unchanged.

=====  ==================  ==================================================================
Bit    Name                Set by
=====  ==================  ==================================================================
0      illegal             a beat with opcode 5, 6 or 7
1      duplicate_tag       a beat whose tag is still in flight (section 11.4)
2      credit_overflow     a credit dropped at the limit of 64 (section 4.2)
3      divide_by_zero      a DIVU, DIV, REMU or REM beat with an ``op_b`` element of zero in
                           any lane, at the beat's width (from release 1.3)
=====  ==================  ==================================================================

The illegal, duplicate-tag and divide-by-zero bits are set no later than the
edge at which the result of the beat that set them is first sampled with
``res_valid`` high. A beat transferred at edge T sets divide_by_zero at edge
T+2. SQRTU and illegal beats never set it, and a MIN / -1 element does not.
In release 1.2 and earlier bit 3 reads as 0.

9.3 Error codes
---------------

The error codes carried in the data of an error response (kind 3) are listed
below.

======  ===========  ==============================================================
Code    Name         Cause
======  ===========  ==============================================================
1       busy         a request arrived while the node had an access in progress
2       refused      CTRL write with no implemented engine enabled
3       core reset   clk-domain register while the core is in reset or awaits CTRL
4       bad address  no register at the address, or a write to a read-only register
======  ===========  ==============================================================

10 Resets
=========

At power-up both resets must be applied, each for at least one edge of its
clock. The state of the unit before that is undefined.

10.1 Core reset alone
---------------------

The core reset acts at the first edge at which ``rst_n`` is sampled low.
``op_ready`` and ``res_valid`` are low after that edge, and they stay low
after the reset ends until the unit is ready again: ``op_ready`` until the
copy of CTRL has arrived, and ``res_valid`` until the result of a beat
accepted after the reset is sent. A beat transferred at
that edge is dropped with all other beats accepted and not yet sent, and no
result of any of them appears after the reset. A result beat sampled with
``res_valid`` high at that edge was sent before the reset and is valid. Held
credits are lost, STATUS, OPS_DONE and BUSY_CYCLES return to 0, and credit
pulses are ignored while ``rst_n`` is sampled low. No beat dropped by the
reset sets STATUS.divide_by_zero, even where its edge T+2 falls after the
reset.

The ring node, ID and CTRL keep working through a core reset, and accesses to
ID and CTRL are answered as usual throughout it. The clk domain sets "copy
wanted" from its reset until a copy of CTRL arrives, and ``op_ready`` rises
within two ``clk`` edges after the copy has arrived. With ``ring_rst_n`` high
throughout, ``op_ready`` must rise within 48 ``ring_clk`` cycles of the first
edge at which ``rst_n`` is sampled high again. After a one-cycle core reset
that finds the channel of section 8.4 idle, the bound is 6 ``ring_clk``
cycles, because the reset copy is then raised within 3 ``ring_clk`` cycles of
that edge (4 in silicon) and read at the third ``clk`` edge after it (the
fourth in silicon). During a ring reset no copy arrives, so ``op_ready``
rises only after the ring reset has ended, unless the copy arrived before the
ring reset began. A core reset of one cycle has the same effects.

At the first edge after a core reset, ``op_ready`` is still low, so no beat is
transferred, and a credit sampled at that edge is counted. An access to
STATUS, OPS_DONE or BUSY_CYCLES that is taken from the start of the core reset
until ``op_ready`` first rises after it gets error 3. One taken within 4
``ring_clk`` cycles after that rise may still get error 3. The ring side sees
"copy wanted" within 3 ``ring_clk`` cycles of the first edge at which
``rst_n`` is sampled low, or of the end of a ring reset if that is later (4 in
silicon), and from then on answers such an access with error 3 at once. An
access taken before then crosses to the core, unless it still waits for the
channel when the ring side sees "copy wanted", in which case it also gets
error 3 at once.

An access that crosses has its register read at one ``clk`` edge, within the
time given in section 8.4, whether or not the core is in reset. If that edge
comes no later than the first edge at which ``rst_n`` is sampled low, the
access gets its normal answer, with the value from before the reset.
Otherwise it gets error 3. Either answer is ready within the bounds of
section 8.2, during the reset or after it, however long the reset. An access
taken more than 14 ``ring_clk`` cycles before the reset (18 in silicon)
therefore gets its normal answer, and one taken within 14 cycles before it
(18 in silicon) gets either its normal answer or error 3. A STATUS clear or a
CTRL copy that the clk side takes while the core is in reset has no effect.
The bounds of 48, 6 and 4 ``ring_clk`` cycles above hold in silicon as well.

10.2 Ring reset alone
---------------------

The ring reset acts at the first ``ring_clk`` edge at which ``ring_rst_n`` is
sampled low. ``ring_out_valid`` is low after that edge and stays low while
``ring_rst_n`` is sampled low, and packets arriving in that time are dropped.
CTRL and the node return to reset, and a packet held in the node is dropped.
An access in progress gets no answer. A STATUS clear that was in flight may or
may not have been applied.

The core keeps running on its copy of CTRL through a ring reset. After the
ring reset ends the ring side copies the reset value of CTRL (all engines
enabled) to the core. ``op_ready`` is not affected by a ring reset. A ring
reset of one cycle has the same effects.

A request sampled at the first edge at which ``ring_rst_n`` is sampled high
is handled normally. An access to ID or CTRL is answered at once, and an
access to a clk-domain register waits behind the CTRL copy that follows the
reset (section 8.4), with the node busy meanwhile.

11 Contention and ordering
==========================

11.1 Operand queue SRAM
-----------------------

A read and a write of an operand SRAM do not happen in the same cycle. The read
for dispatch wins, and the incoming beat waits in the staging buffer, with
``op_ready`` low while it is there. An accepted beat bypasses the SRAM only
when the queue is empty and no read is in flight, so beats are not
reordered.

11.2 Result queue SRAM
----------------------

A collected result is written in the cycle in which it arrives, and a read
towards the output register waits a cycle when it meets that write. A result
bypasses the SRAM only when the queue is empty, no read is in flight and a
credit is held, so results leave in completion order.

11.3 Dispatch
-------------

The tiles' result port takes at most one result a cycle. Each dispatch
reserves the exit cycle of its result, and a beat whose exit cycle is taken
waits at dispatch. An engine dispatched at edge d can be dispatched to again
at edge d+N, so its next load cycle directly follows its last busy cycle and
no cycle is lost between lanes. When several enabled engines are free, the
lowest-numbered one is taken.

11.4 Tags
---------

A beat is in flight from the edge at which it is transferred until the first
edge at which its result is sampled with ``res_valid`` high, and a tag is in
flight while any beat that carries it is in flight. A beat transferred with a
tag that is in flight sets STATUS.duplicate_tag and is processed normally, so
both results are returned with that tag. When only one beat holds the tag and
the new transfer and the sample edge of that beat's result are less than two
edges apart, the order is free and the bit may or may not be set.

11.5 Credits
------------

A credit that meets a send, and a credit at the limit of 64, are decided by
the rules of section 4.2. A credit is therefore dropped, and
STATUS.credit_overflow set, only when ``rst_n`` is sampled high at the edge
of the credit, the counter holds 64 and the credit meets no send.

11.6 STATUS set against clear
-----------------------------

A setting event in the same clk cycle as a clear leaves the bit set. The
setting event of illegal and duplicate_tag is the clk cycle that ends at the
first edge after the beat's transfer, that of divide_by_zero the cycle that
ends at the second edge after it, and that of credit_overflow the cycle that
ends at the first edge after the credit is sampled. Because a
clear is applied in one clk cycle between the edge at which the write is taken
and the edge at which its answer is placed, an event in that window may leave
the bit either way. An event after the answer has left always leaves the bit
set, and a clear with no event in its window leaves it 0.

11.7 Ring accesses
------------------

A request to this node while its access is in progress, including one that
waits behind a CTRL copy, is answered busy (error 1) in its own slot. A request
that meets a ready answer waiting for its slot carries the answer away and is
taken (section 8.2). A CTRL copy and an access do not cross at the same time. The
copy goes first, and the access waits. A CTRL write during a core reset is
accepted, and its value reaches the core with the reset copy that follows the
reset.

12 Port timing
==============

The port budgets of ``vdiv_top`` are given below as the delay outside the
unit, counted from the mean clock arrival at the port registers. Inputs are
driven by a ``BUFx4_ASAP7_75t_L`` and outputs carry 5 fF.

========================================  ==========  ==========  ==========  ==========
Ports                                     Input max   Input min   Output max  Output min
========================================  ==========  ==========  ==========  ==========
``op_*`` inputs                           440 ps      0
``op_ready``                                                      440 ps      0
``res_*`` outputs                                                 440 ps      0
``res_credit``                            500 ps      0
``ring_*``, scan chain 8 (func)           2,500 ps    0           2,500 ps    0
``rst_n`` (func)                          555 ps      0
``scan_en``, scan chains 0 to 7 (func)    555 ps      0           555 ps      0
all ports (shift)                         5,000 ps    0           5,000 ps    0
========================================  ==========  ==========  ==========  ==========

In the 1.0 GHz grade the budgets are the same, except those of ``rst_n``,
``scan_en`` and scan chains 0 to 7 in func mode, which are half the 1,000 ps
period, 500 ps.

``ring_node_id`` is a static strap and is timed as a ring input. Scan chain 8
is clocked by ``ring_clk``, so its ports take the ring budget, and
``scan_en`` also takes 2,500 ps at the ``ring_clk`` registers.

The mean clock arrival that these budgets count from is measured on the
routed top by the sign-off of release 1.4 (runs ``signoff_1_4`` and
``signoff_1_4_1ghz``), from the ``clk`` pin to the clock pins of the port
registers. It is a condition on the partition that drives the
operand and credit inputs and receives the outputs: that partition must launch
and capture against a clock that reaches the unit's port registers at the
arrival below, or the chip's clock tree must make up the difference.

==========  ==============  ==============
Corner      900 MHz         1.0 GHz
==========  ==============  ==============
SS          355.9 ps        328.7 ps
TT          257.6 ps        239.5 ps
FF          202.4 ps        189.3 ps
==========  ==============  ==============

A source clocked earlier than this arrival by a time d needs d of added hold
delay on its own side, since the unit's inputs meet hold only at a minimum
input delay of 0 from that arrival.
