.. =============================================================================
   spec.rst : Lijiang-VDIV specification and physical plan
   =============================================================================

==============================================================================
Lijiang-VDIV specification
==============================================================================

1 Design
========

Lijiang-VDIV is the vector integer divide and square-root unit of a server
core. It sits beside the vector register file partition and takes decoded
operations as 1,024-bit operand beats, each made of eight 64-bit lanes of two
operands, and returns 512-bit result beats. It divides (signed and unsigned),
forms remainders and takes unsigned floor square roots of packed int8, int16,
int32 or int64 elements. Results are bit-exact against the C model in
``model/``, including the RISC-V results for division by zero and signed
overflow. The unit is built on ASAP7 for 900 MHz at the SS corner, and
from the same RTL in a 1.0 GHz speed grade (section 15).

The unit is hardened as two levels:

* ``vdiv_tile``, one per lane and placed eight times. It normalizes the
  lane's operands, runs the radix-4 digit recurrence in ``NUM_ENGINES``
  engines and corrects, denormalizes and signs the results.
* ``vdiv_top``, which holds the eight tiles, six ``fakeram7_64x256`` macros
  (four for the operand queue, two for the result queue), dispatch and tag
  tracking, the feeder and result pipelines and the configuration ring node.

The sizes below were estimated before the RTL. The first synthesis at full
size (run ``synthesis_first`` in ``runs/``) set ``NUM_ENGINES`` and corrected
the planned size of the top. The planned sizes are the ``cells`` figures of
the locked limits in ``signoff/``, and the sign-off size check allows 1.5
times each of them. A level that is off its planned size with
``NUM_ENGINES`` in range is neither padded nor cut.

The estimated, planned and synthesized sizes are listed below.

==================  ==========  ==========  ===========  ===========  ===================================
Item                Estimate    Planned     Size bound   Synthesized  Run or source
==================  ==========  ==========  ===========  ===========  ===================================
Cells per tile      23,000      23,000      34,500       21,128       ``signoff_tile_5``
Tiles               8           8                        8            one per lane
Top logic cells     13,000      31,000      46,500       32,300       ``signoff_1_4``
All cells           197,000                              201,324      8 x 21,128 + 32,300
``NUM_ENGINES``     3           3                        3            ``synthesis_first``
SRAM macros         6           6                        6            ``fakeram7_64x256``, 33.25 x 46.8 um
==================  ==========  ==========  ===========  ===========  ===================================

The engine count was chosen from three syntheses of the tile that differed
only in ``vdiv_pkg``. They gave 14,931 cells with two engines, 20,940 with
three and 26,446 with four, so one engine adds about 5,750 cells. Three
engines fall 2,060 cells short of the planned 23,000 and four exceed it by
3,446, so ``NUM_ENGINES`` is 3. The tile of the current RTL has 2,583
registers and 2,694.8 um2 of cells, with 27.0% LVT and no SLVT cells (run
``synthesis_first``).

The first synthesis of the top, with the tile as a black box, gave 28,800
cells and 11,400 registers (run ``synthesis_first``), well above the
estimate of 13,000 cells and the 19,000 that a count of the planned
registers had suggested (DR-9). The planned size of the top was therefore
corrected to 31,000 cells, which count the queue staging and head registers
that the estimate had left out. The top of the current RTL has 32,300 cells
of its own and 13,347 registers (run ``signoff_1_4``), of which the tag
counts of section 6.2 take 1,024. The cell counts of this section are from
synthesis at SS, and the top's count rests on the tile's Liberty view.

Both outlines were fixed at RTL freeze and stand in the locked limits as
goals on the die area. They are listed below with the die areas measured by
the last sign-off of each level.

==============  ====================  ======================  ===============  ===================
Level           Die (um)              Die area goal (um2)     Measured (um2)   Run
==============  ====================  ======================  ===============  ===================
``vdiv_tile``   50.355 x 100.710      5,071.0 to 5,071.5      5,071.25         ``signoff_tile_5``
``vdiv_top``    434.16 x 168.75       at most 73,265          73,264.5         ``signoff_top_5``
==============  ====================  ======================  ===============  ===================

The goals check of runs ``signoff_tile_5`` and ``signoff_top_5`` passed at
both levels, so both die areas lie within their goals.

The ports, registers, ring packets and all behaviour visible at the ports are
specified in ``doc/interface.rst``. The hand-off views and the conditions that
the unit places on the chip are given in ``doc/integration.rst``.

2 Operations and results
========================

Each element of a lane is processed independently. The results, including the
RISC-V results for division by zero and signed overflow, are specified in
``doc/interface.rst``, section 5. The iteration counts of the operations are
listed below.

=========  =========  ==========================
Opcode     Name       Iterations (8/16/32/64)
=========  =========  ==========================
0          DIVU       4 / 8 / 16 / 32
1          DIV        4 / 8 / 16 / 32
2          REMU       4 / 8 / 16 / 32
3          REM        4 / 8 / 16 / 32
4          SQRTU      2 / 4 / 8 / 16
5 to 7     illegal    4, the int8 DIVU count
=========  =========  ==========================

Illegal opcodes are accepted and returned with their tag and an all-zero
result, and they set the sticky illegal-operation flag.

3 Recurrence
============

3.1 Method
----------

Each engine runs the digit recurrence of "Combined Radix-10 and Radix-16
Division Unit" (section II), in binary radix 4 only, with one iteration a
cycle and quotient digits from -2 to +2 (redundancy 2/3). The partial
remainder is kept in carry-save form (sum and carry words). The digit is
selected by comparing a short carry-propagate estimate of the shifted partial
remainder against constants chosen by the three divisor bits that follow the
leading one, as in the selection by comparison of section III-B of that
paper. The multiples 0, ±d and ±2d are formed by shifting and inversion. For
square root the selection uses the leading bits of the partial root in place
of the divisor, and the root-dependent term comes from the quotient registers.
The quotient is converted on the fly into the registers Q and QM, and the sign
and zero of the final remainder are found by one carry-propagate add, as in
section III-E.

3.2 Split word
--------------

Each engine works on one 64-bit word split at element boundaries, so one
engine serves one int64, two int32, four int16 or eight int8 elements at once.
Each byte of the word has its own selection logic and guard bits. An int8
element uses its byte alone. A wider element uses the selection logic of
its top byte, and the carry-save adders carry across its lower byte boundaries
while carries are cut at element boundaries. Each byte of the remainder
takes 11 columns, its 8 bits and 3 guard bits above them (the sign and the
integer bits of the shifted remainder in carry-save form), so a remainder
word is 8 x 11 = 88 bits. Byte k occupies bits 11k to 11k+10, and its sign is
bit 11k+10.

The registers of one engine are listed below. Each is placed as a column of
one bit a row (section 8.1).

==================  ======  ==========================================
Register            Bits    Content
==================  ======  ==========================================
``pr_sum_q``        88      partial remainder, sum word
``pr_carry_q``      88      partial remainder, carry word
``divisor_q``       64      normalized divisor
``dividend_q``      64      dividend shift register (section 3.3)
``quot_q``          64      quotient Q of the on-the-fly conversion
``quot_m_q``        64      quotient QM of the on-the-fly conversion
==================  ======  ==========================================

3.3 Leading bit and dividend column
-----------------------------------

With digits from -2 to +2, h iterations reach at most 2(4^h - 1)/3, which is
short of the largest results. An int8 DIVU of 255 by 1 needs 255, and 4
iterations reach 170. For that reason the load cycle forms the leading
quotient bit by an exact compare and subtract of each aligned dividend element
against its normalized divisor, and the first root digit from the radicand's
top bits. The low dividend bits then enter the partial remainder two a cycle
from a dividend shift register, which is placed as a register column like the
remainder. The iteration counts of section 2 stand, so an int64 engine is busy
36 cycles and not 37.

3.4 Engine cycles
-----------------

An engine is busy for N = iterations + 4 cycles, in the steps below. N is
``vdiv_pkg::engine_cycles(opcode, width)``.

================================================  ==========================================
Step                                              Cycles
================================================  ==========================================
Load, leading quotient bit or first root digit    1
Iterations                                        4, 8, 16 or 32 (square root 2, 4, 8 or 16)
Remainder sign and zero                           1
Correction (remainder plus divisor, QM for Q)     1
Denormalization, sign and special results         1
================================================  ==========================================

4 Pipeline and latency
======================

The latency of an operation is fixed by its opcode and width, so the eight
tiles run in lockstep and the top knows the cycle in which each result
arrives. The table below follows one beat from its acceptance edge t (the edge
at which ``op_valid`` and ``op_ready`` are sampled high) to the edge at which
``res_valid`` is first sampled high, without contention.

=====================================  =================  =======
Stage                                  Register loads at  Cycles
=====================================  =================  =======
Input register at the pins             t                  1
Queue bypass and dispatch register     t+1                1
Feeder pipeline to the tile pins       t+2, t+3           2
Tile input register                    t+4                1
Absolute value, sign, leading zeros    t+5                1
Normalization shift                    t+6                1
Engine                                 t+7 to t+6+N       N
Tile result register                   t+7+N              1
Result collection register             t+8+N              1
Result output register                 t+9+N              1
``res_valid`` sampled high             t+10+N
=====================================  =================  =======

The latency is therefore N + 10 cycles. The two limits of the specification
are met as shown below.

=================  ====  ===============  =======
Operation          N     Latency (N+10)   Limit
=================  ====  ===============  =======
int64 divide       36    46               50
int8 divide        8     18               22
int64 square root  20    30
=================  ====  ===============  =======

5 Throughput
============

