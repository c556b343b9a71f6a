# =============================================================================
# tile.mk : vdiv_tile from RTL to placement
# =============================================================================
# Included by the Makefile after tools/tools.mk.

TILE_OUT      := build/vdiv_tile
TILE_RTL      := rtl/vdiv_pkg.sv rtl/vdiv_tile.sv
TILE_SOURCES  := $(wildcard rtl/*.sv)
TILE_SDC      := constraints/vdiv_tile_func.sdc
TILE_NETLIST  := $(TILE_OUT)/synth/vdiv_tile.v
TILE_SCRIPTS  := $(wildcard flow/common/*.tcl) flow/tile/settings.tcl

TILE_ENV      := FLOW_PLATFORM=$(PLATFORM) FLOW_VT="$(VT_LIST)" FLOW_THREADS=$(THREADS) \
                 FLOW_OUT=$(TILE_OUT) FLOW_NETLIST=$(TILE_NETLIST) FLOW_SDC=$(TILE_SDC)

.PHONY: tile_synth tile_floorplan tile_slices tile_place tile_stitch tile_placed \
        tile_check tile_check_bad tile_early

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
tile_synth: $(TILE_NETLIST)

$(TILE_NETLIST): $(call hashed,$(TILE_SOURCES) $(TILE_SDC) $(SYNTH_SCRIPT))
	$(call synth_level,vdiv_tile,$(TILE_OUT)/synth,$(TILE_RTL),rtl,$(TILE_SDC),,)

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
tile_floorplan: $(TILE_OUT)/2_floorplan.odb
tile_slices:    $(TILE_OUT)/3_slices.odb
tile_place:     $(TILE_OUT)/4_place.odb
tile_stitch:    $(TILE_OUT)/5_stitch.odb
tile_placed:    $(TILE_OUT)/6_placed.odb

$(TILE_OUT)/2_floorplan.odb: $(TILE_NETLIST) $(call hashed,flow/tile/floorplan.tcl $(TILE_SCRIPTS))
	$(call pnr_stage,flow/tile/floorplan.tcl,$(TILE_OUT)/logs/2_floorplan.log,$(TILE_ENV))

$(TILE_OUT)/3_slices.odb: $(TILE_OUT)/2_floorplan.odb $(call hashed,flow/tile/slices.tcl)
	$(call pnr_stage,flow/tile/slices.tcl,$(TILE_OUT)/logs/3_slices.log,$(TILE_ENV))

$(TILE_OUT)/4_place.odb: $(TILE_OUT)/3_slices.odb $(call hashed,flow/tile/place.tcl)
	$(call pnr_stage,flow/tile/place.tcl,$(TILE_OUT)/logs/4_place.log,$(TILE_ENV))

$(TILE_OUT)/5_stitch.odb: $(TILE_OUT)/4_place.odb $(call hashed,flow/tile/stitch.tcl)
	$(call pnr_stage,flow/tile/stitch.tcl,$(TILE_OUT)/logs/5_stitch.log,$(TILE_ENV))

$(TILE_OUT)/6_placed.odb: $(TILE_OUT)/5_stitch.odb $(call hashed,flow/tile/repair.tcl)
	$(call pnr_stage,flow/tile/repair.tcl,$(TILE_OUT)/logs/6_placed.log,$(TILE_ENV))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
TILE_CHECK_ENV := CHECK_PLATFORM=$(PLATFORM) CHECK_VT="$(VT_LIST)" \
                  CHECK_SETTINGS=flow/tile/settings.tcl \
                  CHECK_FLOORPLAN=$(TILE_OUT)/2_floorplan.def

tile_check: $(TILE_OUT)/6_placed.odb
	$(TILE_CHECK_ENV) CHECK_PLACED=$(TILE_OUT)/6_placed.def \
	$(OPENROAD) scripts/check_floorplan.tcl

# The placed DEF with its die squared must fail the check.
TILE_BAD := build/flowtile/check_bad
tile_check_bad: $(TILE_OUT)/6_placed.odb
	mkdir -p $(TILE_BAD)
	awk '/^DIEAREA/ { $$8 = $$7 } { print }' $(TILE_OUT)/6_placed.def > $(TILE_BAD)/square.def
	if $(TILE_CHECK_ENV) CHECK_PLACED=$(TILE_BAD)/square.def \
	   $(OPENROAD) scripts/check_floorplan.tcl > $(TILE_BAD)/check.log 2>&1; then \
	   echo "check_floorplan passed a square die"; exit 1; fi
	grep -q "FAIL.*outline" $(TILE_BAD)/check.log

tile_early: $(TILE_OUT)/6_placed.odb
	signoff run signoff/vdiv_tile.toml --early $(TILE_OUT)/6_placed.def --out build/flowtile/early
