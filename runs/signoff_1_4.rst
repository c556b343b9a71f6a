.. =============================================================================
   signoff_1_4.rst : tag counts, crossing through a core reset, new top layout
   =============================================================================

==============================================================================
Runs signoff_1_4: two port faults mended and the top laid out from the RTL
==============================================================================

1 Faults and fixes
==================

Two faults at the top's ports were found in simulation of release 1.3's RTL
(release 1.2's RTL with the divide-by-zero patch), with two, three and four
engines.

Duplicate tag missed after a return. Tag tracking kept one in-flight bit per
tag, set by each accepted beat and cleared by each result with that tag.
With two beats of one tag in flight, the first result cleared the bit, and a
third beat with the tag, transferred while the second was still in flight,
did not set STATUS.duplicate_tag (interface, section 11.4). The same happened
whenever a younger beat with a smaller N overtook an older one with its tag.
``vdiv_dispatch`` now keeps an 8-bit count of the beats in flight for each
of the 128 tags. It is raised at acceptance and lowered when the result is
sent, and left as it is when both meet in one cycle. At most 128 beats are in
flight, so the count never wraps. The counts add 1,024 flip-flops and remove
the 128 bits of the vector, with one clock gate per tag from synthesis.

Ring access held through a core reset. The clk side of the crossing held its
request synchronizer and its acknowledge in the core reset, so it took no
request while the core was in reset. An access to STATUS, OPS_DONE or
BUSY_CYCLES whose request was raised before the ring side saw "copy wanted"
then waited in the ring node for an acknowledge that came only after the
reset, about 94 ``ring_clk`` cycles in the reported case, and the node
answered every other request busy meanwhile (interface, sections 8.2 and
10.1). Both now have no core reset, so the handshake runs through the reset.
Each request is taken once and answered from the registers at the take:
error 3 when the registered core reset is low or copy wanted is set, so an
access whose register is read at the first edge at which ``rst_n`` is
sampled low keeps its normal answer. A copy or clear taken in the reset, or
taken unarmed after it, has no effect, so a reset copy still clears copy
wanted only when it was raised after the reset ended. The first version of
this fix answered a read taken at the second edge of the reset normally,
because the crossing sees the reset one edge after the pin; the testbench's
new sweep found it (section 3), and the registered reset now counts as copy
wanted in the answer.

The divide-by-zero logic of release 1.3 moved from the ECO's patch into
``rtl/``, so the top is laid out from the RTL and release 1.3's ECO stage
leaves the build. Its scripts stay in the tree and run at commit 50a4aa1.

2 Testbench
===========

Sign-off's bench takes at most twelve runs, and the testbench patch already
had twelve, so the new cases run inside two of them. ``test=credit_tag``
goes on, after its own checks and a one-cycle core reset, to the duplicate
tag with several beats of one tag in flight: a third beat after the first of
two results, a younger beat that overtakes an older one, three beats let out
one by one with a new beat after each return, a beat taken from 3 edges
before to 3 edges after a result with its tag (after which the tag must be
free), a third beat while the newer of a meeting pair is still in flight,
eight unused tags, and a sweep in which every one of the 128 tags meets a
result of its own tag once, after which one beat of every tag must leave the
flag clear (added after the record runs, section 4). ``test=core_reset`` goes on to a sweep of
STATUS, OPS_DONE and BUSY_CYCLES reads and a STATUS clear, taken at every
``ring_clk`` edge from 6 before to 6 after the start of a 449-cycle core
reset at five phases of the clocks (58 trials). Each answer is held to 16
``ring_clk`` cycles (32 behind a copy), its kind to the register's read edge
by the crossing timing of the interface, and ID and CTRL accesses to their
normal answers during the reset.

On release 1.3's RTL both runs fail in the added cases only:

.. code-block:: text

   credit_tag, release 1.3 RTL
   MISMATCH at 291.4 ns: fourth beat after 1 of 3 results: STATUS read kind 2 data 00000000, expected 00000002
   MISMATCH at 561.4 ns: fourth beat after 2 of 3 results: STATUS read kind 2 data 00000000, expected 00000002
   MISMATCH at 1081.4 ns: sequence: a beat after each return: STATUS read kind 2 data 00000000, expected 00000002
   younger beat returning last: third beat with its tag in flight: STATUS read kind 2 data 00000000, expected 00000002
   younger beat overtaking: third beat with its tag in flight: STATUS read kind 2 data 00000000, expected 00000002
   BENCH FAIL

   core_reset, release 1.3 RTL (first lines of 20)
   MISMATCH: ring access to 02 got no response in 49 ring cycles
   MISMATCH: ring answer to 02 came 105 ring cycles after the request was taken
   MISMATCH: STATUS read taken -1 ring cycles from a core reset, phase 1: core reset over before ID and CTRL were answered
   BENCH FAIL

On the first version of the crossing fix the sweep failed four trials, one
per access, each with its register read one edge after the reset edge and
answered normally:

.. code-block:: text

   MISMATCH at 3245.2 ns: STATUS read taken -1 ring cycles from a core reset, phase 1: register read at edge 2825, 1 after the reset edge, answered normally with 00000009

All twelve runs pass on the RTL of this release through sign-off's bench
check, 12.8 s of simulation in all, the longest ``test=core_reset`` at
4.3 s against the 10 s budget. The crossing unit test (``make crossing_unit``) takes 14
``ring_clk`` cycles for an access before a reset, the figure of the
interface, and passes, and its broken copy still fails.

3 Layout runs
=============

The top of each grade was laid out from the RTL with release 1.2's flow,
which takes a few minutes a grade, and the tile was built again from the
RTL: its DEF is byte for byte release 1.2's at both grades (MD5 26e59e8c...
and efbe0e21...).

