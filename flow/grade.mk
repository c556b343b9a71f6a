# =============================================================================
# grade.mk : speed grades of Lijiang-VDIV
# =============================================================================
# One RTL, two builds. GRADE selects the core clock of the build, its build
# folder, its sign-off configurations and whether the threshold-voltage
# stage runs:
#
#   make ...              900 MHz (1,111 ps), release 1.0, in build/
#   make ... GRADE=1ghz   1.0 GHz (1,000 ps), in build/1ghz/
#
# The constraints are one file per level and mode. They take the core period
# from VDIV_CLK_PERIOD_PS, which is exported here to every tool that make
# starts; the sign-off configurations set it for their own sessions.

GRADE ?=

ifeq ($(GRADE),)
GRADE_BUILD    := build
GRADE_SUFFIX   :=
CLK_PERIOD_PS  := 1111
# Threshold voltages that the layout stages may swap cells to; none here.
SWAP_VT        :=
# Setup slack that the repairs on global and detailed routes aim to keep.
# The tile's power recovery (RVT registers, leaner clock leaves) leaves its
# slack to these repairs, which at an aim of 0 gave it away down to +32 ps
# in sign-off, near the 30 ps that the specification keeps at each level.
# An aim of 40 ps gave +65.7 ps but 3,143.2 um2 of cells, above release
# 1.1's 3,133.0 um2; 20 ps gave +53.6 ps and 3,121.0 um2.
ROUTE_MARGIN_PS := 20
else ifeq ($(GRADE),1ghz)
GRADE_BUILD    := build/1ghz
GRADE_SUFFIX   := _1ghz
CLK_PERIOD_PS  := 1000
SWAP_VT        := SLVT
# The repair on global routes gives slack above its aim away for area: in
# an early 1.0 GHz run it moved 2,040 cells from LVT to RVT (219 the other
# way), and the tile fell from 61 ps after the swap stage to 22 ps. Here it
# aims to keep 50 ps.
ROUTE_MARGIN_PS := 50
else
$(error GRADE=$(GRADE) is not a speed grade: leave it empty for 900 MHz or give GRADE=1ghz)
endif

export VDIV_CLK_PERIOD_PS := $(CLK_PERIOD_PS)

# Synthesis keeps release 1.0's clock in every grade, so that each grade
# lays out the same netlist and the tile's outline, frozen at RTL freeze,
# keeps its 57.98% starting utilization. Synthesized at 1,000 ps, the tile
# took 1.3% more cell area and started at 58.76%, off the specification's
# 58% by more than the half point that make check_tile_outline allows.
SYNTH_CLK_PERIOD_PS := 1111

# Sign-off configuration of each level in this grade
TILE_SIGNOFF   := signoff/vdiv_tile$(GRADE_SUFFIX).toml
TOP_SIGNOFF    := signoff/vdiv_top$(GRADE_SUFFIX).toml
TOP_ECO_SIGNOFF := signoff/vdiv_top_eco$(GRADE_SUFFIX).toml
SIGNOFF_OUT    := build/signoff

# The grade's settings as a stamp, rewritten only when they change, so that
# a build folder kept from other settings is built again from synthesis.
GRADE_STAMP := $(GRADE_BUILD)/grade_settings.txt

$(GRADE_STAMP): FORCE
	@mkdir -p $(dir $@)
	@echo "GRADE=$(GRADE) CLK_PERIOD_PS=$(CLK_PERIOD_PS) SYNTH_CLK_PERIOD_PS=$(SYNTH_CLK_PERIOD_PS) SWAP_VT=$(SWAP_VT) ROUTE_MARGIN_PS=$(ROUTE_MARGIN_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
