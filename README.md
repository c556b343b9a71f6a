# Lijiang-VDIV

Lijiang-VDIV is the vector integer divide and square-root unit of a server
core, implemented on ASAP7 at 900 MHz and, from the same RTL, in a 1.0 GHz
speed grade. It takes 1,024-bit operand beats of eight 64-bit lanes and
returns 512-bit result beats, dividing (signed and unsigned), forming
remainders and taking unsigned floor square roots of packed int8, int16,
int32 and int64 elements with the RISC-V results for division by zero and
overflow. Each lane is a hardened tile (`vdiv_tile`) with three radix-4
digit-recurrence engines; the top (`vdiv_top`) places the tile eight times
beside six SRAM macros that hold the operand and result queues, with
dispatch, tag tracking and a configuration ring node.

![vdiv_top layout](runs/pictures/vdiv_top.png)

The picture is the 900 MHz top after the divide-by-zero ECO of release 1.3
(run `release_1_3`).

## Release 1.3

Release 1.3 is commit 50a4aa1 (tag `v1.3`). It adds bit 3 of STATUS,
`divide_by_zero`, which a DIVU, DIV, REMU or REM beat with a zero divisor
element in any lane sets (`doc/interface.rst`, sections 9.2, 10.1 and 11.6). It is made as a
functional ECO on the routed top of each grade (`doc/spec.rst`, section 17):
`rtl/`, `tb/`, the tile and release 1.2's flow scripts are unchanged, and
`make top_final` still builds release 1.2's top. The RTL and testbench
changes are patches in `eco/` that make applies to copies in `build/eco/`.
`scripts/eco_patch.py` sets the patched synthesis against release 1.2's
netlist by function and writes the cones of the new and changed ends (12 new
registers, one changed end), and `flow/top/eco_dbz.tcl` adds them to release
1.2's routed top with every start cell locked, clocks the new registers from
leaves of the existing tree and deals them into the scan chains in x order.
The touched nets are then routed in a session of their own
(`flow/top/eco_held_route.tcl`) in which every other net is held as special
wiring, because the router otherwise rips up untouched neighbours
(`runs/eco_dbz.rst`). `make eco_final` builds the ECO'd top's GDS and views
in `build/vdiv_top_eco/`, and `make signoff` builds and signs off the tile,
release 1.2's top and the ECO'd top of a grade, with the project's own checks
on both tops and the equivalence of the ECO's netlist with the patched RTL.

Release 1.3 was made from two clean checkouts of 50a4aa1 with empty build
folders, one per grade, by `make signoff SIGNOFF_FLAGS=--release` (and
`GRADE=1ghz`), which builds every layout from the RTL and signs off the
tile, release 1.2's top and the ECO'd top with the release bars
(`runs/release_1_3.rst`, runs `release_1_3` and `release_1_3_1ghz`). All six
sign-offs ended in SIGNOFF PASS, with the lock, record and frozen checks,
and every own check, every check of the ECO'd top and the equivalence of its
routed netlist with the patched RTL passed. At 900 MHz the first `make
signoff` lost the sign-off of release 1.2's top to the kernel's
out-of-memory stop, and was run again in the same checkout, where it built
nothing and passed whole. The layouts of the tile and of release 1.2's top
are byte for byte those of release 1.2, and the ECO stage's reports give the
record runs' figures. The ECO's record runs (`runs/signoff_1_3.rst`) are
`eco_held` (900 MHz, commit 08368ad) and `eco_held_1ghz_2` (1.0 GHz, a
checkout whose design and flow are those of 50a4aa1), and
`runs/eco_against_1_2.rst` sets the ECO'd tops beside release 1.2's.

The ECO's targets and the margins of the top are set against their bounds
below, from the record runs of the ECO (runs `eco_held` and
`eco_held_1ghz_2`), with release 1.2's top (runs `signoff_1_3` and
`signoff_1_3_1ghz`) in parentheses.

