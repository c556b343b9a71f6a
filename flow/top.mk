# =============================================================================
# top.mk : vdiv_top from RTL to GDS and hand-off views
# =============================================================================
# Included by the Makefile after tools/tools.mk and flow/tile.mk.

TOP_OUT        := $(GRADE_BUILD)/vdiv_top
TOP_RTL        := rtl/vdiv_pkg.sv rtl/vdiv_top.sv
TOP_SOURCES    := $(wildcard rtl/*.sv)
TOP_SDC        := constraints/vdiv_top_func.sdc
TOP_NETLIST    := $(TOP_OUT)/synth/vdiv_top.v
TOP_PIN_ORDER  := flow/top/vdiv_top.pins
TOP_SCRIPTS    := $(filter-out flow/common/vt_swap.tcl flow/common/vt_recover.tcl flow/common/stage_power.tcl,$(wildcard flow/common/*.tcl)) \
                  flow/top/settings.tcl
TOP_PROCS      := $(TOP_SCRIPTS) flow/top/corners.tcl flow/top/clock_taps.tcl flow/top/stitch.tcl $(PNR_HOOKS)
TOP_BLACKBOXES := vdiv_tile fakeram7_64x256
SRAM_LIB       := $(LIB_DIR)/fakeram7_64x256.lib

# The tile joins the top by its routed abstract and its Liberty at both
# corners. For an early start the top can take the abstract of the tile's
# floorplan instead (TOP_TILE_LEF=$(TOP_TILE_PLAN_LEF) TOP_TILE_LIB=
# TOP_TILE_FAST_LIB=), with the tile's pins left untimed.
TOP_TILE_VIEWS    := $(TILE_OUT)/views
TOP_TILE_LEF      := $(TOP_TILE_VIEWS)/vdiv_tile.lef
TOP_TILE_LIB      := $(TOP_TILE_VIEWS)/vdiv_tile_SS.lib
TOP_TILE_FAST_LIB := $(TOP_TILE_VIEWS)/vdiv_tile_FF.lib
TOP_TILE_GDS      := $(TILE_OUT)/final/vdiv_tile.gds
TOP_TILE_PLAN     := $(TILE_OUT)/2_floorplan
TOP_TILE_PLAN_LEF := $(TILE_OUT)/vdiv_tile_floorplan.lef
TOP_MACRO_LIBS    := $(SRAM_LIB) $(TOP_TILE_LIB)
TOP_FAST_LIBS     := $(SRAM_LIB) $(TOP_TILE_FAST_LIB)

# A grade with threshold voltages to swap to takes the database with its
# clock trees through the swap stage before routing.
TOP_CLOCKED    := $(if $(SWAP_VT),4_vt,4_cts)
TOP_ROUTED     := $(if $(SWAP_VT),5_recover,5_route)

TOP_ENV        := FLOW_PLATFORM=$(PLATFORM) FLOW_VT="$(VT_LIST)" FLOW_VT_SWAP="$(SWAP_VT)" FLOW_ROUTE_MARGIN=$(ROUTE_MARGIN_PS) FLOW_THREADS=$(THREADS) \
                  FLOW_CLOCKED=$(TOP_CLOCKED) FLOW_ROUTED=$(TOP_ROUTED) \
                  FLOW_OUT=$(TOP_OUT) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) \
                  FLOW_MACRO_LIBS="$(TOP_MACRO_LIBS)" FLOW_TILE_LEF=$(TOP_TILE_LEF) \
                  FLOW_PIN_ORDER=$(TOP_PIN_ORDER) \
                  FLOW_MACRO_LIBS_SS="$(TOP_MACRO_LIBS)" FLOW_MACRO_LIBS_FF="$(TOP_FAST_LIBS)"

.PHONY: top_synth top_abstract top_floorplan top_place top_vt top_cts top_route top_recover top_eco top_gds top_picture top_views \
        top_final top_pin_order top_pin_order_check top_early top_signoff top_cts_summary

# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------
# The order is committed with its generator, and the check fails when they
# part.
top_pin_order:
	tclsh flow/top/pin_order.tcl $(TOP_PIN_ORDER)

top_pin_order_check:
	mkdir -p $(TOP_OUT)
	tclsh flow/top/pin_order.tcl $(TOP_OUT)/vdiv_top.pins
	diff -q $(TOP_PIN_ORDER) $(TOP_OUT)/vdiv_top.pins

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
top_synth: $(TOP_NETLIST)

# Registers that hold through most cycles, in sets of this many bits or
# more that share an enable, get clock gates in synthesis. The setting is
# private, so that the tile, a prerequisite, keeps its own netlist.
TOP_GATE_BITS := 4

$(TOP_NETLIST): private export SYNTH_GATE_BITS := $(TOP_GATE_BITS)

$(TOP_NETLIST): $(GRADE_STAMP) $(TOP_MACRO_LIBS) $(call hashed,$(TOP_SOURCES) $(TOP_SDC) $(SYNTH_SCRIPT))
	$(call synth_level,vdiv_top,$(TOP_OUT)/synth,$(TOP_RTL),rtl,$(TOP_SDC),$(TOP_BLACKBOXES),$(TOP_MACRO_LIBS))

# -----------------------------------------------------------------------------
# Tile abstract
# -----------------------------------------------------------------------------
top_abstract: $(TOP_TILE_PLAN_LEF)

$(TOP_TILE_PLAN_LEF): $(TOP_TILE_PLAN).odb $(call hashed,flow/top/tile_abstract.tcl)
	$(call pnr_stage,flow/top/tile_abstract.tcl,$(TOP_OUT)/logs/1_tile_abstract.log,\
	  $(TOP_ENV) FLOW_TILE_LEF=$@ FLOW_TILE_DEF=$(TOP_TILE_PLAN).def)

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
top_floorplan: $(TOP_OUT)/2_floorplan.odb
top_place:     $(TOP_OUT)/3_place.odb
top_cts:       $(TOP_OUT)/4_cts.odb
top_vt:        $(TOP_OUT)/4_vt.odb
top_route:     $(TOP_OUT)/5_route.odb
top_recover:   $(TOP_OUT)/5_recover.odb
top_eco:       $(TOP_OUT)/6_eco.odb

$(TOP_OUT)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_MACRO_LIBS) $(TOP_FAST_LIBS) $(call hashed,$(TOP_PIN_ORDER) $(TOP_SCRIPTS) \
                            flow/top/floorplan.tcl flow/top/grid.tcl flow/top/place_pins.tcl)
	$(call pnr_stage,flow/top/floorplan.tcl,$(TOP_OUT)/logs/2_floorplan.log,$(TOP_ENV))

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/2_floorplan.odb $(call hashed,flow/top/place.tcl flow/top/stitch.tcl $(TOP_SCRIPTS))
	$(call pnr_stage,flow/top/place.tcl,$(TOP_OUT)/logs/3_place.log,$(TOP_ENV))

$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/3_place.odb $(call hashed,flow/top/cts.tcl $(TOP_PROCS))
	$(call pnr_stage,flow/top/cts.tcl,$(TOP_OUT)/logs/4_cts.log,$(TOP_ENV))

# Cells on the paths that the grade's clock makes critical move to the
# faster threshold voltage, within the share that the specification allows.
# The stage times the design with its clock trees built.
$(TOP_OUT)/4_vt.odb: $(TOP_OUT)/4_cts.odb $(call hashed,flow/top/vt.tcl flow/common/vt_swap.tcl $(TOP_PROCS))
	$(call pnr_stage,flow/top/vt.tcl,$(TOP_OUT)/logs/4_vt.log,$(TOP_ENV))

$(TOP_OUT)/5_route.odb: $(TOP_OUT)/$(TOP_CLOCKED).odb $(call hashed,flow/top/route.tcl $(TOP_PROCS))
	$(call pnr_stage,flow/top/route.tcl,$(TOP_OUT)/logs/5_route.log,$(TOP_ENV))

# The same grade returns the swapped cells that the routed timing does
# not need to their voltage of the clock-tree checkpoint. Its leakage
# figures at TT take the tile's TT view.
TOP_TILE_TYPICAL_LIB := $(TOP_TILE_VIEWS)/vdiv_tile_TT.lib

$(TOP_OUT)/5_recover.odb: $(TOP_OUT)/5_route.odb $(TOP_OUT)/4_cts.odb $(TOP_TILE_TYPICAL_LIB) \
                          $(call hashed,flow/top/recover.tcl flow/common/vt_recover.tcl flow/common/vt_swap.tcl $(TOP_PROCS))
	$(call pnr_stage,flow/top/recover.tcl,$(TOP_OUT)/logs/5_recover.log,\
	  $(TOP_ENV) FLOW_MACRO_LIBS_TT="$(SRAM_LIB) $(TOP_TILE_TYPICAL_LIB)")

# The ECO stage writes the final database, DEF and netlist.
$(TOP_OUT)/6_eco.odb: $(TOP_OUT)/$(TOP_ROUTED).odb $(call hashed,flow/top/eco.tcl $(TOP_PROCS))
	$(call pnr_stage,flow/top/eco.tcl,$(TOP_OUT)/logs/6_eco.log,$(TOP_ENV))

# -----------------------------------------------------------------------------
# GDS and picture
# -----------------------------------------------------------------------------
# The tiles' GDS is merged in. The kit ships no layout of the SRAM, so its
# cell stays empty as the kit gives it.
TOP_FINAL := $(TOP_OUT)/final
SRAM_LEF  := $(PLATFORM)/lef/fakeram7_64x256.lef

top_gds:     $(TOP_FINAL)/vdiv_top.gds
top_picture: $(TOP_FINAL)/vdiv_top.png

$(TOP_FINAL)/vdiv_top.gds: $(TOP_OUT)/6_eco.odb $(TOP_TILE_GDS) $(call hashed,flow/top/gds.py)
	$(KLAYOUT) -r flow/top/gds.py -rd def_file=$(TOP_FINAL)/vdiv_top.def \
	  -rd lefs="$(KIT_LEFS) $(SRAM_LEF) $(abspath $(TOP_TILE_LEF))" -rd cells="$(KIT_GDS) $(TOP_TILE_GDS)" \
	  -rd empty=fakeram7_64x256 -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd top=vdiv_top -rd out=$@ > $(TOP_OUT)/logs/7_gds.log 2>&1

$(TOP_FINAL)/vdiv_top.png: $(TOP_OUT)/6_eco.odb $(TOP_TILE_LEF) $(call hashed,flow/common/picture.py)
	$(KLAYOUT) -r flow/common/picture.py -rd def_file=$(TOP_FINAL)/vdiv_top.def \
	  -rd lefs="$(KIT_LEFS) $(SRAM_LEF) $(TOP_TILE_LEF)" -rd size=1000 -rd out=$@ > $(TOP_OUT)/logs/7_picture.log 2>&1

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Each corner's timing view and SPEF come from a session of its own.
# The same session writes each mode's SDC for its corner, with the clock
# arrivals that the port budgets count from given as numbers.
TOP_VIEWS     := $(TOP_OUT)/views
TOP_VIEW_SDCS := constraints/vdiv_top_func.sdc constraints/vdiv_top_shift.sdc
TOP_VIEW_ENV  := $(TOP_ENV) FLOW_VIEWS=$(TOP_VIEWS) FLOW_VIEW_SDCS="$(TOP_VIEW_SDCS)"
TOP_CORNERS   := SS FF

top_views: $(TOP_VIEWS)/vdiv_top.lef $(TOP_VIEWS)/vdiv_top.v \
           $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/vdiv_top_$(corner).lib \
             $(TOP_VIEWS)/vdiv_top_func_$(corner).sdc $(TOP_VIEWS)/vdiv_top_shift_$(corner).sdc)

$(TOP_VIEWS)/vdiv_top.lef: $(TOP_OUT)/6_eco.odb $(call hashed,flow/top/abstract.tcl)
	$(call pnr_stage,flow/top/abstract.tcl,$(TOP_OUT)/logs/7_abstract.log,$(TOP_VIEW_ENV))

$(TOP_VIEWS)/vdiv_top_%.lib $(TOP_VIEWS)/vdiv_top_func_%.sdc $(TOP_VIEWS)/vdiv_top_shift_%.sdc: \
    $(TOP_OUT)/6_eco.odb $(call hashed,flow/top/views.tcl $(TOP_VIEW_SDCS) $(TOP_SCRIPTS))
	$(call pnr_stage,flow/top/views.tcl,$(TOP_OUT)/logs/7_views_$*.log,$(TOP_VIEW_ENV) FLOW_CORNER=$*)

$(TOP_VIEWS)/vdiv_top.v: $(TOP_OUT)/6_eco.odb
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_FINAL)/vdiv_top.v $@

top_final: top_gds top_picture top_views

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
top_early: $(TOP_OUT)/3_place.odb
	signoff run $(TOP_SIGNOFF) -j $(THREADS) --early $(TOP_OUT)/3_place.def --out $(TOP_OUT)/early

# Timing, electrical and constraint checks of the final layout
top_signoff: top_final
	signoff run $(TOP_SIGNOFF) -j $(THREADS) --only slack,electrical,clocks,sdc,constrained,exceptions \
	  --out $(TOP_OUT)/signoff

# Clock-tree figures, with the worst port hold before repair, for CI
top_cts_summary: $(TOP_OUT)/4_cts.odb
	cat $(TOP_OUT)/reports/cts.rpt
	grep -m 1 -B 4 "slack (" $(TOP_OUT)/reports/cts_port_hold.rpt

# -----------------------------------------------------------------------------
# Equivalence of the routed netlist with the RTL
# -----------------------------------------------------------------------------
# The routed netlist, with scan_en held at 0 and the scan outputs off both
# sides, against the RTL. The tile's own RTL is left out, so that the tiles
# and SRAMs are boxes from their Liberty views on both sides.
TOP_EQUIV     := $(TOP_OUT)/equiv
TOP_EQUIV_LIBS = $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,$(VT_LIST) $(SWAP_VT),$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
                 $(abspath $(TOP_MACRO_LIBS))
TOP_EQUIV_RTL := $(addprefix rtl/,vdiv_pkg.sv vdiv_clock_gate.sv vdiv_sync.sv vdiv_sram_64x256.sv \
                   vdiv_operand_slice.sv vdiv_operand_queue.sv vdiv_result_slice.sv vdiv_result_queue.sv \
                   vdiv_dispatch.sv vdiv_feeder.sv vdiv_zero_check.sv vdiv_ring_crossing.sv vdiv_ring_node.sv vdiv_top.sv)

.PHONY: top_equiv

top_equiv: EQUIV_CLOCKS := 'clk', 'ring_clk'
top_equiv: EQUIV_TWO_CLOCKS := 1

top_equiv: $(TOP_OUT)/6_eco.odb
	$(call pnr_stage,flow/top/equiv_netlist.tcl,$(TOP_OUT)/logs/equiv_netlist.log,\
	  $(TOP_ENV) FLOW_STAGE=6_eco FLOW_EQUIV_NETLIST=$(TOP_OUT)/6_eco_equiv.v)
	$(call equiv_level,vdiv_top,$(TOP_EQUIV),$(TOP_EQUIV_RTL),\
	  $(TOP_OUT)/6_eco_equiv.v,$(TOP_EQUIV_LIBS),scan_out,scan_en: 0,$(TOP_OUT)/synth/hints)
