# =============================================================================
# tools.mk : tool command lines for synthesis, layout, simulation
# =============================================================================

# -----------------------------------------------------------------------------
# Machine share
# -----------------------------------------------------------------------------
# Every tool runs on four threads, so that repeated runs give the same result.
THREADS       := 4

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
PLATFORM      := /opt/orfs/flow/platforms/asap7
LIB_DIR       := $(PLATFORM)/lib/NLDM

# The first threshold voltage gives the flip-flops, taps and clock buffers.
VT_LIST       := LVT RVT

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl

# $(call synth_level,TOP,OUT_DIR,RTL_FILES,RTL_DIRS,SDC,BLACKBOXES,MACRO_LIBS)
# tools/synth.tcl reads these from the environment. The helper sourced by
# the SDC lies in /opt/signoff.
synth_level = mkdir -p $(2) && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_RTL_DIRS="$(4)" \
	SYNTH_SDC=$(5) SYNTH_BLACKBOXES="$(6)" SYNTH_MACRO_LIBS="$(7)" \
	SYNTH_THREADS=$(THREADS) SYNTH_VT="$(VT_LIST)" SYNTH_LIB_DIR=$(LIB_DIR) \
	SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH) --run-record $(2)/synth_record.json $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
# Stage scripts are plain OpenROAD Tcl, which the router takes as it stands.
PNR           := laypnr -no_splash -threads $(THREADS) -exit

# $(call pnr_stage,SCRIPT,LOG,ENVIRONMENT)
pnr_stage = mkdir -p $(dir $(2)) && $(3) $(PNR) -log $(2) $(1) > /dev/null

# Open OpenROAD, for pictures and for the project's own check scripts,
# which read DEF because OpenROAD cannot read the router's database.
OPENROAD      := openroad -no_splash -no_init -threads $(THREADS) -exit

# -----------------------------------------------------------------------------
# Simulation and equivalence
# -----------------------------------------------------------------------------
SIM           := poppy sim
SIM_VERILATE  := poppy verilate
EQUIV         := eqcheck --config
