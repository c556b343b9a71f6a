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
figures below are those of the stage as committed in 08368ad, whose layouts
the record sign-offs of ``runs/signoff_1_3.rst`` read (section 4 there).
Each stage run takes about two minutes on four threads.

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
                                                                                          routing: no change (1,157); see below
900 MHz sign-off: slew 334 ps at lane 6's   Scan inputs were left out of the split of     Scan inputs split like other new loads
flag scan input (limit 320 ps)              far new loads, and the 133 um link off a
                                            start flop's output took other layers
                                            once its neighbours were held
900 MHz: 1,004 nets rerouted against 996    Every net within 0.2 um of a touched pin      Only nets with M1 or M2 metal over a
                                            on M1 to M3 was left free (10,041 nets),      touched pin left free (2,035 nets, 34
                                            and the router moved 92 of them               moved); M1 to M3 without the margin
                                                                                          freed 3,291 and moved 38
==========================================  ============================================  ==========================================

The fourth attempt at the rerouted nets holds the neighbours by making them
special. Before detailed routing, the stage writes its database as a DEF,
with the touched nets unwired and their global routes as guides, and
``flow/top/eco_held_route.tcl`` reads it in a session of its own. There
every other net is made special and its wiring is turned into special wires,
which the router must keep, so that only the touched nets and the few free
ones can be routed. The wiring of the touched nets, and of the free nets
that the router changed, is written out as the wire decoder's steps and
encoded again into the stage's database. A try that leaves violations is
repeated with the nets within a micron of them set free, up to five times.
The first try was clean in every round at both grades. The conversion is
made from a DEF because, made on a database read back from a checkpoint, it
stops the router. In the first round at 900 MHz the session held 35,567
nets with 730,034 shapes, left 2,035 free, routed the 907 touched nets in
5.4 s and changed 34 of the free ones.

The held wiring makes some new routes longer than the router's own choice.
The worst new path at SS keeps +167.8 ps at 900 MHz and +81.2 ps at
1.0 GHz, where the stage as committed in 40ba3f1 kept +242.1 and +133.7 ps,
and 900 MHz needs four hold cells where it needed two.

3 Figures of the committed stage
================================

The stage's reports (``build/vdiv_top_eco/reports/eco_dbz.rpt`` and its
1.0 GHz twin) give the figures below.

=====================================  ===============  ===============
Figure                                 900 MHz          1.0 GHz
=====================================  ===============  ===============
Patched synthesis, cells over 1.2      458              288
Cells of the changed cones             292 + 12 flops   296 + 12 flops
Cells added (no filler)                335              349
Of them hold delay cells               4                2
Start cells removed                    3                3
Start cells moved or resized           0                0
Filler taken out, added                1,353, 383       1,370, 366
Nets touched and routed again          916              926
Free neighbours moved by the router    34               26
New cell displacement, max and mean    7.90, 1.54 um    8.01, 1.63 um
Worst new path, setup at SS            +167.8 ps        +81.2 ps
Worst new path, hold at FF             +3.8 ps          +7.1 ps
Worst setup at SS, whole top           +150 ps          +58 ps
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
``divide_beat``                  339.4, 191.7     331.1, 185.2
``u_ring_crossing.status[3]``    346.1, 199.8     334.9, 186.8
``u_ring_node.access_data[3]``   106.1, 58.7      109.5, 59.4
``u_ring_node.request_data[3]``  109.0, 60.9      108.4, 59.0
``u_zero[0]``                    326.4, 188.8     323.8, 183.8
``u_zero[1]``                    327.2, 189.6     331.5, 182.4
``u_zero[2]``                    339.0, 192.1     331.7, 182.6
``u_zero[3]``                    339.0, 192.1     329.0, 185.4
``u_zero[4]``                    338.3, 192.3     326.5, 184.2
``u_zero[5]``                    338.2, 192.2     326.4, 184.2
``u_zero[6]``                    338.2, 192.2     327.5, 179.8
``u_zero[7]``                    334.1, 190.4     342.4, 195.2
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
chain 7 takes two new flip-flops to stay balanced. That link now runs
through a buffer beside the start flip-flop that drives it.
