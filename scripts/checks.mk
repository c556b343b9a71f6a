# =============================================================================
# checks.mk : layout and timing checks beyond sign-off
# =============================================================================

CHECKS_OUT     := $(GRADE_BUILD)/checks
CHECKS_BAD     := $(CHECKS_OUT)/bad
PYTHON         := python3 -B
STA            := sta -no_splash -threads $(THREADS) -exit

CHECK_TILE     := $(GRADE_BUILD)/vdiv_tile
CHECK_TOP      := $(GRADE_BUILD)/vdiv_top
CHECK_TILE_DEF := $(CHECK_TILE)/final/vdiv_tile.def
CHECK_TOP_DEF  := $(CHECK_TOP)/final/vdiv_top.def
CHECK_TILE_LEF := $(CHECK_TILE)/views/vdiv_tile.lef
CHECK_KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach tag,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

CHECK_TARGETS  := check_flat_timing check_slvt check_tile_outline check_channels \
                  check_pin_order check_slice_sites check_ir_split

.PHONY: checks checks_bad $(CHECK_TARGETS) check_flat_timing_SS check_flat_timing_FF \
        $(addsuffix _bad,$(CHECK_TARGETS))

# Every check runs, and the target fails at the end if any of them did.
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

checks_bad:
	@failed=""; \
	for target in $(addsuffix _bad,$(CHECK_TARGETS)); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad-input checks failed:$$failed"; exit 1; fi; \
	echo "bad-input checks passed"

# $(call run_check,NAME,COMMAND) keeps the report and the script's status.
run_check = mkdir -p $(CHECKS_OUT) && set -o pipefail && $(2) 2>&1 | tee $(CHECKS_OUT)/$(1).rpt

# $(call expect_fail,NAME,COMMAND,MESSAGE) passes only when the script fails
# on the bad input and names the miss that was planted.
expect_fail = if $(2) > $(CHECKS_BAD)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; fi; \
	if [ "$$(tail -n 1 $(CHECKS_BAD)/$(1).log)" != FAIL ] || ! grep -q "$(3)" $(CHECKS_BAD)/$(1).log; then \
	  echo "$(1): the check failed without naming the planted miss"; tail -n 5 $(CHECKS_BAD)/$(1).log; exit 1; fi; \
	echo "$(1)_bad: fails as it must"

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# Setup at SS and hold at FF, one session a corner.
flat_env = CHECK_CORNER=$(1) CHECK_PLATFORM=$(PLATFORM) CHECK_VT="$(VT_LIST) $(SWAP_VT)" \
	CHECK_TOP_NETLIST=$(CHECK_TOP)/final/vdiv_top.v CHECK_TILE_NETLIST=$(CHECK_TILE)/final/vdiv_tile.v \
	CHECK_TOP_SPEF=$(CHECK_TOP)/views/vdiv_top_$(1).spef CHECK_TILE_SPEF=$(CHECK_TILE)/views/vdiv_tile_$(1).spef \
	CHECK_TOP_SDC=$(2) CHECK_SRAM_LIB=$(LIB_DIR)/fakeram7_64x256.lib

check_flat_timing: check_flat_timing_SS check_flat_timing_FF

check_flat_timing_SS check_flat_timing_FF: check_flat_timing_%:
	$(call run_check,flat_timing_$*,$(call flat_env,$*,constraints/vdiv_top_func.sdc) $(STA) scripts/flat_timing.tcl)

# The core clock at 600 ps must miss setup, and a tile SPEF without its
# first 50 nets must leave loaded nets unannotated.
check_flat_timing_bad:
	mkdir -p $(CHECKS_BAD)
	sed 's/^set clk_period .*/set clk_period 600/' constraints/vdiv_top_func.sdc > $(CHECKS_BAD)/flat_timing.sdc
	awk '/^\*D_NET/ { count++; skip = count <= 50 } skip { if (/^\*END/) skip = 0; next } { print }' \
	  $(CHECK_TILE)/views/vdiv_tile_SS.spef > $(CHECKS_BAD)/flat_timing_tile.spef
	$(call expect_fail,flat_timing,$(call flat_env,SS,$(CHECKS_BAD)/flat_timing.sdc) \
	  CHECK_TILE_SPEF=$(CHECKS_BAD)/flat_timing_tile.spef $(STA) scripts/flat_timing.tcl,setup slack at SS)
	grep -q "loaded nets without parasitics" $(CHECKS_BAD)/flat_timing.log

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
check_slvt:
	$(call run_check,slvt_share,$(PYTHON) scripts/slvt_share.py --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF))

