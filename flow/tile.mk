# =============================================================================
# tile.mk : vdiv_tile from RTL to GDS and hand-off views
# =============================================================================
# Included by the Makefile after tools/tools.mk.

TILE_OUT      := $(GRADE_BUILD)/vdiv_tile
TILE_RTL      := rtl/vdiv_pkg.sv rtl/vdiv_tile.sv
TILE_SOURCES  := rtl/vdiv_pkg.sv rtl/vdiv_clock_gate.sv rtl/vdiv_segment_adder.sv rtl/vdiv_digit_select.sv \
                 rtl/vdiv_engine.sv rtl/vdiv_tile.sv
TILE_SDC      := constraints/vdiv_tile_func.sdc
TILE_NETLIST  := $(TILE_OUT)/synth/vdiv_tile.v
TILE_SCRIPTS  := $(filter-out flow/common/vt_swap.tcl flow/common/vt_recover.tcl flow/common/stage_power.tcl,$(wildcard flow/common/*.tcl)) \
                 flow/tile/settings.tcl

# A grade with threshold voltages to swap to takes the database with its
# clock tree through the swap stage before routing.
TILE_CLOCKED  := $(if $(SWAP_VT),7_vt,7_cts)
TILE_ROUTED   := $(if $(SWAP_VT),8_recover,8_route)

TILE_ENV      := FLOW_PLATFORM=$(PLATFORM) FLOW_VT="$(VT_LIST)" FLOW_VT_SWAP="$(SWAP_VT)" FLOW_ROUTE_MARGIN=$(ROUTE_MARGIN_PS) FLOW_THREADS=$(THREADS) \
                 FLOW_OUT=$(TILE_OUT) FLOW_NETLIST=$(TILE_NETLIST) FLOW_SDC=$(TILE_SDC) \
                 FLOW_CLOCKED=$(TILE_CLOCKED) FLOW_ROUTED=$(TILE_ROUTED)


.PHONY: tile_synth tile_floorplan tile_slices tile_place tile_stitch tile_placed \
        tile_vt tile_cts tile_route tile_recover tile_eco tile_gds tile_views tile_picture tile_final \
        tile_equiv tile_equiv_synth tile_check tile_check_bad tile_early

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
tile_synth: $(TILE_NETLIST)

$(TILE_NETLIST): $(GRADE_STAMP) $(call hashed,$(TILE_SOURCES) $(TILE_SDC) $(SYNTH_SCRIPT))
	$(call synth_level,vdiv_tile,$(TILE_OUT)/synth,$(TILE_RTL),rtl,$(TILE_SDC),,)

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
tile_floorplan: $(TILE_OUT)/2_floorplan.odb
tile_slices:    $(TILE_OUT)/3_slices.odb
tile_place:     $(TILE_OUT)/4_place.odb
tile_stitch:    $(TILE_OUT)/5_stitch.odb
tile_placed:    $(TILE_OUT)/6_placed.odb
tile_cts:       $(TILE_OUT)/7_cts.odb
tile_vt:        $(TILE_OUT)/7_vt.odb
tile_route:     $(TILE_OUT)/8_route.odb
tile_recover:   $(TILE_OUT)/8_recover.odb
tile_eco:       $(TILE_OUT)/9_eco.odb

$(TILE_OUT)/2_floorplan.odb: $(TILE_NETLIST) $(call hashed,flow/tile/floorplan.tcl $(TILE_SCRIPTS))
	$(call pnr_stage,flow/tile/floorplan.tcl,$(TILE_OUT)/logs/2_floorplan.log,$(TILE_ENV))

$(TILE_OUT)/3_slices.odb: $(TILE_OUT)/2_floorplan.odb $(call hashed,flow/tile/slices.tcl)
	$(call pnr_stage,flow/tile/slices.tcl,$(TILE_OUT)/logs/3_slices.log,$(TILE_ENV))

$(TILE_OUT)/4_place.odb: $(TILE_OUT)/3_slices.odb $(call hashed,flow/tile/place.tcl $(PNR_HOOKS))
	$(call pnr_stage,flow/tile/place.tcl,$(TILE_OUT)/logs/4_place.log,$(TILE_ENV))

$(TILE_OUT)/5_stitch.odb: $(TILE_OUT)/4_place.odb $(call hashed,flow/tile/stitch.tcl)
	$(call pnr_stage,flow/tile/stitch.tcl,$(TILE_OUT)/logs/5_stitch.log,$(TILE_ENV))

$(TILE_OUT)/6_placed.odb: $(TILE_OUT)/5_stitch.odb $(call hashed,flow/tile/repair.tcl)
	$(call pnr_stage,flow/tile/repair.tcl,$(TILE_OUT)/logs/6_placed.log,$(TILE_ENV))

$(TILE_OUT)/7_cts.odb: $(TILE_OUT)/6_placed.odb $(call hashed,flow/tile/cts.tcl)
	$(call pnr_stage,flow/tile/cts.tcl,$(TILE_OUT)/logs/7_cts.log,$(TILE_ENV))

# Cells on the paths that the grade's clock makes critical move to the
# faster threshold voltage, within the share that the specification allows.
# The stage times the design with its clock tree built.
$(TILE_OUT)/7_vt.odb: $(TILE_OUT)/7_cts.odb $(call hashed,flow/tile/vt.tcl flow/common/vt_swap.tcl)
	$(call pnr_stage,flow/tile/vt.tcl,$(TILE_OUT)/logs/7_vt.log,$(TILE_ENV))

$(TILE_OUT)/8_route.odb: $(TILE_OUT)/$(TILE_CLOCKED).odb $(call hashed,flow/tile/route.tcl)
	$(call pnr_stage,flow/tile/route.tcl,$(TILE_OUT)/logs/8_route.log,$(TILE_ENV))

# The same grade returns the swapped cells that the routed timing does
# not need to their voltage of the clock-tree checkpoint.
$(TILE_OUT)/8_recover.odb: $(TILE_OUT)/8_route.odb $(TILE_OUT)/7_cts.odb \
                           $(call hashed,flow/tile/recover.tcl flow/common/vt_recover.tcl flow/common/vt_swap.tcl)
	$(call pnr_stage,flow/tile/recover.tcl,$(TILE_OUT)/logs/8_recover.log,$(TILE_ENV))

# The ECO stage writes the final database, DEF and netlist.
$(TILE_OUT)/9_eco.odb: $(TILE_OUT)/$(TILE_ROUTED).odb $(call hashed,flow/tile/eco.tcl)
	$(call pnr_stage,flow/tile/eco.tcl,$(TILE_OUT)/logs/9_eco.log,$(TILE_ENV))

# -----------------------------------------------------------------------------
# GDS and picture
# -----------------------------------------------------------------------------
TILE_FINAL    := $(TILE_OUT)/final
VT_TAGS       := $(patsubst %VT,%,$(VT_LIST) $(SWAP_VT))
KIT_LEFS      := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach tag,$(VT_TAGS),$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_GDS       := $(foreach tag,$(VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

tile_gds:     $(TILE_FINAL)/vdiv_tile.gds
tile_picture: $(TILE_FINAL)/vdiv_tile.png

$(TILE_FINAL)/vdiv_tile.gds: $(TILE_OUT)/9_eco.odb $(call hashed,flow/common/gds.py)
	$(KLAYOUT) -r flow/common/gds.py -rd def_file=$(TILE_FINAL)/vdiv_tile.def \
	  -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd top=vdiv_tile -rd out=$@ > $(TILE_OUT)/logs/10_gds.log 2>&1

$(TILE_FINAL)/vdiv_tile.png: $(TILE_OUT)/9_eco.odb $(call hashed,flow/common/picture.py)
	$(KLAYOUT) -r flow/common/picture.py -rd def_file=$(TILE_FINAL)/vdiv_tile.def -rd lefs="$(KIT_LEFS)" \
	  -rd size=1000 -rd out=$@ > $(TILE_OUT)/logs/10_picture.log 2>&1

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Each corner's timing view and SPEF come from a session of its own.
# The same session writes each mode's SDC for its corner, with the clock
# arrivals that the port budgets count from given as numbers.
TILE_VIEWS     := $(TILE_OUT)/views
TILE_VIEW_SDCS := constraints/vdiv_tile_func.sdc constraints/vdiv_tile_shift.sdc
TILE_VIEW_ENV  := $(TILE_ENV) FLOW_VIEWS=$(TILE_VIEWS) FLOW_VIEW_SDCS="$(TILE_VIEW_SDCS)"
TILE_CORNERS   := SS TT FF

tile_views: $(TILE_VIEWS)/vdiv_tile.lef $(TILE_VIEWS)/vdiv_tile.v \
            $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/vdiv_tile_$(corner).lib \
              $(TILE_VIEWS)/vdiv_tile_func_$(corner).sdc $(TILE_VIEWS)/vdiv_tile_shift_$(corner).sdc)

$(TILE_VIEWS)/vdiv_tile.lef: $(TILE_OUT)/9_eco.odb $(call hashed,flow/tile/abstract.tcl)
	$(call pnr_stage,flow/tile/abstract.tcl,$(TILE_OUT)/logs/10_abstract.log,$(TILE_VIEW_ENV))

$(TILE_VIEWS)/vdiv_tile_%.lib $(TILE_VIEWS)/vdiv_tile_func_%.sdc $(TILE_VIEWS)/vdiv_tile_shift_%.sdc: \
    $(TILE_OUT)/9_eco.odb $(call hashed,flow/tile/views.tcl flow/common/handoff_sdc.tcl $(TILE_VIEW_SDCS))
	$(call pnr_stage,flow/tile/views.tcl,$(TILE_OUT)/logs/10_views_$*.log,$(TILE_VIEW_ENV) FLOW_CORNER=$*)

$(TILE_VIEWS)/vdiv_tile.v: $(TILE_OUT)/9_eco.odb
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_FINAL)/vdiv_tile.v $@

tile_final: tile_gds tile_picture tile_views

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The placed netlist, scan chains and repair included, is proved against
# the RTL with scan_en held low and the scan outputs taken off both sides.
TILE_EQUIV     := $(TILE_OUT)/equiv
TILE_TREE      := rtl/vdiv_pkg.sv rtl/vdiv_tile.sv rtl/vdiv_engine.sv rtl/vdiv_digit_select.sv \
                  rtl/vdiv_segment_adder.sv rtl/vdiv_clock_gate.sv
TILE_SS_LIBS   := $(foreach vt,$(VT_LIST) $(SWAP_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

tile_equiv: $(TILE_OUT)/6_placed.odb
	$(call pnr_stage,flow/tile/equiv_netlist.tcl,$(TILE_OUT)/logs/equiv_netlist.log,\
	  $(TILE_ENV) FLOW_STAGE=6_placed FLOW_EQUIV_NETLIST=$(TILE_OUT)/6_placed_equiv.v)
	$(call equiv_level,vdiv_tile,$(TILE_EQUIV)/placed,$(TILE_TREE),$(TILE_OUT)/6_placed_equiv.v,\
	  $(TILE_SS_LIBS),scan_out,scan_en: 0,$(TILE_OUT)/synth/hints)

tile_equiv_synth: $(TILE_NETLIST)
	$(call equiv_level,vdiv_tile,$(TILE_EQUIV)/synth,$(TILE_TREE),$(TILE_NETLIST),\
	  $(TILE_SS_LIBS),,,$(TILE_OUT)/synth/hints)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
TILE_CHECK_ENV := CHECK_PLATFORM=$(PLATFORM) CHECK_VT="$(VT_LIST) $(SWAP_VT)" \
                  CHECK_SETTINGS=flow/tile/settings.tcl \
                  CHECK_FLOORPLAN=$(TILE_OUT)/2_floorplan.def

tile_check: $(TILE_OUT)/6_placed.odb
	$(TILE_CHECK_ENV) CHECK_PLACED=$(TILE_OUT)/6_placed.def \
	$(OPENROAD) scripts/check_floorplan.tcl

# The placed DEF with its die squared must fail the check.
TILE_BAD := $(GRADE_BUILD)/flowtile/check_bad
tile_check_bad: $(TILE_OUT)/6_placed.odb
	mkdir -p $(TILE_BAD)
	awk '/^DIEAREA/ { $$8 = $$7 } { print }' $(TILE_OUT)/6_placed.def > $(TILE_BAD)/square.def
	if $(TILE_CHECK_ENV) CHECK_PLACED=$(TILE_BAD)/square.def \
	   $(OPENROAD) scripts/check_floorplan.tcl > $(TILE_BAD)/check.log 2>&1; then \
	   echo "check_floorplan passed a square die"; exit 1; fi
	grep -q "FAIL.*outline" $(TILE_BAD)/check.log

tile_early: $(TILE_OUT)/6_placed.odb
	signoff run $(TILE_SIGNOFF) --early $(TILE_OUT)/6_placed.def --out $(GRADE_BUILD)/flowtile/early

# -----------------------------------------------------------------------------
# Workload power of a stage
# -----------------------------------------------------------------------------
# make tile_power POWER_STAGE=7_cts POWER_ACTIVITY=build/signoff/vdiv_tile/activity/activity.tcl
# A stage with an extraction of its own (8_route.spef) is timed on it, and
# POWER_SPEF names another. The figures go to reports/power_<stage>.rpt.
POWER_STAGE    ?= 7_cts
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/vdiv_tile$(GRADE_SUFFIX)/activity/activity.tcl
POWER_SPEF     ?= $(wildcard $(TILE_OUT)/$(POWER_STAGE).spef)

.PHONY: tile_power
tile_power:
	test -f $(POWER_ACTIVITY) || { echo "tile_power: no activity file $(POWER_ACTIVITY)"; exit 1; }
	$(call pnr_stage,flow/common/stage_power.tcl,$(TILE_OUT)/logs/power_$(POWER_STAGE).log,\
	  $(TILE_ENV) FLOW_STAGE=$(POWER_STAGE) FLOW_ACTIVITY=$(POWER_ACTIVITY) FLOW_SPEF=$(POWER_SPEF))
	cat $(TILE_OUT)/reports/power_$(POWER_STAGE).rpt
