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

The picture is the 900 MHz top of release 1.4 (run `signoff_1_4`).

## Ring channel times

Commit 89ff540 adds to the testbench patch a check of the exact times of the
ring crossing channel (`doc/interface.rst`, section 8.4), at the end of the
run `ring_regs`. The bench had held the channel's answers only to upper
bounds, so a copy of the RTL whose ring side ends its release wait while
the acknowledge is still high passed every test. That copy answers every
access correctly but raises each request one `ring_clk` cycle early. The new
cases drive requests into chosen slots of an empty ring and hold each
answer to its slot: a chain of accesses each taken in the slot of the
previous answer, a read behind a CTRL copy, and a read in the first slot
after a ring reset. The run fails on the copy and passes on the RTL, and
`make ring_channel_bad` shows the failure on the copy
(`runs/signoff_1_4_channel.rst`).

The design and flow are release 1.4's. The record runs `signoff_1_4_channel`
and `signoff_1_4_channel_1ghz`, `make signoff SIGNOFF_FLAGS=--record` on two
clean checkouts of 89ff540, ended in SIGNOFF PASS at both levels of both
grades, with every own check passing and the routed top proved equal to the
RTL. Their layouts are byte for byte release 1.4's, and the figures that
they wrote are the same to the last digit, so the tables of release 1.4
below stand for this commit too.

## Release 1.4

Release 1.4 mends two faults at the top's ports that simulation of release
1.3's RTL showed, and lays out the top again from the RTL:

- A beat transferred while another beat with its tag is in flight now sets
  STATUS.duplicate_tag also when an earlier beat with that tag has already
  returned. Tag tracking kept one bit per tag, which the first result
  cleared. `vdiv_dispatch` now keeps an 8-bit
  count of beats in flight for each of the 128 tags (`doc/spec.rst`,
  section 6.2).
- An access to STATUS, OPS_DONE or BUSY_CYCLES that meets a core reset is
  answered within the 16 (or 32) `ring_clk` cycles of the interface while
  the core is still in reset, and ID and CTRL are served throughout. The clk
  side of the ring crossing held its request synchronizer and acknowledge in
  the core reset, so such an access waited for the end of the reset and kept
  the node busy. They now have no core reset, and each request is answered
  from the registers at its take (`doc/spec.rst`, section 7.3).
- The divide-by-zero logic of release 1.3 is part of `rtl/`, so `make
  top_final` builds the top of this release from the RTL, with the flow of
  release 1.2 and one change: the routed repair stage now repairs hold below
  its 3 ps margin and not only below zero, because a route left at +0.0 ps
  read -0.05 ps in sign-off (`runs/signoff_1_4.rst`).
- The interface document now states figures and rules that it had wrong or
  left open: 14 (18 in silicon) `ring_clk` cycles for the
  crossing with a copy under way and a second due, 1.56 cycles a beat for
  int8 SQRTU on four engines, the operand queue as a cause of dispatch
  waiting, when a credit meets a send, `res_data` at a core reset, when a
  sent result frees its room, the setting events of every STATUS bit, and
  when the ring side sees copy wanted.

`tb/` is frozen, so the new checks are cases in the testbench patch
`eco/tb.patch`, inside the runs `credit_tag` and `core_reset` because
sign-off takes at most twelve runs. Both runs fail on release 1.3's RTL in
the added cases and pass on this one (`runs/signoff_1_4.rst`).

The scripts, patch and configurations of release 1.3's ECO (`flow/eco.mk`,
`flow/top/eco_dbz.tcl`, `flow/top/eco_edit.tcl`, `flow/top/eco_held_route.tcl`,
`scripts/eco_patch.py`, `scripts/eco_compare.py`, `eco/rtl.patch`,
`eco/design.json`, `signoff/vdiv_top_eco.toml`,
`signoff/vdiv_top_eco_1ghz.toml`) stay in the tree outside the build and CI.
They run at commit 50a4aa1 (tag `v1.3`).

Release 1.4 is commit 72151fa. It was made from two clean checkouts with
empty build folders by `make signoff SIGNOFF_FLAGS=--release` per grade, and
the tile and the top of both grades ended in SIGNOFF PASS under the release
bars, with every own check passing and the routed top proved equal to the
RTL (runs `release_1_4` and `release_1_4_1ghz`, `runs/release_1_4.rst`).

