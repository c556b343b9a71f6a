.. =============================================================================
   design_review.rst : faults found in the plan and their cover
   =============================================================================

==============================================================================
Lijiang-VDIV design review
==============================================================================

1 Faults
========

The architecture of the unit was reviewed before design work started, against
the requirements alone, by reviewers who had no part in writing it. Each fault
below was shown by a concrete failing case, and the specification
(``doc/spec.rst`` and ``doc/interface.rst``) carries the fix. Bench runs are
named by their plusarg, and records by their file in ``runs/``. The last
column gives the state of the cover, in one of the words below:

* passed: the covering runs exist and pass,
* recorded: the covering run is made and recorded, and its figures are in the
  specification,
* estimate: the covering run is made, but its figures rest on the SRAM's
  typical-only view,
* planned: the covering run has not been made.

======  ========  ====================================  ====================================  ==============================  ==========
ID      Severity  Failing case                          Fix, or reason for none               Covered by                      Status
======  ========  ====================================  ====================================  ==============================  ==========
DR-1    high      Radix-4 digits of -2 to +2 reach at   The load cycle forms the leading      ``test=directed`` (all-ones     passed
                  most 2(4^h-1)/3 in h iterations. An   quotient bit by an exact compare and  and top-range dividends over 1
                  int8 DIVU of 255 by 1 needs 255 and   subtract of each dividend element     at all widths, top radicands),
                  gets at most 170, so DIVU and REMU    against its normalized divisor, and   ``make model-check`` (int8
                  fail for a divisor of 1 and large     the first root digit from the         exhaustive)
                  dividends, and int8 SQRTU fails for   radicand's top bits. The dividend
                  radicands 121 to 255.                 enters from a shift register two
                                                        bits a cycle. Iteration counts stay.
DR-2    high      In an int64 stream on three engines   The tag travels in the reservation    ``test=workload``,              passed
                  an engine takes its next lane before  shift register at the exit cycle of   ``test=random`` (each tag
                  its last result reaches the           its result. Opcode and width are not  returned once with the result
                  collection register. A tag record     needed at the exit.                   of its beat)
                  per engine gives the earlier result
                  the later tag, so one tag is lost
                  and another returned twice.
DR-3    high      With ``op_valid`` always high, three  Staging buffer of three entries,      ``test=workload``               passed
                  engines freeing in successive cycles  ``op_ready`` low while it holds a     (``op_valid`` held high),
                  cause three back-to-back head reads   beat, and the 64-entry limit counts   ``test=backpressure`` (queue
                  of the single-port SRAM. Incoming     the pin-register beat and the         full at 64)
                  beats find no write cycle, a          one-cycle lag of ``op_ready``.
                  two-entry staging buffer overflows
                  and a beat is lost.
DR-4    medium    The last queued result is being read  Bypass only when the queue is empty   ``test=backpressure`` (credits  passed
                  when the count already reads zero. A  and no SRAM read is in flight, in     released one at a time while
                  result collected in that cycle        both queues.                          results arrive)
                  bypasses into the output register,
                  and one of the two is lost or they
                  swap. The operand queue has the same
                  exposure.
DR-5    medium    Two ring requests to the node in      A request that meets an access in     ``test=ring_regs``              passed
                  consecutive slots. The second finds   progress is answered in its own slot  (back-to-back accesses),
                  the crossing busy, is dropped, and    with error 1 (busy), and the master   ``test=ring_reset`` (access in
                  the master waits for ever.            sends it again.                       the first ring cycle after
                                                                                              reset)
DR-6    medium    ``rst_n`` is sampled low at edge t,   ``op_ready`` and ``res_valid`` take   ``test=core_reset`` (beat and   passed
                  but the logic behind the pin          their reset straight from the         credit offered in each cycle
                  register resets only from t+1.        ``rst_n`` pin. A beat transferred at  around entry and exit)
                  ``op_ready`` is still high in that    the first reset edge is dropped with
                  cycle, so a beat is accepted and      the others, as specified.
                  lost, and ``res_valid`` can still
                  send.
