.. =============================================================================
   signoff_top_1.rst : first whole sign-off of vdiv_top
   =============================================================================

==============================================================================
Run signoff_top_1: vdiv_top, first whole sign-off
==============================================================================

The top was built again from placement on the frozen tile (run 17 of
``runs.rst``, sources of commit 8903513 and the DR-15 crossing fix), and the
whole sign-off was run on it with ``--record``. It passed 27 checks and
failed two, equiv and rtl, both on the same eight points:

.. code-block:: text

   FAIL  equiv   5 of 6 items passed, 383 s
         fail macros: 8 of 2734 macro inputs differ from the synthesised
         netlist: u_lane[7].u_tile/scan_in[0], u_lane[6].u_tile/scan_in[0], ...
   FAIL  rtl     5 of 6 items passed, 682 s
         fail macros: 8 of 2734 macro inputs differ from the RTL: ...
   SIGNOFF FAIL vdiv_top (not signed off): 27 passed; failed: equiv, rtl

Each clk scan chain runs through the top's flip-flops and then into its tile,
so the stitch rewires each tile's ``scan_in[0]`` from the scan input port to
the last top flip-flop of the chain. The two checks compare the tiles' pins
as macro inputs and saw the change. With ``scan_en`` low, which the top
passes to every tile, a tile never reads its scan inputs, and the tile's own
sign-off proves it equal to its RTL with ``scan_en`` at 0. The top's
``[[inserted]]`` entry now holds ``vdiv_tile/scan_in*`` at 0 as well, with
that reason. Listing the pins as rewired ports was refused, since that key
takes only the top's own ports. With the hold, equiv passed 6 of 6 in 36 s
and rtl 6 of 6 in 35 s on the same layout, and the whole run was started
again (``signoff_top_2``).

The main figures of the run are listed below. The SRAM paths rest on the
macro's typical-only view, derated by 10%, so every figure that touches an
SRAM is an estimate.

==============================  ===================================
Figure                          Value
==============================  ===================================
Setup slack, SS, func           +110.9 ps
Hold slack, FF, func            +7.2 ps
Clock latency, SS               335 ps (ring_clk 59 ps)
Clock skew, port skew           42.8 ps, 24.4 ps
Power, workload                 54.9 mW (44.1 mW in the tiles and
                                SRAMs, each tile at 3.72 mW)
IR drop                         0.67% (4.7 mV), against 2%
Synthesized top cells           31,182
Mutants                         all and control passed
Coverage                        passed
DRC                             passed, 150 of 748 windows
==============================  ===================================

The power run gives each SRAM macro's own power over the workload, against
the 2 mW taken for IR drop (DR-14). The operand SRAMs take 0.53 mW each, of
which 0.38 mW is clock and access energy and 0.13 mW leakage. The result
SRAMs take 0.13 mW each, all leakage, because with every credit returned at
once all results bypass the result queue. The workload is the int64 stream
of the bench, so a stream that fills the result queue has not been measured.

The IR-drop check fed VDD and VSS at 120 points each, three on each of 40
bumps a rail (``scripts/bump_sources.py``), with 2 mW added for each SRAM.
With the tile's 0.26% from ``signoff_tile_2``, the two levels sum to 0.93%
against the 3% rail limit.
