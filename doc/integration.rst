.. =============================================================================
   integration.rst : hand-off views and integration notes of Lijiang-VDIV
   =============================================================================

==============================================================================
Lijiang-VDIV integration notes
==============================================================================

1 Hand-off
==========

Lijiang-VDIV is handed over as one hard block, ``vdiv_top``, which holds eight
copies of the hardened lane tile ``vdiv_tile``, six ``fakeram7_64x256`` macros
and the top logic. It is placed beside the vector register file partition,
with its operand, result and credit pins facing that partition on its south
edge. Its behaviour at the ports is specified in ``doc/interface.rst`` and
its plan in ``doc/spec.rst``. The whole record sign-offs of release 1.4, of
the tile and of the top at both grades (runs ``signoff_1_4`` and
``signoff_1_4_1ghz``), all ended in SIGNOFF PASS. The tile is that of release
1.2, so its figures below from run ``signoff_1_2`` still hold. Every figure
below names the run that measured it, as listed in ``runs/runs.rst``, and
section 10 lists where the top of release 1.4 differs from release 1.2's.

1.1 Views
---------

``make tile_final`` builds the tile from the RTL to GDS and writes its views,
and ``make top_final`` does the same for the top, which reads the tile's LEF,
GDS and Liberty views. ``make signoff`` runs both before the whole sign-off.
The views are listed below, with ``<level>`` standing for ``vdiv_tile`` or
``vdiv_top``.

========  ======================================================  ======================================
View      File                                                    Corners or modes
========  ======================================================  ======================================
GDS       ``build/<level>/final/<level>.gds``
DEF       ``build/<level>/final/<level>.def``
LEF       ``build/<level>/views/<level>.lef``
Netlist   ``build/<level>/views/<level>.v``
Liberty   ``build/<level>/views/<level>_<corner>.lib``            tile SS, TT and FF, top SS and FF
SPEF      ``build/<level>/views/<level>_<corner>.spef``           as the Liberty views
SDC       ``build/<level>/views/<level>_<mode>_<corner>.sdc``     func and shift, as the Liberty views
========  ======================================================  ======================================

The top's GDS holds the tile's GDS. The kit ships no layout of
``fakeram7_64x256``, so the six SRAM cells of that GDS are empty. The
netlists are copies of the ones that the routed repair stage writes into
``final/``. The
top's netlist instantiates ``vdiv_tile`` and ``fakeram7_64x256`` as cells, and
neither netlist holds tap or filler cells.

Each LEF abstract closes every layer that its level uses over the whole
outline, so a parent meets the tile only at its pins and M6 supply straps and
the top only at its pins and M9 supply pins. No wire of the parent can cross
the top.

Each Liberty view and its SPEF come from one session at one corner. The kit
has one set of extraction rules, so the SPEF files of all corners hold the
same parasitics. The Liberty views are written without the driving cell of
the constraints, which would otherwise be counted into every arc and hide
hold misses at the level above. The tile's view gives its clock pin the
tile's insertion delay as latency, 162.4 ps at SS and 93.3 ps at FF (run
``signoff_1_2``).

The SDC views stand alone, one file for each mode and corner. Each holds the
constraints of ``constraints/<level>_<mode>.sdc`` with the clock arrival at
the port registers of that corner written as numbers, where the project's
constraints take it from the timing session. The files can therefore be read
by any timing tool.

2 Outline and pins
==================

Both outlines were fixed at RTL freeze and stand in the locked limits as goals
on the die area. They are listed below.

=============  ==================  ============  ==============================  ===================
Level          Die (um)            Routing       Signal pins                     Run
=============  ==================  ============  ==============================  ===================
``vdiv_tile``  50.355 x 100.710    M1 to M5      212, south edge, M5             ``floorplan_tile``
``vdiv_top``   434.16 x 168.75     M1 to M7      1,559 south on M5,              ``route_top_4``
                                                 128 north on M7
=============  ==================  ============  ==============================  ===================