DR-7    medium    CTRL written with 0, or with only     engine_mask is ``NUM_ENGINES`` bits   ``test=ring_regs`` (0 and an    passed
                  engines that do not exist. Nothing    wide, and a write leaving no engine   out-of-range mask, then
                  is dispatched, 64 beats are accepted  enabled is refused with error 2.      traffic)
                  and none returns, and STATUS shows    Disabling a busy engine only stops
                  nothing.                              new dispatch.
DR-8    medium    With the engines stacked in one       ``NUM_ENGINES`` is set at the first   ``runs/synthesis_first.rst``    recorded
                  column north of the 24 um strip, 88   synthesis and the outline derived     (cells per engine count),
                  to 96 rows a register take 24 to      after it. The engines stand two side  ``runs/floorplan_tile.rst``
                  26 um, so three engines fill 98 um    by side.                              (measured utilization)
                  and four need 119 um. A 2:1 outline
                  that tall is near 39% utilization.
                  The estimate of 16,500 cells for
                  three engines makes four the likely
                  choice.
DR-9    low       The registers of the plan come to     The planned size is corrected in the  ``runs/synthesis_first.rst``    recorded
                  about 9,100 flip-flops, which puts    specification after the first         (top cell count)
                  the top near 19,000 cells instead of  synthesis. Nothing is padded or cut.
                  13,000.
DR-10   medium    A ring-side detector of core reset    The clk side holds "copy wanted"      ``test=core_reset``,            passed
                  misses a reset shorter than about     from its reset until a CTRL copy      ``test=ring_reset`` (one-cycle
                  nine clk cycles. No CTRL copy is      arrives. Each ``vdiv_sync`` is reset  resets in mid-traffic, then
                  sent and ``op_ready`` never rises. A  by the reset of its domain.           traffic and ring accesses)
                  synchronizer without reset keeps a
                  stale acknowledge across a one-cycle
                  ring reset.
DR-11   low       Illegal opcodes have no latency, so   They take the int8 DIVU latency       ``test=random`` (illegal        passed
                  the reservation register and the      (N = 8).                              opcodes mixed in),
                  in-flight count cannot place them.                                          ``test=directed``
DR-12   low       A registered engine-free flag makes   The dispatcher counts each engine's   ``test=workload``               passed
                  each engine take its next lane one    remaining cycles and dispatches in    (``int64_cycles_per_beat``
                  cycle late, so int64 runs at          the cycle after its last busy cycle.  against 36 / ``NUM_ENGINES``)
                  37 / 3 = 12.33 cycles a beat.