The first layouts, on the first version of the crossing fix, went to
sign-off. At 900 MHz hold missed by 0.05 ps at FF, from an operand pin
register to its staging register, and the run was stopped:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 674 s
           fail hold/func/FF: -5e-05 ns (at least 0), u_operand[0].u_slice.pin_word[16]$_DFF_P_/QN to u_operand[0].u_slice.u_staging[1].word[16]$_DFF_P_/D; 1 of 30002 endpoints miss, by 5e-05 ns in all

The routing stage had read +0.0 ps there, so the routed repair stage, which
acted only on a miss below zero, wrote the layout out unchanged. It now
counts hold below its 3 ps repair margin as a miss. The layouts of the
committed RTL, before that change, read +2.4 ps at 900 MHz (the stage had
repaired a -4 ps end and added 4 hold cells) and +0.7 ps at 1.0 GHz (routed
at +0.0 ps, not repaired), in runs of sign-off's slack and equivalence
checks alone. With the change the 900 MHz layout is byte for byte the same
and the 1.0 GHz stage adds 8 hold cells and reroutes 18 nets.

The first 1.0 GHz layout failed sign-off's equivalence check:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 704 s
           fail outputs: 1 of 570 outputs differ from the synthesised netlist: res_tag[1]

In the databases of that layout, the port ``res_tag[1]`` is driven by its
output buffer after placement, and after the clock-tree stage by a new
buffer (``load_slew4305``) on the output of ``u_result_queue.credits[1]``,
with the output buffer gone. That stage's timing repair removed 249 buffers
and inserted 264, and the router gave no warning. The same layout made again
in a scratch checkout failed sign-off's equivalence check in the same way,
and the equivalence check of ``make GRADE=1ghz top_equiv`` found the netlist
different from the RTL and exited 1 (``tools/log_excerpts_1_4.txt`` has its
verdict lines). Neither
layout of the committed RTL shows it: both pass both checks. The flow has no
check of its own between stages, so a fault of this kind is found only by
the equivalence checks at the end.

