.. =============================================================================
   handoff_sdc.rst : stand-alone SDC of the hand-off views
   =============================================================================

==============================================================================
Run handoff_sdc: hand-off SDC with the clock arrivals as numbers
==============================================================================

1 Cause
=======

The SDC files among the hand-off views were copies of the committed
constraints. Those source sign-off's ``sdc.tcl`` from ``/opt/signoff`` and
pass ``at_mean_arrival`` to every port delay, so that the port budgets count
from the mean clock arrival at the registers. Without that file the copies
could not be read, and the arrivals that the budgets count from were written
nowhere.

2 Fix
=====

The view session of each corner now also writes one SDC for each mode at that
corner. It is the committed SDC with the source line and the
``at_mean_arrival`` calls removed. Each port delay counts from two numbers set
near the top of the file, the late and the early clock arrival at the
register that sign-off takes as reference. Clocks, uncertainty, derates,
exceptions and their comments are carried over line for line, and so is the
driving-cell rule of the views (``tile_views`` and ``top_views``).

The timer treats ``-reference_pin`` as follows, as read in OpenSTA's search
code and confirmed by the figures in section 3. An input delay is seeded
from the reference pin's clock arrival of the same kind, the late arrival for
``-max`` and the early one for ``-min``, and the path carries no clock path
that common path pessimism removal could credit. An output delay takes the
reference pin's clock path of the data path's kind as its target clock, late
for setup and early for hold, and pessimism is removed there only for
generated clocks. The written delays are therefore the budget plus the late
arrival (``-max``) or the early arrival (``-min``) at inputs, and the budget
minus the same arrival at outputs. The mean alone would have been off by half
the early-to-late spread, 14.5 ps at the tile's SS corner.

The driving cell on a clock port moves the whole tree (the tile's mean at SS
is 165.1 ps without it and 182.3 ps with it), so both pairs are written, and
the driving-cell condition picks one.

The hand-off views are listed in the table below.

============================  ========================  ===============================
File                          Format                    Written by
============================  ========================  ===============================
``vdiv_tile.lef``             LEF abstract              abstract session
``vdiv_tile.v``               Verilog netlist           copy of the final netlist
``vdiv_tile_C.lib``           Liberty timing model      view session of corner C
``vdiv_tile_C.spef``          SPEF                      view session of corner C
``vdiv_tile_M_C.sdc``         SDC, stand-alone          view session of corner C
``vdiv_top.lef``              LEF abstract              abstract session
``vdiv_top.v``                Verilog netlist           copy of the final netlist
``vdiv_top_C.lib``            Liberty timing model      view session of corner C
``vdiv_top_C.spef``           SPEF                      view session of corner C
``vdiv_top_M_C.sdc``          SDC, stand-alone          view session of corner C
============================  ========================  ===============================

C is SS, TT or FF for the tile and SS or FF for the top, and M is ``func`` or
``shift``. The tile's netlist joins its views so that the tile can be timed
from its views alone.

``make handoff_timing`` times each level's views in a fresh OpenSTA session
with the kit's Liberty (and, at the top, the tile's Liberty view and the
SRAM's), propagated clocks, setup at SS and hold at FF in func mode. It fails
when a file is missing, when the SDC still sources a file or asks for an
arrival, when a name in it matches nothing, when an endpoint is left
unconstrained, when the slack cannot be read, or when it is negative.
``make handoff_timing_bad`` runs it on the tile's views without their SPEF,
and then with the committed SDC in place of the stand-alone one, and both
runs fail as they must::

    handoff_timing: .../handoff_views/vdiv_tile_SS.spef is missing
    handoff_timing: .../handoff_views/vdiv_tile_func_SS.sdc does not stand alone: it calls source

3 Figures
=========

The tile's views were written from the layout of signoff_tile_4, into a
folder of their own, and the sign-off timing was run again on the same layout
(``--only slack``). Its figures equal those of signoff_tile_4. The table
gives the worst slack of func mode in ps, for the two SDC files on each set
of parasitics, in OpenSTA sessions that differ only in those inputs.

