.. =============================================================================
   signoff_1_3.rst : record runs of release 1.3
   =============================================================================

==============================================================================
Runs signoff_1_3: record sign-off of the divide-by-zero ECO and its levels
==============================================================================

1 Runs
======

The unchanged levels and the ECO'd tops were signed off with ``--record``:

* ``make signoff SIGNOFF_FLAGS=--record`` and ``make GRADE=1ghz signoff
  SIGNOFF_FLAGS=--record`` on two clones of 7b09ef7, whose flow and design
  are those of release 1.2 (runs ``signoff_1_3`` and ``signoff_1_3_1ghz``).
  Their build folders were copies of release 1.2's release builds, so make
  built nothing and signed off release 1.2's tile and top again. All four
  levels ended in SIGNOFF PASS, every own check passed, and the rows that
  they wrote into ``runs/signoff.csv`` are those of release 1.2 to the
  digit.
* ``signoff run signoff/vdiv_top_eco.toml --record`` and ``signoff run
  signoff/vdiv_top_eco_1ghz.toml --record`` on the ECO'd tops of commit
  40ba3f1, built by ``make eco_final`` in that checkout (runs
  ``signoff_1_3_eco`` and ``signoff_1_3_eco_1ghz``), followed by
  ``make eco_checks`` and ``make eco_equiv`` for both grades.

.. code-block:: text

   900 MHz, signoff run signoff/vdiv_top_eco.toml --record (40ba3f1)
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  frozen       7 of 7 items passed, 262 s
   PASS  slack        36 of 36 items passed, 734 s
   PASS  rtl          6 of 6 items passed, 1002 s
   PASS  bench        16 of 16 items passed, 1228 s
   PASS  coverage     3 of 3 items passed, 1363 s
   PASS  power        4 of 4 items passed, 1650 s
   PASS  ir           2 of 2 items passed, 1865 s
   PASS  clocks       16 of 16 items passed, 2068 s
   PASS  mutants      2 of 2 items passed, 2868 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS vdiv_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. code-block:: text

   1.0 GHz, signoff run signoff/vdiv_top_eco_1ghz.toml --record (40ba3f1)
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  frozen       7 of 7 items passed, 276 s
   PASS  slack        36 of 36 items passed, 502 s
   PASS  rtl          6 of 6 items passed, 1153 s
   PASS  power        4 of 4 items passed, 1232 s
   PASS  bench        16 of 16 items passed, 1421 s
   PASS  ir           2 of 2 items passed, 1688 s
   PASS  coverage     3 of 3 items passed, 1801 s
   PASS  clocks       16 of 16 items passed, 2071 s
   PASS  mutants      2 of 2 items passed, 2929 s
   OPEN  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 1049 (at most 1012) [open: 1,157 nets rerouted against the bound of 1,014, 1.1 times the 922 nets that the ECO stage touched at 1.0 GHz (900 MHz: 989 against 1,001); the detailed router ripped up and rerouted 235 untouched nets while it cleared its own violations (177 after its first pass, none after its sixth); first attempt, in run signoff_1_3_eco_1ghz]
   SIGNOFF OPEN vdiv_top_eco_1ghz (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

2 Results
=========

The ECO'd top of each grade is set against release 1.2's below, from the
sign-off reports (``runs/eco_against_1_2.rst`` has every mode and corner).

=====================================  =====================  =====================
Figure (release 1.2 in parentheses)    900 MHz                1.0 GHz
=====================================  =====================  =====================
Verdict                                SIGNOFF PASS           SIGNOFF OPEN, goals
Setup at SS                            +157.4 ps (+157.4)     +62.0 ps (+60.8)
Hold at FF                             +2.0 ps (+1.3)         +2.7 ps (+2.3)
Port-register skew, clk                21.0 ps (21.2)         44.5 ps (44.7)
IR drop, VDD / VSS                     0.676 / 0.843%         0.846 / 0.830%
Workload power, whole unit             51.061 mW (50.996)     56.343 mW (56.268)
Cell area of the top                   6,679.39 um2 (6,644.57)  6,710.24 um2 (6,674.45)
Cells added, bound                     327, 456               343, 432
Cells moved, resized, removed          0, 0, 3                0, 0, 3
Nets rerouted, bound                   990, 996               1,049, 1,012
Mutants, all and control               96.7%, 95.0%           96.7%, 95.0%
=====================================  =====================  =====================

The 1.0 GHz configuration ends OPEN because its rerouted nets exceed the
bound, which stands in ``signoff/pending`` with its three attempts. Every
other check of both configurations passed, the lock check included. The
equivalence checker proved both routed netlists equal to the patched RTL
(``make eco_equiv``).

The worst paths through the new logic, as the ECO stage's own timer reads
them on the extracted routes, are listed below.

========  =====  ====================================================  ==========
Grade     Check  Path                                                  Slack
========  =====  ====================================================  ==========
900 MHz   setup  ``u_operand[3].u_slice.pin_word[188]`` to lane 6's    +242.1 ps
                 flag
900 MHz   hold   ``divide_beat`` to ``u_operand_queue.head_meta[1]``    +18.6 ps
                 (scan link)
1.0 GHz   setup  ``u_operand[0].u_slice.pin_word[214]`` to lane 1's    +133.7 ps
                 flag
1.0 GHz   hold   lane 6's flag to lane 7's flag (scan link)            +16.0 ps
========  =====  ====================================================  ==========

The worst setup path of each whole top is release 1.2's own (the result
queue's credit counter at 900 MHz, and ``res_valid`` to ``ops_done[31]`` at
1.0 GHz).

3 Earlier runs of the ECO's configurations
===========================================

The record runs of ff1c3dd, before the padding of new cells, gave SIGNOFF
PASS at 900 MHz (989 nets rerouted against 1,001) and failed only the
rerouted-net bound at 1.0 GHz (1,157 against 1,014). Their rows were
replaced by those of the runs above. Earlier subsets of the configuration
caught a hold miss of -0.4 ps on a new scan link, a scan link cut through a
buffer that also drove functional loads (6 registers and an SRAM input of
``u_operand[2]`` differed from the RTL), and clock slews of 68 to 70 ps at
new flops, each fixed as ``runs/eco_dbz.rst`` describes.