The tile is release 1.2's: its DEF is byte for byte the same at both grades.
The top's LEF abstract is byte for byte that of releases 1.2 and 1.3 at both
grades, so outline, pins and pin order are unchanged. The figures below come
from the record runs `signoff_1_4` and `signoff_1_4_1ghz`, `make signoff
SIGNOFF_FLAGS=--record` on two checkouts of commit 1ba8976, in which both
levels of both grades ended in SIGNOFF PASS, every own check passed and the
equivalence checker proved each routed top equal to the RTL; the release
runs gave the same figures on byte-equal layouts, and the mutant scores
below are theirs. Release 1.3's ECO'd top (runs `eco_held` and
`eco_held_1ghz_2`) is in parentheses.

| Figure | Bound | 900 MHz | 1.0 GHz |
|---|---|---|---|
| Setup at SS, top | at least +30 ps | +100.0 ps (+157.4) | +64.0 ps (+63.8) |
| Hold at FF, top | at least 0 | +2.4 ps (+1.6) | +2.2 ps (+2.2) |
| Flat timing, setup / hold | at least +30 / 0 ps | +44.5 / +3.4 ps (+44.5 / +1.6) | +50.2 / +3.3 ps (+50.1 / +3.1) |
| Port-register skew | 55.5 ps, 50 ps | 23.5 ps (20.8) | 33.3 ps (44.3) |
| Static IR drop of the top, VDD / VSS | 2% | 0.526 / 0.603% (0.675 / 0.842) | 0.699 / 0.866% (0.847 / 0.831) |
| Static IR drop with the tile's, worse rail | 3% | 0.843% | 1.113% |
| Workload power, whole unit | | 51.50 mW (51.08) | 56.92 mW (56.37) |
| Top cell area | | 7,410.72 um2 (6,680.05) | 7,404.80 um2 (6,710.63) |
| Top cells synthesized | 46,500 | 32,300 | 32,143 |
| Top flip-flops | | 13,347 (12,451) | 13,347 (12,451) |
| Mutants of the top, all / control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Sign-off of tile and top, record and release | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The top grows by 730.7 um2 of cells and 0.42 mW at 900 MHz, mostly the tag
counts' 1,024 flip-flops and their logic. Its cell area is therefore above release 1.1's at 900 MHz (7,410.72 against
7,363.19 um2), which release 1.2 had brought it under. Setup at 900 MHz falls
to +100.0 ps, on the path from the result queue's `res_valid` to bit 31 of
the OPS_DONE count, and the tag counts' own worst path keeps +129.4 ps; both
stay above the +30 ps of the specification.

## Release 1.3

Release 1.3 is commit 50a4aa1 (tag `v1.3`). It added bit 3 of STATUS,
`divide_by_zero`, which a DIVU, DIV, REMU or REM beat with a zero divisor
element in any lane sets (`doc/interface.rst`, sections 9.2, 10.1 and 11.6),
as a functional ECO on the routed top of each grade of release 1.2. At that
commit, `make signoff` builds the tile, release 1.2's top and the ECO'd top
and signs off all three. Release 1.3 was made from two clean checkouts with
empty build folders by `make signoff SIGNOFF_FLAGS=--release`, and all six
sign-offs ended in SIGNOFF PASS (runs `release_1_3` and `release_1_3_1ghz`,
`runs/release_1_3.rst`). The ECO's record runs are in `runs/signoff_1_3.rst`
and `runs/eco_against_1_2.rst` sets its tops beside release 1.2's.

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
runs `signoff_1_4_1ghz`, with release 1.3's ECO'd top (run
`eco_held_1ghz_2`) in parentheses where they differ. The tile is release
1.2's. `runs/grades.rst` sets the figures of both grades of release 1.2 side
by side.