4 Record runs
=============

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` and ``make GRADE=1ghz
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran on two checkouts of
commit 1ba8976, side by side on 15 cores, with build folders copied from the
working build, so that make built no layout (runs ``signoff_1_4`` and
``signoff_1_4_1ghz``). Both levels of both grades ended in SIGNOFF PASS,
every own check passed, and the equivalence check proved each routed top
equal to the RTL (``make top_equiv``, exit 0). The tile's rows of ``runs/signoff.csv`` came out unchanged
and the top's were renewed. Each ``make`` took 77 minutes.

.. code-block:: text

   900 MHz (runs/reports/vdiv_top_signoff.txt has every line)
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  slack        36 of 36 items passed, 385 s
   PASS  bench        16 of 16 items passed, 1455 s
   PASS  power        4 of 4 items passed, 1521 s
   PASS  coverage     3 of 3 items passed, 1721 s
   PASS  ir           2 of 2 items passed, 1731 s
   PASS  clocks       16 of 16 items passed, 1759 s
   PASS  gatesim      24 of 24 items passed, 1783 s
   PASS  drc          3 of 3 items passed, 2445 s
   PASS  mutants      2 of 2 items passed, 2617 s
   SIGNOFF PASS vdiv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vdiv_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vdiv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vdiv_tile_1ghz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's mutant check caught 30 of 30 and 18 of 20 in control at both
grades. Its two control survivors were the operand queue's empty-flag reset
(mutant 106, the former mutant 101 of ``runs/mutants_survivors.rst``) and
a new one in the tag counts:

.. code-block:: text

   survivor 100 (control): rtl/vdiv_dispatch.sv:208: '!tag_meet' stuck at 1 in 'res_valid && !tag_meet', in the logic of u_dispatch.tag_count

In the netlist that sign-off mutates, each tag has its own copy of that
condition, and mutant 100 sits in the copy of tag 19 (``res_tag == 5'h13``
after simplification). With it, a beat of tag 19 accepted in the cycle in
which a result of tag 19 is sent lowers the count, which then wraps to 255
when the newer beat returns. The testbench met results with beats of their
own tag only on tags 50 to 53, so it could not reach it. The testbench
patch was given a sweep in which every tag meets a result of its own once,
followed by a beat of every tag with the flag expected clear (section 5).

5 Results
=========

The top of release 1.4 is set against release 1.3's ECO'd top (runs
``eco_held`` and ``eco_held_1ghz_2``) below. The tile is unchanged.

=====================================  =========================  =========================
Figure (release 1.3 in parentheses)    900 MHz                    1.0 GHz
=====================================  =========================  =========================
Verdict                                SIGNOFF PASS               SIGNOFF PASS
Setup at SS                            +100.0 ps (+157.4)         +64.0 ps (+63.8)
Hold at FF                             +2.4 ps (+1.6)             +2.2 ps (+2.2)
Flat timing, setup / hold              +44.5 / +3.4 ps            +50.2 / +3.3 ps
Port-register skew, clk                23.5 ps (20.8)             33.3 ps (44.3)
IR drop, VDD / VSS                     0.526 / 0.603%             0.699 / 0.866%
                                       (0.675 / 0.842)            (0.847 / 0.831)
Workload power, whole unit             51.504 mW (51.084)         56.920 mW (56.365)
Cell area of the top                   7,410.72 um2 (6,680.05)    7,404.80 um2 (6,710.63)
Top cells synthesized                  32,300                     32,143
Top flip-flops                         13,347 (12,451)            13,347 (12,451)
Wire length of the top                 494.7 mm                   498.5 mm
=====================================  =========================  =========================

The worst setup path at 900 MHz runs from the result queue's ``res_valid``
to bit 31 of OPS_DONE (+100.0 ps), and the tag counts' worst, from the
operand queue's ``pin_meta`` to ``tag_count[82]``, keeps +129.4 ps. The worst
hold ends lie between operand pin, staging and head registers, as before.
The LEF abstract of the top is byte for byte that of release 1.2, and so of
release 1.3, at both grades (set against a build of 50a4aa1).
