# Lijiang-VDIV

Lijiang-VDIV is the vector integer divide and square-root unit of a server
core, implemented on ASAP7 at 900 MHz and, from the same RTL and netlist, in
a 1.0 GHz speed grade. It takes 1,024-bit operand beats of
eight 64-bit lanes and returns 512-bit result beats, dividing (signed and
unsigned), forming remainders and taking unsigned floor square roots of
packed int8, int16, int32 and int64 elements with the RISC-V results for
division by zero and overflow. Each lane is a hardened tile (`vdiv_tile`)
with three radix-4 digit-recurrence engines; the top (`vdiv_top`) places the
tile eight times beside six SRAM macros that hold the operand and result
queues, with dispatch, tag tracking and a configuration ring node.

![vdiv_top layout](runs/pictures/vdiv_top.png)

## Release 1.1

Release 1.1 is commit 8f6983a. It adds the 1.0 GHz grade beside the 900 MHz
build of release 1.0, from the same RTL and the same synthesized netlist. On
two fresh clones of 8f6983a with empty build folders,
`make signoff SIGNOFF_FLAGS=--release` and
`make GRADE=1ghz signoff SIGNOFF_FLAGS=--release` each built both levels
from the RTL to GDS and views, ran the whole sign-off of both levels under
the release bars and the project's own checks. All four sign-offs ended in
SIGNOFF PASS with nothing open, the record check passed against
`runs/signoff.csv` at every level, and every own check passed
(`runs/release_1_1.rst`). The figures of both grades stand side by side in
`runs/grades.rst`. The closing notes of the release runs are
`doc/closing_vdiv_tile.rst` and `doc/closing_vdiv_top.rst` (900 MHz) and
`doc/closing_vdiv_tile_1ghz.rst` and `doc/closing_vdiv_top_1ghz.rst`
(1.0 GHz). The commits after 8f6983a add these notes, the run records,
this file and the generators of two records (`scripts/grade_table.py` with
`make grade_table`, and `scripts/checks_excerpt.sh`); no design, constraint,
flow or sign-off file changed.

## Release 1.0

Release 1.0 is commit c9799ab, the 900 MHz build alone
(`runs/release_1_0.rst`). Its layouts are byte for byte those that release
1.1 builds without `GRADE`.

## 1.0 GHz grade

`make GRADE=1ghz ...` builds a 1.0 GHz grade of the same RTL and the same
synthesized netlist into `build/1ghz/`, signed off by
`signoff/vdiv_tile_1ghz.toml` and `signoff/vdiv_top_1ghz.toml` with a goal
of at most 1.000 ns on the core period. It is reached in the layout: a
threshold-voltage stage after the clock tree moves cells on paths under
60 ps of setup slack at SS to SLVT, within a 20% cap and a 10 ps hold guard
at FF, and the repairs on routes keep 50 ps of setup slack in hand
(`doc/spec.rst`, section 15; `doc/integration.rst`, section 9). Its figures
are set against the targets below. They come from the release run of commit
8f6983a, `make GRADE=1ghz signoff SIGNOFF_FLAGS=--release` on a fresh clone
(run `release_1_1_1ghz`, `runs/release_1_1.rst`), which gave the figures of
the record runs `signoff_tile_1ghz_1` and `signoff_top_1ghz_1`
(`runs/signoff_1ghz_1.rst`) on the same layouts; the own checks ran on those
layouts. `runs/grades.rst` sets every figure of both grades side by side.

After detailed routing a recovery stage (`flow/common/vt_recover.tcl`,
`make GRADE=1ghz tile_recover top_recover`) returns each swapped cell that
the routed timing does not need to its voltage from before the swap, in
rounds by slack, and takes a return back when a path through the cell falls
under 50 ps of setup slack at SS or under the level's hold margin at FF. On
the routed layouts of the release flow it kept 585 of the tile's 2,626 SLVT
cells (2.33%) and 23 of the top's 255, and the tile's leakage at TT by the
router's timer fell from 0.0368 to 0.0216 mW. Sign-off's slack check then
gave +57.6 ps of setup and +6.4 ps of hold in the tile, +58.4 ps and +0.9 ps
at the top, and flat timing +50.2 ps and +0.9 ps (`doc/spec.rst`, section
15.3). The table below holds the figures of the release run.

