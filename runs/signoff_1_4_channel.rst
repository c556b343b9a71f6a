.. =============================================================================
   signoff_1_4_channel.rst : exact times of the ring crossing channel
   =============================================================================

==============================================================================
Runs signoff_1_4_channel: the crossing channel's times checked exactly
==============================================================================

1 Fault that the testbench missed
=================================

In ``rtl/vdiv_ring_node.sv`` the ring side of the crossing waits, after each
answer, in its release state until its synchronized acknowledge is low. A
copy of the RTL in which that wait ends while the acknowledge is still high
(line 282, ``if (!acknowledge_seen)`` made ``if (!(!acknowledge_seen))``)
passed every test of CI at commit 1d3cc65.

The copy answers every access correctly. Its idle state still raises a
request only when the acknowledge is seen low, so the four-phase handshake
is kept, and the release state cannot be entered with the acknowledge
already low, because the clk side lowers it only after it has seen the
request fall. What changes is time: the ring side is idle one edge sooner,
so each request after the first is raised 6 ``ring_clk`` cycles after the
previous one instead of 7, and its answer is ready one cycle sooner. The
bench held the channel's answers only to the upper bounds of interface
sections 8.2 and 8.4 (16 and 32 cycles, and the table of register reads),
which the copy meets, so nothing failed. Interface section 8.4 gives the
times exactly for the clocks of section 1 in simulation: the answer is ready
3 cycles after the request is raised, the next request is raised 7 cycles
after the previous one (or later if none waits), a CTRL copy is raised at the
edge after its write, and after a ring reset the copy is raised at r+3 and an
access taken at r at r+10. Section 8.4 now says "raises ... 7 cycles after
it, or later if none is waiting then" where it said "can raise", and
``doc/spec.rst`` section 7.3 says where the 7 cycles come from.

2 Test
======

``tb/`` is frozen and sign-off takes at most twelve runs, so the test is a
case in the testbench patch ``eco/tb.patch``, at the end of
``test=ring_regs``. ``channel_timing_cases`` drives its requests into chosen
slots of an otherwise empty ring and holds each answer to its slot. The
bench notes a take and an answer at the edge after the slot is sampled, so
the difference of the two is the number of slots between them.

* A chain of six accesses (STATUS, OPS_DONE, BUSY_CYCLES, a STATUS clear,
  OPS_DONE, STATUS). The first finds the channel idle: taken at t, raised at
  t+1, ready at t+4, its answer leaves in the slot sampled at t+5, 5 slots
  after the take. Each later one is driven into the slot that carries the
  previous answer away, so it is taken there while the channel releases the
  previous access, raised 7 cycles after that access, and its answer leaves
  7 slots after its take, in the slot in which the next access is taken.
* A CTRL write and an OPS_DONE read in the write's answer slot, one edge
  after the write's take. The copy is raised at the edge after the write,
  the read 7 cycles after the copy, and its answer leaves 11 slots after its
  take.
* A STATUS read in the first slot after a one-cycle ring reset (taken at r):
  raised at r+10, answer 14 slots after the take.

Each access must be taken in its first slot with no busy answer, answered
with kind 2, and OPS_DONE must equal the results returned.

On the RTL the run passes at clk periods of 1.111 ns and 1.0 ns in
Verilator, and so do the other eleven runs at 1.111 ns; it also passes at
1.111 ns in the simulator. With the fault it fails at both periods in
Verilator, and at 1.111 ns in the simulator, with the same 11 mismatches:

.. code-block:: text

   MISMATCH at 3796.4 ns: channel timing, access 1 of a chain: answer to 03 left 6 slots after the take, expected 7
   MISMATCH at 3826.4 ns: channel timing, access 2 of a chain: answer to 04 left 5 slots after the take, expected 7
   MISMATCH at 3826.4 ns: channel timing, access 2 of a chain: taken 1 slots after the previous answer left
   ...
   MISMATCH at 4106.4 ns: channel timing, read behind a CTRL copy: answer to 03 left 10 slots after the take, expected 11
   MISMATCH at 4291.4 ns: channel timing, first slot after a ring reset: answer to 02 left 13 slots after the take, expected 14
   BENCH FAIL