# Every tile cell turned SLVT
check_slvt_bad:
	mkdir -p $(CHECKS_BAD)
	sed -E 's/^( +- \S+ \S+_ASAP7_75t_)[LR] /\1SL /' $(CHECK_TILE_DEF) > $(CHECKS_BAD)/slvt_tile.def
	$(call expect_fail,slvt,$(PYTHON) scripts/slvt_share.py --tile-def $(CHECKS_BAD)/slvt_tile.def --top-def $(CHECK_TOP_DEF),vdiv_tile SLVT share)

# -----------------------------------------------------------------------------
# Tile outline and utilization
# -----------------------------------------------------------------------------
outline_args = --floorplan-report $(CHECK_TILE)/reports/floorplan.rpt --settings flow/tile/settings.tcl \
	$(foreach lef,$(CHECK_KIT_LEFS),--lef $(lef))

check_tile_outline:
	$(call run_check,tile_outline,$(PYTHON) scripts/tile_outline.py --tile-def $(CHECK_TILE_DEF) $(outline_args))

# The die squared
check_tile_outline_bad:
	mkdir -p $(CHECKS_BAD)
	awk '/^DIEAREA/ { $$8 = $$7 } { print }' $(CHECK_TILE_DEF) > $(CHECKS_BAD)/outline_tile.def
	$(call expect_fail,tile_outline,$(PYTHON) scripts/tile_outline.py --tile-def $(CHECKS_BAD)/outline_tile.def $(outline_args),off 2:1)

# -----------------------------------------------------------------------------
# Channels between tiles
# -----------------------------------------------------------------------------
check_channels:
	$(call run_check,channels,$(PYTHON) scripts/channels.py --top-def $(CHECK_TOP_DEF) --tile-lef $(CHECK_TILE_LEF))

# Lane 5 moved 12 um east, which widens channel 4-5 past the limit
check_channels_bad:
	mkdir -p $(CHECKS_BAD)
	awk '/^ +- u_lane\\\[5\\\]\.u_tile / { $$7 += 12000 } { print } /^END COMPONENTS/ { exit }' \
	  $(CHECK_TOP_DEF) > $(CHECKS_BAD)/channels_top.def
	$(call expect_fail,channels,$(PYTHON) scripts/channels.py --top-def $(CHECKS_BAD)/channels_top.def --tile-lef $(CHECK_TILE_LEF),channel 4-5)

# -----------------------------------------------------------------------------
# Pin order and sides
# -----------------------------------------------------------------------------
pin_args = --order flow/top/vdiv_top.pins --tile-def $(CHECK_TILE_DEF) --tile-lef $(CHECK_TILE_LEF)

check_pin_order:
	$(call run_check,pin_order,$(PYTHON) scripts/pin_order.py --top-def $(CHECK_TOP_DEF) $(pin_args))

# op_a[0] moved to the east end of the south edge
check_pin_order_bad:
	mkdir -p $(CHECKS_BAD)
	awk '/^DIEAREA/ { east = $$7 - 2000 } /^ +- op_a\[0\] / { moving = 1 } \
	     moving && /FIXED/ { sub(/\( [0-9]+ /, "( " east " "); moving = 0 } \
	     { print } /^END PINS/ { exit }' $(CHECK_TOP_DEF) > $(CHECKS_BAD)/pin_order_top.def
	$(call expect_fail,pin_order,$(PYTHON) scripts/pin_order.py --top-def $(CHECKS_BAD)/pin_order_top.def $(pin_args),leave the written order)

