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
overflow. The unit is built on ASAP7 for 900 MHz at the SS corner.

The unit is hardened as two levels:

* ``vdiv_tile``, one per lane and placed eight times. It normalizes the
  lane's operands, runs the radix-4 digit recurrence in ``NUM_ENGINES``
  engines and corrects, denormalizes and signs the results.
* ``vdiv_top``, which holds the eight tiles, six ``fakeram7_64x256`` macros
  (four for the operand queue, two for the result queue), dispatch and tag
  tracking, the feeder and result pipelines and the configuration ring node.

The sizes below were planned before the RTL and corrected after its first
synthesis at full size (run ``synthesis_first`` in ``runs/``), which set
``NUM_ENGINES``. A level that is off its planned size with ``NUM_ENGINES`` in
range is neither padded nor cut, so the synthesized counts replace the
planned ones.

==========================  ==============  ==============  ==========================================
Item                        First plan      Corrected       Source
==========================  ==============  ==============  ==========================================
Cells per tile              23,000          21,128          synthesis of the current RTL
Tiles                       8               8               one per lane
Top logic cells             13,000          31,211          synthesis of the current RTL
All cells                   197,000         200,235         8 x 21,128 + 31,211
``NUM_ENGINES``             3               3               ``synthesis_first``
SRAM macros                 6               6               ``fakeram7_64x256``, 33.25 x 46.8 um
==========================  ==============  ==============  ==========================================

The engine count was chosen from three syntheses of the tile that differed
only in ``vdiv_pkg``. They gave 14,931 cells with two engines, 20,940 with
three and 26,446 with four, so one engine adds about 5,750 cells. Three
engines fall 2,060 cells short of the planned 23,000 and four exceed it by
3,446, so ``NUM_ENGINES`` is 3. The tile of the current RTL has 2,583
registers and 2,694.8 um2 of cells, with 27.0% LVT and no SLVT cells.

The first synthesis of the top, with the tile as a black box, gave 28,800
cells and 11,400 registers. The current top has 31,211 cells of its own and
12,436 registers, well above the 19,000 cells that a count of the planned
registers had suggested. The locked ceiling of the top stays at 26,000
planned cells, and the sign-off size check allows 1.5 times that figure
(39,000 cells), which the top meets. All figures of this section are from
synthesis at SS, and the top's count rests on the tile's Liberty view.

The ports, registers, ring packets and all behaviour visible at the ports are
specified in ``doc/interface.rst``.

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
engines (``FIGURE int64_cycles_per_beat``).

The short operations can be bound by the operand queue instead of the
engines. The operand SRAMs are single-port, and a beat that meets a read
waits in the staging buffer with ``op_ready`` low (section 6.1). With four
engines an int8 SQRTU stream (N = 6) would therefore run at 1.55 cycles a
beat and not at 6 / 4 = 1.5. With three engines the engines bind it, at
2 cycles a beat. ``doc/interface.rst`` gives the rate of every operation.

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

The two oldest beats are held in two head entries of flip-flops, so a
dispatch never waits for an SRAM read and a beat can follow the head without
passing through the SRAM. The second entry costs 1,024 flip-flops. It is kept
so that no control signal that crosses the band depends on the dispatch
decision of the same cycle.

6.2 Dispatch
------------

The dispatcher sends the head beat to all eight tiles in one cycle when all of
these hold:

1. an engine enabled by the clk copy of CTRL.engine_mask is free (the
   lowest-numbered such engine is taken),
2. the cycle in which the result will leave the tiles is not reserved by an
   earlier dispatch,
3. the result queue has room for it, counting the results in flight.

A dispatch at edge d reserves exit edge d+N+6, the edge at which its result is
loaded into the tile result register. The reservations are kept in a shift
register over the longest latency, and the tag of the operation travels in it
at the position of that exit cycle. A record per engine would be overwritten,
because an engine takes its next lane before its last result has reached the
collection register. The opcode and width are not needed at the exit,
because the tile already returns zero for an illegal opcode, and they do not
travel. Tag tracking also holds a 128-bit in-flight vector, and a tag accepted
while it is still in flight sets the sticky duplicate-tag flag. The operation is still processed. Illegal opcodes
take the int8 DIVU count of 8 cycles, so the reservation register and the
in-flight count can place them like any other operation.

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
``clk``         1,111 ps                         10,000 ps     setup 30, hold 8 ps
``ring_clk``    5,000 ps, asynchronous to clk    10,000 ps     setup 30, hold 8 ps
==============  ===============================  ============  ===================

The modes are func and shift. In shift mode ``scan_en`` is 1 by case analysis
and each clock shifts the chains that it clocks. No chain mixes the two clocks. Capture
uses the functional clocks and is timed in func mode. All flip-flops are scan
flip-flops (SDFH, in inverting chains). All resets are synchronous, so no reset
needs a test bypass. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV,
and hold also at FF.

