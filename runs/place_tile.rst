.. =============================================================================
   place_tile.rst : tile placement and repair at SS
   =============================================================================

==============================================================================
Run place_tile
==============================================================================

1 Result
========

The tile was placed around its register columns and repaired at SS with 5%
OCV and 30 ps of setup uncertainty. The first placement met setup with a
worst slack of +48 ps, at 66% utilization. The placement of the current RTL
gave the report lines below::

    setup_wns_ns          0.000
    setup_tns_ns          0.000
    worst_slack_ns        0.054
    Design area 3054 um^2 66% utilization.

In the current run, the first timing pass after global placement had 39
failing endpoints, with a WNS of -1.3 ps and a TNS of -252.5 ps. Repair
removed 164 buffers, inserted 296, resized 7,240 cells (4,782 of them by
threshold voltage) and rebuilt 997 cones of logic, for 1.8% more area, and
ended with 57 ps of slack in hand before the final legalization. The figures are listed below.

===========================  ==============  ==============
Figure                       First run       Current RTL
===========================  ==============  ==============
Setup WNS                    0               0
Worst setup slack            +48 ps          +54 ps
Utilization after repair     66%             66%
===========================  ==============  ==============

The early sign-off run on the placed DEF (ideal clocks, no parasitics) passed
its five checks, with 13,071 timed endpoints and one exception.

2 Not checked
=============

Hold is not judged at this stage, because the clocks are ideal. The cone
rebuilds change the netlist. The equivalence check of the placed netlist
against the RTL was last run on the build of run 8 in ``runs.rst``, not on
the current one.