# -----------------------------------------------------------------------------
# Bit-slice register sites
# -----------------------------------------------------------------------------
slice_args = --sites $(CHECK_TILE)/reports/slice_sites.txt --settings flow/tile/settings.tcl

check_slice_sites:
	$(call run_check,slice_sites,$(PYTHON) scripts/slice_sites.py --tile-def $(CHECK_TILE_DEF) $(slice_args))

# One remainder register moved 3 um west
check_slice_sites_bad:
	mkdir -p $(CHECKS_BAD)
	awk '/^ +- u_eng\\\[1\\\]\.u_engine\.pr_sum_q\\\[40\\\]/ { $$7 -= 3000 } { print }' \
	  $(CHECK_TILE_DEF) > $(CHECKS_BAD)/slice_tile.def
	$(call expect_fail,slice_sites,$(PYTHON) scripts/slice_sites.py --tile-def $(CHECKS_BAD)/slice_tile.def $(slice_args),beyond 2 um)

# -----------------------------------------------------------------------------
# IR drop shares
# -----------------------------------------------------------------------------
IR_TILE_REPORT ?= $(SIGNOFF_OUT)/vdiv_tile$(GRADE_SUFFIX)/report.json
IR_TOP_REPORT  ?= $(SIGNOFF_OUT)/vdiv_top$(GRADE_SUFFIX)/report.json

check_ir_split:
	$(call run_check,ir_split,$(PYTHON) scripts/ir_split.py --tile-report $(IR_TILE_REPORT) --top-report $(IR_TOP_REPORT))

# Reports whose top drop is 2.4%, above its share and the sum
check_ir_split_bad:
	mkdir -p $(CHECKS_BAD)
	for level in tile:0.8 top:2.4; do \
	  echo "{\"name\": \"vdiv_$${level%:*}\", \"checks\": {\"ir\": {\"status\": \"pass\", \"items\": [], \
	    \"figures\": {\"ir_drop_pct\": {\"value\": $${level#*:}}}}}}" > $(CHECKS_BAD)/ir_$${level%:*}.json; \
	done
	$(call expect_fail,ir_split,$(PYTHON) scripts/ir_split.py --tile-report $(CHECKS_BAD)/ir_tile.json --top-report $(CHECKS_BAD)/ir_top.json,above its 2% share)

# -----------------------------------------------------------------------------
# Port path report
# -----------------------------------------------------------------------------
# Buffer and hold cells between the top's inputs and their first logic. A
# report, not a check: it fails only when the netlist or a port cannot be read.
PORT_PATH_BUSES := op_a op_b op_valid op_opcode op_width op_tag res_credit rst_n ring_in_valid ring_in_data

.PHONY: port_paths
port_paths:
	$(call run_check,port_paths,$(PYTHON) scripts/port_paths.py $(CHECK_TOP)/final/vdiv_top.v --module vdiv_top \
	  --ports $(PORT_PATH_BUSES))

# -----------------------------------------------------------------------------
# Hand-off timing
# -----------------------------------------------------------------------------
# Each level's views alone in a fresh timer, with the kit's Liberty: setup at
# SS and hold at FF. Shift mode (HANDOFF_MODE=shift) fails there, because the
# kit's clock gate loses its rising arc with scan_en held high.
HANDOFF_MODE       ?= func
HANDOFF_TILE_VIEWS ?= $(CHECK_TILE)/views
HANDOFF_TOP_VIEWS  ?= $(CHECK_TOP)/views
HANDOFF_BAD_VIEWS   = $(CHECKS_BAD)/handoff_views

# $(call handoff_env,LEVEL,CORNER,VIEWS,MACRO_LIBS)
handoff_env = CHECK_LEVEL=$(1) CHECK_MODE=$(HANDOFF_MODE) CHECK_CORNER=$(2) CHECK_VIEWS=$(3) \
	CHECK_PLATFORM=$(PLATFORM) CHECK_VT="$(VT_LIST) $(SWAP_VT)" CHECK_MACRO_LIBS="$(4)"
handoff_top_libs = $(LIB_DIR)/fakeram7_64x256.lib $(HANDOFF_TILE_VIEWS)/vdiv_tile_$(1).lib