| Target | Bound | 900 MHz | 1.0 GHz |
|---|---|---|---|
| Start cells moved | 0 | 0, met | 0, met |
| Cells added | 1.5 times the cells the change needs (304 at 900 MHz, 288 at 1.0 GHz) | 335 of 456, met | 349 of 432, met |
| Nets rerouted | 1.1 times the nets the stage first touched (906, 920) | 950 of 996, met | 952 of 1,012, met |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | met | met |
| Setup at SS | at least +30 ps | +157.4 ps (+157.4) | +63.8 ps (+60.8) |
| Hold at FF | at least 0 | +1.6 ps (+1.3) | +2.2 ps (+2.3) |
| Flat timing, setup / hold | at least +30 / 0 ps | +44.5 / +1.6 ps (+44.5 / +1.0) | +50.1 / +3.1 ps (+50.1 / +3.1) |
| Port-register skew | 55.5 ps, 50 ps | 20.8 ps (21.2) | 44.3 ps (44.7) |
| Static IR drop of the top, VDD / VSS | 2% | 0.675 / 0.842% | 0.847 / 0.831% |
| Workload power, whole unit | | 51.08 mW (51.00) | 56.37 mW (56.27) |
| Top cell area | | 6,680.05 um2 (6,644.57) | 6,710.63 um2 (6,674.45) |
| Sign-off of the ECO'd top | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The rerouted-net bound took four attempts at 1.0 GHz. While the router
could move untouched nets, the stage as first built, the same with those
nets held by dont-touch, and a free site beside each new cell left 1,157,
1,157 and 1,049 nets against the bound. Holding them as special wiring, with
only the nets over touched pins left free, brought both grades under it.
The held wiring costs the new paths some setup margin (+167.8 ps at 900 MHz
and +81.2 ps at 1.0 GHz, from +242.1 and +133.7 ps), which leaves the top's
worst paths those of release 1.2.

## Release 1.2

Release 1.2 is commit 32664ae. It recovers power and area in both grades
from the RTL, constraints, outlines, pins and limits of release 1.1. The
whole unit's workload power falls by 7.0% at 900 MHz and 7.3% at 1.0 GHz,
the cells that layout adds to the top fall by about half, and no level's
cell area grows. Every change was chosen from a breakdown of release 1.1
by power group and cell class (`runs/breakdown_1_1.rst`) and is described
in `doc/spec.rst`, section 16:

- The top's synthesis gives clock gates to registers that share an enable
  of 4 bits or more (296 gates over 1,426 bits), and their test enables are
  moved to `scan_en` at the floorplan (`runs/power_top.rst`).
- The router's noise cures are off at the top. In release 1.1 they put
  6,568 buffers on nets into and over the tiles and SRAMs, on no limit of
  the design (`runs/power_top.rst`).
- The top's clock tree is built from BUFx2, BUFx4 and BUFx8 in clusters of
  32, without BUFx12f on the trunk (`runs/power_top_clock.rst`).
- The tile's placement prices power, its clock leaves are filled to 64
  register pins at 55 ps of slew, and registers with 60 ps of setup slack
  take the RVT flop (`runs/power_tile.rst`). The 900 MHz repairs on routes
  keep 20 ps of setup slack.
- At 1.0 GHz a recovery stage after routing returns the SLVT cells that the
  routed timing does not need.
- The top's hold repairs keep 3 ps in hand, where they kept 1 ps.

The figures of this release come from the record runs of the design of
commit 32664ae, `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
c6e6661 (runs `signoff_1_2`) and `make GRADE=1ghz signoff
SIGNOFF_FLAGS=--record` on a clean clone of 010447d (runs
`signoff_1_2_1ghz`). Both commits differ from 32664ae only in documents and
in the rows of `runs/signoff.csv`, and 010447d only in the 900 MHz route
margin besides. All four levels ended in SIGNOFF PASS and every own check
passed (`runs/signoff_1_2.rst`). Then, on two clean checkouts of 32664ae
with empty build folders, `make signoff SIGNOFF_FLAGS=--release` and
`make GRADE=1ghz signoff SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS at
all four levels under the release bars with nothing open, the lock and
record checks passing, and every own check passed (runs `release_1_2` and
`release_1_2_1ghz`, `runs/release_1_2.rst`). Their final DEFs are byte for
byte those of the record runs. `runs/release_1_2_against_1_1.rst` sets both
levels of both grades side by side with release 1.1, from the release runs
of both releases.

The aims of the release, against release 1.1 (runs `release_1_1` and
`release_1_1_1ghz`), were all met:

| Aim | Bound | 900 MHz | 1.0 GHz |
|---|---|---|---|
| Whole unit's workload power at least 5% lower | < 52.1 mW, < 57.7 mW | 51.00 mW (54.84), -7.0%, met | 56.27 mW (60.70), -7.3%, met |
| Top's cells added after synthesis at least 25% fewer | <= 9,328, <= 10,486 | 6,425 (12,437), -48.3%, met | 6,834 (13,982), -51.1%, met |
| Tile cell area not above release 1.1 | 3,132.99, 3,251.92 um2 | 3,120.97 um2, met | 3,192.01 um2, met |
| Top cell area not above release 1.1 | 7,363.19, 7,428.20 um2 | 6,644.57 um2, met | 6,674.45 um2, met |
| SLVT that the routed layout does not need returned | | no SLVT in either grade | tile 1,197 cells (4.89%, was 2,626, 10.47%), top 0 (was 255), whole unit 4.14% (was 8.65%); tile leakage at TT 0.0245 mW (was 0.046) |
| Setup at SS at least +30 ps, each level and flat | | tile +53.6, top +157.4, flat +44.5 ps | tile +56.8, top +60.8, flat +50.1 ps |
| Hold at FF at least 0, each level and flat | | tile +11.5, top +1.3, flat +1.0 ps | tile +9.3, top +2.3, flat +3.1 ps |

Release 1.1's figures are in parentheses.

## Release 1.1 and 1.0

Release 1.1 is commit 8f6983a (tag `v1.1`). It added the 1.0 GHz grade
beside the 900 MHz build of release 1.0, and both grades were signed off
from clean checkouts under the release bars (`runs/release_1_1.rst`).
Release 1.0 is commit c9799ab (tag `v1.0`), the 900 MHz build alone
(`runs/release_1_0.rst`). A clean checkout of either commit builds that
release with the same make commands.

## 1.0 GHz grade

`make GRADE=1ghz ...` builds a 1.0 GHz grade of the same RTL and the same
tile netlist into `build/1ghz/`; the top is synthesized against the grade's
own tile view. It is signed off by `signoff/vdiv_tile_1ghz.toml` and
`signoff/vdiv_top_1ghz.toml` with a goal of at most 1.000 ns on the core
period. It is reached in the layout: a threshold-voltage stage after the
clock tree moves cells on paths under 60 ps of setup slack at SS to SLVT,
within a 20% cap and a 10 ps hold guard at FF, the repairs on routes keep
50 ps of setup slack in hand, and after routing a recovery stage
(`flow/common/vt_recover.tcl`) returns each swapped cell that the routed
timing does not need (`doc/spec.rst`, sections 15 and 16.6;
`doc/integration.rst`, section 9). The figures below come from the record
runs `signoff_1_2_1ghz`, with release 1.1's (run `release_1_1_1ghz`) in
parentheses. `runs/grades.rst` sets every figure of both grades side by
side.

| Target at 1.0 GHz | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | 1.000 ns, slack >= 0 | +56.8 ps (+87.3) | +60.8 ps (+106.4) | sign-off slack, goal period_ns <= 1.000 |
| Hold at FF (8 ps) | slack >= 0 | +9.3 ps (+6.4) | +2.3 ps (+0.9) | sign-off slack |
| Flat timing across the hierarchy | slack >= 0 | | setup +50.1 ps (+87.5) at SS, hold +3.1 ps (+0.9) at FF | `make GRADE=1ghz check_flat_timing` |
| SLVT share | <= 25% of cells | 4.89% (10.47%) | 0% (0.56%), 4.14% (8.65%) of the whole unit | `make GRADE=1ghz check_slvt` |
| Port-register skew | 5% of the period (50 ps) | 11.6 ps (7.9) | 44.7 ps (21.6) | sign-off clocks |
| int64 / int8 latency, int64 rate | <= 50, <= 22 cycles, 12 cycles a beat | | 46, 18, 12.000 (46 ns, 18 ns, 12 ns at 1 ns a cycle) | bench |
| Outline, top die, channels, slice sites, pin order | as at 900 MHz | 50.355 x 100.710 um, 0.000 um | 73,264.5 um2, 2.349 to 8.397 um, order kept | `make GRADE=1ghz checks`, sign-off goals |
| Static IR drop per rail, VDD / VSS | 3% (tile 1%, top 2%) | 0.27% / 0.25% (0.27% / 0.28%) | 0.85% / 0.83% (0.59% / 0.71%), 1.11% / 1.07% with the tile's | sign-off ir, `make GRADE=1ghz check_ir_split` |
| Cell area | not above release 1.1 | 3,192.01 um2 (3,251.92) | 6,674.45 um2 (7,428.20) | sign-off |
| Workload power (leakage at TT in it) | | 4.02 mW (4.27), 0.0245 mW (0.046) | 56.27 mW (60.70) for the whole unit | sign-off power |