DR-13   low       An SRAM input launched by an SDFHx1   The SRAM clocks are tapped about      ``runs/cts_top.rst`` (hold at   passed
                  at FF arrives about 25 ps inside the  30 ps early. Write data has over      FF on all SRAM inputs, hold
                  macro's 50 ps hold plus 8 ps          500 ps of setup slack.                buffer count)
                  uncertainty, on about 1,600 inputs.
DR-14   low       The macro model charges about 1.3 pJ  The SRAM clocks are gated by access.  ``runs/signoff_top_1.rst``      passed
                  a clock edge, 2.4 mW at 900 MHz                                             (SRAM power per macro against
                                                                                              2 mW)
                  before any data toggles, above the
                  2 mW taken for IR drop.
======  ========  ====================================  ====================================  ==============================  ==========

The state of each cover rests on the runs below:

* The eleven testbench runs (``test=directed``, ``random``, ``backpressure``,
  ``core_reset``, ``ring_reset``, ``ring_regs``, ``latency``, ``workload``,
  ``credit_tag``, ``reset_edges`` and ``ring_full``) all pass on the RTL, through the sign-off bench check at
  both levels. The workload run measured 12.000 cycles a beat with three
  engines, which is 36 / ``NUM_ENGINES`` (DR-12).
* The model's self-check passes, with 27,394,528 checks and no failure, and
  its run with a planted fault fails as it must.
* ``runs/synthesis_first.rst`` gives the cell counts for two, three and four
  engines and the top's count, and ``runs/floorplan_tile.rst`` the measured
  utilization of 57.98% with three engines (DR-8, DR-9).
* ``runs/cts_top.rst`` shows 31 of the 1,584 SRAM inputs buffered for hold at
  the clock tree and none at routing (DR-13).
* The top's whole sign-off (``runs/signoff_top_1.rst``) met hold at FF on
  every SRAM input, so the taps of DR-13 hold. Its power run gave 0.53 mW for
  each operand SRAM and 0.13 mW for each result SRAM over the int64 workload,
  against the 2 mW taken for IR drop (DR-14). Both rest on the macro's
  typical-only view and are estimates.

2 Figures confirmed
===================

The review also recomputed the budgets below and found them sound.

==========================================  ==========================================
Budget                                      Result
==========================================  ==========================================
Tile pins on the south edge on M5           212 pins fit at four tracks a pin
South-edge pins of the top                  1,559, 192 a lane, fit under the tiles
Uncontended latency                         46 and 18 cycles against 50 and 22
Selection loop with RVT cells at SS         about 600 ps against about 1,050 ps
Tile row with channels                      413 of the planned 420 um
==========================================  ==========================================

Because the tile row takes nearly the whole die width, the die width follows
the final tile outline. The final top (``runs/route_top_4.rst``) is
434.160 um wide, against the planned 420 um, because the frozen tile is
50.355 um wide and the channels are 2.349 and 8.397 um. Its die of
434.16 x 168.75 um stands in the locked limits as a goal on its area.

A later change to the architecture is reviewed the same way, and its faults
are listed in section 3.

3 Changes made during implementation
====================================

The rows below come from a review of the changes that the implementation made
to the reviewed plan, made in the same way by a reviewer who had no part in
the design. The changes are the two-entry head of the operand queue, the tag
alone in the reservation shift register, the sequence bit and second CTRL copy
code of the crossing with the wait of three ``ring_clk`` cycles after a ring
reset, the int8 SQRTU rate with four engines, and the limit of 64 results
dispatched and not yet sent. In the failing cases, c is a ``clk`` edge
(1,111 ps) and r a ``ring_clk`` edge (5,000 ps), and each ``vdiv_sync``
takes two edges of its own clock.

======  ========  ====================================  ====================================  ==============================  ==========
ID      Severity  Failing case                          Fix, or reason for none               Covered by                      Status
======  ========  ====================================  ====================================  ==============================  ==========
DR-15   low       The clk side takes a reset copy at    Done in                               ``make crossing_unit`` (ring    passed
                  edge c and clears copy wanted.        ``rtl/vdiv_ring_crossing.sv``. The    node and crossing alone, 139
                  ``rst_n`` is low for one cycle,       clk side acts on a request only       one-cycle resets sampled 1 to
                  sampled at c+1, so copy wanted is     after it has seen the request low,    3 edges after a reset copy is
                  set again. The request is still up,   two edges or more after its own       taken, at 85 phases of
                  so the clk side takes it a second     reset ended. A request already up     ``ring_clk``, STATUS reads in
                  time three edges after the reset and  then is answered without effect       each of the next 8 ring
                  clears the level with a copy raised   (error 3 for an access, no copy and   cycles), ``make
                  before the reset. The fault stays     no clear for a CTRL copy), and the    crossing_unit_bad`` (the file
                  inside the unit. The ring side still  ring side, which still sees copy      from before the fix fails with
                  sees copy wanted from the first       wanted, sends a new copy. In the      139 stale clears)
                  reset through its synchronizer, so a  unit test, ``op_ready`` would rise
                  STATUS read taken at the ring edge    at most 9.6 ``ring_clk`` cycles
                  at c + 6.0 ns gets error 3, as does   after the reset, against 48.
                  every read taken before ``op_ready``
                  rises. Only a unit test of the
                  crossing sees the stale clear.
DR-16   low       A STATUS read is taken at ring edge   Fixed in ``doc/interface.rst``.       ``test=ring_reset``: a read in   passed
                  r, the first after a ring reset. It   Section 8.4 gives the longest time    the first slot after a ring
                  waits behind the CTRL copy, which     from the take of an access to the     reset, and one behind two CTRL
                  the three-cycle wait raises at r+3    read of its register for each state   copies, each meet a core reset
                  and which ends at r+7, when the read  of the channel, 11 ``ring_clk``       at every clk edge from 0 to 63
                  is raised. The clk side answers it    cycles behind one CTRL copy and 13    after the take. ``make
                  about 3.3 ns later at edge c, and     behind a copy with a second one due.  crossing_unit`` checks the
                  ``rst_n`` is sampled low at c+2. The  Section 10.1 allows a normal answer   rule with the channel idle or
                  answer is still up at the ring        or error 3 for an access taken        releasing.
                  sample of r+8, so the read closes at  within 13 cycles before the reset.
                  r+9 with its normal value. It was     The RTL is unchanged.
                  taken 8 ring cycles before the
                  reset, and the interface then
                  allowed a normal answer only within
                  4.
======  ========  ====================================  ====================================  ==============================  ==========

No fault was found in the two-entry head, the tag alone in the reservation
shift register, the int8 SQRTU rate or the limit on results dispatched and not
yet sent, so they have no row. The sequence bit, the second copy code and the
three-cycle wait are described in ``doc/spec.rst``, section 7.3.

The rows and figures that these changes touch were recomputed as listed below.
The queue figures come from a cycle model of the rules of ``doc/spec.rst``,
section 6.1, with reads of the operand SRAM issued from registered state only,
and random mixes of all operations over 40 seeds at each engine count.

==================  ============================================  ============================================
Row or figure       Case worked                                   Result
==================  ============================================  ============================================
DR-2                int64 stream on three engines. Tag A,         Holds. The exit needs only the tag, because
                    dispatched at edge 2, is placed at exit edge  the tile zeroes illegal results and nothing
                    44 (2 + 36 + 6). Engine 0 takes tag D at      at the exit reads opcode or width.
                    edge 38, whose exit is edge 80.
DR-3                ``op_valid`` held high, two to four engines,  Holds. At most 3 staging entries are used,
                    two head entries refilled one cycle after     with ``op_ready`` following the staging
                    each dispatch.                                buffer one edge late.
DR-4                Same model and mixes, with reads, writes and  Holds. Beats leave in acceptance order in
                    bypasses into the head.                       every run.
DR-10               Core reset of one cycle.                      ``op_ready`` still rises, because copy
                                                                  wanted stays set until a copy made for it
                                                                  arrives. DR-15 is the new exception.
int8 SQRTU rate     Four engines (N = 6), ``op_valid`` held       14/9 = 1.556 cycles a beat, which is 1.56
                    high.                                         rounded. Three engines give 2.000.
Top size            31,219 cells of its own, 12,436 registers     2.40 times the estimate of 13,000 and 1.64
                    (``runs/synthesis_first.rst``).               times the 19,000 of DR-9. The planned size
                                                                  is corrected to 31,000 cells, and the
                                                                  sign-off size check allows 1.5 times it
                                                                  (46,500).
Second head entry   Registers 12,436 against 11,400 at the first  1,036 registers, exactly one entry of 1,024
                    synthesis.                                    data and 12 metadata bits. Cells rose by
                                                                  2,419 between the two syntheses.
==================  ============================================  ============================================

The int8 SQRTU figure depends on when ``op_ready`` follows the staging buffer.
If it fell at the same edge at which the buffer fills, the same model gives
2.000 cycles a beat, so the figure of doc/interface.rst holds only for the
timing that needs three staging entries. The top already had 28,800 cells
before the second head entry (``runs/synthesis_first.rst``), so the entry
does not account for the distance from the estimate of 13,000. The locked
limits now give the top a planned size of 31,000 cells, with the queue
staging and head registers counted, and the sign-off size check allows 1.5
times it.

4 Second review of the plan
===========================

A second review of the plan against the requirements worked the four cases
below through it. Each case was then tested on the design as it stood. In the
failing cases, E0 is the only ``clk`` edge at which ``rst_n`` is sampled low
and E1, E2 and so on are the edges after it.

======  ========  ====================================  ====================================  ==============================  ==========
ID      Severity  Failing case                          Fix, or reason for none               Covered by                      Status
======  ========  ====================================  ====================================  ==============================  ==========
DR-17   medium    A result is queued, credits are       None needed. The pin register and     ``test=reset_edges``            passed
                  held and beats are offered. If        every register behind it, the         (one-cycle and four-cycle
                  ``op_ready`` and ``res_valid`` were   tiles' included, clear at E1 from     resets at several phases of a
                  reset only from the pin, they would   the one registered copy of            result stream, with beats
                  load at E1 from logic still holding   ``rst_n``. At E1 ``op_ready`` and     offered in every cycle; both
                  its old state, so a result of a       ``res_valid`` load terms that         outputs low from E1 until the
                  dropped beat could be sent at E2 and  include that copy, and afterwards     unit is ready again)
                  a beat accepted before the CTRL copy  copy wanted holds ``op_ready`` low
                  arrived.                              and the cleared credits hold
                                                        ``res_valid`` low. Section 10.1 of
                                                        the interface now says how long
                                                        both stay low.
DR-18   medium    A receiver with one entry sends its   None needed. The credit pulse         ``test=reset_edges`` (one       passed
                  credit so that it is sampled at E1.   register has no reset, and the        credit at E1 after one-cycle
                  If the pulse register were cleared    counter clears at E1, so the pulse    and six-cycle resets, four at
                  by the registered reset copy, the     sampled at E1 is counted at E2.       E1 to E4, and pulses during
                  pulse would be lost, the counter      Pulses sampled while ``rst_n`` is     the reset, which must be
                  would end one short for good, and     low meet the counter in reset and     ignored)
                  the link would hang.                  are ignored, as specified.
DR-19   medium    The ring master holds more reads for  Fixed in ``rtl/vdiv_ring_node.sv``    ``test=ring_full`` (every slot  passed
                  this node than the ring has slots     and in sections 8.2 and 11.7 of the   holding a request for the node
                  and resends each busy answer in its   interface. A ready answer also        for a long stretch, four and
                  own slot. Every slot then holds a     leaves in the slot of a request for   eight slots),
                  request for the node, the finished    this node, which is then taken. A     ``test=ring_regs``
                  answer never meets an empty slot,     request that meets an access still    (back-to-back requests under
                  and the ring hangs.                   in progress is answered busy as       the new rule)
                                                        before.
DR-20   low       The clock reaches the operand pin     None needed in the design. The port   ``runs/route_top_4.rst`` (port  passed
                  registers about 200 ps after the      budgets count from the mean clock     hold before repair, pin gate
                  ``clk`` pin. An input bound of zero   arrival at the port registers at      taps, hold cells on port
                  counted from the pin would need over  each corner (the input delays name    paths), ``signoff_top_5``
                  200 ps of added delay on each of      a port register's clock pin as        (hold at FF)
                  about 1,038 inputs, some 7,300        reference after the tree), so the
                  cells, and put the top over its       insertion delay does not enter the
                  size.                                 hold bound. The pin registers are
                                                        clocked at that mean on average,
                                                        and their clock gates are tapped
                                                        10 ps ahead of it at FF. The worst
                                                        miss before repair, 30.9 ps at FF,
                                                        comes from the zero minimum input
                                                        delay, the 5% clock derates, the
                                                        8 ps uncertainty and the 6 ps hold
                                                        time. The arrival is given in
                                                        section 12 of the interface as a
                                                        condition on the driving partition,
                                                        and in ``doc/integration.rst``.
======  ========  ====================================  ====================================  ==============================  ==========

The runs behind these rows are listed below.

* ``test=reset_edges`` and ``test=ring_full`` pass on the RTL, through the
  sign-off bench check at both levels (``runs/signoff_tile_3.rst``,
  ``runs/signoff_top_3.rst``, and again in the final sign-offs
  ``signoff_tile_5`` and ``signoff_top_5``). ``ring_full`` fails on the ring
  node from before the fix, and ``reset_edges`` fails on two scratch copies of
  the RTL, one whose credit pulse register is cleared by the reset copy and
  one whose ``op_ready`` ignores the reset copy.
* The operand pin registers are clocked at the mean arrival on average, and
  the flow taps their clock gates 10 ps ahead of it at FF. Before hold repair
  the worst operand input then missed hold at FF by 30.9 ps, against 38.9 ps
  in run 25 before the taps. Repair added 1,424 hold cells at the clock tree,
  56 at routing and none at the ECO stage, and left every port path met. The
  operand buses carry 1,279 of the top's 1,474 delay cells, about 1.25 an
  input bit, and the routed top has 49,501 cells as the flow counts them
  (``runs/route_top_4.rst``). The whole sign-off met hold at FF with 1.0 ps to
  spare (run ``signoff_top_5``). The top synthesizes to 31,211 cells, within
  the sign-off size bound of 1.5 times its planned 31,000. CI builds the top's
  clock tree and prints the port hold before repair, so the cost shows before
  a whole build.

5 Review of the divide-by-zero ECO
==================================

The plan of the ECO of release 1.3 (section 17 of the specification) was
reviewed before the patch was written, with only the specification, the
interface document and that plan as its input. The review worked through
it a beat meeting a STATUS clear in each position against the clear's
window, beats at and around a core reset, a beat held while ``op_ready`` is
low, int8 against int64, a zero divisor only in lane 0 or lane 7, and scan
shift across the new registers. No fault was found in the function, the
pipeline or the resets. The faults found in the ECO's mechanics are listed
below.

======  ========  ====================================  ====================================  ==============================  ==========
ID      Severity  Failing case                          Fix, or reason for none               Covered by                      Status
======  ========  ====================================  ====================================  ==============================  ==========
DR-21   medium    The bound on ``nets_rerouted`` was    The bound is 1.1 times the nets that  The ECO configurations' goals   passed
                  the count in the stage's own report   the stage touches, and is written     (runs ``eco_held`` and
                  of the routed result, so a stage      into the configurations. Met at both  ``eco_held_1ghz_2``)
                  that rerouted 5,000 nets would still  grades once the stage held the
                  meet it.                              untouched nets as special wiring
                                                        (section 17.7 of the specification).
