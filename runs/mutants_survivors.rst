.. =============================================================================
   mutants_survivors.rst : answers to the mutant survivors of the fourth sign-offs
   =============================================================================

==============================================================================
Run mutants_survivors: the eight survivors of signoff_tile_4 and signoff_top_4
==============================================================================

1 Survivors
===========

The sign-offs ``signoff_tile_4`` and ``signoff_top_4`` left six mutants alive
in the tile and two in the top. The RTL was not changed for any of them. Each
survivor, what it changes and its outcome are listed below.

=====  ======  ==================================================  ==============================================
Level  Mutant  Change                                              Outcome
=====  ======  ==================================================  ==============================================
tile   4       test enable of engine 0's datapath clock gate       survives the sign-off; caught by
               inverted, so the gate is held open in func mode     ``make engine_gate``, proof inconclusive
tile   29      engine 0, the iteration shift of ``dividend_q``     survives; bounded proof equal in 11 of
               fills bit 49 with 1 where byte 6 starts an element  16 tasks, 5 undecided
tile   90      engine 1, the same shift takes bit 15 into bit 17   survives; bounded proof not run
               where byte 2 starts an element
tile   92      engine 2, the same shift takes bit 6 into bit 8     survives; bounded proof not run
               where byte 1 starts an element
tile   102     engine 1, the same shift takes bit 31 into bit 33   survives; bounded proof not run
               where byte 4 starts an element
tile   105     engine 2's ``remaining_q`` resets to 1              caught by the tile testbench
top    29      bit 0 of the element mask inverted in lane 6's      survives the sign-off; proved equal by
               leading-zero compare for byte index 6               ``make mutant_proof_mask``
top    101     the reset select of ``queue_empty`` inverted, so    survives; checked by ``make operand_queue``,
               the flag is 1 in every cycle out of reset           not proved
=====  ======  ==================================================  ==============================================

2 Tile result timing and mutant 105
===================================

Mutant 105 makes engine 2 finish once in the first cycle after every reset,
so ``rs_valid`` pulses with no lane in flight and ``rs_data`` takes that
engine's stale register. The top leaves ``rs_valid`` open and reads
``rs_data`` only on ``collect``, so its ports show nothing.

The relation between ``rs_valid`` and the top follows from the RTL and from
``doc/spec.rst``, section 6.2. A dispatch at edge d puts ``fd_valid`` on the
tile pins after edge d+2, the tile samples it at edge T = d+3, its engine
loads at T+3, and the tile result register loads at T+N+3 = d+N+6. The
dispatch block reserves that same exit edge, so ``collect`` is high in the
one cycle after edge d+N+6. For every lane, in every cycle after the first
reset edge, ``rs_valid`` therefore equals ``collect``. Both are reset by
registered copies of ``rst_n`` that fall at the same edge.

The sign-off's design check refuses a bench that reaches inside the design,
so the top's testbench cannot compare the two. A first try with bound checks
in ``tb/vdiv_tb.sv`` failed that check as below and was taken out again.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 16 s
           fail bench/inside: 3 places where the bench reaches inside the design:
           tb/vdiv_tb.sv:1964 bind vdiv_tile, tb/vdiv_tb.sv:1973 bind vdiv_dispatch,
           tb/vdiv_tb.sv:1978 bind ICGx1_ASAP7_75t_R

The relation is checked instead at the tile's own ports, by a testbench of
the tile alone (``tb/vdiv_tile_tb.sv``) that the tile's sign-off runs as an
extra bench. It issues lanes under the top's two rules (an engine takes a
lane only once its last one has left it, and no two lanes leave in the same
cycle). A lane sampled at edge T must give ``rs_valid`` high at edge T+N+4
and at no other edge, with ``rs_data`` equal to the reference model, and
``rs_data`` must hold while ``rs_valid`` is low unless a reset edge came
before. The run makes 40 resets of one to three cycles in mid-traffic, each
followed by a lane in the first cycle after the reset, and takes 0.26 s.

.. code-block:: text

   run tile lanes, seed 1, clk period 1.111 ns, 3 engines
   2328 lanes sent, 2189 checked, 139 dropped by reset, 13148 clk cycles
   BENCH PASS

On a scratch copy with the reset value of ``remaining_q`` set to 1 the run
failed at the first edge after the reset, and in the sign-off it caught
mutant 105 (run ``vdiv_tile_tb.seed=1``).

.. code-block:: text

   MISMATCH at 12.8 ns: rs_valid 1 at edge 12, lane due 0

3 Engine clock gate (tile mutant 4)
===================================

Mutant 4 keeps engine 0's datapath registers clocked while the engine is
idle. A new operation loads every one of them, and the tile reads an
engine's result only in its done cycle, so no port of the tile or the top
changes and no sign-off bench can see it.