.PHONY: handoff_timing handoff_timing_bad handoff_timing_tile_SS handoff_timing_tile_FF \
        handoff_timing_top_SS handoff_timing_top_FF

handoff_timing: handoff_timing_tile_SS handoff_timing_tile_FF handoff_timing_top_SS handoff_timing_top_FF

handoff_timing_tile_SS handoff_timing_tile_FF: handoff_timing_tile_%:
	$(call run_check,handoff_tile_$(HANDOFF_MODE)_$*,$(call handoff_env,vdiv_tile,$*,$(HANDOFF_TILE_VIEWS),) \
	  $(STA) -no_init scripts/handoff_timing.tcl)

handoff_timing_top_SS handoff_timing_top_FF: handoff_timing_top_%:
	$(call run_check,handoff_top_$(HANDOFF_MODE)_$*,$(call handoff_env,vdiv_top,$*,$(HANDOFF_TOP_VIEWS),$(call handoff_top_libs,$*)) \
	  $(STA) -no_init scripts/handoff_timing.tcl)

# The tile's views without their SPEF, and then with the committed SDC, which
# still sources sign-off's sdc.tcl
handoff_timing_bad:
	rm -rf $(HANDOFF_BAD_VIEWS) && mkdir -p $(HANDOFF_BAD_VIEWS)
	cp $(HANDOFF_TILE_VIEWS)/vdiv_tile.v $(HANDOFF_TILE_VIEWS)/vdiv_tile_func_SS.sdc $(HANDOFF_BAD_VIEWS)
	$(call expect_fail,handoff_spef,$(call handoff_env,vdiv_tile,SS,$(HANDOFF_BAD_VIEWS),) \
	  $(STA) -no_init scripts/handoff_timing.tcl,vdiv_tile_SS.spef is missing)
	ln -s $(abspath $(HANDOFF_TILE_VIEWS))/vdiv_tile_SS.spef $(HANDOFF_BAD_VIEWS)
	cp constraints/vdiv_tile_func.sdc $(HANDOFF_BAD_VIEWS)/vdiv_tile_func_SS.sdc
	$(call expect_fail,handoff_sdc,$(call handoff_env,vdiv_tile,SS,$(HANDOFF_BAD_VIEWS),) \
	  $(STA) -no_init scripts/handoff_timing.tcl,does not stand alone)

# -----------------------------------------------------------------------------
# Closing notes
# -----------------------------------------------------------------------------
# One page of closing figures for each level, from a whole sign-off run and
# the reports of the checks above. RUN names that run and COMMIT its sources.
CLOSING_SIGNOFF := $(SIGNOFF_OUT)
CLOSING_DOC     := doc
CLOSING_BAD      = $(CHECKS_BAD)/closing

closing_note = $(PYTHON) scripts/closing_note.py --run "$(RUN)" --commit "$(COMMIT)" --grade "$(GRADE_SUFFIX)"

.PHONY: closing_notes closing_notes_bad

closing_notes:
	@if [ -z "$(RUN)" ] || [ -z "$(COMMIT)" ]; then \
	  echo "closing_notes: give RUN=<sign-off run> and COMMIT=<its commit>"; exit 1; fi
	$(closing_note) --level vdiv_tile --report $(CLOSING_SIGNOFF)/vdiv_tile$(GRADE_SUFFIX)/report.json \
	  --checks $(CHECKS_OUT) --out $(CLOSING_DOC)/closing_vdiv_tile$(GRADE_SUFFIX).rst
	$(closing_note) --level vdiv_top --report $(CLOSING_SIGNOFF)/vdiv_top$(GRADE_SUFFIX)/report.json \
	  --tile-report $(CLOSING_SIGNOFF)/vdiv_tile$(GRADE_SUFFIX)/report.json --checks $(CHECKS_OUT) \
	  --out $(CLOSING_DOC)/closing_vdiv_top$(GRADE_SUFFIX).rst