``make ring_channel`` runs ``test=ring_regs`` on the RTL in the simulator
and passes on its pass line with no mismatch. ``make ring_channel_bad`` runs
it on a copy with the fault (``tests/cases/mutants/ring_release_bad.patch``)
and passes only when the bench fails on a channel time. With the testbench
of 1d3cc65 the bench passes the faulty copy and ``make ring_channel_bad``
fails, as it must. Both are steps of CI's quick lane, and ``ring_channel``
is one of the own checks of ``make signoff``.

The times rest on the clk side taking a request within three ``clk`` edges,
at most 3.33 ns, inside one ``ring_clk`` cycle of 5 ns, so they do not
depend on the phase of the two clocks. In silicon a synchronizer can take one
edge more (interface section 8.4), and the case checks simulation only.

3 Sign-off runs
===============

Commit 89ff540 was checked out twice beside the project's locked files, each
checkout with an empty build folder. A first ``make signoff`` with
``SIGNOFF_FLAGS="--release --record"`` built the tile and the top of each
grade from the RTL, and its sign-off refused the two flags together (a
release compares its figures with the record, which another run writes);
its own checks then failed only where they read the missing sign-off
reports. In the same checkouts ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=5`` (with ``GRADE=1ghz`` for the 1.0 GHz grade) rebuilt nothing,
signed off both levels, ran the project's own checks, now with ``make
ring_channel``, and proved the routed top equal to the RTL. The two
checkouts ran side by side on 15 cores.

* 900 MHz (run ``signoff_1_4_channel``): tile and top SIGNOFF PASS, every
  own check passed, the equivalence was proved, and ``make`` exited 0 after
  65 minutes.
* 1.0 GHz (run ``signoff_1_4_channel_1ghz``): the same, after 70 minutes.

.. code-block:: text

   SIGNOFF PASS vdiv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vdiv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vdiv_tile_1ghz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vdiv_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/reports/signoff_1_4_channel_signoff.txt`` has every status line. The
record check is not applicable in a run that writes the record. The figures
that the runs wrote to ``runs/signoff.csv`` are those of release 1.4's
record runs to the last digit, so the file is unchanged. The final DEFs are
byte for byte release 1.4's (top MD5 326e90ee... and 53d93fe5..., tile
26e59e8c... and efbe0e21...). The top's bench check passed 16 of 16 items at
both grades; ``test=ring_regs`` printed ``ring_regs: channel timing checked
in 8 accesses`` and took 0.53 s at 900 MHz. The top's mutant check caught 30
of 30 and 19 of 20 in control at both grades, the survivor being the
operand queue's empty-flag reset (mutant 106) as in release 1.4; the tile's
survivors are those of release 1.4 (4 and 29, and 90, 92 and 102 in
control). None of the top's drawn mutants lies in the ring node's release
wait, so the scores cannot show the new case.

4 CI
====

A dry run of ``bash .ci/run`` from a fresh checkout of 89ff540, with an empty
HOME and build folder, passed all 16 steps in 730 s (12.2 minutes) on 15
cores, with the lock check passing in both bench steps (the top's bench 16
of 16 and mutants in 727 s). The steps ``ring_channel`` and
``ring_channel_bad`` are new; the second printed the 11 mismatches above. A
first dry run was stopped and its folder cleared while some of its steps
still ran, so that two runs shared one build folder and steps of both
failed; the run above started again from a new checkout and an empty
folder.

5 Not run
=========

The channel's times are checked in simulation only, at the clocks of
interface section 1. The silicon figures of section 8.4, where each
synchronizer can take one edge more, are not checked by any run.