There are nine chains. Chains 0 to 7 are clocked by ``clk``. Chain i runs
through top flip-flops and then through the four chains of lane i's tile in
series. Chain 8 is the ``ring_clk`` chain. No chain ends on the first stage of
a synchronizer.

The measured chain lengths are listed below (runs ``route_tile`` and
``place_top``). The top's share of chains 0 to 7 follows the placement of
its flip-flops along the band.

==============================  ==========================================
Chain                           Flip-flops
==============================  ==========================================
Tile chains 0 to 3              645, 646, 646, 646 (2,583 in all)
Top share of chains 0 to 7      1,059, 1,487, 1,492, 2,192, 2,138, 1,407,
                                1,549, 991
Chain 8 (``ring_clk``)          121
==============================  ==========================================

7.2 Wrappers
------------

Clock gates are ICG cells behind the wrapper ``vdiv_clock_gate``, with their
test enable on ``scan_en``. Each engine's registers are gated by that engine's
busy state. The tile's input and normalizer stages, the feeder and collection
registers and the staging buffers are gated by their valid bits. Synchronizers
are two flip-flops behind ``vdiv_sync``, each reset by the reset of its own
domain. The SRAMs stand behind ``vdiv_sram_64x256``, whose macro instance is
``u_macro`` and whose clock is gated by access. The project has a
behavioral model of the macro, which makes the read data unknown after a write
edge, so the design uses the read data only in the cycle after a read edge.

7.3 Resets and the crossing
---------------------------

Both resets are active low and synchronous. A core reset alone returns all
clk-domain registers to their reset values and drops all operations in flight.
The ``op_ready`` and ``res_valid`` flip-flops take their reset straight from
the ``rst_n`` pin, because the rest of the clk domain sees the reset one cycle
later through its pin register, and a beat could otherwise be accepted and
lost in that cycle. The tiles get a registered copy of the core reset.

All traffic between ``ring_clk`` and ``clk`` uses one four-phase request and
acknowledge channel through ``vdiv_sync``. The request fields (READ, W1C or
CTRL_COPY, with address and data) stay stable while the request is up, and the
response data stays stable while the acknowledge is up. The ring side raises a
request only when its synchronized acknowledge is low.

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

Each request also carries a sequence bit, which the ring side inverts at every
request and the clk side returns with its answer. The ring side takes an
acknowledge only when it carries the bit of the open request, because a
request left up across a core reset can be acknowledged once before and once
after the reset, and the second acknowledge must not close the next request.

The clk side acts on a request only after it has seen the request line low
since its own reset ended. Its request synchronizer shows its reset value for
two edges after the reset, so the line is looked at from the third edge on. A
request that is already up then may have been acted on before the reset, so it
is acknowledged without effect. It loads no mask and clears nothing, and an
access gets error 3 because copy wanted is set. The ring side, which sees copy
wanted, then sends a new RESET_COPY. Without this rule a RESET_COPY taken just
before a one-cycle core reset was taken again after it and cleared copy wanted
before the ring side had seen the level.

The response registers have no reset and are not loaded while the core is in
reset. A request that the clk side answered before a reset and sees again after
it keeps that first answer, because the ring side may be sampling it on an
acknowledge that it saw before the reset. An access whose register was read
before the reset therefore gets its normal answer, and one read after it gets
error 3.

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
``floorplan_tile``).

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
stands at (1.080, 2.160) um in the die. Cell area grew by 17%
through scan, timing repair, hold fixing and the clock tree, to 3,159.0 um2
after routing (run ``route_tile``), against the quarter allowed for by the
starting utilization.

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
and a report after routing shows each within 2 um of its site. The columns
stand at the x positions below.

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
average. The clock pin stands at x = 25.164 um, the centre of the edge. The
supply pins are the tile's M6 straps.

8.2 Top
-------

The eight tiles stand in one row along the north edge, lane 0 at the west end,
each tile above the pins of its lane. The channels between tiles are about
2 um wide, and the centre channel (tile 3 to tile 4) is about 8 um wide for
the clock trunk, the north-edge signals and their repeaters. The die width
follows from the tile width. The table below sets the plan beside the
floorplan of run ``place_top``, which was made with the tile of run 8 in
``runs/runs.rst`` (50.085 x 100.170 um).

==============================  ======================  ======================
Quantity                        Plan                    Measured
==============================  ======================  ======================
Tile width                      49.14 um                50.085 um
Tile row                        393.12 um               400.68 um
Channels                        6 x 2 + 8 um            6 x 2.187 + 8.235 um
Die edge margins, west, east    3.44 um each            4.320 um, 4.347 um
Die width                       420 um                  430.704 um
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