The dispatcher counts down each engine's remaining busy cycles, so an engine
dispatched at edge d can take its next lane at dispatch edge d+N, and its load
cycle follows its last busy cycle directly. Each engine then takes a new lane
once in N cycles, and a stream of one operation and width runs at N /
``NUM_ENGINES`` cycles a beat, but not faster than one beat a cycle. For
int64 division this is 36 / ``NUM_ENGINES`` cycles a beat. A registered
engine-free flag would cost one cycle a lane and give 37 / 3 = 12.33 cycles a
beat, which is why the counters are used.

The table below gives the int64 division rate for the allowed engine counts.

=================  =========================
``NUM_ENGINES``    int64 cycles a beat
=================  =========================
2                  18
3                  12
4                  9
=================  =========================

The workload run of the testbench measured 12.000 cycles a beat with three
engines (``FIGURE int64_cycles_per_beat``, run ``signoff_top_5``).

The short operations can be bound by the operand queue instead of the
engines. The operand SRAMs are single-port, and a beat that meets a read
waits in the staging buffer with ``op_ready`` low (section 6.1). With four
engines an int8 SQRTU stream (N = 6) would therefore run at 14 cycles for 9
beats, 1.56 cycles a beat, and not at 6 / 4 = 1.5. With three engines the
engines bind it, at 2 cycles a beat. ``doc/interface.rst`` gives the rate of
every operation.

Each tile takes at most one lane a cycle, and its normalizer is pipelined at
that rate.

6 Queues, dispatch and results
==============================

6.1 Operand queue
-----------------

Operand queue SRAM k (k = 0 to 3) holds lanes 2k and 2k+1 of both operands,
256 bits in 64 entries. The opcode, width and tag of each entry (12 bits) are
kept in flip-flops. The macros are single-port. Reads win over writes because
dispatch slots are fixed, and an incoming beat that meets a read waits in a
three-entry flip-flop staging buffer. ``op_ready`` is low whenever the staging
buffer holds a beat, because a stream of one beat a cycle leaves no free write
cycle to drain it. Three entries hold the beat in the pin register, the beat
accepted before the registered ``op_ready`` falls, and the beat that met the
read. At the 64-entry limit ``op_ready`` also counts the beat in the pin
register and the one-cycle lag of ``op_ready``. An accepted beat bypasses the
SRAM only when the queue is empty and no SRAM read is in flight, to avoid
overtaking a beat whose read has been issued.

The two oldest beats are held in two head entries of flip-flops, so a beat
in a head entry is dispatched without waiting for an SRAM read, and a beat
can follow the head without passing through the SRAM. A beat that goes
through the SRAM while the queue drains can be dispatched no earlier than the
third edge after its transfer, and with four engines its dispatch can then
wait (``doc/interface.rst``, section 6). The second entry costs 1,024
flip-flops. It is kept so that no control signal that crosses the band
depends on the dispatch decision of the same cycle.

6.2 Dispatch
------------

The dispatcher sends the head beat to all eight tiles in one cycle when all of
these hold:

1. an engine enabled by the clk copy of CTRL.engine_mask is free (the
   lowest-numbered such engine is taken),
2. the cycle in which the result will leave the tiles is not reserved by an
   earlier dispatch,
3. the result queue has room for it, counting the results dispatched and not
   yet sent. A result frees its room at the edge at which its ``res_valid``
   is first sampled high, for a dispatch at the next edge.

A dispatch at edge d reserves exit edge d+N+6, the edge at which its result is
loaded into the tile result register. The reservations are kept in a shift
register over the longest latency, and the tag of the operation travels in it
at the position of that exit cycle. A record per engine would be overwritten,
because an engine takes its next lane before its last result has reached the
collection register. The opcode and width are not needed at the exit,
because the tile already returns zero for an illegal opcode, and they do not
travel. Illegal opcodes take the int8 DIVU count of 8 cycles, so the
reservation register and the room count of item 3 can place them like any
other operation.

Tag tracking keeps an 8-bit count for each of the 128 tags, of the beats
with that tag that are accepted and not yet sent. A beat accepted while its
tag's count is not zero sets the sticky duplicate-tag flag, and the operation
is still processed. A sent result lowers the count by one, so the tag stays
in flight while another beat still holds it, and a beat accepted in the cycle
in which a result with its tag is sent leaves the count unchanged. At most
128 beats are in flight (64 accepted and not dispatched, 64 dispatched and
not sent), so a count never wraps.

6.3 Result queue
----------------

Result queue SRAM j (j = 0, 1) holds lanes 4j to 4j+3 in 64 entries, with the
tags in flip-flops. Writes win over reads because results arrive in fixed
cycles. The output register takes a result when a credit is held, one beat a
cycle at most. A collected result bypasses the SRAM only when the queue is
empty, no SRAM read is in flight and a credit is held. Results leave in
completion order, so their tags need not follow acceptance order. The credit
counter resets to zero, and the receiver grants its buffer depth by pulses
after reset.

The SRAM clocks are gated by access, because each clock edge costs a macro
about 1.3 pJ (2.4 mW at 900 MHz if left running, against the 2 mW taken for
each macro in the IR-drop analysis).

7 Clocks, resets and modes
==========================

7.1 Clocks and modes
--------------------

The clocks are listed below. The constraints name each clock after its port.

==============  ===============================  ============  ===================
Clock           func mode                        shift mode    Uncertainty
==============  ===============================  ============  ===================
``clk``         1,111 ps (1,000 ps, 1.0 GHz)     10,000 ps     setup 30, hold 8 ps
``ring_clk``    5,000 ps, asynchronous to clk    10,000 ps     setup 30, hold 8 ps
==============  ===============================  ============  ===================

The modes are func and shift. In shift mode ``scan_en`` is 1 by case analysis
and each clock shifts the chains that it clocks. No chain mixes the two clocks. Capture
uses the functional clocks and is timed in func mode. All flip-flops are scan
flip-flops (SDFH, in inverting chains). All resets are synchronous, so no reset
needs a test bypass. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV,
and hold also at FF.

In func mode ``scan_en`` is 0, and sign-off holds it there by case analysis.
The flow leaves it free in func mode, so that hold repair also sees the scan
paths, and gives it two ``clk`` cycles of setup. One cycle cannot be met,
because the pin's budget of 555 ps, the top's buffer tree of about 230 ps and
the tile's own 277 ps of setup at its ``scan_en`` pin add up to more than the
period (run ``route_top_4``). The two cycles hold only if no rising edge of
either clock comes within two ``clk`` periods (2.222 ns, and 2.0 ns in the
1.0 GHz grade, whose pin budget is 500 ps) of a change of ``scan_en``. The
scan-shift simulation asserts the longer bound of 2.222 ns at each change,
in both grades, and it
fails on a copy that changes the enable 0.5 ns after an edge of a running
clock (``make scan_en_rule_bad``).

There are nine chains. Chains 0 to 7 are clocked by ``clk``. Chain i runs
through top flip-flops and then through the four chains of lane i's tile in
series. Chain 8 is the ``ring_clk`` chain. No chain ends on the first stage of
a synchronizer. Every SDFH passes its scan input on inverted, so the data at
a chain's output is inverted when its length is odd.

The chain lengths are listed below. The flow cuts the top's flip-flops of
chains 0 to 7 from the band in x order at equal counts, with the second stage
of a synchronizer kept beside its first (run ``route_top_4``). The tile's four
chains hold 645, 646, 646 and 646 flip-flops, in that order, in every lane.
The lengths are those measured by the scan-shift simulation of the final
sign-off build (``make scan_shift_tile`` and ``make scan_shift_top`` in run
``signoff_1_4``), which loaded and unloaded all nine chains of the top,
34,011 flip-flops in all and every flip-flop of the netlist.

=======  ============  ==============  ===============  ==========
Chain    Clock         Top flip-flops  Tile flip-flops  Length
=======  ============  ==============  ===============  ==========
0        ``clk``       1,653           2,583            4,236
1        ``clk``       1,653           2,583            4,236
2        ``clk``       1,653           2,583            4,236
3        ``clk``       1,653           2,583            4,236
4        ``clk``       1,653           2,583            4,236
5        ``clk``       1,653           2,583            4,236
6        ``clk``       1,653           2,583            4,236
7        ``clk``       1,653           2,583            4,236
8        ``ring_clk``  123                              123
All                    13,347          20,664           34,011
=======  ============  ==============  ===============  ==========

7.2 Wrappers
------------

Clock gates are ICG cells behind the wrapper ``vdiv_clock_gate``, with their
test enable on ``scan_en``. Each engine has two gated clocks. Its datapath
clock runs at the edge that loads an operation and at every edge while the
engine is busy, and its configuration clock runs only at the load edge. Both
gated clocks of an idle engine stay low while ``scan_en`` is 0. The tile's
input and normalizer stages, the feeder and collection registers and the
staging buffers are gated by their valid bits. The top's synthesis adds
``ICGx1`` gates of its own, which the RTL does not hold, for registers that
share an enable of 4 bits or more (section 16.2). Synthesis ties their test
enable low, and the top's floorplan moves it to ``scan_en``, so ``scan_en``
is the test enable of every clock gate of the unit, the inferred ones
included.

Synchronizers are two flip-flops behind ``vdiv_sync``, each reset by the
reset of its own domain, except the request synchronizer of the crossing,
which has no reset (section 7.3). The SRAMs stand behind
``vdiv_sram_64x256``, whose macro instance is ``u_macro`` and whose clock is
gated by access. The project has a behavioral model of the macro, which
makes the read data unknown after a write edge, so the design uses the read
data only in the cycle after a read edge.

7.3 Resets and the crossing
---------------------------

Both resets are active low and synchronous. A core reset alone returns the
clk-domain registers to their reset values, except the clk side of the
handshake below, and drops all operations in flight. The ``op_ready`` and
``res_valid`` flip-flops take their reset straight from the ``rst_n`` pin,
because the rest of the clk domain sees the reset one cycle later through its
pin register, and a beat could otherwise be accepted and lost in that cycle.
The tiles get a registered copy of the core reset.

