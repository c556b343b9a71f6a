# Lijiang-VDIV

Lijiang-VDIV is the vector integer divide and square-root unit of a server
core, implemented on ASAP7 at 900 MHz. It takes 1,024-bit operand beats of
eight 64-bit lanes and returns 512-bit result beats, dividing (signed and
unsigned), forming remainders and taking unsigned floor square roots of
packed int8, int16, int32 and int64 elements with the RISC-V results for
division by zero and overflow. Each lane is a hardened tile (`vdiv_tile`)
with three radix-4 digit-recurrence engines; the top (`vdiv_top`) places the
tile eight times beside six SRAM macros that hold the operand and result
queues, with dispatch, tag tracking and a configuration ring node.

![vdiv_top layout](runs/pictures/vdiv_top.png)

## Targets and results

The targets of the specification are set against the measured figures
below. Sign-off figures come from the whole runs `signoff_tile_4` (tile,
layout of commit 8903513, testbench of commit 8be8d86) and `signoff_top_4`
(top, layout of run 25 of `runs/runs.rst`, sources of commit 64090ce, hold
repair of commit 5c8b9ca and testbench of commit 8be8d86); both ended in
SIGNOFF PASS. The other figures
name their check, run on the same layouts. Figures on
SRAM paths rest on the macro's typical-only view and are estimates.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | 1.111 ns, slack >= 0 | +56.0 ps | +118.8 ps | sign-off slack |
| Hold at FF (8 ps) | slack >= 0 | +9.6 ps | +2.4 ps | sign-off slack |
| Flat timing across the hierarchy | slack >= 0 | | setup +47.2 ps at SS, hold +3.1 ps at FF (whole chip, eight tile copies) | `make check_flat_timing` |
| Ring clock 200 MHz, scan shift 100 MHz | met | | met in both modes | sign-off slack |
| int64 latency, acceptance to result | <= 50 cycles | | 46 | bench `test=latency` |
| int8 latency | <= 22 cycles | | 18 | bench `test=latency` |
| int64 rate | 36 / engines = 12 cycles a beat | | 12.000 with 3 engines | bench `test=workload` |
| SLVT share | <= 25% of cells | 0% | 0% (0% of the whole) | `make check_slvt` |
| Starting utilization, tile | 58% | 57.98% | | `make check_tile_outline` |
| Tile outline | 2:1 | 50.355 x 100.710 um | | `make check_tile_outline` |
| Channels between tiles | <= 10 um | | 2.349 and 8.397 um | `make check_channels` |
| Static IR drop per rail, 2 mW a SRAM | 3% (tile 1%, top 2%) | 0.26% | 0.78% (1.00% with the tile's) | sign-off ir, `make check_ir_split` |
| Bit-slice registers from their sites | <= 2 um | 0.000 um, 1,296 registers | | `make check_slice_sites` |
| Pins: south edge in the written order, ring and clock north | as written | 212 on the south edge | 1,559 south, 128 north | `make check_pin_order` |
| Cells, planned (the size check allows 1.5 times) | tile 23,000, top 31,000 | 21,128 synthesized | 31,211 synthesized | sign-off size |
| Layers | tile M1-M5, top M1-M7 | M2-M5 signals | M2-M7 signals | sign-off routing |

## Status

Closed:

- `vdiv_tile` and `vdiv_top` are signed off: the whole sign-off of each
  ends in SIGNOFF PASS (`runs/signoff_tile_4.rst`, `runs/signoff_top_4.rst`,
  summaries in `runs/reports/`).
- The second review of the plan (DR-17 to DR-20 in `doc/design_review.rst`)
  is closed. Its ring case was a fault: with every ring slot holding a
  retried request for the node, a finished answer never left. The ring node
  now sends a ready answer in the slot of such a request (DR-19), and the
  new `ring_full` run covers it. The reset and credit cases held and are
  covered by the new `reset_edges` run. The port hold case holds because the
  port budgets count from the port registers' clock arrival, which the
  interface now gives for the driving partition.
- Flat timing of the whole chip, with each tile copy's parasitics, meets
  setup at SS and hold at FF, and the IR drops of the two levels add to
  0.87% on VDD and 1.00% on VSS against 3% (`make check_ir_split`).
- RTL freeze is declared at commit bda1338 (the DR-15 fix of the ring
  crossing); the DR-19 fix of the ring node (commit 64090ce) is the one
  change since, inside the top only. The tile outline is fixed at a die of
  50.355 x 100.710 um and a core of 48.222 x 96.390 um (57.98% starting
  utilization), and the top's die at 434.16 x 168.75 um. Later RTL changes need a reason from a report, a
  review or a failing test.
- Both levels reach GDS, with LEF, Liberty at SS, TT and FF, SPEF, netlist and
  SDC built by `make`.
- The testbench passes at both levels with 100% of lines and branches
  covered and the mutant bars met; the scan-shift simulation loads and
  unloads every chain of both final netlists; the four-state reset
  simulation leaves no control output unknown; the project's own layout
  checks pass.

Open:

- The top synthesizes to 31,211 cells, against the first estimate of 13,000
  (DR-9); its planned size is corrected to 31,000 in the locked limits, and
  the sign-off size check allows 1.5 times that.
- The top still needs about 2,000 hold cells (`runs/route_top_3.rst`),
  1,738 of them on the operand inputs, 1.7 a bit: their minimum input delay
  of zero counts from the mean clock arrival, and the pin registers sit on a
  later gated branch, with 5% clock derates on both sides. The router's hold
  repair had padded ends that already met, which took the count to 3,945;
  it now keeps to failing ends, and the top's hold slack is +2.4 ps at
  sign-off and +3.1 ps in flat timing, where it was +7.2 and +7.3 ps. The
  tile keeps its padded repair, because the same change left it at +4 ps,
  under the 6 ps it keeps for flat timing.
- Eight mutants survive without a test that catches them, and none can
  change what the top's ports show (`runs/signoff_tile_4.rst`,
  `runs/signoff_top_4.rst`): at the tile, an engine clock gate held open
  (power only), four fill terms of the dividend shift that the correction
  overwrites, and a `remaining_q` reset seen only on the tile's unused
  `rs_valid`; at the top, one equivalent compare of the int32 mask and the
  reset of the operand queue's empty flag, which three engines cannot
  reach. A bench of the tile alone would be needed for the `rs_valid` case.