``make engine_gate`` simulates one engine through 400 operations with idle
gaps. It fails when the datapath clock pulses outside the load cycle and the
N-1 cycles after it, or the configuration clock outside the load cycle, and
it reads both clocks inside the engine. ``make engine_gate_bad`` runs the
same test on a copy patched with ``tests/cases/mutants/tile_4_gate_open.patch``
and passes only when the test fails.

.. code-block:: text

   engine_gate:      INFO 400 loads, 1188 idle cycles watched
                     PASS engine gate: no gated edge in 1188 idle cycles
   engine_gate_bad:  FAIL engine gate: datapath clock pulsed at 1.668 ns with the engine idle

The specification says only that each engine's registers are gated by its
busy state. Section 6 gives the sentence that the test rests on.

4 Equivalence proofs
====================

A mutant that no test can see is written into the RTL as a patch in
``tests/cases/mutants``, applied to a copy, and compared with the unpatched
RTL from the end of a reset by the equivalence checker, with registers
matched by function (``tools/mutant_proof.tcl``). An engine is compared
through ``tests/cases/mutants/vdiv_engine_view.sv``, which shows its result
only in its done cycle, as the tile reads it. Each patch makes its change
in all three engines, or for byte index 6 in every byte of every tile, which
covers the one instance that the sign-off drew. The results are listed
below.

=============================  ================  ===================  ========  =================
Patch                          Compared design   Expected             Time      Result
=============================  ================  ===================  ========  =================
``top_29_mask_compare``        ``vdiv_tile``     equal                15 s      proved equal
``mask_compare_bad``           ``vdiv_tile``     difference           18 s      difference found
``fill_top_bit_bad``           engine view       difference           18 s      difference found
``tile_29_fill_constant``      engine view       equal                638 s     inconclusive
``tile_29_fill_constant`` (*)  engine view       equal                542 s     inconclusive
``tile_4_gate_open``           engine view       equal                489 s     inconclusive
=============================  ================  ===================  ========  =================

(*) with registers that no reset sets chosen alike after the reset.

The compare of mutant 29 in the top takes the masks 0, 1, 3 and 7 to 1, 0,
2 and 6, for which ``3'h6 <= mask`` gives the same answers, and the proof
confirms that no output of the tile changes. The two broken patches show
that the proof fails on a real change: the mask compare for byte index 1
changed ``rs_data[0]``, and a shift that sets bit 63 for int8 changed the
engine's ``result[56]``.

The fill proofs did not finish. The checker found no run in which the
designs part, but no relation between the registers either, because the
changed bit is only harmless through timing: it enters at the bottom of an
element, moves up two bits an iteration, and reaches the bits that the next
digit reads one iteration after the last one. The correction stage then
overwrites ``dividend_q``. The same holds for mutant 4, whose idle
registers differ from the original until the next load.

4.1 Bounded proof from a load
-----------------------------

An operation is finite, so the fill mutants are compared instead over one
operation from its load. The argument rests on three facts of the RTL.

* The control registers (``remaining_q``, ``done_q`` and the clock gate
  latches) read only ``load``, ``opcode``, ``width`` and themselves, so they
  are equal in both designs in every cycle after reset.
* A load writes every datapath and configuration register from the inputs
  of its cycle alone, so the two designs are in the same state after it.
* ``done`` rises exactly once after a load, in cycle L+N with no other load
  between, and a reset in between keeps it low. A load in the final stage
  gives ``done`` with the load value in both designs.

Every done cycle of any run from reset is therefore the end of one such
window. ``tests/cases/mutants/vdiv_engine_pair.sv`` holds both engines,
resets them in cycle 0, loads them in cycle 1 with operands taken free in
cycle 0 and then held, and claims that ``done`` is equal and that
``result`` is equal whenever ``done`` is high. The datapath registers start
free and apart. A bounded run of 40 cycles covers the longest operation
(int64 divide, 36 cycles, done in cycle 37). The run is split into 16 tasks,
one per element width and opcode family (divide and remainder, root, codes 6
and 7, code 5), so that the control state is a constant of the cycle.

The proof also rests on the following assumptions, which are stated here
because the tool does not check them.

* The clock gate cell is replaced by an open gate
  (``tests/cases/mutants/icg_open_model.sv``). This is exact in the window,
  because the datapath gate is enabled at every edge from the load edge to
  the final stage, and the configuration registers load the held operands
  again at each edge.
* Undefined bits of out-of-range selects are tied to 0 in both engines.
* ``scan_en`` is 0.

A first version of the harness held its operands in registers that fed only
themselves. Synthesis folded them to constants, and every task passed on
``fill_top_bit_bad``. The operands are now taken from inputs in cycle 0,
and the broken patch fails as it should.

