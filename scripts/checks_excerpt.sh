#!/usr/bin/env bash
# =============================================================================
# checks_excerpt.sh : one text file of the own checks' reports of a build
# =============================================================================
# Usage: scripts/checks_excerpt.sh BUILD_DIR [eco] > runs/reports/checks*.txt
# BUILD_DIR is build or build/1ghz. Each report of BUILD_DIR/checks (the
# summary lines of the timing reports) and the PASS and FAIL lines of each
# simulation log are written under a heading. With eco, the reports of the
# ECO'd top's own checks (BUILD_DIR/checks_eco and sim_eco) are taken, which
# leave out the tile's hand-off timing and simulations.
# A missing report or log stops the script with an error.
set -euo pipefail
build=${1:?give the build folder, build or build/1ghz}
eco=${2:-}

checks=checks
sim=sim
reports="flat_timing_SS flat_timing_FF slvt_share tile_outline channels pin_order ir_split slice_sites
         handoff_tile_func_SS handoff_tile_func_FF handoff_top_func_SS handoff_top_func_FF port_paths"
logs="scan_shift_tile:tile/scan_shift.log scan_shift_top:top/scan_shift.log
      reset_x_tile:reset_tile/reset_x.log reset_x_top:reset_top/reset_x.log crossing_unit:crossing/crossing.log"
if [ "$eco" = eco ]; then
    checks=checks_eco
    sim=sim_eco
    reports="flat_timing_SS flat_timing_FF slvt_share tile_outline channels pin_order ir_split slice_sites
             handoff_top_func_SS handoff_top_func_FF port_paths"
    logs="scan_shift_top:top/scan_shift.log reset_x_top:reset_top/reset_x.log crossing_unit:crossing/crossing.log"
elif [ -n "$eco" ]; then
    echo "checks_excerpt: the second argument is eco or nothing" >&2
    exit 1
fi

echo "# written by scripts/checks_excerpt.sh from the reports of $build/$checks"

for name in $reports; do
    report=$build/$checks/$name.rpt
    [ -s "$report" ] || { echo "checks_excerpt: $report is missing" >&2; exit 1; }
    echo "== $name"
    case $name in
        # The timing reports end in their paths; the summary lines suffice.
        flat_timing_*|handoff_*)
            grep -E '^(corner|level|mode|sdc|unannotated|setup WNS|setup TNS|hold WNS|hold TNS|PASS|FAIL)' "$report" ;;
        *)
            cat "$report" ;;
    esac
done
for pair in $logs; do
    log=$build/$sim/${pair#*:}
    [ -s "$log" ] || { echo "checks_excerpt: $log is missing" >&2; exit 1; }
    echo "== ${pair%%:*}"
    grep -E '^(PASS|FAIL)' "$log"
done