# The tile's report without its workload power, and then the SLVT report
# with one row cut short. Neither may give a note.
closing_notes_bad: RUN = bad_input
closing_notes_bad: COMMIT = 0000000
closing_notes_bad:
	rm -rf $(CLOSING_BAD) && mkdir -p $(CLOSING_BAD)/checks
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  del report["checks"]["power"]["figures"]["power_mw"]; report["figures"].pop("power_mw", None); \
	  json.dump(report, open(sys.argv[2], "w"))' \
	  $(CLOSING_SIGNOFF)/vdiv_tile$(GRADE_SUFFIX)/report.json $(CLOSING_BAD)/vdiv_tile_report.json
	$(call expect_fail,closing_power,$(closing_note) --level vdiv_tile --report $(CLOSING_BAD)/vdiv_tile_report.json \
	  --checks $(CHECKS_OUT) --out $(CLOSING_BAD)/closing_vdiv_tile.rst,no figure power_mw)
	cp $(addprefix $(CHECKS_OUT)/,slvt_share.rpt flat_timing_SS.rpt flat_timing_FF.rpt slice_sites.rpt) $(CLOSING_BAD)/checks
	sed -i -E 's/^(vdiv_tile +[0-9]+ +[0-9]+).*/\1/' $(CLOSING_BAD)/checks/slvt_share.rpt
	$(call expect_fail,closing_slvt,$(closing_note) --level vdiv_tile --report $(CLOSING_SIGNOFF)/vdiv_tile$(GRADE_SUFFIX)/report.json \
	  --checks $(CLOSING_BAD)/checks --out $(CLOSING_BAD)/closing_vdiv_tile.rst,slvt_share.rpt:[0-9]*: cannot read)
	test ! -e $(CLOSING_BAD)/closing_vdiv_tile.rst

# -----------------------------------------------------------------------------
# Both grades side by side
# -----------------------------------------------------------------------------
# runs/grades.rst from whole sign-off runs of both grades in this build
# folder and their own checks. RUN and RUN_1GHZ name the runs, COMMIT their
# sources.
GRADES_TABLE := runs/grades.rst
grade_args = --grade "900 MHz" - $(SIGNOFF_OUT) build/checks build $(1) \
	--grade "1.0 GHz" _1ghz $(SIGNOFF_OUT) $(2) build/1ghz $(3)

.PHONY: grade_table grade_table_bad

grade_table:
	@if [ -z "$(RUN)" ] || [ -z "$(RUN_1GHZ)" ] || [ -z "$(COMMIT)" ]; then \
	  echo "grade_table: give RUN=<900 MHz run>, RUN_1GHZ=<1.0 GHz run> and COMMIT=<their commit>"; exit 1; fi
	$(PYTHON) scripts/grade_table.py --commit "$(COMMIT)" --out $(GRADES_TABLE) \
	  $(call grade_args,$(RUN),build/1ghz/checks,$(RUN_1GHZ))

# The 1.0 GHz grade's checks given as the 900 MHz grade's: not of that layout
grade_table_bad:
	mkdir -p $(CHECKS_BAD)
	$(call expect_fail,grade_table,$(PYTHON) scripts/grade_table.py --commit bad --out $(CHECKS_BAD)/grades.rst \
	  --grade "900 MHz" - $(SIGNOFF_OUT) build/1ghz/checks build bad \
	  --grade "1.0 GHz" _1ghz $(SIGNOFF_OUT) build/1ghz/checks build/1ghz bad,not of that layout)
	test ! -e $(CHECKS_BAD)/grades.rst

# -----------------------------------------------------------------------------
# Power and area breakdown
# -----------------------------------------------------------------------------
# Workload power, cells and area of both levels by group, from a sign-off run
# and the layouts that it read. breakdown takes this grade's sign-off and
# build folders, breakdown_record both grades from the folders given. RUN
# and RUN_1GHZ name the sign-off runs, COMMIT their sources.
BREAKDOWN_LEFS         := $(wildcard $(PLATFORM)/lef/asap7sc7p5t_*.lef)
BREAKDOWN_LIMITS       := signoff/vdiv_top.limits.toml
BREAKDOWN_GRADE        := $(if $(GRADE_SUFFIX),1.0 GHz,900 MHz)
BREAKDOWN_SIGNOFF      ?= $(SIGNOFF_OUT)
BREAKDOWN_LAYOUT       ?= $(GRADE_BUILD)
BREAKDOWN_SIGNOFF_900  ?= $(SIGNOFF_OUT)
BREAKDOWN_LAYOUT_900   ?= build
BREAKDOWN_SIGNOFF_1GHZ ?= $(SIGNOFF_OUT)
BREAKDOWN_LAYOUT_1GHZ  ?= build/1ghz
BREAKDOWN_RECORD       ?= runs/breakdown.rst
BREAKDOWN_BAD           = $(CHECKS_BAD)/breakdown