The south pins are 0.024 x 0.192 um on every fifth free M5 track (0.24 um
apart, a little more beside a strap), and the north pins 0.032 x 0.192 um on
every third M7 track (0.192 um apart). Each lane's 192 pins lie under its own
tile, and the 23 control pins lie under the centre channel between lanes 3
and 4. The north group is centred on the centre channel. The span of every
group on the final top is given in ``doc/spec.rst``, section 8.3 (run
``route_top_4``). The tile's pins run from x = 1.740 um to 46.812 um, with
its clock pin at x = 25.164 um (run ``floorplan_tile``).

The die pin order of the top is written by ``flow/top/pin_order.tcl`` into
``flow/top/vdiv_top.pins`` (``make top_pin_order``), and ``make
top_pin_order_check`` fails when the file and its generator differ. The file
opens with a ruled banner of comment lines (``#``) and a comment that names
its three columns. Every other line holds one pin as its edge, its group and
its port bit, separated by spaces, and the lines run west to east, the south
edge first, as in the example below.

.. code-block:: text

   south    lane0    op_a[0]
   south    lane0    op_b[0]
   south    lane0    res_data[0]
   south    lane0    op_a[1]

The groups of the file are listed below. The floorplan places the pins from
this file and stops when the file and the ports differ.

======================  ======  ====  ================================================================
Group                   Edge    Pins  Order, west to east
======================  ======  ====  ================================================================
``lane0`` to ``lane7``  south   192   ``op_a[j]``, ``op_b[j]``, ``res_data[j]`` for each j from 64i
                                      to 64i+63 in lane i, LSB first
``control``             south   23    ``op_valid``, ``op_ready``, ``op_opcode[0:2]``,
                                      ``op_width[0:1]``, ``op_tag[0:6]``, ``res_valid``,
                                      ``res_tag[0:6]``, ``res_credit``
``centre``              north   128   ``ring_node_id[0:6]``, ``ring_in_valid``,
                                      ``ring_in_data[0:47]``, ``ring_rst_n``, ``ring_clk``,
                                      ``clk``, ``rst_n``, ``scan_en``, ``scan_in[0:8]``,
                                      ``scan_out[0:8]``, ``ring_out_valid``,
                                      ``ring_out_data[0:47]``
======================  ======  ====  ================================================================

3 Clocks and resets
===================

``ring_clk`` and ``clk`` enter on the north edge side by side, as the 58th and
59th of the 128 north pins from the west, and both trunks run down the centre
channel. Both resets are active low and synchronous, ``rst_n`` on ``clk`` and
``ring_rst_n`` on ``ring_clk``. Each can be applied alone, with the effects
given in ``doc/interface.rst``, section 10. ``rst_n`` has an input budget of
555 ps, half the ``clk`` period, and ``ring_rst_n`` one of 2,500 ps.

The port budgets count from the mean clock arrival at the unit's port
registers, measured from the ``clk`` pin on the routed top. It is listed
below for each corner and grade (runs ``signoff_1_4`` and
``signoff_1_4_1ghz``). The port registers lie within 23.5 ps of it at
900 MHz and 33.3 ps at 1.0 GHz (port register skew). The farthest at
900 MHz is ``u_operand[0].u_slice.u_staging[0].word[60]``, which is clocked
after the mean arrival at every corner.

========  ============  ============
Corner    900 MHz       1.0 GHz
========  ============  ============
SS        355.9 ps      328.7 ps
TT        257.6 ps      239.5 ps
FF        202.4 ps      189.3 ps
========  ============  ============

This arrival is a condition on the partitions that drive the operand and
credit inputs and receive the result outputs. Their own port registers must
be clocked at this arrival after the unit's ``clk`` pin, or the chip's clock
tree must make up the difference. A partner whose clock differs from it by d
takes d out of its own side of the link. A source clocked early or a receiver
clocked late must add d of hold delay, and a source clocked late or a
receiver clocked early has d less of its budget. The ring ports count in the
same way from the mean ``ring_clk`` arrival at the ring port registers, which
the SDC views give for each corner.

4 Port budgets
==============

The budgets of the top's ports are given in ``doc/interface.rst``, section 12.
They rest on the assumptions below:

* Every ``clk`` input is sampled and every ``clk`` output is driven by a
  flip-flop next to its pin, so the partner owns the whole path outside the
  unit.
* The maximum delays are the partner's share of the 1,111 ps period, counted
  from the mean arrival of section 3. They are 440 ps for the operand inputs,
  ``op_ready`` and the result outputs, and 500 ps for ``res_credit``.
* The minimum delays are 0 at that arrival. An input must not change before
  the mean arrival at the port registers, and an output does not change
  before it.
* Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs carry 5 fF.
* Timing is at SS (0.63 V, 100 C) with 5% OCV, 30 ps of setup and 8 ps of
  hold uncertainty, and hold also at FF.

The top's sign-off met every port budget, with worst slacks over the whole top
of +157.4 ps for setup at SS and +1.3 ps for hold at FF (run
``signoff_1_2``). The worst hold end lies inside the operand queue and not
on a port path.

5 Scan
======

The scan ports are ``scan_en``, ``scan_in[8:0]`` and ``scan_out[8:0]``, all on
the north edge. Chains 0 to 7 are clocked by ``clk``, and chain i runs from
``scan_in[i]`` through top flip-flops and then through the four chains of lane
i's tile in series to ``scan_out[i]``. Chain 8 is clocked by ``ring_clk`` and
holds top flip-flops only. No chain mixes the two clocks. Both clocks shift at
100 MHz, and in shift mode every port has 5,000 ps outside the unit. Every
SDFH passes its scan input on inverted, so the data at a chain's output is
inverted when its length is odd.

The chain lengths are listed below, as measured by the scan-shift simulation
of the record build of release 1.4 (run ``signoff_1_4``), which loaded and
unloaded all nine chains, 34,011 flip-flops in all. The top's share of each
``clk`` chain is cut from the band at equal counts (run ``route_top_4``).

=======  ============  ==============  ===============  ==========
Chain    Clock         Top flip-flops  Tile flip-flops  Length
=======  ============  ==============  ===============  ==========
0        ``clk``       1,653           2,583            4,236
1        ``clk``       1,653           2,583            4,236
2        ``clk``       1,653           2,583            4,236
3        ``clk``       1,653           2,583            4,236
4        ``clk``       1,653           2,583            4,236
5        ``clk``       1,653           2,583            4,236
6        ``clk``       1,653           2,583            4,236
7        ``clk``       1,653           2,583            4,236
8        ``ring_clk``  123                              123
=======  ============  ==============  ===============  ==========

``scan_en`` must be 0 in func mode. It is the test enable of every clock gate,
so every gate passes the clock while it is high. This includes the gates that
the top's synthesis infers for registers that share an enable, whose test
enable the floorplan moves to ``scan_en`` (``doc/spec.rst``, section 7.2). A
change must reach the pin no later than 555 ps (half the period) after the
mean clock arrival at the port registers and not before that arrival, and at
the ``ring_clk`` registers it takes the ring budget of 2,500 ps. The enable is
given two ``clk`` cycles of setup inside the unit, so the tester must stop
both clocks while it changes: no rising edge of ``clk`` or ``ring_clk`` may
come within 2.222 ns (two ``clk`` periods) before or after a change. Sign-off
holds ``scan_en`` at 0 in func mode and at 1 in shift mode, in which the
chains are timed at 100 MHz.

6 Node number
=============

``ring_node_id[6:0]`` is a static strap that gives the unit's node number on
the configuration ring, tied at the chip's core boundary. It must be stable
from before ``ring_rst_n`` is released, and a change at run time is not
supported. It keeps the ring input budget of 2,500 ps, because the node
compares it with packets in the ``ring_clk`` domain.

7 Power grid
============

The top carries its own part of the core grid on M8 and M9, a VDD and a VSS
strap of 1.6 um, 1.6 um apart, every 21.6 um on each layer. Its supply pins
are on M9, where the chip's grid joins it. Below them, M7 straps cover the
whole die, and M5 and M6 straps run in the band and the centre channel, where
the M5 straps also cross the SRAMs' M4 supply pins. Over the tiles, the
tiles' own M6 straps take the place of the band's.

For the IR-drop check, sign-off feeds the M9 straps at ideal sources that
stand for the core's bumps. They are written by ``scripts/bump_sources.py``
from the final DEF into ``signoff/vdiv_top.toml`` and placed as follows:

* eight bump rows 21.6 um apart, centred on the die height, alternating VDD
  and VSS,
* pads of about 16 um on every second M9 strap of their rail, so the bumps
  of one rail stand about 48 um apart,
* three points 6 um apart on each pad, 40 bumps and 120 points a rail.

The drop figures hold only where the chip feeds the unit's M9 at these points
or more densely. The drop in the bumps and above them is not included.

The 3% static IR-drop limit of each rail is shared between the levels, since
their drops add. The shares and the measured drops are listed below. Each
SRAM is taken at 2 mW in the top's analysis.

==============  ==============  ========  ========  ==========================
Level           Share           VDD       VSS       Run
==============  ==============  ========  ========  ==========================
``vdiv_tile``   1% (6.3 mV)     0.240%    0.240%    ``signoff_1_2``
``vdiv_top``    2% (12.6 mV)    0.675%    0.841%    ``signoff_1_2``
Sum             3% (18.9 mV)    0.915%    1.081%    ``make check_ir_split``
==============  ==============  ========  ========  ==========================

The tile's figure is taken with ideal supplies at its 18 M6 pin shapes a rail
(run ``signoff_1_2``).

The power run of ``signoff_1_2`` gave 0.51 mW for each operand SRAM and
0.13 mW for each result SRAM over the int64 workload, within the 2 mW taken. A
sustained int8 SQRTU stream through a non-empty queue can clock an operand
SRAM in every cycle, about 2.3 mW (``doc/spec.rst``, section 10).

8 Estimates and gaps
====================

The kit gives ``fakeram7_64x256`` a typical-only Liberty view. Both modes'
constraints derate its delays by 10% either way, and the top's SS and FF
views take the same typical view. The figures below rest on it and are
estimates:

* every timing figure of the top on a path that touches an SRAM,
* the SRAM clock lead and the SRAM input hold (runs ``cts_top`` and
  ``route_top``),
* the SRAM power of section 7 (run ``signoff_1_2``) and the workload power
  of the unit, 51.0 mW (run ``signoff_1_2``).

The IR-drop figures take the assumed 2 mW for each SRAM and not its model.
The sign-off DRC runs the kit's deck on a sample of windows, 36 of the tile's
66 and 150 of the top's 748 (runs ``signoff_1_2``).
ASAP7 has no antenna rules and no LVS deck beyond the metal trace that
sign-off makes. Neither check is therefore a full-die result.

9 The 1.0 GHz grade
===================

The 1.0 GHz grade is the same RTL and the same synthesized tile netlist as the
900 MHz release, laid out again for a 1,000 ps core clock with up to 20% of
each level's cells in SLVT (``doc/spec.rst``, section 15). The top is
synthesized for each grade against that grade's Liberty view of the tile, so
its netlist differs between the grades (``doc/spec.rst``, section 15.2).
``make GRADE=1ghz tile_final top_final`` builds it, and its views stand where
section 1.1 gives them with ``build/1ghz/`` in place of ``build/``. The
outline, the pins and their order, the supply pins, the scan chains and the
node number are those of the 900 MHz grade; ``make GRADE=1ghz checks``
confirms the outline, channels, pin order and register sites on the grade's
layouts.

For the chip, the grade differs in the following:

* The port budgets are the same in picoseconds (section 4), except that
  ``rst_n``, ``scan_en`` and scan chains 0 to 7 take half the 1,000 ps
  period, 500 ps, in func mode.
* ``scan_en`` keeps its two cycles of setup inside the unit, now 2.0 ns. The
  scan-shift simulation of the grade asserts the longer 2.222 ns of section
  5, so a tester that keeps 2.222 ns serves both grades.
* The mean ``clk`` arrival at the port registers, from which the port
  budgets count, is listed below (run ``signoff_1_2_1ghz``). The port
  registers lie within 44.7 ps of it at SS. The farthest is an operand pin
  register of slice 3, which is clocked ahead of the mean arrival.

========  ============  ==================
Corner    Mean arrival  ``ring_clk`` arrival
========  ============  ==================
SS        347.5 ps      94.3 ps
TT        250.7 ps      69.0 ps
FF        196.3 ps      54.5 ps
========  ============  ==================

* The tile's view gives its clock pin a latency of 164.8 ps at SS and
  95.2 ps at FF (run ``signoff_1_2_1ghz``).
* Both levels meet every budget at 1,000 ps, with worst slacks of +56.8 ps
  for setup and +9.3 ps for hold in the tile and +60.8 ps and +2.3 ps at
  the top (run ``signoff_1_2_1ghz``). The top's worst setup path runs from
  the result queue's ``res_valid`` register to bit 31 of the count of
  finished operations in ``u_ring_crossing``. Its worst hold end is the
  write data of the result SRAM of ``u_result[0]``, whose clock is tapped
  ahead of its drivers, so that slack is an estimate (section 8). Flat
  timing of the whole unit gives +50.1 ps for setup at SS and +3.1 ps for
  hold at FF (``make GRADE=1ghz check_flat_timing``, run
  ``signoff_1_2_1ghz``).
* SLVT makes up 4.89% of the tile's cells, none of the top's and 4.14% of
  the whole unit's (``make GRADE=1ghz check_slvt``), against 0% in the
  900 MHz grade, and the leakage rises with it (``runs/grades.rst``).
* The workload power of the whole unit is 56.3 mW, 4.02 mW a tile. The
  static IR drop is 0.846% on VDD and 0.828% on VSS at the top and, with the
  tile's, 1.113% and 1.074% of the 3% (run ``signoff_1_2_1ghz``,
  ``runs/signoff_1_2.rst``), with the same bump points as in section 7.