==============================================  ============  ============
Session                                         Setup, SS     Hold, FF
==============================================  ============  ============
Sign-off, committed SDC                         +55.967       +9.617
OpenSTA, sign-off's SPEF, committed SDC         +55.967       +9.617
OpenSTA, sign-off's SPEF, stand-alone SDC       +55.967       +9.617
OpenSTA, views' SPEF, committed SDC             +47.223       +9.955
``make handoff_timing`` (views' SPEF)           +47.223       +9.955
==============================================  ============  ============

On the same parasitics the two SDC files give the same worst slack, which in
func mode is a path between registers. The port paths are compared in the
next table, on the views' SPEF, for the worst path from an input and to an
output, in ps.

=======================  ===============  ===============  ===============  ===============
Paths                    Setup, SS        Hold, SS         Setup, FF        Hold, FF
=======================  ===============  ===============  ===============  ===============
Inputs, committed        +65.073          +45.506          +274.705         +13.512
Inputs, stand-alone      +65.184          +45.433          +274.829         +13.640
Outputs, committed       +318.555         +109.651         +446.934         +49.205
Outputs, stand-alone     +318.444         +109.724         +446.810         +49.077
=======================  ===============  ===============  ===============  ===============

The port slack agrees within 0.13 ps. The arrivals are measured in the
router's session, whose timer gives 0.07 to 0.11 ps less than OpenSTA at the
same register on the same SPEF. At FF the two timers also pick different
registers as nearest the mean (``result_data_q[9]`` and
``u_eng[1].u_engine.amount_q[18]``), whose arrivals differ by 0.13 ps.

The top's views were first written in the same way from a trial layout
(run 33, with a 3 ps hold margin), where the stand-alone SDC on sign-off's
SPEF gave sign-off's +149.092 ps and +1.818 ps to the last digit. On that
layout the two timers picked different registers as nearest the clk mean,
0.12 ps apart in their midpoints, with early-to-late spreads 4.7 ps apart,
so the clk port paths differed by 2.5 ps at SS on the same SPEF.

The final figures come from the clean-checkout run of commit 1fcb008, whose
views ``make`` built (``make signoff``, runs ``signoff_tile_5`` and
``signoff_top_5``). The table gives func mode in ps. The rows with sign-off's
SPEF were timed with ``make handoff_timing`` on a copy of the views folder in
which each SPEF was replaced by sign-off's own of the same corner.

==============================================  ============  ============  ============  ============
Session                                         Tile setup    Tile hold     Top setup     Top hold
==============================================  ============  ============  ============  ============
Sign-off, committed SDC                         +55.967       +9.617        +118.924      +0.976
Stand-alone SDC, sign-off's SPEF                +55.967       +9.617        +123.925      +0.976
``make handoff_timing`` (views' SPEF)           +47.223       +9.955        +129.487      +2.364
==============================================  ============  ============  ============  ============

At the tile the stand-alone SDC gives sign-off's figures to the last digit
on sign-off's SPEF. At the top, hold agrees, and setup is 5.0 ps better than
sign-off's. The worst setup path of the top starts at ``scan_in[0]``, a port,
and its budget counts from the written arrival, which was measured on the
views' SPEF. The top's clk tree reaches its registers 6.4 ps later on
sign-off's SPEF, so a port budget written from the views reads a few ps
optimistic there.

4 Gaps
======

The check's figures differ from sign-off's by 8.7 ps in setup and 0.3 ps in
hold at the tile, and by 10.6 ps and 1.4 ps at the top. The gap is in the
parasitics. The views' SPEF comes from the router's extraction, while
sign-off extracts afresh with the kit's via resistances. With sign-off's SPEF
in the check's session, the stand-alone SDC gives sign-off's figures at the
tile and on the top's register paths. The port paths differ more (up to
2.4 ps at the tile and 7 ps at the top's clk ports on the trial layout, and
5.0 ps on the top's worst setup path of the final layout), because the
written arrivals are those of the views' SPEF, and the top's tree reaches
its registers some 6 ps later on sign-off's SPEF (trial layout).

5 Not checked
=============

Shift mode is not in ``make handoff_timing``. With the kit's Liberty and
``scan_en`` held high, OpenSTA disables the rising arc of the kit's clock gate
(``ICGx1``), the registers behind every gate see no active edge, and the check
fails with 3,561 unconstrained endpoints at the tile and 17,408 at the top
(``HANDOFF_MODE=shift``). Sign-off's
session reads a Liberty copy of the sequential cells in which that arc has no
condition. With that copy, in a session outside the project, the stand-alone
shift SDC gave +4588.722 ps setup at SS against +4588.611 ps for the committed
one on the views' SPEF, and the same hold at FF (+9.955 ps). The top's shift
files were not timed, nor were the tile's TT files.

The views of the final table were built by ``make`` in the clean-checkout
run. The trial layout's views were written by hand into a folder of their
own.