breakdown = $(PYTHON) scripts/breakdown.py --limits $(BREAKDOWN_LIMITS) $(addprefix --lef ,$(BREAKDOWN_LEFS))

# $(call breakdown_levels,GRADE,RUN,SIGNOFF,SUFFIX,LAYOUT)
breakdown_levels = --level "$(1)" $(2) $(3)/vdiv_tile$(4) $(5)/vdiv_tile \
	--level "$(1)" $(2) $(3)/vdiv_top$(4) $(5)/vdiv_top

breakdown_command = make breakdown_record RUN=$(RUN) RUN_1GHZ=$(RUN_1GHZ) COMMIT=$(COMMIT) \
	BREAKDOWN_SIGNOFF_900=$(BREAKDOWN_SIGNOFF_900) BREAKDOWN_LAYOUT_900=$(BREAKDOWN_LAYOUT_900) \
	BREAKDOWN_SIGNOFF_1GHZ=$(BREAKDOWN_SIGNOFF_1GHZ) BREAKDOWN_LAYOUT_1GHZ=$(BREAKDOWN_LAYOUT_1GHZ) \
	BREAKDOWN_RECORD=$(BREAKDOWN_RECORD)

.PHONY: breakdown breakdown_record breakdown_bad

breakdown:
	@if [ -z "$(RUN)" ]; then echo "breakdown: give RUN=<sign-off run>"; exit 1; fi
	$(call run_check,breakdown,$(breakdown) --title "Power and area by group" --out $(CHECKS_OUT)/breakdown.rst \
	  $(call breakdown_levels,$(BREAKDOWN_GRADE),$(RUN),$(BREAKDOWN_SIGNOFF),$(GRADE_SUFFIX),$(BREAKDOWN_LAYOUT)))

breakdown_record:
	@if [ -z "$(RUN)" ] || [ -z "$(RUN_1GHZ)" ] || [ -z "$(COMMIT)" ]; then \
	  echo "breakdown_record: give RUN=<900 MHz run>, RUN_1GHZ=<1.0 GHz run> and COMMIT=<their commit>"; exit 1; fi
	$(breakdown) --title "Power and area by group of commit $(COMMIT)" --commit $(COMMIT) \
	  --command "$(strip $(breakdown_command))" --out $(BREAKDOWN_RECORD) \
	  $(call breakdown_levels,900 MHz,$(RUN),$(BREAKDOWN_SIGNOFF_900),,$(BREAKDOWN_LAYOUT_900)) \
	  $(call breakdown_levels,1.0 GHz,$(RUN_1GHZ),$(BREAKDOWN_SIGNOFF_1GHZ),_1ghz,$(BREAKDOWN_LAYOUT_1GHZ))

# The tile's power table cut 100 rows short, and then its report with the
# workload power 1% above what the instances add up to
breakdown_bad: bad_level = $(BREAKDOWN_BAD)/vdiv_tile$(GRADE_SUFFIX)
breakdown_bad: good_level = $(BREAKDOWN_SIGNOFF)/vdiv_tile$(GRADE_SUFFIX)
breakdown_bad: bad_args = --title bad --out $(BREAKDOWN_BAD)/breakdown.rst \
	--level "$(BREAKDOWN_GRADE)" bad_input $(bad_level) $(BREAKDOWN_LAYOUT)/vdiv_tile