10 Releases 1.3 and 1.4
=======================

Release 1.3 added bit 3 of STATUS, ``divide_by_zero`` (``doc/interface.rst``,
section 9.2). A DIVU, DIV, REMU or REM beat with an ``op_b`` element of zero
in any lane at the beat's width sets it two ``clk`` edges after the beat is
transferred. It is cleared by writing 1, set against a clear as bits 0 and 1
are (section 11.6 of the interface), returned to 0 by a core reset and kept
through a ring reset alone. In release 1.2 and earlier the bit reads 0.
Release 1.3 made it as an ECO on release 1.2's routed top (commit 50a4aa1).

Release 1.4 mends two faults at the top's ports. A beat whose tag is still
held by another beat in flight now sets STATUS.duplicate_tag also after a
third beat of that tag has returned, and an access to STATUS, OPS_DONE or
BUSY_CYCLES that meets a core reset is answered within the bounds of
interface section 8.2 while the core is still in reset, with ID and CTRL
served throughout (interface sections 8.4, 10.1 and 11.4). The top is laid
out from the RTL, which holds the divide-by-zero logic, and its views come
from ``make top_final`` in ``build/vdiv_top/`` again. For the chip, the top
of release 1.4 differs from release 1.3's in the following:

* The LEF abstract is byte for byte that of releases 1.2 and 1.3 in both
  grades, so the outline, pins, pin order, supply pins and blockages are
  unchanged. The tile and its views are release 1.2's.
* The netlist holds 13,347 flip-flops of the top's own (12,451 in release
  1.3), most of them the tag counts, and every ``clk`` chain holds 1,653 top
  flip-flops and 4,236 in all (section 5).
* The port registers' mean clock arrival moved by up to 9 ps at 900 MHz
  (interface section 12 gives the new figures), and they lie within 23.5 ps of
  it at 900 MHz and 33.3 ps at 1.0 GHz (runs ``signoff_1_4`` and
  ``signoff_1_4_1ghz``).
* The top's worst slacks are +100.0 ps for setup at SS and +2.4 ps for hold
  at FF at 900 MHz, and +64.0 ps and +2.2 ps at 1.0 GHz. Flat timing of the
  whole unit gives +44.5 and +3.4 ps at 900 MHz and +50.2 and +3.3 ps at
  1.0 GHz. The workload power of the whole unit is 51.50 mW and 56.92 mW, and
  the top's static IR drop 0.603% and 0.866% on its worse rail, 0.843% and
  1.113% with the tile's.
