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
  08368ad, whose stage routes the touched nets with their neighbours held
  (``runs/eco_dbz.rst``), built by ``make eco_final`` in that checkout (runs
  ``eco_held`` and ``eco_held_1ghz``), followed by ``make eco_checks`` and
  ``make eco_equiv`` for both grades. The 1.0 GHz run met every target and
  failed only because the pending row of its rerouted nets still stood, which
  sign-off reports as a row to remove. The row was removed (commit 50a4aa1)
  and the configuration was signed off again with ``--record``
  (run ``eco_held_1ghz_2``, section 2).

.. code-block:: text

   900 MHz, signoff run signoff/vdiv_top_eco.toml --record (08368ad)
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  frozen       7 of 7 items passed, 220 s
   PASS  slack        36 of 36 items passed, 470 s
   PASS  rtl          6 of 6 items passed, 959 s
   PASS  bench        16 of 16 items passed, 1197 s
   PASS  clocks       16 of 16 items passed, 1704 s
   PASS  power        4 of 4 items passed, 1742 s
   PASS  ir           2 of 2 items passed, 1901 s
   PASS  coverage     3 of 3 items passed, 2213 s
   PASS  drc          3 of 3 items passed, 2864 s
   PASS  mutants      2 of 2 items passed, 3174 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS vdiv_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. code-block:: text

   1.0 GHz, signoff run signoff/vdiv_top_eco_1ghz.toml --record (08368ad)
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  frozen       7 of 7 items passed, 227 s
   PASS  slack        36 of 36 items passed, 542 s
   PASS  rtl          6 of 6 items passed, 584 s
   PASS  bench        16 of 16 items passed, 1329 s
   PASS  power        4 of 4 items passed, 1453 s
   PASS  ir           2 of 2 items passed, 1719 s
   PASS  clocks       16 of 16 items passed, 1795 s
   PASS  coverage     3 of 3 items passed, 2050 s
   PASS  drc          3 of 3 items passed, 2909 s
   PASS  mutants      2 of 2 items passed, 3112 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row vdiv_top_eco_1ghz:goals:nets_rerouted: remove the row
   SIGNOFF FAIL vdiv_top_eco_1ghz (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

2 Second 1.0 GHz record run
===========================

``signoff run signoff/vdiv_top_eco_1ghz.toml --record -j 6`` signed off the
1.0 GHz ECO'd top again after the pending row had gone (run
``eco_held_1ghz_2``). It ran in a checkout of eb6955a, whose design, flow
and configurations are those of 50a4aa1, on layouts that ``make
tile_final top_final eco_copy eco_final GRADE=1ghz`` built there; the ECO'd
DEF is byte for byte that of the release run of 50a4aa1 (MD5 f42b065e...,
``runs/release_1_3.rst``). The configuration reads the tile's sign-off
report for the tile's power, and that folder was copied from the release
run ``release_1_3_1ghz``, whose tile DEF is the same (MD5 efbe0e21...).

.. code-block:: text

   1.0 GHz, signoff run signoff/vdiv_top_eco_1ghz.toml --record -j 6 (eb6955a)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    6 of 6 items passed, 80 s
   PASS  design       14 of 14 items passed, 149 s
   PASS  placement    4 of 4 items passed, 230 s
   PASS  frozen       7 of 7 items passed, 342 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  grid         7 of 7 items passed, 538 s
   PASS  crossings    5 of 5 items passed, 597 s
   PASS  parasitics   3 of 3 items passed, 756 s
   PASS  electrical   13 of 13 items passed, 758 s
   PASS  corners      11 of 11 items passed, 767 s
   PASS  slack        36 of 36 items passed, 769 s
   PASS  rtl          6 of 6 items passed, 868 s
   PASS  lvs          7 of 7 items passed, 916 s
   PASS  routing      5 of 5 items passed, 1415 s
   PASS  power        4 of 4 items passed, 1638 s
   PASS  bench        16 of 16 items passed, 1709 s
   PASS  ir           2 of 2 items passed, 1896 s
   PASS  coverage     3 of 3 items passed, 1970 s
   PASS  macros       11 of 11 items passed, 1986 s
   PASS  gatesim      24 of 24 items passed, 2326 s
   PASS  exceptions   3 of 3 items passed, 2732 s
   PASS  constrained  19 of 19 items passed, 2733 s
   PASS  clocks       16 of 16 items passed, 2733 s
   PASS  sdc          21 of 21 items passed, 2735 s
   PASS  drc          3 of 3 items passed, 3529 s
   PASS  mutants      2 of 2 items passed, 3644 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS vdiv_top_eco_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