breakdown_bad:
	rm -rf $(BREAKDOWN_BAD) && mkdir -p $(bad_level)/power $(bad_level)/activity
	cp $(good_level)/report.json $(bad_level)
	cp $(good_level)/activity/activity.tcl $(bad_level)/activity
	head -n -100 $(good_level)/power/instances.tsv > $(bad_level)/power/instances.tsv
	$(call expect_fail,breakdown_table,$(breakdown) $(bad_args),instances.tsv lists)
	cp $(good_level)/power/instances.tsv $(bad_level)/power
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["power_mw"] *= 1.01; json.dump(report, open(sys.argv[1], "w"))' $(bad_level)/report.json
	$(call expect_fail,breakdown_total,$(breakdown) $(bad_args),beyond 0.5%)
	test ! -e $(BREAKDOWN_BAD)/breakdown.rst

# -----------------------------------------------------------------------------
# Release against release
# -----------------------------------------------------------------------------
# Both levels of both grades of two releases side by side, from their sign-off
# runs and the layouts that they read. BASE_RUN, BASE_RUN_1GHZ and BASE_COMMIT
# name the earlier release's runs and commit, RUN, RUN_1GHZ and COMMIT the
# newer one's. The earlier release's folders have no default.
COMPARE_BASE_RELEASE      ?= 1.1
COMPARE_RELEASE           ?= 1.2
COMPARE_BASE_SIGNOFF_900  ?=
COMPARE_BASE_LAYOUT_900   ?=
COMPARE_BASE_SIGNOFF_1GHZ ?=
COMPARE_BASE_LAYOUT_1GHZ  ?=
COMPARE_SIGNOFF_900       ?= $(SIGNOFF_OUT)
COMPARE_LAYOUT_900        ?= build
COMPARE_SIGNOFF_1GHZ      ?= $(SIGNOFF_OUT)
COMPARE_LAYOUT_1GHZ       ?= build/1ghz
COMPARE_RECORD            ?= runs/release_$(subst .,_,$(COMPARE_RELEASE))_against_$(subst .,_,$(COMPARE_BASE_RELEASE)).rst
COMPARE_BAD                = $(CHECKS_BAD)/release_compare

release_compare = $(PYTHON) scripts/release_compare.py --limits $(BREAKDOWN_LIMITS) $(addprefix --lef ,$(BREAKDOWN_LEFS))

# $(call compare_levels,GRADE,SUFFIX,BASE_RUN,BASE_SIGNOFF,BASE_LAYOUT,RUN,SIGNOFF,LAYOUT)
compare_levels = $(foreach level,vdiv_tile vdiv_top,--level "$(1)" \
	$(3) $(4)/$(level)$(2) $(5)/$(level) $(6) $(7)/$(level)$(2) $(8)/$(level))

compare_all_levels = \
	$(call compare_levels,900 MHz,,$(BASE_RUN),$(COMPARE_BASE_SIGNOFF_900),$(COMPARE_BASE_LAYOUT_900),$(RUN),$(COMPARE_SIGNOFF_900),$(COMPARE_LAYOUT_900)) \
	$(call compare_levels,1.0 GHz,_1ghz,$(BASE_RUN_1GHZ),$(COMPARE_BASE_SIGNOFF_1GHZ),$(COMPARE_BASE_LAYOUT_1GHZ),$(RUN_1GHZ),$(COMPARE_SIGNOFF_1GHZ),$(COMPARE_LAYOUT_1GHZ))

compare_command = make release_compare COMPARE_BASE_RELEASE=$(COMPARE_BASE_RELEASE) COMPARE_RELEASE=$(COMPARE_RELEASE) \
	BASE_RUN=$(BASE_RUN) BASE_RUN_1GHZ=$(BASE_RUN_1GHZ) BASE_COMMIT=$(BASE_COMMIT) \
	RUN=$(RUN) RUN_1GHZ=$(RUN_1GHZ) COMMIT=$(COMMIT) \
	COMPARE_BASE_SIGNOFF_900=$(COMPARE_BASE_SIGNOFF_900) COMPARE_BASE_LAYOUT_900=$(COMPARE_BASE_LAYOUT_900) \
	COMPARE_BASE_SIGNOFF_1GHZ=$(COMPARE_BASE_SIGNOFF_1GHZ) COMPARE_BASE_LAYOUT_1GHZ=$(COMPARE_BASE_LAYOUT_1GHZ) \
	COMPARE_SIGNOFF_900=$(COMPARE_SIGNOFF_900) COMPARE_LAYOUT_900=$(COMPARE_LAYOUT_900) \
	COMPARE_SIGNOFF_1GHZ=$(COMPARE_SIGNOFF_1GHZ) COMPARE_LAYOUT_1GHZ=$(COMPARE_LAYOUT_1GHZ) \
	COMPARE_RECORD=$(COMPARE_RECORD)

