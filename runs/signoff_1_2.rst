.. =============================================================================
   signoff_1_2.rst : record runs of release 1.2
   =============================================================================

==============================================================================
Runs signoff_1_2 and signoff_1_2_1ghz: record sign-off of release 1.2
==============================================================================

1 Runs
======

Each grade was built and signed off from a clean clone with an empty build
folder, and the two ran side by side on 15 cores:

* ``make GRADE=1ghz signoff SIGNOFF_FLAGS=--record`` on commit 010447d
  (run ``signoff_1_2_1ghz``).
* ``make signoff SIGNOFF_FLAGS=--record`` on commit c6e6661 (run
  ``signoff_1_2``).

A first 900 MHz record run on 010447d was stopped after its tile had passed.
With the repairs on routes keeping 40 ps of setup slack, the tile came to
3,143.2 um2 of cells, above release 1.1's 3,133.0 um2. Commit c6e6661 lowers
that aim to 20 ps and changes nothing else that the 1.0 GHz grade reads, so
the 1.0 GHz run stands for it. The release commit 32664ae adds the rows of
both runs to ``runs/signoff.csv``.

.. code-block:: text

   1.0 GHz, make GRADE=1ghz signoff SIGNOFF_FLAGS=--record (010447d)
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vdiv_tile_1ghz: 26 passed; not applicable: lock, frozen,
         macros, antenna, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS vdiv_top_1ghz: 28 passed; not applicable: lock, frozen,
         antenna, rebuilt, faults, record
   checks passed

   900 MHz, make signoff SIGNOFF_FLAGS=--record (c6e6661)
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS vdiv_tile: 26 passed; not applicable: lock, frozen, macros,
         antenna, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS vdiv_top: 28 passed; not applicable: lock, frozen, antenna,
         rebuilt, faults, record
   checks passed

Both ``make`` commands exited 0, so every own check of ``make signoff``
passed: flat timing, SLVT share, outline, channels, pin order, slice sites,
IR split, the scan-shift, reset and crossing simulations, hand-off timing
and port paths. A record run writes the figures and does not compare them.
The lock check did not apply in these runs, because their checkouts lay
apart from the locked files that it compares with; the release runs
(``runs/release_1_2.rst``) ran from checkouts beside them.

2 Figures
=========

The main figures of the four levels follow, with release 1.1's (runs
``release_1_1`` and ``release_1_1_1ghz``) in parentheses.

==========================  ======================  ======================  ======================  ======================
Figure                      Tile, 900 MHz           Top, 900 MHz            Tile, 1.0 GHz           Top, 1.0 GHz
==========================  ======================  ======================  ======================  ======================
Workload power (mW)         3.500 (3.721)           51.00 (54.84), unit     4.019 (4.271)           56.27 (60.70), unit
Clock network (mW)          0.584 (0.674)           2.201 (2.436)           0.671 (0.718)           2.404 (2.772)
Registers (mW)              1.831 (1.881)           4.465 (5.621)           1.993 (2.090)           4.945 (6.217)
Logic (mW)                  1.085 (1.166)           2.012 (2.692)           1.355 (1.464)           2.291 (3.052)
Synthesized cells           21,128                  28,533 (31,211)         21,128                  28,706 (31,193)
Placed cells                23,632 (23,686)         34,958 (43,648)         24,486 (25,079)         35,540 (45,175)
Cell area (um2)             3,120.97 (3,132.99)     6,644.57 (7,363.19)     3,192.01 (3,251.92)     6,674.45 (7,428.20)
Setup at SS (ps)            +53.6 (+56.0)           +157.4 (+118.9)         +56.8 (+87.3)           +60.8 (+106.4)
Hold at FF (ps)             +11.5 (+9.6)            +1.3 (+1.0)             +9.3 (+6.4)             +2.3 (+0.9)
Clock insertion, SS (ps)    177.1 (180.7)           346.9 (329.4)           182.2 (181.9)           347.5 (336.6)
Port-register skew (ps)     8.5 (11.9)              21.2 (19.4)             11.6 (7.9)              44.7 (21.6)
IR drop VDD / VSS (%)       0.24 / 0.24             0.67 / 0.84             0.27 / 0.25             0.85 / 0.83
==========================  ======================  ======================  ======================  ======================

Flat timing of the whole unit gave +44.5 ps of setup at SS and +1.0 ps of
hold at FF at 900 MHz, and +50.1 ps and +3.1 ps at 1.0 GHz. SLVT is 1,197
of the 1.0 GHz tile's cells (4.89%), none of its top's, and 4.14% of the
whole unit. ``runs/release_1_2_against_1_1.rst`` holds every group, class,
slack and clock figure of both releases.

3 Worst paths
=============

* 900 MHz tile, setup: ``u_eng[1].u_engine.width_q[1]`` to
  ``dividend_q[8]``, the element width selecting the dividend's shift in
  the engine, as in release 1.1.
* 900 MHz tile, hold: ``abs_leading_zeros_q[45]`` to ``[34]`` through the
  scan input, a scan link between neighbouring registers of the normalizer.
* 900 MHz top, setup: ``u_result_queue.credits[3]`` to ``credits[6]``, the
  credit counter's carry. Release 1.1's worst path ran from the port
  ``scan_in[0]`` into an operand slice's head register.
* 900 MHz top, hold: ``u_operand[1].u_slice.dispatch_word[113]`` to
  ``u_operand_queue.entry_meta[35][9]`` through the scan input, a scan link
  from a register behind the dispatch gate to one behind an inferred gate,
  with no logic between.
* 1.0 GHz tile, setup: ``u_eng[0].u_engine.quotient_byte_q[0]`` to
  ``dividend_q[15]``, the engine's dividend column at the recovery stage's
  50 ps aim plus what sign-off reads better.
* 1.0 GHz tile, hold: ``pr_carry_q[59]`` to ``pr_carry_q[60]`` through the
  scan input, a scan link inside the carry-save remainder.
* 1.0 GHz top, setup: ``u_result_queue.res_valid`` to
  ``u_ring_crossing.ops_done[31]``, the carry of the 32-bit count of
  finished operations. The recovery stage returned the top's 50 SLVT cells
  down to its 50 ps aim.
* 1.0 GHz top, hold: ``u_result[0].u_slice.collect_word[149]`` to the write
  data of the result SRAM, whose clock gate is tapped ahead of its drivers.

4 Not run
=========

The lock check did not apply in the record runs, as above. The SRAM paths and the
SRAMs' power rest on the macro's typical-only view and on the 2 mW that the
limits assume for each macro. DRC samples windows, as in every earlier run.
