# =============================================================================
# top.mk : vdiv_top from RTL to placement
# =============================================================================
# Included by the Makefile after tools/tools.mk and flow/tile.mk.

TOP_OUT        := build/vdiv_top
TOP_RTL        := rtl/vdiv_pkg.sv rtl/vdiv_top.sv
TOP_SOURCES    := $(wildcard rtl/*.sv)
TOP_SDC        := constraints/vdiv_top_func.sdc
TOP_NETLIST    := $(TOP_OUT)/synth/vdiv_top.v
TOP_PIN_ORDER  := flow/top/vdiv_top.pins
TOP_SCRIPTS    := $(wildcard flow/common/*.tcl) flow/top/settings.tcl
TOP_BLACKBOXES := vdiv_tile fakeram7_64x256
SRAM_LIB       := $(LIB_DIR)/fakeram7_64x256.lib

# The tile's abstract comes from its floorplan. Its timing view joins the
# top once the tile flow writes one, and the tile is a black box until then.
TOP_TILE_PLAN  := build/vdiv_tile/2_floorplan
TOP_TILE_LEF   := build/vdiv_tile/vdiv_tile_floorplan.lef
TOP_TILE_LIB   ?= $(wildcard build/vdiv_tile/views/vdiv_tile_SS.lib)
TOP_MACRO_LIBS := $(SRAM_LIB) $(TOP_TILE_LIB)

TOP_ENV        := FLOW_PLATFORM=$(PLATFORM) FLOW_VT="$(VT_LIST)" FLOW_THREADS=$(THREADS) \
                  FLOW_OUT=$(TOP_OUT) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) \
                  FLOW_MACRO_LIBS="$(TOP_MACRO_LIBS)" FLOW_TILE_LEF=$(TOP_TILE_LEF) \
                  FLOW_PIN_ORDER=$(TOP_PIN_ORDER) FLOW_TOOL_HOOK=$(PNR_HOOK)

.PHONY: top_synth top_abstract top_floorplan top_place top_pin_order top_pin_order_check top_early

# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------
# The order is committed with its generator, and the check fails when they
# part.
top_pin_order:
	tclsh flow/top/pin_order.tcl $(TOP_PIN_ORDER)

top_pin_order_check:
	mkdir -p build/vdiv_top
	tclsh flow/top/pin_order.tcl build/vdiv_top/vdiv_top.pins
	diff -q $(TOP_PIN_ORDER) build/vdiv_top/vdiv_top.pins

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
top_synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(call hashed,$(TOP_SOURCES) $(TOP_SDC) $(SYNTH_SCRIPT))
	$(call synth_level,vdiv_top,$(TOP_OUT)/synth,$(TOP_RTL),rtl,$(TOP_SDC),$(TOP_BLACKBOXES),$(TOP_MACRO_LIBS))

# -----------------------------------------------------------------------------
# Tile abstract
# -----------------------------------------------------------------------------
top_abstract: $(TOP_TILE_LEF)

$(TOP_TILE_LEF): $(TOP_TILE_PLAN).odb $(call hashed,flow/top/tile_abstract.tcl)
	$(call pnr_stage,flow/top/tile_abstract.tcl,$(TOP_OUT)/logs/1_tile_abstract.log,\
	  $(TOP_ENV) FLOW_TILE_DEF=$(TOP_TILE_PLAN).def)

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
top_floorplan: $(TOP_OUT)/2_floorplan.odb
top_place:     $(TOP_OUT)/3_place.odb

$(TOP_OUT)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_TILE_LEF) $(call hashed,$(TOP_PIN_ORDER) $(TOP_SCRIPTS) \
                            flow/top/floorplan.tcl flow/top/grid.tcl flow/top/place_pins.tcl)
	$(call pnr_stage,flow/top/floorplan.tcl,$(TOP_OUT)/logs/2_floorplan.log,$(TOP_ENV))

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/2_floorplan.odb $(call hashed,flow/top/place.tcl flow/top/stitch.tcl)
	$(call pnr_stage,flow/top/place.tcl,$(TOP_OUT)/logs/3_place.log,$(TOP_ENV))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
top_early: $(TOP_OUT)/3_place.odb
	signoff run signoff/vdiv_top.toml -j $(THREADS) --early $(TOP_OUT)/3_place.def --out $(TOP_OUT)/early