.PHONY: release_compare release_compare_bad

compare_missing = $(strip $(foreach variable,BASE_RUN BASE_RUN_1GHZ BASE_COMMIT RUN RUN_1GHZ COMMIT \
	COMPARE_BASE_SIGNOFF_900 COMPARE_BASE_LAYOUT_900 COMPARE_BASE_SIGNOFF_1GHZ COMPARE_BASE_LAYOUT_1GHZ, \
	$(if $($(variable)),,$(variable))))

release_compare:
	@if [ -n "$(compare_missing)" ]; then echo "release_compare: give $(compare_missing)"; exit 1; fi
	$(release_compare) --release $(COMPARE_BASE_RELEASE) $(BASE_COMMIT) --release $(COMPARE_RELEASE) $(COMMIT) \
	  --command "$(strip $(compare_command))" --out $(COMPARE_RECORD) $(compare_all_levels)

# This grade's newer runs against themselves: the tile's report without its
# ir check, then without one hold figure, and then a top layout folder that
# is not there. None may give a record.
release_compare_bad: good_signoff = $(if $(GRADE_SUFFIX),$(COMPARE_SIGNOFF_1GHZ),$(COMPARE_SIGNOFF_900))
release_compare_bad: good_layout = $(if $(GRADE_SUFFIX),$(COMPARE_LAYOUT_1GHZ),$(COMPARE_LAYOUT_900))
release_compare_bad: bad_signoff = $(COMPARE_BAD)/signoff
release_compare_bad: bad_tile = $(bad_signoff)/vdiv_tile$(GRADE_SUFFIX)
release_compare_bad: bad_args = --release 1.1 bad --release 1.2 bad --out $(COMPARE_BAD)/release_compare.rst \
	$(call compare_levels,$(BREAKDOWN_GRADE),$(GRADE_SUFFIX),good,$(good_signoff),$(good_layout),bad_input,$(bad_signoff),$(good_layout))
release_compare_bad:
	rm -rf $(COMPARE_BAD) && mkdir -p $(bad_tile)
	ln -s $(abspath $(good_signoff))/vdiv_top$(GRADE_SUFFIX) $(bad_signoff)/vdiv_top$(GRADE_SUFFIX)
	ln -s $(abspath $(good_signoff))/vdiv_tile$(GRADE_SUFFIX)/power $(bad_tile)/power
	ln -s $(abspath $(good_signoff))/vdiv_tile$(GRADE_SUFFIX)/activity $(bad_tile)/activity
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(good_signoff)/vdiv_tile$(GRADE_SUFFIX)/report.json $(bad_tile)/report.json
	$(call expect_fail,release_compare_ir,$(release_compare) $(bad_args),has no ir check)
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["hold_slack_shift_FF_ns"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(good_signoff)/vdiv_tile$(GRADE_SUFFIX)/report.json $(bad_tile)/report.json
	$(call expect_fail,release_compare_hold,$(release_compare) $(bad_args),gives no figure hold_slack_shift_FF_ns)
	cp $(good_signoff)/vdiv_tile$(GRADE_SUFFIX)/report.json $(bad_tile)/report.json
	$(call expect_fail,release_compare_folder,$(release_compare) $(subst $(good_layout)/vdiv_top,$(COMPARE_BAD)/vdiv_top,$(bad_args)),there is no folder $(COMPARE_BAD)/vdiv_top)
	test ! -e $(COMPARE_BAD)/release_compare.rst