| Target at 1.0 GHz | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | 1.000 ns, slack >= 0 | +87.3 ps | +106.4 ps | sign-off slack, goal period_ns <= 1.000 |
| Hold at FF (8 ps) | slack >= 0 | +6.4 ps | +0.9 ps | sign-off slack |
| Flat timing across the hierarchy | slack >= 0 | | setup +87.5 ps at SS, hold +0.9 ps at FF | `make GRADE=1ghz check_flat_timing` |
| SLVT share | <= 25% of cells | 10.47% (2,626 cells) | 0.56% (255 cells), 8.65% of the whole unit | `make GRADE=1ghz check_slvt` |
| Port-register skew | 5% of the period (50 ps) | 7.9 ps | 21.6 ps | sign-off clocks |
| int64 / int8 latency, int64 rate | <= 50, <= 22 cycles, 12 cycles a beat | | 46, 18, 12.000 (46 ns, 18 ns, 12 ns at 1 ns a cycle) | bench |
| Outline, top die, channels, slice sites, pin order | as at 900 MHz | 50.355 x 100.710 um, 57.98% start, 0.000 um | 73,264.5 um2, 2.349 to 8.397 um, order kept | `make GRADE=1ghz checks`, sign-off goals |
| Static IR drop per rail, VDD / VSS | 3% (tile 1%, top 2%) | 0.27% / 0.28% | 0.59% / 0.71% (0.86% / 0.98% with the tile's) | sign-off ir, `make GRADE=1ghz check_ir_split` |
| Workload power (leakage at TT in it) | | 4.27 mW (0.046 mW) | 60.7 mW for the whole unit (the top's own leakage figure 0.82 mW) | sign-off power |

## Targets and results at 900 MHz

The targets of the specification are set against the measured figures
below. Sign-off figures come from `make signoff SIGNOFF_FLAGS=--record` on a
fresh clone of commit 1fcb008 with an empty build folder: the whole runs
`signoff_tile_5` and `signoff_top_5` both ended in SIGNOFF PASS against the
locked limits, and every own check of the target passed on the same layouts
(`runs/signoff_tile_5.rst`, `runs/signoff_top_5.rst`, excerpts in
`runs/reports/`). The release runs of commits c9799ab (release 1.0) and
8f6983a (release 1.1, run `release_1_1`) built the same layouts and gave
the same figures. Figures on SRAM paths rest on the macro's typical-only view
and are estimates.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | 1.111 ns, slack >= 0 | +56.0 ps | +118.9 ps | sign-off slack |
| Hold at FF (8 ps) | slack >= 0 | +9.6 ps | +1.0 ps | sign-off slack |
| Flat timing across the hierarchy | slack >= 0 | | setup +47.2 ps at SS, hold +2.4 ps at FF (whole chip, eight tile copies) | `make check_flat_timing` |
| Ring clock 200 MHz, scan shift 100 MHz | met | | met in both modes | sign-off slack |
| Port-register skew | 5% of the period (55.5 ps) | 11.9 ps | 19.4 ps | sign-off clocks |
| int64 latency, acceptance to result | <= 50 cycles | | 46 | bench `test=latency` |
| int8 latency | <= 22 cycles | | 18 | bench `test=latency` |
| int64 rate | 36 / engines = 12 cycles a beat | | 12.000 with 3 engines | bench `test=workload` |
| SLVT share | <= 25% of cells | 0% | 0% (0% of the whole) | `make check_slvt` |
| Starting utilization, tile | 58% | 57.98% | | `make check_tile_outline` |
| Tile outline | 2:1, die 5,071.0 to 5,071.5 um2 | 50.355 x 100.710 um | | `make check_tile_outline`, sign-off goals |
| Top die | at most 73,265 um2 | | 434.16 x 168.75 um (73,264.5 um2) | sign-off goals |
| Channels between tiles | <= 10 um | | 2.349 and 8.397 um | `make check_channels` |
| Static IR drop per rail, 2 mW a SRAM | 3% (tile 1%, top 2%) | 0.26% | 0.77% (1.00% with the tile's) | sign-off ir, `make check_ir_split` |
| Bit-slice registers from their sites | <= 2 um | 0.000 um, 1,296 registers | | `make check_slice_sites` |
| Pins: south edge in the written order, ring and clock north | as written | 212 on the south edge | 1,559 south, 128 north | `make check_pin_order` |
| Cells, planned (the size check allows 1.5 times) | tile 23,000, top 31,000 | 21,128 synthesized | 31,211 synthesized | sign-off size |
| Scan chains, clk | balanced within about 10% | 4 of 645 or 646 | 8 of 4,122 or 4,123 (tile chains included), ring chain 121 | `make scan_shift_top` |
| Layers | tile M1-M5, top M1-M7 | M2-M5 signals | M2-M7 signals | sign-off routing |
| Workload power | | 3.72 mW | 54.8 mW, whole unit | sign-off power |

## Status

Closed:

- The 1.0 GHz grade: both levels signed off at 1,000 ps from a clean
  checkout under the release bars, with flat timing, SLVT share, outline,
  channels, IR split, slice sites, pin order and port paths passing on the
  same layouts (`runs/release_1_1.rst`). The grade is the netlist of release
  1.0 laid out again; no RTL changed.
- Both grades build from committed files with one make variable, from one
  SDC per level and mode, and `make signoff` without it still builds release
  1.0's layouts byte for byte and passes the record check.
- The threshold-voltage stage: SLVT is chosen by slack after the clock tree
  within a 20% cap and a 10 ps hold guard, kept through later repair, and
  kept off clock nets (`doc/spec.rst`, section 15.3). It swapped 2,626 tile
  cells and 255 top cells.
- `vdiv_tile` and `vdiv_top` are signed off from a clean checkout against
  the restated limits (planned cells and die goals), with the figures
  recorded in `runs/signoff.csv`.
- The operand pin registers' clock gates are tapped 10 ps ahead of the mean
  clock arrival at the fast corner. The top's delay cells fell from 1,924
  to 1,474, and those on the operand inputs from 1,760 to 1,279
  (`runs/route_top_4.rst`, runs 29 and 30). The pin registers were at the
  mean on average. What remains comes from the zero minimum input delay,
  the 5% derates on both sides of the tree, the 8 ps uncertainty and the
  6 ps hold time, and a larger lead would move the misses onto the staging
  registers, which load the pin registers with no logic between.
- The top's scan strips are cut at equal flop counts, so each clk chain
  holds 4,122 or 4,123 flip-flops with its tile's, where they ran from 3,574
  to 4,775.
- `scan_en` keeps its two-cycle setup in the top's flow, because one cycle
  misses by 224.6 ps through the tile's own 277 ps of setup at its pin
  (run 32). The scan-shift simulation stops both clocks around every change
  of `scan_en` and asserts that no edge comes within 2.222 ns, and
  `make scan_en_rule_bad` shows it failing on an enable changed next to an
  edge. The integration notes state the rule.
- The hand-off views stand alone: each level's SDC is written for each mode
  and corner with the clock arrivals as numbers, and `make handoff_timing`
  times the views alone in a fresh timer with the kit's Liberty
  (`runs/handoff_sdc.rst`). The integration notes are `doc/integration.rst`.
- The pictures show the floorplan: tiles, SRAMs, pins and cells coloured by
  unit (`runs/pictures/`).
- Mutant survivors: the tile's `remaining_q` reset is caught by a testbench
  of the tile alone, the top's int32 mask compare is proved equal
  (`make mutant_proof_mask`), the held-open engine clock gate is caught by
  `make engine_gate`, and the operand queue state behind the empty-flag
  mutant is checked by `make operand_queue` (`runs/mutants_survivors.rst`).
- CI: a dry run of `bash .ci/run` from a fresh clone of the release commit
  8f6983a, with an empty HOME, passed all 14 steps in 17.9 minutes on 15
  cores (16.6 minutes for c9799ab), with the top's mutant run given 9 jobs.

Open:

- The bounded proof of the tile's four dividend-shift fill mutants (29, 90,
  92 and 102) leaves 5 of 16 tasks of mutant 29 undecided, and 90, 92 and
  102 have not been run, so `make mutant_proof_fill` fails. It stands in
  `signoff/pending`. The sign-off's mutant bars are met with them alive.
- The sign-off mutant check still counts the held-open engine gate (tile
  mutant 4) and the two top mutants as survivors, because its own proofs did
  not decide them and its benches cannot look inside the design.
  `make operand_queue` reached the state of top mutant 101 in only 2 of its
  200,000 cycles, which is thin evidence, and no proof decided it.
- The top's hold keeps 1.0 ps in hand at sign-off and 2.4 ps in flat timing
  at 900 MHz, and 0.9 ps in both at 1.0 GHz. Its worst ends are inside the
  operand queue. A 3 ps hold margin gave only 0.8 ps more (run 33) and was
  not kept.
- At 1.0 GHz the top's threshold-voltage stage stops at +47.6 ps, under its
  60 ps target, on the tiles' scan outputs, whose cells are all SLVT
  already; the routed top has +106.4 ps at sign-off. The grade's top carries
  1,565 hold cells on its inputs against 1,281 at 900 MHz.
- The 1.0 GHz grade's record run of the top (`runs/signoff_1ghz_1.rst`)
  was not whole: `levels` and then `power` and `ir` were run again alone
  after its configuration was mended. The release run passed whole, with
  the same figures.
- The tile keeps its padded hold repair, because the same change as the
  top's left it at +4 ps, under the 6 ps it keeps for flat timing.
- The hand-off views' SPEF comes from the router's extraction, so their
  timing differs from sign-off's by up to 10.6 ps in setup at the top; shift
  mode is not timed from the views, because the kit's clock gate model loses
  its rising arc with `scan_en` high.
- The DRC check runs the kit's deck on a sample of windows (36 of 66 in the
  tile, 150 of 748 at the top), and ASAP7 has no antenna rules or LVS deck
  beyond the metal trace that sign-off makes.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the C model's
self-check, the testbench through sign-off at both levels (lock, design,
bench, mutants), the tile's flow through placement with its floorplan and
scan check and the equivalence of the placed netlist with the RTL, the
early sign-off of both levels, and the top's flow through the clock tree with
its worst port hold before repair. `make signoff` builds both levels from the RTL
to GDS with their views and runs the whole sign-off and the project's own
checks; `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off
command. Other targets are listed by `make help`.

`GRADE=1ghz` on any of these targets works on the 1.0 GHz grade in
`build/1ghz/`: `make GRADE=1ghz signoff` builds and signs it off with
`signoff/vdiv_*_1ghz.toml` and runs its own checks, and
`make grade_table RUN=... RUN_1GHZ=... COMMIT=...` writes
`runs/grades.rst` once both grades have been signed off in one build folder.

The hand-off views are built by `make tile_final top_final` (or
`make tile_views top_views` once the layouts exist) into
`build/vdiv_tile/views/` and `build/vdiv_top/views/`: the LEF abstract, the
netlist, Liberty and SPEF for each corner (SS, TT and FF for the tile, SS and
FF for the top), and a stand-alone SDC for each mode and corner. The GDS of
each level is in `build/<level>/final/`. `doc/integration.rst` describes
them, and `make closing_notes RUN=... COMMIT=...` writes the one-page closing
notes of both levels from a whole sign-off run.

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS from it counts as signed off. Synthesis, the router, the simulator and
the equivalence check are the tools named in `tools/README.rst`; every line
that names them stays in `tools/`. OpenROAD, KLayout, Verilator and the
ASAP7 platform are used where they are installed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM macro's behavioral model in `rtl/macros/` |
| `tb/` | the self-checking top testbench and a testbench of the tile alone |
| `model/` | C reference model, vector generator and its self-check |
| `tests/cases/` | vector files written by the model, and the mutant patches and harnesses of the proofs |
| `constraints/` | SDC of each level and mode |
| `flow/` | stage scripts of both levels, the written pin order and shared procedures |
| `tools/` | tool command lines, synthesis script and tool notes |
| `scripts/`, `sim/` | the project's own layout, timing, scan-shift and reset checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table and records of runs, report summaries and layout pictures |
