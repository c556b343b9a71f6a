# =============================================================================
# eco.mk : divide-by-zero ECO on the routed top of release 1.2
# =============================================================================
# Included by the Makefile after flow/top.mk. The patches in eco/ are applied
# to copies of rtl/ and tb/ in the build folder, which the patched synthesis,
# the ECO stage and the ECO's sign-off read. rtl/ and tb/ stay as frozen.

ECO_COPY      := build/eco
ECO_RTL       := $(ECO_COPY)/rtl
ECO_TB        := $(ECO_COPY)/tb
ECO_STAMP     := $(ECO_COPY)/rtl_applied.txt
ECO_TB_STAMP  := $(ECO_COPY)/tb_applied.txt

.PHONY: eco_copy eco_synth eco_patch

# -----------------------------------------------------------------------------
# Patched copies
# -----------------------------------------------------------------------------
# The RTL and the testbench are copied and patched apart, so that a change of
# the testbench leaves the ECO's layout as it is.
eco_copy: $(ECO_STAMP) $(ECO_TB_STAMP)

$(ECO_STAMP): $(call hashed,$(wildcard rtl/*.sv rtl/macros/*.sv) eco/rtl.patch)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_COPY)
	cp -r rtl $(ECO_RTL)
	patch -p1 --no-backup-if-mismatch -d $(ECO_COPY) < eco/rtl.patch
	md5sum eco/rtl.patch > $@

$(ECO_TB_STAMP): $(call hashed,$(wildcard tb/*.sv) eco/tb.patch)
	rm -rf $(ECO_TB)
	mkdir -p $(ECO_COPY)
	cp -r tb $(ECO_TB)
	patch -p1 --no-backup-if-mismatch -d $(ECO_COPY) < eco/tb.patch
	md5sum eco/tb.patch > $@

# -----------------------------------------------------------------------------
# Patched synthesis and the patch
# -----------------------------------------------------------------------------
# The patched top is synthesized as release 1.2's top is, against the same
# views. Its ends are then set against release 1.2's netlist.
ECO_OUT       := $(GRADE_BUILD)/vdiv_top_eco
ECO_NETLIST   := $(ECO_OUT)/synth/vdiv_top.v
ECO_PATCH     := $(ECO_OUT)/patch/patch.tcl
ECO_LIBERTY   := $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,$(VT_LIST),$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
                 $(foreach vt,$(VT_LIST),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

eco_synth: $(ECO_NETLIST)
eco_patch: $(ECO_PATCH)

$(ECO_NETLIST): private export SYNTH_GATE_BITS := $(TOP_GATE_BITS)

$(ECO_NETLIST): $(ECO_STAMP) $(GRADE_STAMP) $(TOP_MACRO_LIBS) $(call hashed,$(TOP_SDC) $(SYNTH_SCRIPT))
	$(call synth_level,vdiv_top,$(ECO_OUT)/synth,$(ECO_RTL)/vdiv_pkg.sv $(ECO_RTL)/vdiv_top.sv,$(ECO_RTL),$(TOP_SDC),$(TOP_BLACKBOXES),$(TOP_MACRO_LIBS))

$(ECO_PATCH): $(ECO_NETLIST) $(TOP_NETLIST) $(TOP_OUT)/6_eco.odb $(call hashed,scripts/eco_patch.py)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_patch.py --frozen $(TOP_NETLIST) --patched $(ECO_NETLIST) \
	  --layout-def $(TOP_OUT)/6_eco.def --lib $(ECO_LIBERTY) --tcl $@ --report $(dir $@)/patch.rpt

# -----------------------------------------------------------------------------
# ECO stage on the routed top
# -----------------------------------------------------------------------------
.PHONY: eco_route

eco_route: $(ECO_OUT)/7_dbz.odb

$(ECO_OUT)/7_dbz.odb: $(ECO_PATCH) $(TOP_OUT)/6_eco.odb \
                      $(call hashed,flow/top/eco_dbz.tcl flow/top/eco_edit.tcl flow/top/eco_held_route.tcl $(TOP_PROCS))
	$(call pnr_stage,flow/top/eco_dbz.tcl,$(ECO_OUT)/logs/7_dbz.log,\
	  $(TOP_ENV) FLOW_OUT=$(ECO_OUT) FLOW_ECO_START=$(TOP_OUT) FLOW_ECO_PATCH=$(ECO_PATCH) FLOW_ECO_ROUTER="$(PNR)")

# -----------------------------------------------------------------------------
# GDS, picture and hand-off views of the ECO'd top
# -----------------------------------------------------------------------------
# The hand-off scripts of release 1.2 read a level's final database as
# 6_eco.odb in its folder, so the ECO's database is copied under that name.
ECO_FINAL := $(ECO_OUT)/final
ECO_VIEWS := $(ECO_OUT)/views
ECO_VIEW_ENV := $(TOP_ENV) FLOW_OUT=$(ECO_OUT) FLOW_VIEWS=$(ECO_VIEWS) FLOW_VIEW_SDCS="$(TOP_VIEW_SDCS)"

.PHONY: eco_gds eco_picture eco_views eco_final

eco_gds:     $(ECO_FINAL)/vdiv_top.gds
eco_picture: $(ECO_FINAL)/vdiv_top.png
eco_views:   $(ECO_VIEWS)/vdiv_top.lef $(ECO_VIEWS)/vdiv_top.v \
             $(foreach corner,$(TOP_CORNERS),$(ECO_VIEWS)/vdiv_top_$(corner).lib \
               $(ECO_VIEWS)/vdiv_top_func_$(corner).sdc $(ECO_VIEWS)/vdiv_top_shift_$(corner).sdc)
eco_final:   eco_gds eco_picture eco_views

$(ECO_OUT)/6_eco.odb: $(ECO_OUT)/7_dbz.odb
	cp $< $@

$(ECO_FINAL)/vdiv_top.gds: $(ECO_OUT)/7_dbz.odb $(TOP_TILE_GDS) $(call hashed,flow/top/gds.py)
	$(KLAYOUT) -r flow/top/gds.py -rd def_file=$(ECO_FINAL)/vdiv_top.def \
	  -rd lefs="$(KIT_LEFS) $(SRAM_LEF) $(abspath $(TOP_TILE_LEF))" -rd cells="$(KIT_GDS) $(TOP_TILE_GDS)" \
	  -rd empty=fakeram7_64x256 -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd top=vdiv_top -rd out=$@ > $(ECO_OUT)/logs/8_gds.log 2>&1

$(ECO_FINAL)/vdiv_top.png: $(ECO_OUT)/7_dbz.odb $(TOP_TILE_LEF) $(call hashed,flow/common/picture.py)
	$(KLAYOUT) -r flow/common/picture.py -rd def_file=$(ECO_FINAL)/vdiv_top.def \
	  -rd lefs="$(KIT_LEFS) $(SRAM_LEF) $(TOP_TILE_LEF)" -rd size=1000 -rd out=$@ > $(ECO_OUT)/logs/8_picture.log 2>&1

$(ECO_VIEWS)/vdiv_top.lef: $(ECO_OUT)/6_eco.odb $(call hashed,flow/top/abstract.tcl)
	$(call pnr_stage,flow/top/abstract.tcl,$(ECO_OUT)/logs/8_abstract.log,$(ECO_VIEW_ENV))

$(ECO_VIEWS)/vdiv_top_%.lib $(ECO_VIEWS)/vdiv_top_func_%.sdc $(ECO_VIEWS)/vdiv_top_shift_%.sdc: \
    $(ECO_OUT)/6_eco.odb $(call hashed,flow/top/views.tcl $(TOP_VIEW_SDCS) $(TOP_SCRIPTS))
	$(call pnr_stage,flow/top/views.tcl,$(ECO_OUT)/logs/8_views_$*.log,$(ECO_VIEW_ENV) FLOW_CORNER=$*)

$(ECO_VIEWS)/vdiv_top.v: $(ECO_OUT)/7_dbz.odb
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_FINAL)/vdiv_top.v $@

# -----------------------------------------------------------------------------
# Own checks on the ECO'd top
# -----------------------------------------------------------------------------
# The checks of release 1.2's top, run again on the ECO's layout and views and
# on the patched RTL, each in folders of its own.
ECO_CHECK_VARS := CHECK_TOP=$(ECO_OUT) CHECKS_OUT=$(GRADE_BUILD)/checks_eco \
                  IR_TOP_REPORT=$(SIGNOFF_OUT)/vdiv_top_eco$(GRADE_SUFFIX)/report.json \
                  HANDOFF_TOP_VIEWS=$(ECO_VIEWS) \
                  SIM_OUT=$(GRADE_BUILD)/sim_eco SIM_TOP_NETLIST=$(ECO_FINAL)/vdiv_top.v \
                  SIM_SCAN_TOP_REPORT=$(ECO_OUT)/reports/eco_dbz.rpt \
                  SIM_RTL="$(ECO_RTL)/vdiv_pkg.sv $(filter-out $(ECO_RTL)/vdiv_pkg.sv,$(sort $(wildcard $(ECO_RTL)/*.sv)))" \
                  SIM_CROSSING_RTL="$(ECO_RTL)/vdiv_pkg.sv $(ECO_RTL)/vdiv_sync.sv $(ECO_RTL)/vdiv_ring_crossing.sv $(ECO_RTL)/vdiv_ring_node.sv"
ECO_CHECKS     := checks scan_shift_top reset_x_top crossing_unit handoff_timing_top_SS handoff_timing_top_FF port_paths

.PHONY: eco_checks

eco_checks: $(ECO_STAMP) $(ECO_TB_STAMP)
	@failed=""; \
	for target in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO checks failed:$$failed"; exit 1; fi; \
	echo "ECO checks passed"

# -----------------------------------------------------------------------------
# Equivalence of the ECO'd netlist with the patched RTL
# -----------------------------------------------------------------------------
# The routed netlist, with scan_en held at 0 and the scan outputs off both
# sides, against the patched RTL. The tiles and SRAMs are compared at their
# pins.
ECO_EQUIV     := $(ECO_OUT)/equiv
ECO_EQUIV_LIBS = $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,$(VT_LIST) $(SWAP_VT),$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
                 $(abspath $(TOP_MACRO_LIBS))

# The tile's own RTL is left out, so that the tile is a box from its Liberty
# view on both sides.
ECO_EQUIV_RTL := $(addprefix $(ECO_RTL)/,vdiv_pkg.sv vdiv_clock_gate.sv vdiv_sync.sv vdiv_sram_64x256.sv \
                   vdiv_operand_slice.sv vdiv_operand_queue.sv vdiv_result_slice.sv vdiv_result_queue.sv \
                   vdiv_dispatch.sv vdiv_feeder.sv vdiv_zero_check.sv vdiv_ring_crossing.sv vdiv_ring_node.sv vdiv_top.sv)

.PHONY: eco_equiv

eco_equiv: EQUIV_CLOCKS := 'clk', 'ring_clk'
eco_equiv: EQUIV_TWO_CLOCKS := 1

eco_equiv: $(ECO_OUT)/7_dbz.odb $(ECO_STAMP)
	$(call pnr_stage,flow/top/equiv_netlist.tcl,$(ECO_OUT)/logs/equiv_netlist.log,\
	  $(TOP_ENV) FLOW_OUT=$(ECO_OUT) FLOW_STAGE=7_dbz FLOW_EQUIV_NETLIST=$(ECO_OUT)/7_dbz_equiv.v)
	$(call equiv_level,vdiv_top,$(ECO_EQUIV),$(ECO_EQUIV_RTL),\
	  $(ECO_OUT)/7_dbz_equiv.v,$(ECO_EQUIV_LIBS),scan_out,scan_en: 0,$(ECO_OUT)/synth/hints)

# -----------------------------------------------------------------------------
# The ECO'd top against release 1.2's
# -----------------------------------------------------------------------------
# Both tops of both grades side by side, from their sign-off reports and the
# ECO stage's reports. BASE_SIGNOFF_900 and BASE_SIGNOFF_1GHZ hold the
# sign-off folders of release 1.2's tops, ECO_SIGNOFF the ECO's, and BASE_RUN,
# BASE_RUN_1GHZ, RUN, RUN_1GHZ and COMMIT name the runs.
ECO_COMPARE_RECORD ?= runs/eco_against_1_2.rst
BASE_SIGNOFF_900   ?= $(SIGNOFF_OUT)
BASE_SIGNOFF_1GHZ  ?= $(SIGNOFF_OUT)
ECO_SIGNOFF        ?= $(SIGNOFF_OUT)
ECO_COMPARE_BAD    := $(CHECKS_BAD)/eco_compare

eco_compare_grades = \
	--grade "900 MHz" $(1) $(BASE_SIGNOFF_900)/vdiv_top/report.json $(2) $(ECO_SIGNOFF)/vdiv_top_eco/report.json \
	  build/vdiv_top_eco/reports/eco_dbz.rpt \
	--grade "1.0 GHz" $(3) $(BASE_SIGNOFF_1GHZ)/vdiv_top_1ghz/report.json $(4) $(ECO_SIGNOFF)/vdiv_top_eco_1ghz/report.json \
	  build/1ghz/vdiv_top_eco/reports/eco_dbz.rpt

eco_compare_missing = $(strip $(foreach variable,BASE_RUN BASE_RUN_1GHZ RUN RUN_1GHZ COMMIT,$(if $($(variable)),,$(variable))))

.PHONY: eco_compare eco_compare_bad

eco_compare:
	@if [ -n "$(eco_compare_missing)" ]; then echo "eco_compare: give $(eco_compare_missing)"; exit 1; fi
	$(PYTHON) scripts/eco_compare.py --commit $(COMMIT) --out $(ECO_COMPARE_RECORD) \
	  --command "make eco_compare BASE_RUN=$(BASE_RUN) BASE_RUN_1GHZ=$(BASE_RUN_1GHZ) RUN=$(RUN) RUN_1GHZ=$(RUN_1GHZ) COMMIT=$(COMMIT)" \
	  $(call eco_compare_grades,$(BASE_RUN),$(RUN),$(BASE_RUN_1GHZ),$(RUN_1GHZ))

# The ECO's 900 MHz report with its ir check taken out, and then the stage
# report without its hold cells. Neither may give a record.
eco_compare_bad:
	rm -rf $(ECO_COMPARE_BAD) && mkdir -p $(ECO_COMPARE_BAD)
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(ECO_SIGNOFF)/vdiv_top_eco/report.json $(ECO_COMPARE_BAD)/report.json
	$(call expect_fail,eco_compare_ir,$(PYTHON) scripts/eco_compare.py --commit bad --out $(ECO_COMPARE_BAD)/bad.rst \
	  --grade bad base $(BASE_SIGNOFF_900)/vdiv_top/report.json bad $(ECO_COMPARE_BAD)/report.json \
	  build/vdiv_top_eco/reports/eco_dbz.rpt,has no ir check)
	grep -v '^hold_cells' build/vdiv_top_eco/reports/eco_dbz.rpt > $(ECO_COMPARE_BAD)/eco_dbz.rpt
	$(call expect_fail,eco_compare_stage,$(PYTHON) scripts/eco_compare.py --commit bad --out $(ECO_COMPARE_BAD)/bad.rst \
	  --grade bad base $(BASE_SIGNOFF_900)/vdiv_top/report.json bad $(ECO_SIGNOFF)/vdiv_top_eco/report.json \
	  $(ECO_COMPARE_BAD)/eco_dbz.rpt,gives no hold_cells)
	test ! -e $(ECO_COMPARE_BAD)/bad.rst

# -----------------------------------------------------------------------------
# Closing note of the ECO'd top
# -----------------------------------------------------------------------------
# The top's one-page note of release 1.3 comes from the ECO's sign-off and
# its own checks, in place of release 1.2's top. The note is only written
# from a run that ended in SIGNOFF PASS.
.PHONY: eco_closing_note

eco_closing_note:
	@if [ -z "$(RUN)" ] || [ -z "$(COMMIT)" ]; then \
	  echo "eco_closing_note: give RUN=<sign-off run> and COMMIT=<its commit>"; exit 1; fi
	$(closing_note) --level vdiv_top --config vdiv_top_eco$(GRADE_SUFFIX) \
	  --report $(CLOSING_SIGNOFF)/vdiv_top_eco$(GRADE_SUFFIX)/report.json \
	  --tile-report $(CLOSING_SIGNOFF)/vdiv_tile$(GRADE_SUFFIX)/report.json --checks $(GRADE_BUILD)/checks_eco \
	  --out $(CLOSING_DOC)/closing_vdiv_top$(GRADE_SUFFIX).rst
