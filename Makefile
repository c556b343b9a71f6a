# =============================================================================
# Makefile : builds, checks and hand-off views of Lijiang-VDIV
# =============================================================================

SHELL       := /bin/bash
BUILD       := build
LEVELS      := vdiv_tile vdiv_top

.PHONY: all help ci bench early signoff clean bench-tile bench-top early-tile early-top

all: help

help:
	@echo "make model-check   C model self-check"
	@echo "make cases         regenerate tests/cases"
	@echo "make bench         testbench on RTL through sign-off at both levels"
	@echo "make ci            the continuous-integration set"
	@echo "make signoff       every level to GDS and the whole sign-off"
	@echo "GRADE=1ghz         any of these for the 1.0 GHz speed grade (build/1ghz)"

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage depends on the stamps of its committed inputs, not on the files, so
# that a fresh checkout over a kept build folder redoes only what changed.
HASH_DIR := $(BUILD)/hash
hashed    = $(patsubst %,$(HASH_DIR)/%.md5,$(1))

# The temporary file is named by process, so that two makes sharing the
# build folder never take each other's.
$(HASH_DIR)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

.PHONY: FORCE
FORCE:

.PRECIOUS: $(HASH_DIR)/%.md5

include flow/grade.mk
include tools/tools.mk
include model/model.mk
include sim/sim.mk
include scripts/checks.mk
-include flow/tile.mk
-include flow/top.mk

# -----------------------------------------------------------------------------
# Testbench through sign-off
# -----------------------------------------------------------------------------
CI_OUT        := $(BUILD)/ci
BENCH_CHECKS  := lock,design,bench,mutants

bench: bench-tile bench-top

# The top testbench in tb/ is frozen, and the tests added since are a patch
# in eco/. The top's bench reads a patched copy in the build folder.
BENCH_COPY  := $(BUILD)/bench
BENCH_STAMP := $(BENCH_COPY)/tb_applied.txt

.PHONY: bench_copy

bench_copy: $(BENCH_STAMP)

# The copy is made in a folder of its own and moved into place whole, so that
# a reader never sees it half patched.
$(BENCH_STAMP): $(call hashed,$(wildcard tb/*.sv) eco/tb.patch)
	set -e; copy=$(BENCH_COPY).$$$$; rm -rf $$copy; mkdir -p $$copy; \
	cp -r tb $$copy/tb; \
	patch -p1 --no-backup-if-mismatch -d $$copy < eco/tb.patch; \
	md5sum eco/tb.patch > $$copy/$(notdir $@); \
	rm -rf $(BENCH_COPY); mv $$copy $(BENCH_COPY)

# The top's mutants take the longest, so it gets the larger share of the
# cores that the flow lane leaves.
BENCH_JOBS_TILE := 4
BENCH_JOBS_TOP  := 9

bench-tile: bench_copy
	signoff run signoff/vdiv_tile.toml -j $(BENCH_JOBS_TILE) --only $(BENCH_CHECKS) --out $(CI_OUT)/bench_tile

bench-top: bench_copy
	signoff run signoff/vdiv_top.toml -j $(BENCH_JOBS_TOP) --only $(BENCH_CHECKS) --out $(CI_OUT)/bench_top

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------
# Both levels from the RTL to GDS and views, the whole sign-off of the tile
# and then of the top (which needs the tile's pass on the same GDS), the
# project's own checks, and the equivalence of the routed top with the RTL.
# Every part runs; the target fails if any part did.
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv. GRADE
# picks the speed grade's layouts and sign-off configurations.
SIGNOFF_CHECKS := checks scan_shift_tile scan_shift_top reset_x_tile reset_x_top crossing_unit ring_channel \
                  handoff_timing port_paths

SIGNOFF_FAILED := $(GRADE_BUILD)/signoff_failed.txt
SIGNOFF_FLAGS  :=
SIGNOFF_JOBS   := 6

signoff:
	mkdir -p $(GRADE_BUILD) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory tile_final top_final bench_copy || echo layout >> $(SIGNOFF_FAILED)
	signoff run $(TILE_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo vdiv_tile >> $(SIGNOFF_FAILED)
	signoff run $(TOP_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo vdiv_top >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || echo checks >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory top_equiv || echo top_equiv >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi

# -----------------------------------------------------------------------------
# Early sign-off: constraints and taps before routing
# -----------------------------------------------------------------------------
early: early-tile early-top

early-tile: $(TILE_OUT)/6_placed.odb
	signoff run $(TILE_SIGNOFF) --early $(TILE_OUT)/6_placed.def --out $(CI_OUT)/early_tile$(GRADE_SUFFIX)

early-top: $(TOP_OUT)/3_place.odb tile_views
	signoff run $(TOP_SIGNOFF) --early $(TOP_OUT)/3_place.def --out $(CI_OUT)/early_top$(GRADE_SUFFIX)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Three lanes run side by side: the benches of both levels through sign-off,
# and the flow with its checks. Every step runs even when an earlier one
# failed; each step's log is printed after the lanes end, and the last line
# counts the steps.
CI_LANE_QUICK := model-check reset_x_tile reset_x_top crossing_unit crossing_unit_bad ring_channel \
                 ring_channel_bad
CI_LANE_BENCH := bench-tile bench-top
CI_LANE_FLOW  := tile_placed tile_check tile_check_bad tile_equiv early-tile early-top top_cts_summary
CI_LOGS       := $(CI_OUT)/logs

# The testbench copy is made before the lanes start, because both bench
# lanes read it and two makes would otherwise patch it at once.
ci:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory bench_copy > $(CI_LOGS)/bench_copy.log 2>&1 || { cat $(CI_LOGS)/bench_copy.log; exit 1; }
	@run_lane() { \
	    for step in "$$@"; do \
	        if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then \
	            echo pass > $(CI_LOGS)/$$step.status; \
	        else \
	            echo fail > $(CI_LOGS)/$$step.status; \
	        fi; \
	    done; \
	}; \
	run_lane $(CI_LANE_QUICK) $(CI_LANE_FLOW) & \
	run_lane bench-tile & \
	run_lane bench-top & \
	wait; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_LANE_QUICK) $(CI_LANE_BENCH) $(CI_LANE_FLOW); do \
	    echo "=== $$step"; \
	    tail -n 40 $(CI_LOGS)/$$step.log; \
	    if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = pass ]; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        failures="$$failures $$step"; \
	    fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
