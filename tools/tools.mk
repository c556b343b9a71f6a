# =============================================================================
# tools.mk : tool command lines for synthesis, layout, simulation
# =============================================================================

# -----------------------------------------------------------------------------
# Machine share
# -----------------------------------------------------------------------------
# Every tool runs on four threads, so that repeated runs give the same result.
THREADS       := 4

comma         := ,
space         := $(subst ,, )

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
	SYNTH_SDC_DIR=/opt/signoff VDIV_CLK_PERIOD_PS=$(SYNTH_CLK_PERIOD_PS) \
	$(SYNTH) --run-record $(2)/synth_record.json $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
# Stage scripts are plain OpenROAD Tcl, which the router takes as it stands.
PNR           := laypnr -no_splash -threads $(THREADS) -exit

# Options of the router's own, which a stage script takes from FLOW_HOOKS
PNR_HOOKS     := tools/pnr_hooks.tcl

# $(call pnr_stage,SCRIPT,LOG,ENVIRONMENT)
pnr_stage = mkdir -p $(dir $(2)) && $(3) FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -log $(2) $(1) > /dev/null

# Open OpenROAD, for pictures and for the project's own check scripts,
# which read DEF because OpenROAD cannot read the router's database.
OPENROAD      := openroad -no_splash -no_init -threads $(THREADS) -exit

# KLayout streams the GDS and draws the pictures.
KLAYOUT       := klayout -zz

# -----------------------------------------------------------------------------
# Simulation and equivalence
# -----------------------------------------------------------------------------
SIM           := poppy sim
SIM_VERILATE  := poppy verilate
EQUIV         := eqcheck --config

# $(call equiv_level,TOP,DIR,RTL_FILES,NETLIST,LIBS,REMOVED_PORTS,CONSTANTS,HINTS_DIR)
# The reference is the RTL without the removed output ports, the job holds
# the CONSTANTS inputs ("scan_en: 0"), and the hints of synthesis guide the
# search. The check refuses a path through a symbolic link and inputs in
# its working folder, so it runs in the real DIR with its inputs in DIR/in.
# A level with a second clock sets EQUIV_CLOCKS and EQUIV_TWO_CLOCKS, which
# turns off the control rule: the check then sees no glitch or crossing,
# which the sign-off's crossing check covers.
# Registers are matched by function (mode replace), because the reference
# keeps word-level registers that no name pairs bit by bit. Only a proof
# exits 0.
EQUIV_CLOCKS     := 'clk'
EQUIV_TWO_CLOCKS :=

equiv_level = rm -rf $(2) && mkdir -p $(2)/in && \
	gatesyn ref --top $(1) $(foreach lib,$(5),--lib $(lib)) $(foreach port,$(6),--remove-port $(port)) \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 && \
	cp $(4) $(2)/in/net.v && cp -r $(8) $(2)/in/hints && \
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(5)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  $(if $(EQUIV_TWO_CLOCKS),echo "control_rule: off";) \
	  echo "constants: {$(7)}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: equiv.json"; \
	  echo "log_file: equiv.log" ) > $(2)/job.yaml && \
	cd $$(realpath $(2)) && $(EQUIV) job.yaml > equiv.out 2>&1; \
	status=$$?; tail -5 equiv.out; exit $$status

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------
# Each patch in tests/cases/mutants is a sign-off mutant written into the
# RTL, proved equal to the unpatched RTL after reset. An engine is compared
# through vdiv_engine_view, which shows its result only in its done cycle as
# the tile reads it. The fill mutants are compared instead by a bounded run
# of sby over one operation from a load (vdiv_engine_pair), one task per
# width and opcode family. A task that ends without an answer fails. The
# _bad target passes only when the proof finds the difference that its
# patch makes.
MUTANT_OUT    := $(BUILD)/mutants
MUTANT_CASES  := tests/cases/mutants
MUTANT_TILE   := rtl/vdiv_pkg.sv rtl/vdiv_clock_gate.sv rtl/vdiv_segment_adder.sv \
                 rtl/vdiv_digit_select.sv rtl/vdiv_engine.sv rtl/vdiv_tile.sv
MUTANT_ENGINE := $(filter-out rtl/vdiv_tile.sv,$(MUTANT_TILE)) $(MUTANT_CASES)/vdiv_engine_view.sv
MUTANT_PAIR   := $(filter-out rtl/vdiv_tile.sv,$(MUTANT_TILE)) $(MUTANT_CASES)/icg_open_model.sv \
                 $(MUTANT_CASES)/vdiv_engine_pair.sv
MUTANT_FILLS  := tile_29_fill_constant tile_90_fill_select tile_92_fill_select tile_102_fill_select
MUTANT_WALL_S := 60

# $(call mutant_proof,PATCH_NAME,TOP,MODE,EXPECT,SOURCES)
mutant_proof = PROOF_THREADS=$(THREADS) PROOF_WALL_S=$(MUTANT_WALL_S) \
	tclsh tools/mutant_proof.tcl $(MUTANT_OUT)/$(1) $(MUTANT_CASES)/$(1).patch $(2) $(3) $(4) $(5)

.PHONY: mutant_proofs mutant_proofs_bad mutant_proof_mask mutant_proof_fill $(addprefix mutant_proof_,$(MUTANT_FILLS))

mutant_proofs: mutant_proof_mask mutant_proof_fill

mutant_proof_mask:
	$(call mutant_proof,top_29_mask_compare,vdiv_tile,reset,equal,$(MUTANT_TILE))

mutant_proof_fill: $(addprefix mutant_proof_,$(MUTANT_FILLS))

$(addprefix mutant_proof_,$(MUTANT_FILLS)): mutant_proof_%:
	$(call mutant_proof,$*,vdiv_engine_pair,load_bound,equal,$(MUTANT_PAIR))

mutant_proofs_bad:
	$(call mutant_proof,mask_compare_bad,vdiv_tile,reset,differ,$(MUTANT_TILE))
	$(call mutant_proof,fill_top_bit_bad,vdiv_engine_view,reset,differ,$(MUTANT_ENGINE))
	PROOF_TASKS=w8_divide $(call mutant_proof,fill_top_bit_bad,vdiv_engine_pair,load_bound,differ,$(MUTANT_PAIR))