| Target at 1.0 GHz | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | 1.000 ns, slack >= 0 | +56.8 ps | +64.0 ps (+63.8) | sign-off slack, goal period_ns <= 1.000 |
| Hold at FF (8 ps) | slack >= 0 | +9.3 ps | +2.2 ps | sign-off slack |
| Flat timing across the hierarchy | slack >= 0 | | setup +50.2 ps (+50.1) at SS, hold +3.3 ps (+3.1) at FF | `make GRADE=1ghz check_flat_timing` |
| SLVT share | <= 25% of cells | 4.89% | 0.01% (0%), 4.08% (4.14%) of the whole unit | `make GRADE=1ghz check_slvt` |
| Port-register skew | 5% of the period (50 ps) | 11.6 ps | 33.3 ps (44.3) | sign-off clocks |
| int64 / int8 latency, int64 rate | <= 50, <= 22 cycles, 12 cycles a beat | | 46, 18, 12.000 (46 ns, 18 ns, 12 ns at 1 ns a cycle) | bench |
| Outline, top die, channels, slice sites, pin order | as at 900 MHz | 50.355 x 100.710 um, 0.000 um | 73,264.5 um2, 2.349 to 8.397 um, order kept | `make GRADE=1ghz checks`, sign-off goals |
| Static IR drop per rail, VDD / VSS | 3% (tile 1%, top 2%) | 0.27% / 0.25% | 0.70% / 0.87% (0.85% / 0.83%), 0.97% / 1.11% with the tile's | sign-off ir, `make GRADE=1ghz check_ir_split` |
| Cell area | release 1.1: 3,251.92, 7,428.20 um2 | 3,192.01 um2 | 7,404.80 um2 (6,710.63) | sign-off |
| Workload power (leakage at TT in it) | | 4.02 mW, 0.0245 mW | 56.92 mW (56.37) for the whole unit | sign-off power |

## Targets and results at 900 MHz

The targets of the specification are set against the measured figures
below. They come from the record runs `signoff_1_4`, in which both levels
ended in SIGNOFF PASS against the locked limits and every own check of the
target passed on the same layouts (`runs/signoff_1_4.rst`, excerpts in
`runs/reports/`). The top of release 1.3 after its ECO (run `eco_held`) is
in parentheses where it differs. The tile is release 1.2's. Figures on SRAM
paths rest on the macro's typical-only view and are estimates.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | 1.111 ns, slack >= 0 | +53.6 ps | +100.0 ps (+157.4) | sign-off slack |
| Hold at FF (8 ps) | slack >= 0 | +11.5 ps | +2.4 ps (+1.6) | sign-off slack |
| Flat timing across the hierarchy | slack >= 0 | | setup +44.5 ps at SS, hold +3.4 ps (+1.6) at FF (whole chip, eight tile copies) | `make check_flat_timing` |
| Ring clock 200 MHz, scan shift 100 MHz | met | | met in both modes | sign-off slack |
| Port-register skew | 5% of the period (55.5 ps) | 8.9 ps | 23.5 ps (20.8) | sign-off clocks |
| int64 latency, acceptance to result | <= 50 cycles | | 46 | bench `test=latency` |
| int8 latency | <= 22 cycles | | 18 | bench `test=latency` |
| int64 rate | 36 / engines = 12 cycles a beat | | 12.000 with 3 engines | bench `test=workload` |
| SLVT share | <= 25% of cells | 0% | 0% (0% of the whole) | `make check_slvt` |
| Starting utilization, tile | 58% | 57.98% | | `make check_tile_outline` |
| Tile outline | 2:1, die 5,071.0 to 5,071.5 um2 | 50.355 x 100.710 um | | `make check_tile_outline`, sign-off goals |
| Top die | at most 73,265 um2 | | 434.16 x 168.75 um (73,264.5 um2) | sign-off goals |
| Channels between tiles | <= 10 um | | 2.349 and 8.397 um | `make check_channels` |
| Static IR drop per rail, 2 mW a SRAM | 3% (tile 1%, top 2%) | 0.24% | 0.60% (0.84%), 0.84% with the tile's | sign-off ir, `make check_ir_split` |
| Bit-slice registers from their sites | <= 2 um | 0.000 um, 1,296 registers | | `make check_slice_sites` |
| Pins: south edge in the written order, ring and clock north | as written | 212 on the south edge | 1,559 south, 128 north | `make check_pin_order` |
| Cells, planned (the size check allows 1.5 times) | tile 23,000, top 31,000 | 21,128 synthesized | 32,300 synthesized | sign-off size |
| Scan chains, clk | balanced within about 10% | 4 of 645 or 646 | 8 of 4,236 (tile chains included), ring chain 123 | `make scan_shift_top` |
| Layers | tile M1-M5, top M1-M7 | M2-M5 signals | M2-M7 signals | sign-off routing |
| Cell area | release 1.1: 3,132.99, 7,363.19 um2 | 3,120.97 um2 | 7,410.72 um2 (6,680.05), above release 1.1 | sign-off |
| Workload power | | 3.50 mW | 51.50 mW (51.08), whole unit | sign-off power |