- The top's flow keeps `scan_en` free, with a two-cycle multicycle from the
  port; sign-off holds it low in func mode and times it in shift mode. The
  integration notes must give `scan_en` two clk cycles to settle.
- The DRC check runs the kit's deck on a sample of windows (36 of 66 in the
  tile, 150 of 748 at the top), and ASAP7 has no antenna rules or LVS deck
  beyond the metal trace that sign-off makes.
- A dry run of CI from a fresh clone of commit 168b316 took 22 minutes on
  15 cores, over its 20-minute aim, because the mutant runs of both levels
  take most of it.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the C model's
self-check, the testbench through sign-off at both levels (lock, design,
bench, mutants), the tile's flow through placement with its floorplan and
scan check and the equivalence of the placed netlist with the RTL, the
early sign-off of both levels, and the top's flow through the clock tree with
its worst port hold before repair. `make signoff` builds both levels from the RTL
to GDS with their views and runs the whole sign-off and the project's own
checks. Other targets are listed by `make help`.

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS from it counts as signed off. Synthesis, the router, the simulator and
the equivalence check are the tools named in `tools/README.rst`; every line
that names them stays in `tools/`. OpenROAD, KLayout, Verilator and the
ASAP7 platform are used where they are installed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM macro's behavioral model in `rtl/macros/` |
| `tb/` | the self-checking top testbench |
| `model/` | C reference model, vector generator and its self-check |
| `tests/cases/` | vector files written by the model |
| `constraints/` | SDC of each level and mode |
| `flow/` | stage scripts of both levels, the written pin order and shared procedures |
| `tools/` | tool command lines, synthesis script and tool notes |
| `scripts/`, `sim/` | the project's own layout, timing, scan-shift and reset checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | table and records of runs, report summaries and layout pictures |
