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

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage depends on the stamps of its committed inputs, not on the files, so
# that a fresh checkout over a kept build folder redoes only what changed.
HASH_DIR := $(BUILD)/hash
hashed    = $(patsubst %,$(HASH_DIR)/%.md5,$(1))

$(HASH_DIR)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.PRECIOUS: $(HASH_DIR)/%.md5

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

bench-tile:
	signoff run signoff/vdiv_tile.toml --only $(BENCH_CHECKS) --out $(CI_OUT)/bench_tile

bench-top:
	signoff run signoff/vdiv_top.toml --only $(BENCH_CHECKS) --out $(CI_OUT)/bench_top

# -----------------------------------------------------------------------------
# Early sign-off: constraints and taps before routing
# -----------------------------------------------------------------------------
early: early-tile early-top

early-tile: $(TILE_OUT)/6_placed.odb
	signoff run signoff/vdiv_tile.toml --early $(TILE_OUT)/6_placed.def --out $(CI_OUT)/early_tile

early-top: $(TOP_OUT)/3_place.odb
	signoff run signoff/vdiv_top.toml --early $(TOP_OUT)/3_place.def --out $(CI_OUT)/early_top

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Each step runs even when an earlier one failed, and the last line counts
# them.
CI_STEPS := model-check reset_x_tile reset_x_top crossing_unit crossing_unit_bad \
            bench-tile bench-top tile_placed tile_check tile_check_bad tile_equiv \
            early-tile early-top

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        failures="$$failures $$step"; \
	    fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
