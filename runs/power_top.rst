.. =============================================================================
   power_top.rst : top clock gates and repair buffers
   =============================================================================

==============================================================================
Top workload power and added cells: inferred clock gates, no noise cures
==============================================================================

1 Cause
=======

The breakdown of release 1.1 (``runs/breakdown_1_1.rst``) gave two causes
at the top. Registers that took the clock on 90% or more of the workload's
cycles while their output changed less than once in 20 cycles drew 3.150 of
the top's 5.621 mW of register power at 900 MHz. The largest such groups
were the operand queue's entry metadata (768 bits, 0.849 mW) and the result
queue's entry tags (448 bits, 0.506 mW), written one entry at a time through
a multiplexer on each bit. Of the 12,437 cells that layout added after
synthesis, 6,875 were repair buffers of the load_slew class. The router's
log of the routing stage shows where they came from:

.. code-block:: text

   [INFO RSZ-9972] Found 6773 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 6568 buffers in 5775 nets.

Only 66 long wires were found there, and no slew or capacitance limit was
broken. The router buffers nets into and over hardened blocks against
crosstalk on its own, and no limit of this design asks for it.

2 Fix
=====

The top's synthesis gives each set of 4 or more register bits that share an
enable a clock gate (``TOP_GATE_BITS`` in ``flow/top.mk``): 296 gates over
1,426 bits, and the netlist fell from 31,211 to 28,706 cells. The router's
noise cures are off at the top (``tools/pnr_hooks.tcl``).

Two faults were found on the way and mended before the runs below:

* The gating setting was first a plain target variable, which make passes
  on to prerequisites, so the tile was synthesized again with 3 gates for 18
  bits. It is now private to the top's netlist.
* Synthesis ties the test enable of the gates that it infers low. The
  scan-shift simulation of the top then failed on all eight ``clk`` chains
  (the ring chain passed), and the floorplan now moves each such test
  enable to ``scan_en``.

3 Results
=========

Both runs below are scratch sign-off runs of the routed 900 MHz top,
``--only power`` (the first) and ``--only power,slack,electrical`` (the
second), with the release 1.1 tile. The first came before the two faults
were mended, the second after them. The table compares them with release
1.1 (run release_1_1).

=================================  ===========  ===========  ===========
Figure                             Release 1.1  First run    Second run
=================================  ===========  ===========  ===========
Top's clock network (mW)           2.436        2.565        2.349 + 0.138
Top's registers (mW)               5.621        4.477        4.475
Top's own logic, all (mW)          10.749       8.999        --
Whole unit (mW)                    54.837       --           53.043
Repair buffers, load_slew          8,125        1,202        1,214
Hold delay cells                   1,500        1,547        2,195
Setup at SS (ps)                   +118.9       --           +166.9
Hold at FF (ps)                    +1.0         --           +0.8
=================================  ===========  ===========  ===========

The second run's clock network is given as clock buffers plus clock gates.
The entry metadata's registers fell from 0.849 to 0.086 mW. The
operand slices' ``dispatch_word`` (1.068 mW) and the dispatch's
``slot_tag`` and ``in_flight`` (0.448 mW) kept their power, since their
enables are high on most cycles or their bits do not share one. The
inferred gates deepen the tree behind them and added 695 hold delay cells;
the clock-tree settings that follow are recorded in
``runs/power_top_clock.rst``. The scan-shift simulation passed all nine
chains on the second run's netlist (``make scan_shift_top``). The clock
check of sign-off was not run on either layout.