All traffic between ``ring_clk`` and ``clk`` uses one four-phase request and
acknowledge channel through ``vdiv_sync``. The request fields (READ, W1C or
CTRL_COPY, with address and data) stay stable while the request is up, and the
response data stays stable while the acknowledge is up. The ring side raises a
request only when its synchronized acknowledge is low. After an answer it
drops the request and waits until it sees the acknowledge low. It leaves
that wait at the first edge at which it does, and can raise its next request
at the edge after. That gives the 7 ``ring_clk`` cycles from one request to
the next of ``doc/interface.rst``, section 8.4, which the testbench holds
exactly.

The clk side holds a "copy wanted" level from its reset until a copy of CTRL
arrives, and ``op_ready`` stays low while it is set. The level is used instead
of a ring-side detector of core reset, which would miss a reset shorter than
about nine clk cycles. The ring side starts a CTRL copy after each CTRL write,
after its own reset ends and whenever it sees copy wanted. A ring reset alone
returns CTRL and the ring node to reset, and the core keeps its copy of CTRL
until the reset value has been copied to it.

Each request carries one of the four codes listed below.

======  ==============  ==========================================================
Code    Request         Action of the clk side
======  ==============  ==========================================================
0       READ            returns the register value
1       W1C             clears the STATUS bits written 1
2       COPY            loads engine_mask
3       RESET_COPY      loads engine_mask and clears copy wanted
======  ==============  ==========================================================

A copy raised while the ring side sees copy wanted is a RESET_COPY, and any
other copy is a COPY. Only a RESET_COPY clears copy wanted, so ``op_ready``
rises after a core reset only once the ring side has seen the level and sent a
copy in answer to it.

The request synchronizer, the acknowledge and the response registers of the
clk side have no core reset, so the clk side takes and answers requests while
the core is in reset. An access that meets a core reset is then answered
within the bounds of ``doc/interface.rst``, section 8.2, however long the
reset, and the ring node is not held busy by it. Each request is taken once
and answered from the registers as they are at the ``clk`` edge of the take.
The crossing gets the registered copy of the core reset, one edge after the
``rst_n`` pin, so an access that the clk side takes at the first edge at
which ``rst_n`` is sampled low gets its normal answer, with the value from
before the reset. One taken at a later edge of the reset gets error 3, and so
does one taken after the reset until copy wanted is cleared. A copy or a W1C
clear taken while the core is in reset has no effect. After a ring reset the
request line is low, and the clk side of the handshake is idle again within
three ``clk`` edges, well inside the three ``ring_clk`` cycles for which the
ring side then waits.

Each request also carries a sequence bit, which the ring side inverts at every
request and the clk side returns with its answer. The ring side takes an
acknowledge only when it carries the bit of the open request. Because the clk
side takes each request once, also through a core reset, every acknowledge
carries that bit.

The clk side acts on a request only after it has seen the request line low
since its own reset ended. Its request synchronizer shows the line as it was
two edges before, so the line is judged from the third edge after the reset
on. A request that is already up then was raised before the reset ended,
possibly in answer to an earlier level of copy wanted, so it is answered
without effect. It loads no mask and clears nothing, and an access gets error
3 because copy wanted is set. The ring side, which sees copy wanted, then
sends a new RESET_COPY, so a RESET_COPY clears copy wanted only when it was
raised after the core reset ended.

After its own reset the ring side raises no request for three ``ring_clk``
cycles, because the acknowledge synchronizer shows its reset value until then
and an acknowledge still up from the clk side would otherwise be missed. The
CTRL copy that is due after the reset goes first, and an access waits behind
it. The resulting waits are given in ``doc/interface.rst``, section 8.4.

8 Floorplan
===========

8.1 Tile
--------

The tile core is sized from its synthesized cell area at the starting
utilization of 58%, in whole sites of 0.054 um and rows of 0.27 um, with a
2:1 die and the long side north to south. The table below sets the plan
beside the outline measured in the floorplan of the current RTL (run
``floorplan_tile``), with the utilization after routing from run
``route_tile``.

==============================  ======================  ======================
Quantity                        Plan                    Measured
==============================  ======================  ======================
Cell area                       2,800 um2 (estimate)    2,694.8 um2
Core area                       4,830 um2               4,648.1 um2
Core width                      49.14 um (910 sites)    48.222 um (893 sites)
Core height                     98.28 um (364 rows)     96.390 um (357 rows)
Die                                                     50.355 x 100.710 um
Utilization at floorplan        58%                     57.98%
Utilization after routing       about 72%               67.96%
South strip                     24.03 um (89 rows)      29.97 um (111 rows)
Register column, 88 rows                                23.76 um
Register column, 64 rows                                17.28 um
==============================  ======================  ======================

The outline is fixed from RTL freeze on, at the measured figures above:
a die of 50.355 x 100.710 um and a core of 48.222 x 96.390 um (893 sites by
357 rows), so that the top does not move with a later synthesis. The core
stands at (1.080, 2.160) um in the die. The final layout of the tile is that
of run 16 in ``runs/runs.rst``, which built run 10 (``route_tile``) again
with the outline frozen and gave the same DEF, netlist and views. Cell area
grew by 17% through scan, timing repair, hold fixing and the clock tree, to
3,159.0 um2 after routing (run ``route_tile``), against the quarter allowed
for by the starting utilization.

The south strip holds the input registers, the absolute value and
leading-zero stage, the normalizer, the result multiplexer and the result
register. The engines stand north of it in two columns of slots, two engines
side by side in each row. Engines 0 and 1 take the south row, with their
columns starting at y = 32.130 um, and engine 2 takes the north-west slot,
starting at y = 68.310 um. The north-east slot holds no engine, and the other
logic is placed into it freely.

Within an engine, each register of section 3.2 is a bit-ordered column, one
bit a row, with bit 0 at the south. The selection logic of each byte sits at
that byte's top row. A placement script puts these registers on their sites,
and a report after routing shows each within 2 um of its site. On the layout
of run 16 all 1,296 registers stand on their sites, with a largest distance
of 0.000 um (``make check_slice_sites`` in run ``signoff_tile_5``). The
columns stand at the x positions below (run ``floorplan_tile``).

==================  ==========================  ==================
Register            Engines 0 and 2 (um)        Engine 1 (um)
==================  ==========================  ==================
``dividend_q``      2.484                       26.622
``divisor_q``       7.344                       31.428
``pr_sum_q``        12.366                      35.748
``pr_carry_q``      15.012                      39.366
``quot_q``          19.386                      43.038
``quot_m_q``        23.166                      46.872
==================  ==========================  ==================

A column must not lie under a pair of M5 straps, because the straps' via
stacks down to the M2 rails leave the router no room for the flip-flops'
pins. The slice script moves such a column to the side of the straps, and in
the current floorplan six columns move by 0.16 to 0.76 um (run
``route_tile``).

The tile's 212 signal pins (listed in ``doc/interface.rst``) are on its south
edge on M5, from x = 1.740 um to 46.812 um, at 4.14 M5 tracks a pin on
average. The clock pin stands at x = 25.164 um, the centre of the edge (run
``floorplan_tile``). The supply pins are the tile's M6 straps.

8.2 Top
-------

The eight tiles stand in one row along the north edge, lane 0 at the west end,
each tile above the pins of its lane. The channels between tiles are about
2 um wide, and the centre channel (tile 3 to tile 4) is about 8 um wide for
the clock trunk, the north-edge signals and their repeaters. The die width
follows from the tile width. The table below sets the plan beside the final
top of run ``route_top_4``, which stands on the frozen tile of run 16
(50.355 x 100.710 um). Its positions are those read by the channel check on
the final build (``make check_channels`` in run ``signoff_top_5``).

==============================  ======================  ======================
Quantity                        Plan                    ``route_top_4``
==============================  ======================  ======================
Tile width                      49.14 um                50.355 um
Tile row, tiles only            393.12 um               402.84 um
Channels                        6 x 2 + 8 um            6 x 2.349 + 8.397 um
Die edge margins, west, east    3.44 um each            4.320 um, 4.509 um
Die width                       420 um                  434.160 um
==============================  ======================  ======================

A band runs along the south edge under the tile row. From south to north it
holds the pin registers, a row of six SRAMs with 2 um halos, and the feeder
and collection registers facing the tiles' south edges. Its depth is set by
the macro height and not by its cells. The plan derived it as below.

=======================================  =========  =================================
Band part                                Depth      Derivation
=======================================  =========  =================================
Pin register strip                       3.24 um    12 rows for 1,559 flip-flops (568 um2)
SRAM halo                                2 um
SRAM                                     46.8 um    macro height
SRAM halo                                2 um
Feeder and collection strip              14.04 um   52 rows
Band                                     68.08 um
=======================================  =========  =================================

The SRAMs stand at y = 8.64 to 55.44 um (run ``place_top``). Their row is set
by the core margin, the pin strip and the halo, and does not move with the
tile outline. The tiles stand at y = 66.96 um (run ``route_top_4``), so the
band is 66.96 um deep. The top's own cells take 6,319.5 um2 after synthesis (run
``place_top``), against about 4,300 um2 expected, and 7,363.2 um2 after
routing, with scan, buffers and hold cells (run ``signoff_top_5``). The die
height is completed in the table below.

==============================  ==============  ==================
Part                            Plan            ``route_top_4``
==============================  ==============  ==================
Band                            68.08 um        66.96 um
Tile row                        98.28 um        100.71 um
North margin                    3.64 um         1.08 um
Die height                      170 um          168.75 um
==============================  ==============  ==================

