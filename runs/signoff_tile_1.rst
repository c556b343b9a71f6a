.. =============================================================================
   signoff_tile_1.rst : first whole sign-off of vdiv_tile
   =============================================================================

==============================================================================
Run signoff_tile_1
==============================================================================

1 Result
========

The first whole sign-off of ``vdiv_tile`` ran on the build of run 8 in
``runs.rst`` and ended as follows::

    SIGNOFF FAIL vdiv_tile (not signed off): 23 passed; failed: mutants, rtl,
    structure, record

Timing, routing, DRC, LVS, the grid, IR drop, power, coverage and the bench
passed. The figures of the passing checks are listed below.

==============================  ==================================
Figure                          Value
==============================  ==================================
Setup slack, func, SS           +47.2 ps
Hold slack, func, FF            +7.9 ps
Clock skew                      21.1 ps
Static IR drop                  0.252% (1.76 mV), limit 1%
Power, workload                 3.76 mW
DRC violations judged           0
Coverage, lines and branches    100%
Placed cells, without taps      23,300
==============================  ==================================

The DRC deck ran on 36 of the die's 66 windows, and 10,740 markers in 10
rules that stock blocks also break were not judged. The power figure comes
from activity without cell delays, so glitch power is left out.

2 Failures and fixes
====================

2.1 structure
-------------

The check reported::

    fail drivers: 4 nets with drivers that can fight not listed under
    [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2],
    scan_out[3]

The stitch moved each ``scan_out`` port to the last flip-flop of its chain
but left the port buffers of the tie cell, which had held the port low in the
RTL, driving the old net. The stitch now removes the driver chain back to the
tie cell.

2.2 rtl
-------

The sign-off RTL reader was killed after 238 s, and a separate run of the same
reader took over 5 minutes and 25 GB. The segmented shifters of the tile
computed ``b % (8 << width)`` at run time, and a word-level reader expands
each of these into hundreds of 32-bit dividers. The test is now a case on the
element width, which folds to constants. The new RTL was proved equal to the
netlist synthesized from the old RTL (equivalence check, 5 s), and the reader
then takes 35 s and 0.8 GB.

2.3 mutants
-----------

The check reported::

    fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)

It needs 26 of 30. The control-logic item passed with 14 of 20. Two of the six
survivors sat in the ``b % bits`` logic that the fold of section 2.2 removes.
The others are an inverted test enable of an engine clock gate, a digit-index
term of the selection logic, a stuck generate term of the remainder adder and
an inverted constant in the dividend shift. These need sharper tests, which
are not yet written.

2.4 record
----------

``runs/signoff.csv`` had no row for ``vdiv_tile``. The row is written by a
sign-off run with ``--record`` once the other checks pass.

3 After the fixes
=================

Both fixes of sections 2.1 and 2.2 are in the RTL and the flow, and the tile
was built again (run 10 in ``runs.rst``). The figures of the flow before and
after are listed below.

===============================  ============  ============
Figure                           Run 8         Run 10
===============================  ============  ============
Synthesized cells                20,966        21,128
Synthesized area                 2,661.5 um2   2,694.8 um2
Die                              50.085 x      50.355 x
                                 100.170 um    100.710 um
Setup slack, SS (flow)           +33 ps        +46 ps
Hold slack, FF (flow)            +10 ps        +9 ps
Routing violations               0             0
===============================  ============  ============

A second whole sign-off of the tile, on run 10, was still running when this
record was written. Its structure and rtl checks had passed (the RTL check in
375 s from the start of the run), with the size check counting 21,123 cells.
The mutant score and the record row are not yet confirmed.