=============================  ====================  ==================  =========================
Patch                          Tasks                 Expected            Result
=============================  ====================  ==================  =========================
``fill_top_bit_bad``           ``w8_divide``         difference          difference in cycle 9
``tile_29_fill_constant``      16, 120 s each        equal               11 equal, 5 undecided
=============================  ====================  ==================  =========================

The five undecided tasks are the divide family at every width and the int32
root. Each stops at exactly the done cycle, where the two result cones no
longer fold together and the solver is left with two copies of the divider
to compare. Tools of the same kind, given that model directly, did not
decide it either (``dprove`` 60 s and ``pdr`` 100 s, both undecided for
``w8_divide``). The proofs of mutants 90, 92 and 102 were not run with the
final harness. ``make mutant_proof_fill`` runs all four and fails until
every task is decided, so the four mutants stay survivors.

5 Operand queue empty flag (top mutant 101)
===========================================

The mutant inverts the reset select of ``queue_empty``, so the flag is 1 in
every cycle out of reset. ``queue_empty`` is read only by
``candidate_valid``, and only where no other term decides it. The two
designs therefore part only in a cycle in which the following hold.

* ``head_first`` is low and ``read_pending`` is low.
* ``pin_valid`` is high.
* ``queue_empty`` is low, so beats are stored in the SRAM or staging buffer.
* An engine is free, so that the dispatch takes the pin beat.

The first three hold only after a dispatch in each of the three cycles
before, because a stored beat with a free head entry and no read in flight
issues a read at once. Those three dispatches take the three engines, each
busy for at least six cycles, so no engine is free in that cycle.

``make operand_queue`` checks this with ``sim/operand_queue_tb.sv``, which
holds the operand queue and dispatch alone under back-to-back int8 roots
and divides, short resets and copy requests, and reads the queue and
dispatch state inside. Every 64 cycles the engines are enabled one at a
time and then none, since a first formal run showed that the state is
reached only when three dispatches in a row go to engines enabled one after
another. ``make operand_queue_bad`` runs the same bench with four engines
(``tests/cases/mutants/queue_four_engines.patch``) and passes only when the
check fails.

.. code-block:: text

   operand_queue:      INFO 200000 cycles, 49502 dispatches, longest run 3, pin beat behind stored beats in 2 cycles
                       PASS pin behind: no free engine in 2 cycles
   operand_queue_bad:  FAIL pin behind: pin beat behind 2 stored beats, engine free 1, at 88111.544 ns
                       INFO 200000 cycles, 63957 dispatches, longest run 4, pin beat behind stored beats in 7 cycles

The state was reached in only two cycles of the run, so the simulation is
weak evidence. A formal run of the same claim on the queue and dispatch
with free inputs (property directed reachability) had no answer after
200 s, and induction to depth 12 failed, so no proof was found and the
mutant stays a survivor.

6 Specification
===============

``doc/spec.rst``, section 7.2, should state exactly when an engine's gated
clocks may run, for example: "An engine's datapath clock runs only at its
load edge and at the N-1 edges after it, and its configuration clock only at
its load edge, so both gated clocks of an idle engine stay low."

7 Commands and figures
======================

The commands below were run on the working tree, each with its own output
folder outside the repository.

.. code-block:: text

   signoff run signoff/vdiv_tile.toml --only design,bench,mutants -j 4 --out ...
   signoff run signoff/vdiv_top.toml --only design,bench,mutants -j 4 --out ...
   make MUTANT_OUT=... THREADS=3 mutant_proof_mask mutant_proofs_bad
   make SIM_OUT=... THREADS=2 engine_gate engine_gate_bad
   make MUTANT_OUT=... THREADS=3 mutant_proofs_bad
   make SIM_OUT=... THREADS=1 operand_queue operand_queue_bad

The bounded proof of ``tile_29_fill_constant`` was run by
``tools/mutant_proof.tcl`` directly with a limit of 120 s a task, and
``make mutant_proof_fill`` (60 s a task) was not run.

Both sign-off runs ended in SIGNOFF PARTIAL with design, bench and mutants
passed. The tile's mutant lines were the following.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 518 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release

The figures before and after are compared below. The extra bench does not
count at a release, where the tile's control score is 16 of 20 as before.

=============================  ==================  ==================
Figure                         signoff_*_4         this run
=============================  ==================  ==================
Tile mutants, all              28 of 30            28 of 30
Tile mutants, control          16 of 20            17 of 20
Top mutants, all               29 of 30            29 of 30
Top mutants, control           19 of 20            19 of 20
Tile bench, all runs           11 runs             11 runs + 1, 15.1 s
Mutant check, tile / top       1594 s / 4070 s     518 s / 1357 s
=============================  ==================  ==================

The mutant check times are not comparable, because the earlier runs shared
the machine with the whole sign-off. Coverage, gate-level simulation and
the rest of the sign-off were not run.