The die of 434.16 x 168.75 um is fixed from RTL freeze on and stands in the
locked limits as a goal on its area (section 1).

West to east, the SRAMs are op0, res0, op1, op2, res1, op3, each under the
lanes that it serves. Dispatch, tag tracking, the credit counter and the ring
node stand in the centre of the band. The SRAM pins are all on the west edge
on M4, so each macro stays R0 or MY to face its logic and is not rotated.
In the floorplan op0, res0 and op1 are mirrored (MY) and op2, res1 and op3
stand in R0. The 1,024-bit feeder and 512-bit result paths are split by lane
pair and kept local to their SRAMs, and only control is broadcast from the
centre.

8.3 Pins
--------

The south edge carries 1,559 pins, which are 192 a lane (``op_a``, ``op_b``
and ``res_data``, 64 bits each) and the 23 control pins of the two links. Each
lane's group lies under its tile, bit by bit from the LSB in the order
``op_a[j]``, ``op_b[j]``, ``res_data[j]``. The plan put the pins on every fifth
vertical M5 track (0.24 um) under a 49.14 um tile. The control pins lie
between lanes 3 and 4, in the centre channel. The north edge carries the
clocks, resets, ring and scan pins (128 pins) on M7, centred on the centre
channel, and their wires run down the channel and over the tiles on M6 and
M7. The order is written by ``flow/top/pin_order.tcl`` into
``flow/top/vdiv_top.pins``, whose format is given in ``doc/integration.rst``.

The pin placement of run ``route_top_4`` gave the spans below, as read by the
pin-order check on the final build (``make check_pin_order`` in run
``signoff_top_5``). Every lane group lies within its tile's span.

==================  ======  ==========================  ==========================
Group               Pins    Pins from, to (um)          Tile or channel (um)
==================  ======  ==========================  ==========================
Lane 0, south       192     4.716 to 54.204             4.320 to 54.675
Lane 1, south       192     57.420 to 106.908           57.024 to 107.379
Lane 2, south       192     110.124 to 159.612          109.728 to 160.083
Lane 3, south       192     162.636 to 212.556          162.432 to 212.787
Control, south      23      214.092 to 219.804          212.787 to 221.184
Lane 4, south       192     221.388 to 271.308          221.184 to 271.539
Lane 5, south       192     274.284 to 323.772          273.888 to 324.243
Lane 6, south       192     326.988 to 376.476          326.592 to 376.947
Lane 7, south       192     379.692 to 429.180          379.296 to 429.651
North               128     203.152 to 231.376          die, 0 to 434.160
==================  ======  ==========================  ==========================

The pin-order check passed on this placement, with all 1,687 signal pins
written in order, 1,559 on the south edge and 128 on the north edge.

8.4 Layers
----------

Tiles route signals on M1 to M5 and the top on M1 to M7. M8 and M9 carry the
power grid of the core.

9 Clock plan
============

The clock enters at the north centre, runs down the centre channel as a trunk
and is spread east and west along the band's feeder and collection strip. Each
tile's clock pin is a sink whose arrival is set early by the tile's own
insertion delay, so that tile registers and band registers see the clock
together. Port registers on both sides of the tile boundaries are kept within
30 ps of the mean clock arrival.

The SRAM clock pins are tapped about 30 ps ahead of the registers that drive
their inputs. The macros need about 50 ps of hold on each of their 264 inputs,
and an input launched by an SDFHx1 at FF arrives about 25 ps inside that hold
plus the 8 ps uncertainty. Write data has over 500 ps of setup slack, so the
early clock costs nothing there, and it takes the place of a hold buffer on
each of the 1,584 inputs (6 x 264). Each SRAM's clock gate is moved up the
register tree until the macro is clocked ahead of its drivers.

The clock gates of the operand pin registers are tapped in the same way, at
the tree net that clocks their registers 10 ps ahead of the mean arrival at
FF (about 16 ps at SS). The lead gains about 12 ps of hold at the ports. A
larger lead is not taken, because the staging registers load the pin
registers with no logic between and would lose that hold margin (run
``route_top_4``).

The ``ring_clk`` domain is small and sits in the centre of the band next to
its north-edge pins.

The clock figures of the layouts of release 1.2 at 900 MHz are listed below.
Every row is from the build of run ``signoff_1_2``, either from its sign-off
or from the flow's own reports of that build. All SRAM figures rest on the
macro's typical-only timing view, so they are estimates.

=============================================  ======================  ==============================
Figure                                         Value                   Run
=============================================  ======================  ==============================
Tile insertion delay, routed, SS               162.4 ps                ``signoff_1_2``
Tile insertion delay, routed, FF               93.3 ps                 ``signoff_1_2``
Tile clock skew                                16.5 ps                 ``signoff_1_2``
Mean arrival at port registers, SS             346.9 ps                ``signoff_1_2``
Mean arrival at port registers, TT             252.3 ps                ``signoff_1_2``
Mean arrival at port registers, FF             199.4 ps                ``signoff_1_2``
Top clock skew                                 42.7 ps                 ``signoff_1_2``
Port register skew, ``clk``                    21.2 ps                 ``signoff_1_2``
Pin gate lead over the mean arrival, FF        -6.1 to +7.9 ps         ``signoff_1_2``
Worst port hold before repair, FF              -29.8 ps                ``signoff_1_2``
Tile pins early against band, SS               145.5 to 161.7 ps       ``signoff_1_2``
SRAM clock lead after routing, FF              22.4 to 30.3 ps         ``signoff_1_2``
SRAM inputs given a hold buffer                0 of 1,584              ``signoff_1_2``
Hold cells added, tree, routing and ECO        1,463, 491 and 0        ``signoff_1_2``
Delay cells in the final netlist               2,109                   ``signoff_1_2``
Delay cells on operand inputs                  1,578                   ``signoff_1_2``
=============================================  ======================  ==============================

The taps kept hold buffers off every SRAM input. The operand pin
registers are clocked at the mean arrival on average, as a session on the
tree of run 25 showed before their gates were tapped (run ``route_top_4``).
In release 1.2 the taps within reach clock the four pin gates' registers
from 6.1 ps after to 7.9 ps ahead of the mean at FF, short of the 10 ps
aimed at, and the worst port hold before repair is at the pin registers of
slice 0, which are clocked late. The band still needs about 2,100 hold
cells, three quarters of them on the 1,024 operand inputs. They come from
the minimum input delay of zero with no logic on the path, the 5% derates
on both sides of a tree of about 230 ps, the 8 ps hold uncertainty and the
flip-flop's hold time of 6 ps. The port register farthest from the mean is
``u_operand[0].u_slice.u_head[0].word[173]``, the first register of scan
chain 0, which is clocked 21.2 ps after the mean at SS against the bound of
55.5 ps (run ``signoff_1_2``).

10 Power plan
=============

The tile grid is M1 and M2 rails with M5 and M6 straps, and its supply pins are
its M6 straps. The top grid adds M5 and M6 straps in the band, M5 straps over
the SRAMs' M4 supply pins and M7 straps over the whole die. M8 and M9 form the
grid of the core, on which the supply of the top is fed at a regular bump pattern.

The specification's static IR-drop limit is 3% per rail. It is divided
between the levels, since their drops add, as shown below.

==============  ==============  ===================
Level           Share           At 0.63 V
==============  ==============  ===================
``vdiv_tile``   1%              6.3 mV
``vdiv_top``    2%              12.6 mV
Total           3%              18.9 mV
==============  ==============  ===================

Each SRAM is taken at 2 mW in the IR-drop analysis. With its clock gated by
access, a macro in the int64 workload is clocked twice per beat (one write and
one read), that is 2 of 12 cycles, or about 0.4 mW of clock power. Note that a
sustained int8 SQRTU stream through a non-empty queue can clock an operand
macro in each cycle (about 2.3 mW), above the 2 mW taken. The power run of
the top's last whole sign-off (run ``signoff_top_5``) gave 0.52 mW for each
operand SRAM and 0.13 mW for each result SRAM over the int64 workload. Both
rest on the macro's typical-only view and are estimates, and a stream that
fills the result queue has not been measured.

The tile is fed with ideal supplies at its 18 M6 pin shapes of each rail (run
``signoff_tile_5``). The top is fed at 120 points a rail, three on each of 40 bumps of the core grid
(``scripts/bump_sources.py``), with the tiles inside it. The drops measured
by sign-off are listed below, with their sum for each rail
(``make check_ir_split``).

==============  ========  ========  ========  ==========================
Level           VDD       VSS       Share     Run
==============  ========  ========  ========  ==========================
``vdiv_tile``   0.255%    0.229%    1%        ``signoff_tile_5``
``vdiv_top``    0.672%    0.766%    2%        ``signoff_top_5``
Sum             0.928%    0.995%    3%        both runs
==============  ========  ========  ========  ==========================

The workload power is 3.72 mW for a tile (run ``signoff_tile_5``) and
54.8 mW for the whole unit (run ``signoff_top_5``). The unit's figure includes
the SRAMs' power from their typical-only view and is an estimate.

11 Tile port budgets
====================

All tile inputs are registered at the tile pins and all tile outputs come from
registers, so the top and the tile each own one side of each boundary path. The tile's inputs come from the top's second feeder stage and its
outputs go to the top's collection register, both in the feeder and
collection strip right below the tile. The budgets below count from the mean
clock arrival at the registers, in a period of 1,111 ps, and are those of
``constraints/vdiv_tile_func.sdc``. The 1.0 GHz grade keeps them in
picoseconds, except ``scan_en``, which takes half its 1,000 ps period.