## Status

Closed:

- Ring channel times: the testbench patch holds the crossing channel to the
  exact times of interface section 8.4 in the run `ring_regs`, which fails
  on a copy of the RTL that raises each request one cycle early and passes
  on the RTL (`make ring_channel`, `make ring_channel_bad`). Both levels of
  both grades end in SIGNOFF PASS with it (runs `signoff_1_4_channel` and
  `signoff_1_4_channel_1ghz`).
- Duplicate tags and ring accesses across a core reset (release 1.4): the
  tag counts and the crossing that runs through a core reset are in the RTL,
  the testbench patch checks both and fails on release 1.3's RTL, and the
  top laid out from this RTL ends in SIGNOFF PASS at both grades with every
  own check passing and its routed netlist proved equal to the RTL
  (`make top_equiv`), in the record runs `signoff_1_4` and
  `signoff_1_4_1ghz` and the release runs `release_1_4` and
  `release_1_4_1ghz`. The top's LEF abstract and the tile are unchanged.
  The record runs left control mutant 100 alive, in the count of tag 19
  only, which the testbench's meets on tags 50 to 53 could not reach; a meet
  on every tag now catches it (`runs/signoff_1_4.rst`).
- The divide-by-zero flag of release 1.3 is part of the RTL and of the
  layout of release 1.4. Release 1.3 itself, an ECO on release 1.2's routed
  top, was signed off from clean checkouts of 50a4aa1
  (`runs/release_1_3.rst`).
- Power and area recovery (release 1.2): every aim met at both grades, as in
  the table of release 1.2 above. The breakdown of release 1.1
  (`make breakdown_record`, `runs/breakdown_1_1.rst`) names each cause with
  its share, and `make release_compare` writes the side-by-side record of
  two releases. Both generators fail on a bad input (`make breakdown_bad`,
  `make release_compare_bad`).
- Both grades build from committed files with one make variable, from one
  SDC per level and mode, and `make signoff` builds and signs off both
  levels of a grade with the own checks and the top's equivalence.
- The threshold-voltage plan at 1.0 GHz: SLVT is chosen by slack after the
  clock tree within a 20% cap and a 10 ps hold guard, kept through later
  repair, kept off clock nets, and returned after routing where the routed
  timing does not need it (`doc/spec.rst`, sections 15.3 and 16.6).
- The operand pin registers' clock gates are tapped 10 ps ahead of the mean
  clock arrival at the fast corner (`runs/route_top_4.rst`).
- The top's scan strips are cut at equal flop counts, so each clk chain
  holds 4,236 flip-flops with its tile's.
- `scan_en` keeps its two-cycle setup in the top's flow, because one cycle
  misses through the tile's own setup at its pin. The scan-shift simulation
  asserts that no clock edge comes within 2.222 ns of a change, and
  `make scan_en_rule_bad` shows it failing. The integration notes state the
  rule.
- The hand-off views stand alone: each level's SDC is written for each mode
  and corner with the clock arrivals as numbers, and `make handoff_timing`
  times the views alone (`runs/handoff_sdc.rst`, `doc/integration.rst`).
- CI: a dry run of `bash .ci/run` from a fresh checkout of 89ff540, with an
  empty HOME and build folder, passed all 16 steps in 12.2 minutes on 15
  cores, with the lock check passing in both bench steps and the top's bench
  and mutants on the patched testbench (`runs/signoff_1_4_channel.rst`).
- Mutant survivors of earlier releases: the tile's `remaining_q` reset is
  caught by a testbench of the tile alone, the top's int32 mask compare is
  proved equal (`make mutant_proof_mask`), the held-open engine clock gate is
  caught by `make engine_gate`, and the operand queue state behind the
  empty-flag mutant is checked by `make operand_queue`
  (`runs/mutants_survivors.rst`).

Open:

- The top's cell area at 900 MHz, 7,410.72 um2, is above release 1.1's
  7,363.19 um2, which release 1.2 had brought it under, because the tag
  counts take 1,024 flip-flops and their logic (730 um2 over release 1.3).
  At 1.0 GHz it stays under release 1.1's.
