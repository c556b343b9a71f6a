.. =============================================================================
   signoff_1ghz_1.rst : first whole sign-off of the 1.0 GHz grade
   =============================================================================

==============================================================================
Runs signoff_tile_1ghz_1 and signoff_top_1ghz_1: the 1.0 GHz grade, --record
==============================================================================

The layouts of commit 3d09636 were built by ``make GRADE=1ghz tile_final
top_final`` and signed off by ``signoff run signoff/vdiv_tile_1ghz.toml -j 6
--record`` and ``signoff run signoff/vdiv_top_1ghz.toml -j 6 --record``,
which ran side by side. The figures of both levels were written to
``runs/signoff.csv`` under the names ``vdiv_tile_1ghz`` and
``vdiv_top_1ghz``. Excerpts of both logs are in
``runs/reports/vdiv_tile_1ghz_signoff.txt`` and
``runs/reports/vdiv_top_1ghz_signoff.txt``.

1 Verdicts
==========

``vdiv_tile_1ghz`` ended in SIGNOFF PASS with 27 checks passed.

``vdiv_top_1ghz`` ended in SIGNOFF FAIL with 28 checks passed and one
failed, ``levels``: "no run of its own has judged this GDS". The check
looks for the tile's own run under ``build/signoff/vdiv_tile``, the name of
the 900 MHz configuration, and the grade's configuration did not name the
tile's report of its grade. Because the top's run did not find the tile's
run, its power counted the eight tiles by their Liberty views alone and gave
26.5 mW. ``signoff/vdiv_top_1ghz.toml`` now names
``build/signoff/vdiv_tile_1ghz/report.json`` under its ``[[macro]]``. On the
same layouts, ``--only levels`` then passed, and ``--only power,ir
--record`` gave 60.7 mW for the whole unit and renewed that figure in
``runs/signoff.csv``. The other 28 checks are those of the whole run. The
whole top has not passed in one run here; the release run does that.

2 Figures
=========

Slacks are the worst of func and shift mode. Port skew is the largest at
any corner in func mode.

==============================  ======================  ======================
Figure                          vdiv_tile_1ghz          vdiv_top_1ghz
==============================  ======================  ======================
Period, goal at most 1.000 ns   1.000 ns, goal met      1.000 ns, goal met
Setup slack, SS, func           +87.3 ps                +106.4 ps
Hold slack, FF, func            +6.4 ps                 +0.9 ps
Port register skew, SS          7.9 ps                  21.6 ps
clk arrival, SS / TT / FF       181.9 / 131.3 / 102.4   336.6 / 250.7 / 202.3
Workload power                  4.27 mW                 60.7 mW, whole unit
Leakage power (TT)              0.046 mW                0.82 mW, top's figure
IR drop, VDD / VSS              0.267% / 0.275%         0.589% / 0.709%
Cell area                       3,251.9 um2             7,428.2 um2
Utilization                     70.52%
==============================  ======================  ======================

3 Worst paths
=============

``vdiv_tile_1ghz``, setup: from the ``scan_en`` port to the enable of the
normalizer's clock gate ``u_norm_gate`` (a clock gating check), +87.3 ps.
The port's input delay is half the period, 500 ps, and the enable crosses a
buffer tree that fans out to every gate and scan flip-flop; the gate's
setup of 80 ps is set against the early clock at the gate. The worst
register-to-register path, from the normalizer's load register to an
engine's dividend register, has +94.7 ps.

``vdiv_tile_1ghz``, hold: from ``norm_amount_q[3]`` to the scan input of
``u_eng[1].u_engine.amount_q[6]``, +6.4 ps. It is a scan link, with no logic
between the two flip-flops. The launch is clocked behind the normalizer's
gate and the capture behind engine 1's configuration gate, 15.5 ps later at
FF.

``vdiv_top_1ghz``, setup: from tile 2's ``scan_out`` pin to the top's
``scan_out[2]`` port in func mode, +106.4 ps. The tile's clock-to-output to
its scan output is about 367 ps at SS, and the port keeps 500 ps outside;
every cell between is already SLVT (``doc/spec.rst``, section 15.3).

``vdiv_top_1ghz``, hold: from ``u_operand[2].u_slice.dispatch_word[3]`` to
``u_feed[2].u_feeder.first_word[3]``, +0.9 ps, inside the operand queue
as in the 900 MHz grade. The top's hold repair keeps 1 ps in hand.

4 Own checks on the same layouts
================================

``make GRADE=1ghz`` ran ``check_flat_timing``, ``check_slvt``,
``check_tile_outline``, ``check_channels``, ``check_pin_order``,
``check_slice_sites``, ``check_ir_split`` (with the top's report of the
``--only power,ir`` run), ``scan_shift_tile``, ``scan_shift_top``,
``reset_x_tile``, ``reset_x_top``, ``crossing_unit``, ``handoff_timing`` and
``port_paths``, and all passed.

==================================  ========================================
Check                               Result
==================================  ========================================
Flat timing, whole unit             setup +87.5 ps at SS, hold +0.9 ps at FF
SLVT share                          tile 10.47%, top 0.56%, whole 8.65%
Tile outline                        57.98% at the floorplan, 2:1 exactly
Channels                            2.349 to 8.397 um
Slice sites                         1,296 of 1,296, largest 0.000 um
IR drop, tile and top added         VDD 0.856%, VSS 0.984% of 3%
Hand-off views, tile                setup +86.2 ps, hold +6.8 ps
Hand-off views, top                 setup +111.4 ps, hold +0.9 ps
Scan shift                          all 9 chains, 33,103 flip-flops
Hold cells on the top's inputs      1,565 (1,281 at 900 MHz)
==================================  ========================================