=====================================  ==========  ==========  ==================================
Ports                                  -max        -min        Assumed path outside the tile
=====================================  ==========  ==========  ==================================
``fd_*``, ``rst_n`` (inputs)           450 ps      0           feeder register, up to 20 um of wire
``rs_valid``, ``rs_data`` (outputs)    450 ps      0           up to 20 um of wire, collection register
``scan_en`` (func)                     555 ps      0           50% of the period
Scan ports (shift)                     5,000 ps    0           50% of the 10,000 ps period
=====================================  ==========  ==========  ==================================

The input delay of 450 ps leaves 631 ps inside the tile after the 30 ps
uncertainty. The estimates behind this split are as follows. Outside, a feeder
SDFHx1 at SS has a clock-to-output delay of about 115 ps into 6 fF, and
20 um of wire with one buffer adds about 45 ps, so about 160 ps of the 450 ps
is used. Inside, the path from the pin to the input register is up to 30 um
(the 24 um strip plus the spread along the edge), about 90 ps with setup. The
outputs are split the same way. About 165 ps are used from the result register
to the pin against 631 ps, and about 80 ps from the pin to the collection
register against 450 ps. Both sides therefore keep more than half their share. The
minimum delays are zero, because the top balances the tile's clock pin so
that both registers of a boundary path see the clock together.

The tile inputs are driven by a ``BUFx4_ASAP7_75t_L`` and the outputs carry
5 fF, which is 25 um of wire at 0.17 fF/um plus one flip-flop input.

12 Verification
===============

The C model in ``model/`` gives the result of each element and writes the
vector files in ``tests/cases/``. Its self-check (``make model-check``)
compares int8 exhaustively, all operand pairs of all operations, against plain
integer arithmetic, and it must fail when a wrong result is planted. The top testbench
in ``tb/`` is written from this specification and ``doc/interface.rst`` by an
engineer who did not write the RTL. It is frozen, and the checks added since
are a patch, ``eco/tb.patch``, which ``make bench_copy`` applies to a copy in
``build/bench/tb`` that both levels' benches read. It runs the design as one
instance, ``dut``, and has the runs listed below. Sign-off takes at most
twelve runs, so later checks join existing runs.

==========================  ==================================================================
Run                         Checks
==========================  ==================================================================
``test=directed``           corner vectors at all widths (DR-1 results, x/0, MIN/-1, illegal)
``test=random``             random mixed operations, illegal opcodes mixed in
``test=backpressure``       operand queue full with ``op_valid`` held high, credits withheld
                            then released one at a time, order and nothing lost
``test=core_reset``         core reset alone in mid-traffic, beat and credit offered around
                            entry and exit, one-cycle reset, traffic and ring access after,
                            one-cycle resets meeting a dropped beat at each stage up to the
                            engines, ``op_ready`` within 6 ``ring_clk`` cycles after them,
                            then STATUS, OPS_DONE and BUSY_CYCLES reads and a STATUS clear
                            taken at every ``ring_clk`` edge from 6 before to 6 after the start
                            of a 449-cycle reset at five clock phases, each answer within the
                            bound of interface 8.2 and of the kind that its read edge gives,
                            ID and CTRL answered during the reset
``test=ring_reset``         ring reset alone in mid-traffic, one-cycle reset, access in the
                            first ring cycle after it
``test=ring_regs``          all registers, CTRL refusal, STATUS set and clear, busy answers,
                            bad address, then the exact times of the crossing channel
                            (interface 8.4) on an empty ring: a chain of accesses each taken
                            in the slot that carries the previous answer away, a read behind
                            a CTRL copy and a read in the first slot after a ring reset
``test=latency``            uncontended int64 and int8 divide against N + 10
``test=workload``           int64 stream with credits always returned, rate against
                            36 / ``NUM_ENGINES``, each tag once
``test=credit_tag``         65th credit dropped and STATUS.credit_overflow set, credits
                            meeting sends in consecutive cycles, duplicate tags in flight
                            processed and flagged, OPS_DONE against the beats returned, then
                            several beats of one tag in flight: a beat after each return, a
                            younger beat overtaking, a beat meeting a result of its tag at
                            -3 to +3 edges and every tag meeting once, no stale count after
``test=reset_edges``        one-cycle and longer core resets in a result stream with beats
                            offered every cycle (DR-17), credits sampled at the first edges
                            after a reset and during it (DR-18)
``test=ring_full``          every slot of a 3, 4 or 8 slot ring holding a request for the
                            node, each answer bounded (DR-19)
``test=divide_by_zero``     STATUS.divide_by_zero for each operation, width and lane, set
                            against clears, beats dropped by resets (section 17)
==========================  ==================================================================

A scoreboard checks each result beat (data and tag), that each accepted tag
returns exactly once, ``res_data`` and ``res_tag`` holding while
``res_valid`` is low, and ``op_ready`` and ``res_valid`` low from reset
entry until the unit is ready again. The latency run prints ``FIGURE int64_latency_cycles`` and ``FIGURE
int8_latency_cycles``. The workload run prints ``FIGURE
int64_cycles_per_beat`` over its steady state and ``FIGURE engines_per_tile``,
and its activity gives the power of both levels.

All twelve runs pass on the RTL, run through the sign-off bench check at both
levels (runs ``signoff_1_4_channel`` and ``signoff_1_4_channel_1ghz``). They
printed the figures below.

==============================  ==========  ==========
Figure                          Measured    Limit
==============================  ==========  ==========
``int64_latency_cycles``        46          50
``int8_latency_cycles``         18          22
``int64_cycles_per_beat``       12.000      36 / 3
``engines_per_tile``            3
==============================  ==========  ==========

The model's self-check (``make model-check``) ran 27,394,528 checks with no
failure, and its run with a planted fault failed as it must. The sign-off
coverage check passed at both levels with all lines and branches covered
(runs ``signoff_tile_5`` and ``signoff_top_5``). The mutant checks of the
final sign-offs gave the scores below. At the tile, the testbench of the
tile alone (``tb/vdiv_tile_tb.sv``) catches one control mutant more than the
top testbench, and only the top testbench's score counts at a release.

=============  ======================  ============  ============  =======================
Level          Testbenches             All modules   Control       Run
=============  ======================  ============  ============  =======================
``vdiv_tile``  top and tile alone      28 of 30      17 of 20      ``signoff_tile_5``
``vdiv_tile``  top only                28 of 30      16 of 20      ``signoff_tile_5``
``vdiv_top``   top                     29 of 30      19 of 20      ``signoff_top_5``
``vdiv_top``   top, patched            30 of 30      19 of 20      ``signoff_1_4_channel``
=============  ======================  ============  ============  =======================

The survivors and what covers them are given in ``runs/mutants_survivors.rst``.
The control survivor of runs ``release_1_4`` and ``signoff_1_4_channel`` is
the operand queue's empty-flag reset of that record.

The runs of the flow that decided something are recorded in ``runs/``, each
with its figures before and after.

13 Sign-off levels
==================