## Targets and results at 900 MHz

The targets of the specification are set against the measured figures
below. They come from the record runs `signoff_1_2`, in which both levels
ended in SIGNOFF PASS against the locked limits and every own check of the
target passed on the same layouts (`runs/signoff_1_2.rst`, excerpts in
`runs/reports/`). Release 1.1's figures (run `release_1_1`) are in
parentheses where they differ. Figures on SRAM paths rest on the macro's
typical-only view and are estimates.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | 1.111 ns, slack >= 0 | +53.6 ps (+56.0) | +157.4 ps (+118.9) | sign-off slack |
| Hold at FF (8 ps) | slack >= 0 | +11.5 ps (+9.6) | +1.3 ps (+1.0) | sign-off slack |
| Flat timing across the hierarchy | slack >= 0 | | setup +44.5 ps (+47.2) at SS, hold +1.0 ps (+2.4) at FF (whole chip, eight tile copies) | `make check_flat_timing` |
| Ring clock 200 MHz, scan shift 100 MHz | met | | met in both modes | sign-off slack |
| Port-register skew | 5% of the period (55.5 ps) | 8.5 ps (11.9) | 21.2 ps (19.4) | sign-off clocks |
| int64 latency, acceptance to result | <= 50 cycles | | 46 | bench `test=latency` |
| int8 latency | <= 22 cycles | | 18 | bench `test=latency` |
| int64 rate | 36 / engines = 12 cycles a beat | | 12.000 with 3 engines | bench `test=workload` |
| SLVT share | <= 25% of cells | 0% | 0% (0% of the whole) | `make check_slvt` |
| Starting utilization, tile | 58% | 57.98% | | `make check_tile_outline` |
| Tile outline | 2:1, die 5,071.0 to 5,071.5 um2 | 50.355 x 100.710 um | | `make check_tile_outline`, sign-off goals |
| Top die | at most 73,265 um2 | | 434.16 x 168.75 um (73,264.5 um2) | sign-off goals |
| Channels between tiles | <= 10 um | | 2.349 and 8.397 um | `make check_channels` |
| Static IR drop per rail, 2 mW a SRAM | 3% (tile 1%, top 2%) | 0.24% (0.26%) | 0.84% (0.77%), 1.08% (1.00%) with the tile's | sign-off ir, `make check_ir_split` |
| Bit-slice registers from their sites | <= 2 um | 0.000 um, 1,296 registers | | `make check_slice_sites` |
| Pins: south edge in the written order, ring and clock north | as written | 212 on the south edge | 1,559 south, 128 north | `make check_pin_order` |
| Cells, planned (the size check allows 1.5 times) | tile 23,000, top 31,000 | 21,128 synthesized | 28,533 synthesized (31,211) | sign-off size |
| Scan chains, clk | balanced within about 10% | 4 of 645 or 646 | 8 of 4,122 or 4,123 (tile chains included), ring chain 121 | `make scan_shift_top` |
| Layers | tile M1-M5, top M1-M7 | M2-M5 signals | M2-M7 signals | sign-off routing |
| Cell area | not above release 1.1 | 3,120.97 um2 (3,132.99) | 6,644.57 um2 (7,363.19) | sign-off |
| Workload power | | 3.50 mW (3.72) | 51.00 mW (54.84), whole unit | sign-off power |

## Status

Closed:

- The divide-by-zero flag of release 1.3 at both grades: the ECO'd tops end
  in SIGNOFF PASS with every ECO target met (runs `eco_held` and
  `eco_held_1ghz_2`, and the release runs). The ECO keeps release 1.2's tile,
  its views, the top's ports, pins, pin order, outline, placement and clock
  tree (sign-off's frozen check, with the 12 new flip-flops and the three
  removed cells of the old read path as its exceptions), the LEF abstract is
  byte for byte release 1.2's, the equivalence checker proves the routed
  netlists equal to the patched RTL (`make eco_equiv`), and the scan-shift
  simulation loads and unloads all nine chains of the ECO's netlists, 33,115
  flip-flops, with every clk chain at 4,124 (`make eco_checks`). The patched
  testbench passes all twelve runs with every line and branch covered, and
  each of 14 broken copies of the patched RTL fails it; the C model gives
  each beat's flag (`make model-check`).