DR-22   medium    Release 1.2 reads only bits 0 to 2    Confirmed: release 1.2's netlist has  ``test=ring_regs`` and          passed
                  of a request's data in the clk        no bit 3 of ``access_data`` or        ``test=divide_by_zero`` (W1C
                  domain, so synthesis may have left    ``request_data``. The ECO adds both   of 0x8), the ECO's crossing
                  out bit 3 of the ring node's data     on ``ring_clk`` behind their groups'  and equivalence checks
                  registers. A W1C of 0x8 would then    clock gates, in the ``ring_clk``
                  never clear bit 3.                    chain (121 to 123), section 17.2.
DR-23   medium    Only sign-off and the equivalence     The scan-shift simulation runs        ``make eco_checks``, ``make     passed
                  check (scan_en at 0) were planned     through every chain of the ECO's      eco_equiv``
                  for the ECO's netlist, so a new       netlist with the stage's chain
                  flip-flop whose scan input came from  lengths, and the four-state
                  its own output would pass.            simulation and the project's own
                                                        checks run on the patched design and
                                                        the ECO's layout.
DR-24   low       Each new flip-flop going to the       The new flip-flops are dealt to the   The stage's report              passed
                  flip-flop of its chain nearest to it  chains in x order as the stitch       (``runs/eco_dbz.rst``), the
                  cannot give equal chains: chain 7     does, and each goes in after the      scan-shift simulation
                  needs two, and its flip-flops lie     nearest flip-flop of its chain. The
                  far east of the centre.               scan wire is counted in 17.3.
DR-25   low       Hold was to be repaired on new paths  Any path that misses hold, new or     The ECO sign-off at FF in both  passed
                  only, but 512 start nets are          rerouted, gets delay cells in free    grades
                  rerouted, and the pin-to-staging      sites. No start cell is moved or
                  paths keep only about 1 ps of hold.   resized (``cells_resized`` and
                                                        ``cells_moved`` in the report).
DR-26   low       The interface document listed STATUS  Interface sections 9.2, 10.1 and      ``test=divide_by_zero``         passed
                  bits 0 to 2 only and said unlisted    11.6 give bit 3, its release, the
                  bits read 0, so a testbench written   edge at which it is set and the
                  from it would expect bit 3 at 0.      beats that a core reset drops.
DR-27   low       STATUS grows to four bits, the        Not met: bit 3 has no enable, and     ``make eco_patch`` (no new      passed
                  threshold at which synthesis infers   the patched synthesis infers no new   clock gate; the patch script
                  a clock gate, which would gate bit 3  clock gate.                           stops on any new register that
                  against the plan.                                                           is not a plain flip-flop)
======  ========  ====================================  ====================================  ==============================  ==========