The levels are ``vdiv_tile`` and ``vdiv_top``, configured at 900 MHz in
``signoff/vdiv_tile.toml`` and ``signoff/vdiv_top.toml``, which include the
locked ``signoff/vdiv_tile.limits.toml`` and ``signoff/vdiv_top.limits.toml``
and the settings that both speed grades share (``signoff/*.common.toml``).
The 1.0 GHz grade has configurations of its own (section 15.4).
The tile is tested where it stands, by the top testbench, as instance
``dut.u_lane[0].u_tile``, and its power is taken from the workload run. The
levels are signed off at the limits below.

============================  ========================  ========================
Limit                         ``vdiv_tile``             ``vdiv_top``
============================  ========================  ========================
Planned cells                 23,000                    31,000 (own cells)
Size check bound, 1.5 times   34,500                    46,500
Die area goal                 5,071.0 to 5,071.5 um2    at most 73,265 um2
Top routing layer             M5                        M7
Static IR drop                1%                        2%
SRAM power taken              none                      2 mW each
int64 latency                                           50 cycles
int8 latency                                            22 cycles
int64 rate x engines                                    36 at most
============================  ========================  ========================

Scripts of the project measure what the sign-off command does not:
utilization, tile outline, channel widths, the SLVT share (at most 25% of
cells), pin order and sides, register sites (within 2 um), scan chains by a
shift simulation through all chains, a four-state simulation in which no
control output is unknown after reset, flat timing across the hierarchy, the
timing of each level's hand-off views alone, and the split IR-drop figures.

These checks ran on the final sign-off build (run ``signoff_top_5``) and all
passed. The channels, pins and register sites are given in section 8, the
scan chains in section 7.1 and the summed IR drop in section 10. The other
figures are listed below. Flat timing and the hand-off views are timed in
func mode, with setup at SS and hold at FF.

==================================  ==============================  ==============
Check                               Result                          Limit
==================================  ==============================  ==============
Flat timing of the whole unit       setup +47.2 ps, hold +2.4 ps    0 ps
SLVT share, 8 tiles and top         0 of 233,136 cells              25% of cells
Tile outline, off 2:1               0 rows, 0 sites                 exactly 2:1
Hand-off views of the tile          setup +47.2 ps, hold +10.0 ps   0 ps
Hand-off views of the top           setup +129.5 ps, hold +2.4 ps   0 ps
==================================  ==============================  ==============

The size check of the sign-off command allows 1.5 times the planned cells of
a level, and the tile's 21,128 and the top's 31,211 synthesized cells are
within that bound (runs ``signoff_tile_5`` and ``signoff_top_5``). The die
area goals hold the outlines that were fixed at RTL freeze (section 1).

14 Status of the figures
========================

The figures in this document come from the runs recorded in ``runs/`` and
listed in ``runs/runs.rst``, and each names its run. The final layout of the
tile is that of run 16 and that of the top is run 30 (``route_top_4``). Every
timing figure of the top that involves an SRAM rests on the typical-only view
of ``fakeram7_64x256``, derated by 10%, and is an estimate.

Both levels are built from the RTL to GDS and views by ``make signoff``. The
final whole sign-offs ran from a clean checkout, which built the layouts of
runs 16 and 30 again. The sign-off of the tile (run
``signoff_tile_5``) and of the top (run ``signoff_top_5``) both ended in
SIGNOFF PASS, and the project's checks of section 13 passed on the same
layouts. The sign-off DRC runs the kit's deck on a sample of windows, and
ASAP7 has no antenna rules, so neither is a full-die result.

15 Speed grades
===============

15.1 Targets
------------

The unit is built in two speed grades of the same RTL. The 900 MHz grade is
release 1.0, and everything above describes it. The 1.0 GHz grade holds
every target of this specification with the core clock period of func mode
at 1,000 ps in place of 1,111 ps:

* SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty, and hold at
  FF with 8 ps. ``ring_clk`` stays at 200 MHz, asynchronous, and scan shift
  at 100 MHz.
* The port budgets stay in picoseconds: 440 ps for the operand and result
  links, 500 ps for the credit input, 450 ps at the tile's ports, and 50% of
  the ring period at the ring ports. Ports whose budget is half the core
  period (``rst_n``, ``scan_en`` and the ``clk`` scan ports) get 500 ps. The
  tile keeps 520 ps of its 1,000 ps after the 450 ps budget and the
  uncertainty.
* SLVT at most 25% of the cells at each level and of the whole unit, fill,
  tap and decap cells left out.
* The frozen tile outline, the top die of at most 73,265 um2, channels of at
  most 10 um, static IR drop within 3% per rail shared 1% and 2%, register
  sites within 2 um, and the same pin order and layers.
* Latency of at most 50 and 22 cycles and an int64 rate of 12 cycles a beat,
  now at 1,000 ps a cycle: 46 cycles are 46 ns.
* Flat timing across the hierarchy met at 1,000 ps.

15.2 Same RTL, same tile netlist
--------------------------------

The grade changes neither function, pipeline depth nor cycle counts. Both
grades synthesize each level against the 1,111 ps clock, so the tile's
netlist is the same in both grades. The top's synthesis reads the grade's
own Liberty view of the tile (``TOP_MACRO_LIBS`` in ``flow/top.mk``), so
each grade synthesizes a top of its own. In release 1.1 the top had 31,211
cells at 900 MHz and 31,193 at 1.0 GHz, and swapping the tile's view alone
reproduced either netlist byte for byte. Synthesized against 1,000 ps, the
tile took 1.3% more cell area, and its frozen outline would have started at
58.76% utilization, off the 58% of section 8.1 by more than the half point
that ``make check_tile_outline`` allows. The 1,000 ps clock is met by the
layout stages: placement and its repair, the clock tree, the
threshold-voltage stage below and the repairs on routes, which in this grade
aim to keep 50 ps of setup slack. In the first 1.0 GHz runs the repair on
global routes, which gives slack above its aim away for area, moved 2,040
cells from LVT to RVT and took the tile from 61 ps after the swap stage to
22 ps.

15.3 Threshold-voltage plan
---------------------------

Synthesis and repair choose from LVT and RVT only, as in release 1.0. In
the 1.0 GHz grade a stage of its own, ``flow/common/vt_swap.tcl``, moves
cells to SLVT once the clock tree is built (after ``7_cts`` in the tile and
``4_cts`` at the top), with the settings in ``flow/tile/settings.tcl`` and
``flow/top/settings.tcl``:

* Which cells: logic cells with an SLVT twin of the same footprint, on no
  clock network, whose output lies on a path with less than 60 ps of setup
  slack at SS. Flip-flops, clock gates, taps and fill keep their voltage.
* In which order: rounds of the cells within 10 ps of the worst slack, each
  round timed again, so that a cell is swapped only while its path is among
  the worst and below 60 ps. Taking every cell below a 90 ps target at once
  filled the cap in a trial (4,690 cells, 5,831 below the target).
* The cap: 20% of the level's cells, 5 points under the specification's
  25%. Later stages add only LVT and RVT cells, so the share can only fall.
* The fast corner: a cell whose output has less than 10 ps of hold slack at
  FF keeps its voltage. The stage runs with the tree built, so the guard
  reads the tree's real skew, and the routing stage repairs hold as in
  release 1.0, with SLVT barred.
* Kept: each swapped cell is marked dont-touch, because repair may not
  choose SLVT and would resize it back. Without the mark the routing stage's
  repair did so to 724 of 1,116 swapped cells in an early run.
* Not on a clock tree: a cell on a net that the tree builder marked as a
  clock net keeps its voltage, and the stage fails if a swapped cell is on
  one. The timer's own clock property of a pin let 36 of the tile's clock
  buffers through in an early run.

Placement already meets the 1,000 ps clock: the placed setup slack at SS,
with scan flip-flops, clock gates, OCV and uncertainty and with ideal
clocks, is +18 ps in the tile and +48 ps at the top (``placed_wns.rpt`` and
``place.rpt`` of the final layouts). The stage was judged with the tree
built, before routing. Its setup slack
at SS with scan flip-flops, clock gates, OCV and uncertainty is listed
below beside the slack before the swap, from the reports ``vt_swap.rpt`` of
the grade's final layouts. Each swapped cell is counted with the unit of the
endpoint of its worst path.

==============  ===========  ==========  ===============  ==================================
Level           Before swap  After swap  Cells swapped    Units (cells)
==============  ===========  ==========  ===============  ==================================
``vdiv_tile``   +15.3 ps     +61.1 ps    2,626 (10.79%)   engines 0, 1 and 2: 752, 724
                                                          and 870; tile registers and
                                                          ports 280
``vdiv_top``    +13.8 ps     +47.6 ps    255 (0.66%)      operand slices 0 to 3: 39, 62,
                                                          26 and 58; operand queue 12;
                                                          ring crossing 21; dispatch 9;
                                                          top registers and ports 28
==============  ===========  ==========  ===============  ==================================

Both levels needed four rounds. The top's stage ended at
+47.6 ps, under its 60 ps target, because every cell left on its worst
paths is already SLVT: these run from the tiles' ``scan_out`` pins to the
top's ``scan_out`` ports in func mode, where the tile's own clock-to-output
delay of about 367 ps and the 500 ps port budget take most of the period.
No cell was kept back for hold in either level. The routing stage then
gave +81 ps in the tile and +74 ps at the top on the router's extraction.
The cells that the routed layout does not need in SLVT are returned after
routing (section 16.6).

15.4 Building and sign-off
--------------------------

``GRADE=1ghz`` on any make target builds the grade into ``build/1ghz/``, with
its own views, checks and simulations; without it make builds release
1.0's layouts into ``build/``. The constraints are one file per level and
mode: the func SDCs take the core period from ``VDIV_CLK_PERIOD_PS``, which
the build exports for the grade and each sign-off configuration sets for its
modes, and a session without it stops. The grade is signed off by
``signoff/vdiv_tile_1ghz.toml`` and ``signoff/vdiv_top_1ghz.toml``. They
include the locked limits of their level and the implementation settings
that both grades share (``signoff/*.common.toml``), and hold the grade to
its clock with a goal of at most 1.000 ns on ``period_ns``, because the
locked func clock entry only bounds the period at 1.111 ns. Their workload
runs the testbench's clock at 1.0 ns (``+period_ns=1.0``), as sign-off's
power check requires.

15.5 Results
------------

Both grades were signed off from clean checkouts of release 1.1 under the
release bars (``runs/release_1_1.rst``), and ``runs/grades.rst`` sets their
figures side by side. At 1.0 GHz the tile has +87.3 ps of setup at SS and
+6.4 ps of hold at FF, the top +106.4 ps and +0.9 ps, and flat timing of the
whole unit +87.5 ps and +0.9 ps. SLVT is 10.47% of the tile's cells, 0.56%
of the top's and 8.65% of the whole unit's. The workload power is 4.27 mW a
tile and 60.7 mW for the unit, against 3.72 mW and 54.8 mW at 900 MHz, and
the tile's leakage at TT rises from 0.017 mW to 0.046 mW. The static IR drop
is 0.27% and 0.28% in the tile and 0.59% and 0.71% at the top, 0.86% and
0.98% added, of the 3% per rail. The worst paths are named and explained in
``runs/signoff_1ghz_1.rst``.

16 Power and area recovery
==========================

Release 1.2 lowers the workload power of the unit and the cells that layout
adds to it, from the RTL, constraints, outlines, pins and limits of release
1.1.

16.1 Breakdown
--------------

The breakdown of release 1.1 comes from its sign-off runs release_1_1
(900 MHz) and release_1_1_1ghz (1.0 GHz) and their layouts
(``runs/breakdown_1_1.rst``). Its workload power at TT splits into the
groups below (mW). The tile's figures are those of one instance, and the
top's clock network, registers and logic are its own cells.

===============================  ========  ========  ========  ========
Group                            Tile,     Tile,     Top,      Top,
                                 900 MHz   1.0 GHz   900 MHz   1.0 GHz
===============================  ========  ========  ========  ========
Clock network                    0.674     0.718     2.436     2.772
Registers                        1.881     2.090     5.621     6.217
Combinational logic              1.166     1.464     2.692     3.052
SRAM macros, Liberty view                            2.321     2.485
SRAM macros, 2 mW each assumed                       12.000    12.000
Tiles, 8 instances                                   29.766    34.171
Total                            3.721     4.271     54.837    60.697
===============================  ========  ========  ========  ========

The tiles take 54% of the unit's power at 900 MHz and 56% at 1.0 GHz, and
the SRAMs 26% and 24%. The top's layout added the cells below to its
synthesized netlist, listed by class.

=====================================  ========  ========
Class of added cell                    900 MHz   1.0 GHz
=====================================  ========  ========
Repair buffers, load_slew              6,875     6,386
Port buffers                           1,684     1,684
Hold delay cells                       1,500     2,269
``scan_en`` buffer tree                1,472     1,791
Clock-tree buffers                     708       722
Repair buffers, rebuffer               188       1,117
Rebuilt logic and max_length buffers   47        113
Cells added by layout                  12,474    14,082
Synthesized cells removed by layout    37        100
Cells added after synthesis            12,437    13,982
=====================================  ========  ========

The tile added 2,558 cells after synthesis at 900 MHz and 3,951 at
1.0 GHz, most of them repair buffers, rebuilt logic and hold delay cells.

Release 1.2 aims at the following against release 1.1:

* The workload power of the whole unit at least 5% lower, below 52.1 mW at
  900 MHz and 57.7 mW at 1.0 GHz.
* At least 25% fewer cells added after synthesis at the top, at most 9,328
  at 900 MHz and 10,486 at 1.0 GHz.
* No level's cell area above that of release 1.1, which was 3,132.99 um2 at
  900 MHz and 3,251.92 um2 at 1.0 GHz in the tile and 7,363.19 um2 and
  7,428.20 um2 at the top.
* At 1.0 GHz, every SLVT cell that the routed layout does not need returned
  to its former threshold voltage (section 16.6).
* Setup at SS of at least +30 ps at each level and in flat timing, and hold
  at FF of 0 or above, as before.

16.2 Clock gates inferred at the top
------------------------------------

In release 1.1 the top's registers that took the clock on 90% or more of the
workload's cycles while their output changed less than once in 20 cycles
drew 3.150 of the top's 5.621 mW of register power at 900 MHz. The largest
groups are listed below with their treatment in release 1.2.

==========================================  =========  ==========  ==========
Register group                              Registers  Power (mW)  Release 1.2
==========================================  =========  ==========  ==========
``u_operand[*].u_slice.dispatch_word``      1,024      1.057       unchanged
``u_operand_queue.entry_meta``              768        0.849       gated
``u_result_queue.entry_tag``                448        0.506       gated
``u_dispatch.slot_tag``                     258        0.272       unchanged
``u_dispatch.in_flight``                    128        0.133       unchanged
==========================================  =========  ==========  ==========

The top's synthesis gives every set of registers that share an enable of 4
bits or more an ``ICGx1`` gate (``TOP_GATE_BITS`` in ``flow/top.mk``). It
infers 296 gates over 1,426 bits, 342 gates with those of the RTL, and the
netlist fell from 31,211 to 28,706 cells at 900 MHz. The setting is private
to the top's synthesis, so the tile's netlist is unchanged.
``dispatch_word`` is loaded with every candidate beat by design, because the
dispatch decision reaches the lane pairs only one cycle later, through the
feeder control (``rtl/vdiv_operand_slice.sv``). The tag reservation register
``slot_tag`` shifts on every cycle, and each bit of release 1.1's
``in_flight`` vector had an enable of its own.

Synthesis ties the test enable of the gates that it infers low. Their
registers then did not shift, and the scan-shift simulation failed on every
``clk`` chain. The top's floorplan therefore moves each such test enable to
``scan_en`` (``scan_gate_enables`` in ``flow/common/scan.tcl``), and it stops
on a gate whose test enable is on neither ``scan_en`` nor a tie cell. In a
scratch sign-off power run at 900 MHz the top's own register power fell from
5.621 to 4.475 mW.

16.3 No noise cures at the top
------------------------------

Unless told otherwise, the router buffers the nets that enter or cross the
hardened blocks, and the resets, against crosstalk that no limit of this
design asks for. In release 1.1 the router's own report counted 6,568 such
buffers on 5,775 nets of the top at global route, and the final top held
6,875 repair buffers of the load_slew class, which drew 1.296 mW at
900 MHz. The cures are turned off at the top by a hook of the router
(``tools/pnr_hooks.tcl``), and the top's repair buffers fell to about 1,200.

16.4 Top clock tree
-------------------

With the inferred gates, 342 gates in all, the clock network drew 2.565 of
the top's 8.999 mW of own logic in a scratch sign-off power run at 900 MHz.
The band registers are clocked about 180 ps after the tiles' clock pins,
whose insertion delay the tree balances against, so the ungated trunk pads
delay at the full clock rate. The tree built that padding mostly from
BUFx12f, which draws 5.3 uW of internal power at the full rate against
3.5 uW for BUFx8 and 1.8 uW for BUFx4.

The top's tree is now built from BUFx2, BUFx4 and BUFx8 in clusters of up to
32 registers, with the root on BUFx16f as before (``flow/top/settings.tcl``).
No BUFx12f pads the trunk, and BUFx2 drives most of the small gated clocks.
The tries behind this choice are recorded in ``runs/power_top_clock.rst``.
Scratch sign-off runs at 900 MHz gave the figures below on the routed
layouts before and after.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
Clock network (mW)          2.565       2.134
Top's own logic (mW)        8.999       8.592
Setup slack, SS (ps)        +103.8      +158.4
Hold slack, FF (ps)         +1.3        +1.0
Hold delay cells            1,547       1,809
==========================  ==========  ==========

In the record runs of release 1.2 the clock check passed at both grades.
The port registers' skew at SS is 21.2 ps at 900 MHz, within 55.5 ps, and
44.7 ps at 1.0 GHz, within 50 ps, where release 1.1 had 19.4 ps and
21.6 ps. At 1.0 GHz the farthest is an operand pin register of slice 3,
clocked 44.7 ps ahead of the mean, well beyond the lead of section 9.

16.5 Tile
---------

The tile is placed eight times, so it drew 29.8 of the unit's 54.8 mW at
900 MHz. Almost all of its register power is drawn at the clock pin on every
edge, so the layout can lower it only through the register's cell, the leaf
cells that drive it and the wire and sizes of the logic. The tile's flow
takes four changes (``flow/tile/settings.tcl``):

* Placement and its repair price power through a hook of the router, at a
  price of 10 at 900 MHz and 3 at 1.0 GHz, where a price of 10 left the tree
  stage 123 ps short of setup.
* Placement repair ends with ``improve_placement``, which under that price
  draws the registers together for their clock leaves.
* The tree fills each leaf up to 64 register pins and aims at 55 ps of slew
  at SS in place of the libraries' 37.5 ps, because a register's clock pin
  draws nearly the same power per edge up to about 40 ps at TT.
* Before global routing every LVT flop whose launch and capture paths keep
  60 ps of setup slack at SS with the RVT flop is swapped to it, because the
  RVT flop draws 3.6% less power per clock edge.

Scratch sign-off runs of both grades (``runs/power_tile.rst``) gave the
figures below against release 1.1.

==========================  ===========  ===========  ===========  ===========
Figure                      900 MHz      900 MHz      1.0 GHz      1.0 GHz
                            release 1.1  scratch run  release 1.1  scratch run
==========================  ===========  ===========  ===========  ===========
Workload power (mW)         3.721        3.494        4.271        4.077
Setup slack, SS (ps)        +56.0        +32.1        +87.3        +86.2
Hold slack, FF (ps)         +9.6         +11.5        +6.4         +9.3
Cell area (um2)             3,133.0      3,116.6      3,251.9      3,192.0
==========================  ===========  ===========  ===========  ===========

The tile drew 6.1% less at 900 MHz and 4.6% less at 1.0 GHz, where its
registers have less slack and the threshold-voltage stage puts SLVT cells on
the paths that the price makes longer.

At 900 MHz the repairs on global and detailed routes aimed at 0 ps of setup
slack, so they gave away the slack that the RVT registers and the leaner
leaves left, and the tile ended at +32.1 ps in sign-off, close to the 30 ps
kept at each level. The repairs on routes of both levels now keep 20 ps at
900 MHz (``ROUTE_MARGIN_PS`` in ``flow/grade.mk``), and 50 ps at 1.0 GHz as
before. An aim of 40 ps gave +65.7 ps but 3,143.2 um2 of cells, above the
3,133.0 um2 of release 1.1, and 20 ps gave +53.6 ps and 3,121.0 um2 in
sign-off's slack check.

16.6 Threshold-voltage return at 1.0 GHz
----------------------------------------

At 1.0 GHz the swap stage of section 15.3 picks its cells on the tree
stage's estimated wires, and the routed layout needs fewer of them. After
detailed routing a second stage, ``flow/common/vt_recover.tcl``
(``8_recover`` in the tile and ``5_recover`` at the top), returns every
swapped cell that the routed layout does not need to the threshold voltage
that it had in ``7_cts`` or ``4_cts``. It times the routed database with its
extracted parasitics and takes the swapped cells in rounds from the largest
setup slack at SS down, 10 ps of slack a round. Each cell is returned alone,
and the return is taken back when a pin that the cell can slow (its outputs
and the drivers of its inputs) falls under 50 ps of setup slack or under the
level's hold margin at FF, 6 ps in the tile and 1 ps at the top. The aim is
the 50 ps that the repairs on routes keep, so the ECO stage buys none of it
back, and sign-off read both levels of release 1.1 better than the routing
stage's extraction. A cell taken back keeps SLVT and its dont-touch mark.
Cells on clock nets are not touched and no wire changes, but the fill is
placed again, because a filler takes the implant of its neighbours. The
figures of the stage's reports ``vt_recover.rpt`` in the layouts of
release 1.2 are listed below, with the leakage of the level's own cells at
TT from the router's timer.

==============  ==============  =============  ===================  ==================  ================
Level           SLVT before     SLVT after     Leakage at TT        Setup at SS         Hold at FF
==============  ==============  =============  ===================  ==================  ================
``vdiv_tile``   3,429 (14.00%)  1,197 (4.89%)  0.0361 to 0.0193 mW  +74.4 to +50.0 ps   +9.8 to +9.8 ps
``vdiv_top``    50 (0.14%)      0              0.0405 to 0.0402 mW  +106.3 to +55.6 ps  -2.0 to -2.0 ps
==============  ==============  =============  ===================  ==================  ================

The tile returned 1,419 cells to LVT and 813 to RVT and kept 420, 320 and
378 SLVT cells in engines 0 to 2 and 79 on its own registers and ports. Its
swap stage had taken 3,429 cells in release 1.2 against 2,626 in release
1.1, because the power price of its placement leaves the tree stage with
less slack. The top's 50 swapped cells all went back to LVT. They lie on
the paths from the tiles' ``scan_out`` pins to the top's ports, which the
return leaves at +55.6 ps on the router's extraction. The top's hold miss
is the routed one that its ECO stage mends, as in release 1.1.

On the layouts of the release 1.1 flow the same stage kept 585 of the tile's
2,626 SLVT cells and 23 of the top's 255, and ``signoff run --only
slack,electrical`` then gave +57.6 ps of setup at SS and +6.4 ps of hold at
FF in the tile and +58.4 ps and +0.9 ps at the top.

16.7 Hold margin of the top
---------------------------

The top's hold repairs keep 3 ps in hand at FF, where they kept 1 ps before
(``top_hold_margin`` in ``flow/top/settings.tcl``). With 1 ps a scratch
sign-off of the 900 MHz top of release 1.2 read ``ring_in_data[1]`` to
``u_ring_node.access_data[1]`` at -0.4 ps, 1.4 ps worse than the routing
stage's extraction, and the 1.0 GHz top missed by 1.3 ps at the SRAM write
data of ``u_result[1]``. With 3 ps both passed (+0.4 ps and +2.3 ps).

16.8 Candidates set aside
-------------------------

The candidates below were examined and not taken. Their shares are those of
release 1.1 at 900 MHz.

The top's port buffers, 1,106 on inputs and 579 on outputs, drew 0.2 mW.
They are 1,684 cells in the class of section 16.1, which counts the input
buffer of ``scan_en`` with its buffer tree. Of the input buffers, 1,014
drive one hold delay cell ahead of a pin register, so each is part of that
input's hold delay, and removing it would take more delay cells. The outputs
are driven by inverters from the registers' QN pins, so no register isolates
them from the port load, and their buffers stay.

The top's hold delay cells, about 1,500 and most of them on the operand
inputs, drew 0.12 mW, 0.2% of the unit's power. Release 1.0 found that a
larger clock lead of the operand pin registers moves the hold misses onto
the staging registers (section 9), so they stay.

The tile's hold repair pads to 6 ps of hold slack, and its 642 hold delay
cells drew 0.016 mW a tile. The margin is kept, because hold inside the
top's flat timing reads 4 to 6 ps worse than the tile alone.

Power recovery by repair was tried after the tile's tree stage and kept none
of its moves (``runs/power_tile.rst``).

The SRAMs drew 14.3 mW, 26% of the unit, of which 12.0 mW is the 2 mW for
each macro that sign-off assumes. Their clocks are already gated by access
(section 6.3), and the assumed part does not move with the layout.

16.9 Results
------------

The record runs ``signoff_1_2`` (900 MHz) and ``signoff_1_2_1ghz``
(1.0 GHz) signed off both levels of both grades, and every own check passed
on the same layouts (``runs/signoff_1_2.rst``). Their figures are set
against the aims below, with release 1.1's in parentheses, and
``runs/release_1_2_against_1_1.rst`` compares every group, class and slack
of both releases.

=========================================  ===========================  ===========================
Figure                                     900 MHz                      1.0 GHz
=========================================  ===========================  ===========================
Workload power, whole unit                 51.00 mW (54.84), -7.0%      56.27 mW (60.70), -7.3%
Workload power, tile                       3.500 mW (3.721)             4.019 mW (4.271)
Top's cells added after synthesis          6,425 (12,437), -48.3%       6,834 (13,982), -51.1%
Tile cell area                             3,120.97 um2 (3,132.99)      3,192.01 um2 (3,251.92)
Top cell area                              6,644.57 um2 (7,363.19)      6,674.45 um2 (7,428.20)
SLVT cells, tile / top                     0 / 0                        1,197 (2,626) / 0 (255)
Tile leakage at TT                         0.010 mW (0.017)             0.0245 mW (0.046)
Setup at SS, tile / top / flat             +53.6 / +157.4 / +44.5 ps    +56.8 / +60.8 / +50.1 ps
Hold at FF, tile / top / flat              +11.5 / +1.3 / +1.0 ps       +9.3 / +2.3 / +3.1 ps
=========================================  ===========================  ===========================

Every aim of section 16.1 is met at both grades. The whole unit's SLVT
share at 1.0 GHz is 4.14%, against 8.65% in release 1.1.

17 Divide-by-zero flag
======================

Bit 3 of STATUS, ``divide_by_zero``, flags a division by zero. It was added
in release 1.3 and is part of the RTL of ``rtl/``, from which the top is
laid out. The tile is not changed by it.

17.1 Function
-------------

An accepted operand beat sets the bit when its opcode is DIVU, DIV, REMU or
REM and at least one element of any lane has an ``op_b`` of zero at the
beat's element width. Elements are taken as in section 2, so an int8 beat
has 64 divisor elements and an int64 beat has 8. SQRTU and the illegal
opcodes 5 to 7 never set the bit, whatever their ``op_b``. A MIN / -1 element
has a divisor of -1 and does not set it. Results, cycle counts, latency and
rate are those of release 1.2.

The bit follows the rules of bits 0 and 1. It is sticky, cleared by writing 1,
and returned to 0 by a core reset. A ring reset alone leaves it as it is. A
beat transferred at edge T sets it at edge T+2, which is at least 16 edges
before the result of the beat is first sampled with ``res_valid`` high
(section 4). For the set-against-clear rule of the interface (section 11.6)
the setting event of a beat is the clk cycle that ends at edge T+2. A beat
dropped by a core reset (interface, section 10.1), such as one transferred
at the first edge at which ``rst_n`` is sampled low or at the edge before
it, never sets the bit.

17.2 Logic and pipeline
-----------------------

The divisor is read from the operand pin registers (``pin_word`` of each
lane pair), which hold the beat from edge T to edge T+1. The opcode, width
and valid bit are read from the pin registers of the operand queue control
(``pin_meta`` and ``pin_valid``). The logic is listed below.

==============================  ==============================================  ======================
Part                            Function                                        Register, edge
==============================  ==============================================  ======================
Lane check, one per lane        any element of the lane's 64 ``op_b`` bits      ``zero_found``, T+1
                                zero at ``pin_meta.width``
Divide beat                     ``pin_valid`` and opcode 0 to 3                 ``divide_beat``, T+1
Combine                         ``divide_beat`` and the OR of the 8 lane flags  none (wire and gates)
STATUS bit 3                    set by the combine, cleared as bits 0 to 2      ``status[3]``, T+2
Read                            bit 3 of the STATUS read value                  ``response_data[3]``
Clear data, ring side           bit 3 of a W1C request's data                   ``access_data[3]``,
                                                                                ``request_data[3]``
==============================  ==============================================  ======================

Bit 3 of a W1C request's data is kept in the ring node's ``access_data``
and ``request_data`` registers, so that writing 1 to bit 3 reaches the
clear. It crosses with the other request fields under the qualified scheme
of section 7.3.

Each lane check is a module of its own, ``vdiv_zero_check``, which forms the
zero flag of each byte, ANDs them in pairs for int16, int32 and int64, selects
the width's OR and registers it. ``zero_found`` has no reset and loads every
cycle, because it is read only together with ``divide_beat``.
``divide_beat`` is reset by the core reset, so that a beat dropped by a reset
cannot set the bit after it. ``pin_word`` loads only while ``op_ready`` is
high, and ``pin_valid`` only for a transferred beat, so a beat held while
``op_ready`` is low sets nothing.

One register stage is enough. The longest new path runs from the lane flag of
lane 0 or 7 at the south edge to ``status[3]`` in the centre channel, about
190 um along the band and 75 um up the channel. The top's repeated wires on
M4 to M7 cost about 0.6 ps/um at SS, so the path needs about 160 ps of wire
and 150 ps of clock-to-output, gates, setup and uncertainty, against
1,000 ps in the faster grade. Without the lane register the divisor's zero
tree would add about 100 ps and 64 loads a lane to the combine, and the
width would have to reach the centre from every lane.

17.3 ECO of release 1.3
-----------------------

Release 1.3 made this change as a functional ECO on the routed top of each
grade of release 1.2, whose RTL, tile and flow it kept. The patched synthesis
was set against release 1.2's netlist end by end, the cones of the new and
changed ends were added to the routed database with every start cell
locked, and the touched nets were routed in a session of their own with
every other net held as special wiring. Its patch (``eco/rtl.patch``), its
scripts (``flow/eco.mk``, ``flow/top/eco_dbz.tcl``,
``flow/top/eco_edit.tcl``, ``flow/top/eco_held_route.tcl``,
``scripts/eco_patch.py``, ``scripts/eco_compare.py``), its design file
(``eco/design.json``) and its sign-off configurations
(``signoff/vdiv_top_eco*.toml``) stay in the tree but are no longer part of
the build or of CI. They run at commit 50a4aa1, whose specification gives
the stage, its targets and its results, and whose runs are recorded in
``runs/eco_dbz.rst``, ``runs/signoff_1_3.rst`` and
``runs/release_1_3.rst``. The testbench patch ``eco/tb.patch`` remains in
use, because ``tb/`` is frozen (section 12).