- The sign-off mutant check still counts the operand queue's empty-flag
  reset (top mutant 106, formerly 101) and the held-open engine gate (tile
  mutant 4) as survivors, because its proofs did not decide them.
  `make operand_queue` reached the state of the empty-flag mutant in only 2
  of its 200,000 cycles, which is thin evidence.
- The bounded proof of the tile's four dividend-shift fill mutants (29, 90,
  92 and 102) leaves 5 of 16 tasks of mutant 29 undecided, and 90, 92 and
  102 have not been run, so `make mutant_proof_fill` fails. It stands in
  `signoff/pending`. The sign-off's mutant bars are met with them alive.
- On one 1.0 GHz layout of an intermediate RTL, the router's timing repair
  after the clock tree removed the output buffer of `res_tag[1]` and drove
  the port from a buffer on `credits[1]` of the result queue. Sign-off's
  equivalence check and `make top_equiv` both failed on it. The layouts of
  this release pass both, but the flow has no check of its own between
  stages, so such a fault is found only at the end.
- The operand queue's bound on a late dispatch with four engines (at most 4
  edges after the other causes allow, `doc/interface.rst`, section 6) rests
  on random simulation of about ten million beats, not on a proof.
- The ring channel's exact times are checked in simulation at the clocks of
  interface section 1 only; the silicon figures of section 8.4, with one
  edge more at each synchronizer, are checked by no run.
- The simulator merges the eight lane-check instances of the divide-by-zero
  logic in coverage, so the width of each lane is not measured apart.
- The top's hold keeps little in hand: +2.4 ps at sign-off and +3.4 ps in
  flat timing at 900 MHz, +2.2 ps and +3.3 ps at 1.0 GHz, on operand
  staging and head registers. The repairs keep 3 ps, which sign-off reads
  up to about 3 ps worse.
- The tile keeps its padded hold repair (6 ps), because hold inside the
  top's flat timing reads 4 to 6 ps worse than the tile alone.
- The hand-off views' SPEF comes from the router's extraction, so their
  timing differs from sign-off's; shift mode is not timed from the views,
  because the kit's clock gate model loses its rising arc with `scan_en`
  high.
- The DRC check runs the kit's deck on a sample of windows, and ASAP7 has no
  antenna rules or LVS deck beyond the metal trace that sign-off makes.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the C model's
self-check, the reset and crossing simulations, the ring channel run on the
RTL and on a broken copy, the testbench (with its patch, `make bench_copy`)
through sign-off at both levels (lock, design, bench, mutants), the tile's
flow through placement with its floorplan and scan check and the
equivalence of the placed netlist with the RTL, the early sign-off of both
levels, and the top's flow through the clock tree with its worst port hold
before repair. `make signoff` builds both levels
from the RTL to GDS with their views, runs the whole sign-off of the tile
and the top, the project's own checks and the equivalence of the routed top
with the RTL (`make top_equiv`); `SIGNOFF_FLAGS=--record` or `--release` is
passed to the sign-off command. Other targets are listed by `make help`.

`GRADE=1ghz` on any of these targets works on the 1.0 GHz grade in
`build/1ghz/`: `make GRADE=1ghz signoff` builds and signs it off with
`signoff/vdiv_*_1ghz.toml` and runs its own checks, and
`make grade_table RUN=... RUN_1GHZ=... COMMIT=...` writes
`runs/grades.rst` once both grades have been signed off in one build folder.
`make breakdown_record` writes the power and area breakdown of both grades
from their sign-off folders, `make release_compare` sets two releases side
by side, and `make tile_power` estimates the tile's workload power at a
layout stage from a sign-off activity file.

The targets of release 1.3's ECO (`make eco_copy`, `eco_route`,
`eco_final`, `eco_equiv`, `eco_checks` and `eco_compare`, in `flow/eco.mk`)
are no longer included by the Makefile; they run in a checkout of 50a4aa1.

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
| `eco/` | the testbench patch, the divide-by-zero vectors, and release 1.3's RTL patch and design file (used at 50a4aa1) |
| `model/` | C reference model, vector generator and its self-check |
| `tests/cases/` | vector files written by the model, and the mutant patches and harnesses of the proofs |
| `constraints/` | SDC of each level and mode |
| `flow/` | stage scripts of both levels, the written pin order and shared procedures |
| `tools/` | tool command lines, synthesis script and tool notes |
| `scripts/`, `sim/` | the project's own layout, timing, scan-shift and reset checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table and records of runs, report summaries and layout pictures |