The run ended in SIGNOFF PASS with every figure within the rows that run
92 wrote: ``runs/signoff.csv`` came out of it unchanged. Two earlier tries
of this run were not kept. The first was stopped, with the kernel's
out-of-memory stop of a release sign-off beside it (``runs/release_1_3.rst``),
because memory ran short while five sign-offs shared the machine. The
second lacked the tile's sign-off report in its checkout and failed the
power, IR and levels checks for that alone (every other check passed); its
rows were set back from git.

3 Results
=========

The ECO'd top of each grade is set against release 1.2's below, from the
sign-off reports (``runs/eco_against_1_2.rst`` has every mode and corner).

=====================================  =======================  =======================
Figure (release 1.2 in parentheses)    900 MHz                  1.0 GHz
=====================================  =======================  =======================
Verdict                                SIGNOFF PASS             SIGNOFF PASS
Setup at SS                            +157.4 ps (+157.4)       +63.8 ps (+60.8)
Hold at FF                             +1.6 ps (+1.3)           +2.2 ps (+2.3)
Port-register skew, clk                20.8 ps (21.2)           44.3 ps (44.7)
IR drop, VDD / VSS                     0.675 / 0.842%           0.847 / 0.831%
Workload power, whole unit             51.084 mW (50.996)       56.365 mW (56.268)
Cell area of the top                   6,680.05 um2 (6,644.57)  6,710.63 um2 (6,674.45)
Cells added, bound                     335, 456                 349, 432
Cells moved, resized, removed          0, 0, 3                  0, 0, 3
Nets rerouted, bound                   950, 996                 952, 1,012
Mutants, all and control               96.7%, 95.0%             96.7%, 95.0%
=====================================  =======================  =======================

Every check of both configurations passed, the lock and DRC checks
included. The equivalence checker proved both routed netlists equal to the
patched RTL (``make eco_equiv``).

The worst paths through the new logic, as the ECO stage's own timer reads
them on the extracted routes, are listed below.

========  =====  ====================================================  ==========
Grade     Check  Path                                                  Slack
========  =====  ====================================================  ==========
900 MHz   setup  ``u_operand_queue.pin_meta[7]`` (element width) to    +167.8 ps
                 lane 6's flag
900 MHz   hold   ``ring_rst_n`` to ``u_ring_node.request_data[3]``      +3.8 ps
1.0 GHz   setup  ``u_operand_queue.pin_meta[7]`` (element width) to    +81.2 ps
                 lane 0's flag
1.0 GHz   hold   ``ring_rst_n`` to ``u_ring_node.request_data[3]``      +7.1 ps
========  =====  ====================================================  ==========

The worst setup path of each whole top is release 1.2's own (the result
queue's credit counter at 900 MHz, and ``res_valid`` to ``ops_done[31]`` at
1.0 GHz).

4 Earlier runs of the ECO's configurations
===========================================

The record runs of 40ba3f1 (runs ``signoff_1_3_eco`` and
``signoff_1_3_eco_1ghz``), whose stage let the router move untouched nets,
gave SIGNOFF PASS at 900 MHz (990 nets rerouted against 996, 327 cells
added, setup +157.4 ps, hold +2.0 ps) and SIGNOFF OPEN at 1.0 GHz on the
rerouted nets alone (1,049 against 1,012, setup +62.0 ps, hold +2.7 ps).
The first record runs, of ff1c3dd, before the padding of new cells, gave
SIGNOFF PASS at 900 MHz (989 nets rerouted against 1,001) and failed only
the rerouted-net bound at 1.0 GHz (1,157 against 1,014). A record run of
the first held-net stage at 900 MHz was stopped after its electrical check
failed on a slew of 334 ps at lane 6's flag scan input (limit 320 ps). The
rows of all these runs were replaced by those of the runs above. Earlier
subsets of the configuration caught a hold miss of -0.4 ps on a new scan
link, a scan link cut through a buffer that also drove functional loads (6
registers and an SRAM input of ``u_operand[2]`` differed from the RTL), and
clock slews of 68 to 70 ps at new flops, each fixed as ``runs/eco_dbz.rst``
describes.