In the floorplan the SRAMs stand at y = 8.64 to 55.44 um and the tiles at
y = 66.96 um, so the band is 66.96 um deep. The top's own cells take
6,319.5 um2 after synthesis, against about 4,300 um2 expected. The die height
is completed in the table below.

==============================  ==============  ==============
Part                            Plan            Measured
==============================  ==============  ==============
Band                            68.08 um        66.96 um
Tile row                        98.28 um        100.17 um
North margin                    3.64 um         1.08 um
Die height                      170 um          168.21 um
==============================  ==============  ==============

The tile of the current RTL is 50.355 x 100.710 um, so the top must be
floorplanned again on it. With the channels as they are, the die grows by
2.16 um in width and 0.54 um in height.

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
clocks, resets, ring and scan pins (128 pins), centred on the centre channel,
and their wires run down the channel and over the tiles on M6 and M7.

The pin placement of run ``place_top`` gave the spans below. Every lane group
lies within its tile's span.

==================  ======  ==========================  ==========================
Group               Pins    Pins from, to (um)          Tile or channel (um)
==================  ======  ==========================  ==========================
Lane 0, south       192     9.276 to 49.404             4.320 to 54.405
Control, south      23      212.988 to 217.644          211.221 to 219.456
Lane 7, south       192     381.228 to 421.356          376.272 to 426.357
North               128     201.488 to 229.136          die, 0 to 430.704
==================  ======  ==========================  ==========================

The other lanes follow the same pattern, 52.272 um apart, with 58.320 um
between lanes 3 and 4 across the centre channel. The project's pin-order
check passed on this placement, with all 1,687 signal pins written in order.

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

The ``ring_clk`` domain is small and sits in the centre of the band next to
its north-edge pins.

The clock figures measured so far are listed below. Most top figures come
from a layout made with the tile of run 8, and the hold cell counts from
run 25. All SRAM figures rest on the macro's typical-only timing view, so
they are estimates.

=========================================  ==================  ==========================
Figure                                     Value               Run
=========================================  ==================  ==========================
Tile insertion delay, routed, SS           165.1 ps            ``route_tile``
Tile insertion delay, routed, FF           94.9 ps             ``route_tile``
Tile clock skew                            21.1 ps             ``signoff_tile_1``
Tile pins early against band, SS           178 to 194 ps       ``route_top``
Top insertion delay, routed, SS            322.4 ps            ``route_top``
Port register skew, ``clk``, SS            12.0 ps (55.55)     ``route_top``, sign-off
SRAM clock lead after routing, FF          23.6 to 36.8 ps     ``route_top``
SRAM inputs given a hold buffer            31 of 1,584         ``cts_top``
Hold cells added, clock tree and routing   1,881 and 185       ``route_top_3``
=========================================  ==================  ==========================

The taps kept hold buffers off nearly all SRAM inputs. The band still needs
about 2,000 hold cells, most of them on the 1,024 operand inputs, whose hold
bound of zero counts from the mean clock arrival while their pin registers
are clocked later, behind their own clock gate.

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
macro in each cycle (about 2.3 mW), above the 2 mW taken. The top power
run, which reports the figure per macro for the workload, has not been made.

The tile's sign-off (run ``signoff_tile_1``) measured a static drop of 0.252%
(1.76 mV) against its 1% share, with ideal supplies at its M6 pins, and a
power of 3.76 mW in the workload. The top's drop has not been measured.

11 Tile port budgets
====================

All tile inputs are registered at the tile pins and all tile outputs come from
registers, so the top and the tile each own one side of each boundary path. The tile's inputs come from the top's second feeder stage and its
outputs go to the top's collection register, both in the feeder and
collection strip right below the tile. The budgets below count from the mean
clock arrival at the registers and are given as a share of the 1,111 ps
period.

=====================================  ==========  ==========  ==================================
Ports                                  -max        -min        Assumed path outside the tile
=====================================  ==========  ==========  ==================================
``fd_*``, ``rst_n`` (inputs)           444 ps      0           feeder register, up to 20 um of wire
``rs_valid``, ``rs_data`` (outputs)    444 ps      0           up to 20 um of wire, collection register
``scan_en`` (func)                     555 ps      0           50% of the period
Scan ports (shift)                     5,000 ps    0           50% of the 10,000 ps period
=====================================  ==========  ==========  ==================================

The input delay of 444 ps (40%) leaves 637 ps inside the tile after the 30 ps
uncertainty. The estimates behind this split are as follows. Outside, a feeder
SDFHx1 at SS has a clock-to-output delay of about 115 ps into 6 fF, and
20 um of wire with one buffer adds about 45 ps, so about 160 ps of the 444 ps
is used. Inside, the path from the pin to the input register is up to 30 um
(the 24 um strip plus the spread along the edge), about 90 ps with setup. The
outputs are split the same way. About 165 ps are used from the result register
to the pin against 637 ps, and about 80 ps from the pin to the collection
register against 444 ps. Both sides therefore keep more than half their share. The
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
engineer who did not write the RTL. It runs the design as one instance,
``dut``, and has the runs listed below.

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
                            engines, ``op_ready`` within 6 ``ring_clk`` cycles after them
