# =============================================================================
# Makefile : builds, checks and hand-off views of Lijiang-VDIV
# =============================================================================

SHELL       := /bin/bash
BUILD       := build
LEVELS      := vdiv_tile vdiv_top

.PHONY: all help ci bench early signoff clean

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

include tools/tools.mk
include model/model.mk
-include flow/tile.mk
-include flow/top.mk
