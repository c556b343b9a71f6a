.. =============================================================================
   eco_dbz.rst : divide-by-zero ECO stage on the routed top
   =============================================================================

==============================================================================
Runs eco_dbz: the divide-by-zero ECO on release 1.2's routed top
==============================================================================

1 Runs
======

``make eco_route`` and ``make GRADE=1ghz eco_route`` ran the ECO stage
(``flow/top/eco_dbz.tcl``, section 17.5 of the specification) on release
1.2's routed top of each grade, ``build/vdiv_top/6_eco.odb``, rebuilt from
the frozen scripts with its DEF byte for byte that of release 1.2. The
figures below are those of the stage as committed in 40ba3f1, whose layouts
the record sign-offs (``runs/signoff_1_3.rst``) read. Each stage run takes
about two minutes on four threads.

2 What the first runs showed
============================

The router's netlist update, given release 1.2's own synthesized netlist
on release 1.2's routed database, reported 12,439 registers changing kind
and 21,998 nets with other pins (13,078 of 389,564 cells going and 12,736
coming). It takes every register back to the synthesized DFFHQN, and so
undoes scan. The stage therefore edits the database itself from a patch.
The router's own lines are kept in ``tools/eco_log_excerpts.txt``.

A first patch compared the two synthesized netlists by the structure of
each register's cone. The patched synthesis restructures logic far from the
change, and 6,370 ends differed, 4,162 of them in the operand slices. Ends
are now compared by function: both netlists are simulated with the same
random values on register outputs, macro outputs and ports, 16 rounds of 64
patterns (``scripts/eco_patch.py``). That leaves 12 new registers and one
changed end, the read value of STATUS bit 3.

.. code-block:: text

   frozen_cells                     28533
   patched_cells                    28991
   synthesized_difference             458
   new_registers                       12
   changed_ends                         1
   cells_copied                       292

Two of the new registers are not in the plan as it was reviewed: bits 3 of
the ring node's ``access_data`` and ``request_data``. Release 1.2 reads only
bits 0 to 2 of a request's data in the clk domain, so its synthesis left
bit 3 out, and the clear of STATUS bit 3 needs it (DR-22).

The faults met on the way to the committed stage, and their fixes, are
listed below.

==========================================  ============================================  ==========================================
Seen                                        Cause                                         Fix
==========================================  ============================================  ==========================================
1.0 GHz: setup -230 ps into lane 4's flag   Lane-check gates legalized up to 150 um       Filler taken out in a window that doubles
                                            away (an AND4 at y = 147 um), because the     until a cell lands within 6 um of its
                                            rows around them were full, and repair        start point; start nets held by
                                            buffers on ``pin_word`` nets placed in        dont-touch during repairs; far or many
                                            the band centre                               new loads split onto a buffer of their own
900 MHz: 470 ps slew on ``pin_meta`` width  The width decode reads ``pin_meta``           The split of the row above
nets                                        directly in every lane
Sign-off hold -0.4 ps on a new scan link    The stage's timer read +2.6 ps                3 ps kept on paths from and to new
                                                                                          registers
191 hold cells at 900 MHz                   The 3 ps margin applied to every path, and    Other paths held at 0
                                            many start paths keep less in this timer
1.0 GHz: 6 registers and an SRAM input of   The scan link of a new flop was cut at the    A new flop goes in at the next flop's
``u_operand[2]`` differ from the RTL        first buffer after ``pin_word[29]``, which    scan input
(sign-off equiv and rtl, workload fails)    also drove its functional loads
Clock slew 68 to 70 ps at new flops (TT,    New flops on leaves up to 28 um away, and     Only leaves that clock flip-flops, and the
limit 60 ps)                                leaves along the pin strip drive only clock   new flop beside the nearest of them
                                            gates and spread far
1.0 GHz: 1,157 nets rerouted against the    The router ripped up and routed again 235     A free site on each side of new cells:
bound of 1,014                              untouched nets while it cleared its own       1,049 against 1,012 (two sites: 1,065);
                                            violations (177 after its first pass)         untouched nets held by dont-touch during
                                                                                          routing: no change (1,157)
==========================================  ============================================  ==========================================

3 Figures of the committed stage
================================

The stage's reports (``build/vdiv_top_eco/reports/eco_dbz.rpt`` and its
1.0 GHz twin) give the figures below.

=====================================  ===============  ===============
Figure                                 900 MHz          1.0 GHz
=====================================  ===============  ===============
Patched synthesis, cells over 1.2      458              288
Cells of the changed cones             292 + 12 flops   296 + 12 flops
Cells added (no filler)                327              343
Of them hold delay cells               2                2
Start cells removed                    3                3
Start cells moved or resized           0                0
Filler taken out, added                1,347, 377       1,365, 362
Nets touched and routed again          906              920
New cell displacement, max and mean    7.90, 1.56 um    8.01, 1.65 um
Worst new path, setup at SS            +242.1 ps        +133.7 ps
Worst setup at SS, whole top           +150 ps          +56 ps
Electrical misses                      0                0
LEF abstract against release 1.2       equal            equal
=====================================  ===============  ===============

The chains before and after the stage are listed below. Both grades have
the same counts.

=======  ===============================  ===============================
Chain    Top flip-flops before            Top flip-flops after
=======  ===============================  ===============================
0 to 2   1,540 each                       1,541 each
3        1,539                            1,541
4 to 6   1,540 each                       1,541 each
7        1,539                            1,541
8        121                              123
=======  ===============================  ===============================

The clock arrival of each new register at SS and FF, from the stage's report,
is listed below, in ps.

===============================  ===============  ===============
Register                         900 MHz          1.0 GHz
===============================  ===============  ===============
``divide_beat``                  338.0, 190.9     330.3, 184.8
``u_ring_crossing.status[3]``    342.0, 197.4     334.7, 186.9
``u_ring_node.access_data[3]``   106.1, 58.7      109.4, 59.3
``u_ring_node.request_data[3]``  108.7, 60.8      108.1, 58.8
``u_zero[0]``                    324.5, 187.9     323.2, 183.5
``u_zero[1]``                    325.3, 188.8     330.2, 181.8
``u_zero[2]``                    337.4, 191.5     330.7, 182.3
``u_zero[3]``                    337.4, 191.5     328.4, 185.2
``u_zero[4]``                    337.3, 191.9     323.2, 181.3
``u_zero[5]``                    337.3, 191.9     323.1, 181.2
``u_zero[6]``                    337.3, 191.8     327.0, 179.5
``u_zero[7]``                    330.4, 188.6     340.6, 193.8
===============================  ===============  ===============

The equivalence checker proved the routed netlist of each grade equal to
the patched RTL, with ``scan_en`` held at 0 and the 14 macros (tiles and
SRAMs) compared at their pins (``make eco_equiv``). With two clocks its
control rule is off, so glitches on clocks and resets are not looked for
there; the sign-off's crossing check covers the crossings. Its verdict
lines are kept in ``tools/eco_log_excerpts.txt``.

4 What was not done
===================

The lane flags stand beside the flip-flops of their clock leaves, in the
feeder strip about 60 um north of their check logic, and not at the pin
strip as the reviewed plan had them (specification, section 17.4). A new
clock buffer at the pin strip would have kept them there, at the cost of a
new cell in the frozen clock tree. The scan link of lane 6's flag runs to
the east end of the band (133 um at 900 MHz, 90 um at 1.0 GHz), because
chain 7 takes two new flip-flops to stay balanced.