- Power and area recovery (release 1.2): every aim met at both grades, with
  the margins kept, as in the table of release 1.2 above. The breakdown of
  release 1.1 (`make breakdown_record`, `runs/breakdown_1_1.rst`) names each
  cause with its share, and `make release_compare` writes the side-by-side
  record of two releases. Both generators fail on a bad input
  (`make breakdown_bad`, `make release_compare_bad`).
- Both grades are signed off at both levels from clean checkouts with the
  record check against renewed rows of `runs/signoff.csv`, and every own
  check passed on the same layouts: flat timing, SLVT share, outline,
  channels, IR split, slice sites, pin order, port paths, hand-off timing,
  scan shift, reset and crossing simulations (`runs/signoff_1_2.rst`).
- Both grades build from committed files with one make variable, from one
  SDC per level and mode. `make signoff` without it builds release 1.2's
  900 MHz layouts.
- The threshold-voltage plan at 1.0 GHz: SLVT is chosen by slack after the
  clock tree within a 20% cap and a 10 ps hold guard, kept through later
  repair, kept off clock nets, and returned after routing where the routed
  timing does not need it (`doc/spec.rst`, sections 15.3 and 16.6).
- `vdiv_tile` and `vdiv_top` are signed off against the restated limits
  (planned cells and die goals).
- The operand pin registers' clock gates are tapped 10 ps ahead of the mean
  clock arrival at the fast corner (`runs/route_top_4.rst`).
- The top's scan strips are cut at equal flop counts, so each clk chain
  holds 4,122 or 4,123 flip-flops with its tile's.
- `scan_en` keeps its two-cycle setup in the top's flow, because one cycle
  misses through the tile's own setup at its pin. The scan-shift simulation
  asserts that no clock edge comes within 2.222 ns of a change, and
  `make scan_en_rule_bad` shows it failing. The integration notes state the
  rule.
- The hand-off views stand alone: each level's SDC is written for each mode
  and corner with the clock arrivals as numbers, and `make handoff_timing`
  times the views alone (`runs/handoff_sdc.rst`, `doc/integration.rst`).
- Mutant survivors: the tile's `remaining_q` reset is caught by a testbench
  of the tile alone, the top's int32 mask compare is proved equal
  (`make mutant_proof_mask`), the held-open engine clock gate is caught by
  `make engine_gate`, and the operand queue state behind the empty-flag
  mutant is checked by `make operand_queue` (`runs/mutants_survivors.rst`).
  The RTL did not change in release 1.2, so the benches and mutants are
  those of release 1.1.
- CI: a dry run of `bash .ci/run` from a fresh checkout of the release
  commit 50a4aa1, with an empty HOME, passed all 15 steps in 19.6 minutes
  on 15 cores, the patched testbench on the patched RTL (`bench-eco`)
  included, with the lock check passing in all three bench steps
  (`runs/release_1_3.rst`). It is under the 20-minute aim with 0.4 minutes
  in hand; the dry run of 9f2d830 took 17.0 minutes for the same steps.

Open:

- The lane flags of the ECO stand beside the flip-flops of their clock
  leaves, about 60 um north of their check logic at the pin strip, and not at
  the pin strip as the reviewed plan had them: the ungated leaves along the
  pin strip drive only clock gates, and a flop hung on one saw 68 ps of clock
  slew against 60 ps (`doc/spec.rst`, section 17.4). Lane 6's scan link runs
  133 um at 900 MHz, through a buffer beside the start flip-flop that
  drives it.
- The ECO's routes are made in a separate session and copied into the
  stage's database step by step from the wire decoder. The router's own
  check in that session found no violation in any try, and sign-off's metal
  trace and DRC passed, but the DRC samples windows, so the copied wiring is
  checked by the deck only where a window falls.
- The ECO removes three cells of release 1.2's read value of STATUS bit 3,
  which its new read path leaves without loads, under the frozen check's
  exceptions.