``test=ring_reset``         ring reset alone in mid-traffic, one-cycle reset, access in the
                            first ring cycle after it
``test=ring_regs``          all registers, CTRL refusal, STATUS set and clear, busy answers,
                            bad address
``test=latency``            uncontended int64 and int8 divide against N + 10
``test=workload``           int64 stream with credits always returned, rate against
                            36 / ``NUM_ENGINES``, each tag once
``test=credit_tag``         65th credit dropped and STATUS.credit_overflow set, credits
                            meeting sends in consecutive cycles, duplicate tags in flight
                            processed and flagged, OPS_DONE against the beats returned
``test=reset_edges``        one-cycle and longer core resets in a result stream with beats
                            offered every cycle (DR-17), credits sampled at the first edges
                            after a reset and during it (DR-18)
``test=ring_full``          every slot of a 3, 4 or 8 slot ring holding a request for the
                            node, each answer bounded (DR-19)
==========================  ==================================================================

A scoreboard checks each result beat (data and tag), that each accepted tag
returns exactly once, ``res_data`` and ``res_tag`` holding while
``res_valid`` is low, and ``op_ready`` and ``res_valid`` low from reset
entry until the unit is ready again. The latency run prints ``FIGURE int64_latency_cycles`` and ``FIGURE
int8_latency_cycles``. The workload run prints ``FIGURE
int64_cycles_per_beat`` over its steady state and ``FIGURE engines_per_tile``,
and its activity gives the power of both levels.

All eleven runs pass on the RTL, run through the sign-off bench check at both
levels. They printed the figures below.

==============================  ==========  ==========
Figure                          Measured    Limit
==============================  ==========  ==========
``int64_latency_cycles``        46          50
``int8_latency_cycles``         18          22
``int64_cycles_per_beat``       12.000      36 / 3
``engines_per_tile``            3
==============================  ==========  ==========

The model's self-check ran 27,394,528 checks with no failure, and its run with
a planted fault failed as it must. The sign-off coverage check passed at both
levels with all lines and branches covered. The mutant checks caught 28 of 30
mutants over all modules and 16 of 20 in control logic at the tile
(``runs/signoff_tile_4.rst``), and 29 of 30 and 19 of 20 at the top
(``runs/signoff_top_4.rst``).

The runs of the flow that decided something are recorded in ``runs/``, each
with its figures before and after.

13 Sign-off levels
==================

The levels are ``vdiv_tile`` and ``vdiv_top``, configured in
``signoff/vdiv_tile.toml`` and ``signoff/vdiv_top.toml``, which include the
locked ``signoff/vdiv_tile.limits.toml`` and ``signoff/vdiv_top.limits.toml``.
The tile is tested where it stands, by the top testbench, as instance
``dut.u_lane[0].u_tile``, and its power is taken from the workload run. The
levels are signed off at the limits below.

============================  ====================  ====================
Limit                         ``vdiv_tile``         ``vdiv_top``
============================  ====================  ====================
Cell ceiling                  46,000                26,000 (own cells)
Top routing layer             M5                    M7
Static IR drop                1%                    2%
SRAM power taken              none                  2 mW each
int64 latency                                       50 cycles
int8 latency                                        22 cycles
int64 rate x engines                                36 at most
============================  ====================  ====================

Scripts of the project measure what the sign-off command does not:
utilization, tile outline, channel widths, the SLVT share (at most 25% of
cells), pin order and sides, register sites (within 2 um), scan chains by a
shift simulation through all chains, a four-state simulation in which no
control output is unknown after reset, flat timing across the hierarchy, and
the split IR-drop figures.

The cell ceiling is the planned cell count of the level, and the size check of
the sign-off command allows 1.5 times it. The tile's 21,128 and the top's
31,211 synthesized cells are within it.

14 Status of the figures
========================

The figures in this document come from the runs recorded in ``runs/`` and
listed in ``runs/runs.rst``. Every timing figure of the top that involves an
SRAM rests on the typical-only view of ``fakeram7_64x256``, derated by 10%,
and is an estimate.

Both levels are built from the RTL to GDS and views by ``make signoff``. The
whole sign-off of the tile (``runs/signoff_tile_4.rst``) and of the top
(``runs/signoff_top_4.rst``) ends in SIGNOFF PASS, and the project's checks of
section 13 pass on the same layouts. The sign-off DRC runs the kit's deck on
a sample of windows, and ASAP7 has no antenna rules, so neither is a
full-die result.