- The simulator merges the eight lane-check instances in coverage, so the
  width of each lane is not measured apart: lanes 0 and 7 are tested at
  every width and lanes 1 to 6 at one each. The sign-off mutant draw hit the
  new logic twice, and both were caught; the broken copies are the fuller
  evidence. The testbench's exact check of a clear against a setting event
  rests on the crossing's timing in simulation, which the interface leaves
  free inside the clear's window.
- The bounded proof of the tile's four dividend-shift fill mutants (29, 90,
  92 and 102) leaves 5 of 16 tasks of mutant 29 undecided, and 90, 92 and
  102 have not been run, so `make mutant_proof_fill` fails. It stands in
  `signoff/pending`. The sign-off's mutant bars are met with them alive.
- The sign-off mutant check still counts the held-open engine gate (tile
  mutant 4) and the two top mutants as survivors, because its own proofs did
  not decide them and its benches cannot look inside the design.
  `make operand_queue` reached the state of top mutant 101 in only 2 of its
  200,000 cycles, which is thin evidence, and no proof decided it.
- The top's hold keeps little in hand: the ECO'd top has +1.6 ps at
  sign-off and +1.6 ps in flat timing at 900 MHz, +2.2 ps and +3.1 ps at
  1.0 GHz. The worst ends lie between band registers on differently gated
  branches and at the SRAM write data. The repairs keep 3 ps, because with
  1 ps sign-off read -0.4 ps on a ring input.
- At 1.0 GHz the ECO'd top's port-register skew is 44.3 ps against its
  bound of 50 ps (release 1.2's top 44.7 ps, release 1.1 21.6 ps). With the
  leaner top tree an operand pin register of slice 3 is clocked 44.3 ps
  ahead of the mean.
- The tile keeps its padded hold repair (6 ps), because hold inside the
  top's flat timing reads 4 to 6 ps worse than the tile alone.
- The top's port buffers and its operand inputs' hold delay cells were
  examined and kept (`doc/spec.rst`, section 16.8).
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
bench, mutants), the patched testbench on the patched RTL of the ECO (lock,
design, bench; its mutants run in the ECO's whole sign-off), the tile's flow through placement with its floorplan and
scan check and the equivalence of the placed netlist with the RTL, the
early sign-off of both levels, and the top's flow through the clock tree with
its worst port hold before repair. `make signoff` builds both levels from the RTL
to GDS with their views, the ECO'd top with its, and runs the whole sign-off of
the tile, release 1.2's top and the ECO'd top and the project's own
checks; `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off
command. Other targets are listed by `make help`.

`GRADE=1ghz` on any of these targets works on the 1.0 GHz grade in
`build/1ghz/`: `make GRADE=1ghz signoff` builds and signs it off with
`signoff/vdiv_*_1ghz.toml` and runs its own checks, and
`make grade_table RUN=... RUN_1GHZ=... COMMIT=...` writes
`runs/grades.rst` once both grades have been signed off in one build folder.
`make breakdown_record` writes the power and area breakdown of both grades
from their sign-off folders, `make release_compare` sets two releases side
by side, and `make tile_power` estimates the tile's workload power at a
layout stage from a sign-off activity file.

The divide-by-zero ECO of release 1.3 has its own targets: `make eco_copy`
applies the patches of `eco/` to copies of `rtl/` and `tb/` in `build/eco/`,
`make eco_route` runs the ECO stage on release 1.2's routed top, `make
eco_final` writes the ECO'd top's GDS, picture and views into
`build/vdiv_top_eco/`, `make eco_equiv` proves its netlist equal to the
patched RTL, `make eco_checks` runs the project's own checks on it, and
`make eco_compare` sets it beside release 1.2's top. `signoff/vdiv_top_eco.toml`
and `signoff/vdiv_top_eco_1ghz.toml` sign it off.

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
| `eco/` | the divide-by-zero ECO's RTL and testbench patches, its design file and vectors |
| `model/` | C reference model, vector generator and its self-check |
| `tests/cases/` | vector files written by the model, and the mutant patches and harnesses of the proofs |
| `constraints/` | SDC of each level and mode |
| `flow/` | stage scripts of both levels, the written pin order and shared procedures |
| `tools/` | tool command lines, synthesis script and tool notes |
| `scripts/`, `sim/` | the project's own layout, timing, scan-shift and reset checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table and records of runs, report summaries and layout pictures |
