# =============================================================================
# sim.mk : scan shift, reset and ring crossing simulations
# =============================================================================
# Included by the Makefile after tools/tools.mk. The netlists are those that
# the ECO stage of each level writes. The _bad targets pass only when their
# check fails on a copy broken on purpose or taken from before a fix.

SIM_OUT          := $(GRADE_BUILD)/sim
SIM_TILE_NETLIST := $(GRADE_BUILD)/vdiv_tile/final/vdiv_tile.v
SIM_TOP_NETLIST  := $(GRADE_BUILD)/vdiv_top/final/vdiv_top.v
SIM_SRAM_MODEL   := rtl/macros/fakeram7_64x256.sv
SIM_RTL          := rtl/vdiv_pkg.sv $(filter-out rtl/vdiv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_LIBERTY      := $(filter-out %_250407.lib.gz,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                      $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_*VT_TT_nldm_2*.lib*)))
SIM_OPTIONS      := --seed 1 --threads $(THREADS)

.PHONY: scan_shift_tile scan_shift_top scan_shift_tile_bad scan_shift_top_bad scan_en_rule_bad \
        reset_x_tile reset_x_top reset_x_tile_bad reset_x_top_bad \
        crossing_unit crossing_unit_bad

# $(call sim_expect,LOG,PASS_LINE) after a run whose status is in $$status
# Passes when the run exits 0 and prints its final PASS line.
sim_expect = grep -E '^(PASS|FAIL|INFO)' $(1); \
	test $$status -eq 0 && grep -q '^PASS $(2)' $(1)

# $(call sim_expect_fail,LOG,FAIL_LINE) after a run whose status is in $$status
# Passes when the run exits non-zero with a named check failing, so that a
# compile error never counts as a caught fault.
sim_expect_fail = grep -E '^(PASS|FAIL|INFO)' $(1); \
	test $$status -ne 0 && grep -q '^FAIL $(2)' $(1)

# -----------------------------------------------------------------------------
# Kit cell models
# -----------------------------------------------------------------------------
$(SIM_OUT)/tile/cells.sv: $(SIM_TILE_NETLIST) sim/cell_models.tcl
	tclsh sim/cell_models.tcl $@ $(SIM_TILE_NETLIST) -- $(SIM_LIBERTY)

$(SIM_OUT)/top/cells.sv: $(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST) sim/cell_models.tcl
	tclsh sim/cell_models.tcl $@ $(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST) -- $(SIM_LIBERTY)

$(SIM_OUT)/rtl/cells.sv: rtl/vdiv_clock_gate.sv sim/cell_models.tcl
	tclsh sim/cell_models.tcl $@ rtl/vdiv_clock_gate.sv -- $(SIM_LIBERTY)

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# The cell models carry no delays, and both clocks shift at 10 ns.
SIM_SCAN_TILE := --top scan_shift_tb $(SIM_OUT)/tile/cells.sv
SIM_SCAN_TOP  := --top scan_shift_tb -DSCAN_TOP $(SIM_OUT)/top/cells.sv $(SIM_SRAM_MODEL)

scan_shift_tile: $(SIM_OUT)/tile/cells.sv
	tclsh sim/scan_expect.tcl tile $(GRADE_BUILD) > $(SIM_OUT)/tile/expect.f
	$(SIM) $(SIM_OPTIONS) $(SIM_SCAN_TILE) $(SIM_TILE_NETLIST) sim/scan_shift_tb.sv \
	  -f $(SIM_OUT)/tile/expect.f > $(SIM_OUT)/tile/scan_shift.log 2>&1; \
	status=$$?; $(call sim_expect,$(SIM_OUT)/tile/scan_shift.log,scan shift)

SIM_SCAN_TOP_REPORT ?= $(GRADE_BUILD)/vdiv_top/reports/place.rpt

scan_shift_top: $(SIM_OUT)/top/cells.sv
	tclsh sim/scan_expect.tcl top $(GRADE_BUILD) $(SIM_SCAN_TOP_REPORT) > $(SIM_OUT)/top/expect.f
	$(SIM) $(SIM_OPTIONS) $(SIM_SCAN_TOP) $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) sim/scan_shift_tb.sv \
	  -f $(SIM_OUT)/top/expect.f > $(SIM_OUT)/top/scan_shift.log 2>&1; \
	status=$$?; $(call sim_expect,$(SIM_OUT)/top/scan_shift.log,scan shift)

scan_shift_tile_bad: $(SIM_OUT)/tile/cells.sv
	tclsh sim/scan_expect.tcl tile $(GRADE_BUILD) > $(SIM_OUT)/tile/expect.f
	tclsh sim/cut_scan_link.tcl $(SIM_TILE_NETLIST) $(SIM_OUT)/tile_bad/vdiv_tile.v
	$(SIM) $(SIM_OPTIONS) $(SIM_SCAN_TILE) $(SIM_OUT)/tile_bad/vdiv_tile.v sim/scan_shift_tb.sv \
	  -f $(SIM_OUT)/tile/expect.f > $(SIM_OUT)/tile_bad/scan_shift.log 2>&1; \
	status=$$?; $(call sim_expect_fail,$(SIM_OUT)/tile_bad/scan_shift.log,chain)

scan_shift_top_bad: $(SIM_OUT)/top/cells.sv
	tclsh sim/scan_expect.tcl top $(GRADE_BUILD) > $(SIM_OUT)/top/expect.f
	tclsh sim/cut_scan_link.tcl $(SIM_TOP_NETLIST) $(SIM_OUT)/top_bad/vdiv_top.v
	$(SIM) $(SIM_OPTIONS) $(SIM_SCAN_TOP) $(SIM_TILE_NETLIST) $(SIM_OUT)/top_bad/vdiv_top.v sim/scan_shift_tb.sv \
	  -f $(SIM_OUT)/top/expect.f > $(SIM_OUT)/top_bad/scan_shift.log 2>&1; \
	status=$$?; $(call sim_expect_fail,$(SIM_OUT)/top_bad/scan_shift.log,chain)

# The enable changed next to an edge of a running clock
scan_en_rule_bad: $(SIM_OUT)/tile/cells.sv
	tclsh sim/scan_expect.tcl tile $(GRADE_BUILD) > $(SIM_OUT)/tile/expect.f
	mkdir -p $(SIM_OUT)/enable_bad
	$(SIM) $(SIM_OPTIONS) $(SIM_SCAN_TILE) -DSCAN_EN_AT_SPEED $(SIM_TILE_NETLIST) sim/scan_shift_tb.sv \
	  -f $(SIM_OUT)/tile/expect.f > $(SIM_OUT)/enable_bad/scan_shift.log 2>&1; \
	status=$$?; $(call sim_expect_fail,$(SIM_OUT)/enable_bad/scan_shift.log,scan_en)

# -----------------------------------------------------------------------------
# Reset from unknown state
# -----------------------------------------------------------------------------
# The simulator runs in four states, so every register and SRAM word starts
# unknown.
SIM_RESET_TILE := --top reset_x_tb $(SIM_OUT)/rtl/cells.sv
SIM_RESET_TOP  := --top reset_x_tb -DRESET_TOP $(SIM_OUT)/rtl/cells.sv $(SIM_SRAM_MODEL)

# The broken copies lose the reset of a counter that feeds its own next
# value, so the unknown lasts: the engine's remaining-cycle count behind
# rs_valid, and the operand queue's fill level behind op_ready.
SIM_BAD_TILE_FILE := rtl/vdiv_engine.sv
SIM_BAD_TILE_REG  := remaining_q
SIM_BAD_TOP_FILE  := rtl/vdiv_operand_queue.sv
SIM_BAD_TOP_REG   := stored

reset_x_tile: $(SIM_OUT)/rtl/cells.sv
	mkdir -p $(SIM_OUT)/reset_tile
	$(SIM) $(SIM_OPTIONS) $(SIM_RESET_TILE) $(SIM_RTL) sim/reset_x_tb.sv \
	  > $(SIM_OUT)/reset_tile/reset_x.log 2>&1; \
	status=$$?; $(call sim_expect,$(SIM_OUT)/reset_tile/reset_x.log,reset)

reset_x_top: $(SIM_OUT)/rtl/cells.sv
	mkdir -p $(SIM_OUT)/reset_top
	$(SIM) $(SIM_OPTIONS) $(SIM_RESET_TOP) $(SIM_RTL) sim/reset_x_tb.sv \
	  > $(SIM_OUT)/reset_top/reset_x.log 2>&1; \
	status=$$?; $(call sim_expect,$(SIM_OUT)/reset_top/reset_x.log,reset)

reset_x_tile_bad: $(SIM_OUT)/rtl/cells.sv
	tclsh sim/drop_reset.tcl $(SIM_BAD_TILE_FILE) $(SIM_OUT)/reset_tile_bad/$(notdir $(SIM_BAD_TILE_FILE)) $(SIM_BAD_TILE_REG)
	$(SIM) $(SIM_OPTIONS) $(SIM_RESET_TILE) \
	  $(patsubst $(SIM_BAD_TILE_FILE),$(SIM_OUT)/reset_tile_bad/$(notdir $(SIM_BAD_TILE_FILE)),$(SIM_RTL)) \
	  sim/reset_x_tb.sv > $(SIM_OUT)/reset_tile_bad/reset_x.log 2>&1; \
	status=$$?; $(call sim_expect_fail,$(SIM_OUT)/reset_tile_bad/reset_x.log,unknown rs_valid)

reset_x_top_bad: $(SIM_OUT)/rtl/cells.sv
	tclsh sim/drop_reset.tcl $(SIM_BAD_TOP_FILE) $(SIM_OUT)/reset_top_bad/$(notdir $(SIM_BAD_TOP_FILE)) $(SIM_BAD_TOP_REG)
	$(SIM) $(SIM_OPTIONS) $(SIM_RESET_TOP) \
	  $(patsubst $(SIM_BAD_TOP_FILE),$(SIM_OUT)/reset_top_bad/$(notdir $(SIM_BAD_TOP_FILE)),$(SIM_RTL)) \
	  sim/reset_x_tb.sv > $(SIM_OUT)/reset_top_bad/reset_x.log 2>&1; \
	status=$$?; $(call sim_expect_fail,$(SIM_OUT)/reset_top_bad/reset_x.log,unknown op_ready)

# -----------------------------------------------------------------------------
# Ring crossing
# -----------------------------------------------------------------------------
# The ring node and the core side of the crossing alone, because a clear of
# copy wanted by a stale copy does not show at the ports of the top. The
# broken copy is the core side from before the fix of that fault, which
# needs the history of the checkout.
SIM_CROSSING_RTL := rtl/vdiv_pkg.sv rtl/vdiv_sync.sv rtl/vdiv_ring_crossing.sv rtl/vdiv_ring_node.sv
SIM_CROSSING_FIX := bda1338

crossing_unit:
	mkdir -p $(SIM_OUT)/crossing
	$(SIM) $(SIM_OPTIONS) --top crossing_tb $(SIM_CROSSING_RTL) sim/crossing_tb.sv \
	  > $(SIM_OUT)/crossing/crossing.log 2>&1; \
	status=$$?; $(call sim_expect,$(SIM_OUT)/crossing/crossing.log,crossing)

crossing_unit_bad:
	mkdir -p $(SIM_OUT)/crossing_bad
	git show $(SIM_CROSSING_FIX)^:rtl/vdiv_ring_crossing.sv > $(SIM_OUT)/crossing_bad/vdiv_ring_crossing.sv
	$(SIM) $(SIM_OPTIONS) --top crossing_tb \
	  $(patsubst rtl/vdiv_ring_crossing.sv,$(SIM_OUT)/crossing_bad/vdiv_ring_crossing.sv,$(SIM_CROSSING_RTL)) \
	  sim/crossing_tb.sv > $(SIM_OUT)/crossing_bad/crossing.log 2>&1; \
	status=$$?; $(call sim_expect_fail,$(SIM_OUT)/crossing_bad/crossing.log,stale copy)

# -----------------------------------------------------------------------------
# Engine clock gates
# -----------------------------------------------------------------------------
# One engine alone, with idle gaps between operations. The broken copy is
# tile mutant 4, whose datapath clock gate is held open by its test enable.
SIM_ENGINE_RTL   := rtl/vdiv_pkg.sv rtl/vdiv_clock_gate.sv rtl/vdiv_segment_adder.sv \
                    rtl/vdiv_digit_select.sv rtl/vdiv_engine.sv
SIM_ENGINE_PATCH := tests/cases/mutants/tile_4_gate_open.patch

.PHONY: engine_gate engine_gate_bad

engine_gate: $(SIM_OUT)/rtl/cells.sv
	mkdir -p $(SIM_OUT)/engine_gate
	$(SIM) $(SIM_OPTIONS) --top engine_gate_tb $(SIM_OUT)/rtl/cells.sv $(SIM_ENGINE_RTL) sim/engine_gate_tb.sv \
	  > $(SIM_OUT)/engine_gate/engine_gate.log 2>&1; \
	status=$$?; $(call sim_expect,$(SIM_OUT)/engine_gate/engine_gate.log,engine gate)

engine_gate_bad: $(SIM_OUT)/rtl/cells.sv
	rm -rf $(SIM_OUT)/engine_gate_bad && mkdir -p $(SIM_OUT)/engine_gate_bad/rtl
	cp rtl/vdiv_engine.sv $(SIM_OUT)/engine_gate_bad/rtl/
	patch -s -p1 -d $(SIM_OUT)/engine_gate_bad -i $(CURDIR)/$(SIM_ENGINE_PATCH)
	$(SIM) $(SIM_OPTIONS) --top engine_gate_tb $(SIM_OUT)/rtl/cells.sv \
	  $(patsubst rtl/vdiv_engine.sv,$(SIM_OUT)/engine_gate_bad/rtl/vdiv_engine.sv,$(SIM_ENGINE_RTL)) \
	  sim/engine_gate_tb.sv > $(SIM_OUT)/engine_gate_bad/engine_gate.log 2>&1; \
	status=$$?; $(call sim_expect_fail,$(SIM_OUT)/engine_gate_bad/engine_gate.log,engine gate)

# -----------------------------------------------------------------------------
# Operand queue state
# -----------------------------------------------------------------------------
# The queue and dispatch alone, under back-to-back short operations. The
# broken copy has four engines, with which the state is reached.
SIM_QUEUE_RTL   := rtl/vdiv_pkg.sv rtl/vdiv_operand_queue.sv rtl/vdiv_dispatch.sv
SIM_QUEUE_PATCH := tests/cases/mutants/queue_four_engines.patch

.PHONY: operand_queue operand_queue_bad

operand_queue:
	mkdir -p $(SIM_OUT)/operand_queue
	$(SIM) $(SIM_OPTIONS) --top operand_queue_tb $(SIM_QUEUE_RTL) sim/operand_queue_tb.sv \
	  > $(SIM_OUT)/operand_queue/operand_queue.log 2>&1; \
	status=$$?; $(call sim_expect,$(SIM_OUT)/operand_queue/operand_queue.log,pin behind)

operand_queue_bad:
	rm -rf $(SIM_OUT)/operand_queue_bad && mkdir -p $(SIM_OUT)/operand_queue_bad/rtl
	cp rtl/vdiv_pkg.sv $(SIM_OUT)/operand_queue_bad/rtl/
	patch -s -p1 -d $(SIM_OUT)/operand_queue_bad -i $(CURDIR)/$(SIM_QUEUE_PATCH)
	$(SIM) $(SIM_OPTIONS) --top operand_queue_tb \
	  $(patsubst rtl/vdiv_pkg.sv,$(SIM_OUT)/operand_queue_bad/rtl/vdiv_pkg.sv,$(SIM_QUEUE_RTL)) \
	  sim/operand_queue_tb.sv > $(SIM_OUT)/operand_queue_bad/operand_queue.log 2>&1; \
	status=$$?; $(call sim_expect_fail,$(SIM_OUT)/operand_queue_bad/operand_queue.log,pin behind)

# -----------------------------------------------------------------------------
# Ring channel times
# -----------------------------------------------------------------------------
# The top testbench's ring_regs run, which holds the crossing channel to the
# exact times of interface section 8.4, on the RTL and on a broken copy. The
# copy's ring side leaves its release wait while the acknowledge is still
# high. Its answers are right, but each request after the first is raised
# one ring_clk cycle early, so only those times show it. The run passes when
# the bench prints its pass line, and the broken copy when the bench fails
# on a channel time.
SIM_BENCH_TB     = $(BENCH_COPY)/tb/vdiv_ref_pkg.sv $(BENCH_COPY)/tb/vdiv_tb.sv
SIM_CHANNEL_FILE := rtl/vdiv_ring_node.sv
SIM_CHANNEL_BAD  := tests/cases/mutants/ring_release_bad.patch

.PHONY: ring_channel ring_channel_bad

ring_channel: $(SIM_OUT)/rtl/cells.sv bench_copy
	mkdir -p $(SIM_OUT)/ring_channel
	$(SIM) $(SIM_OPTIONS) --timescale 1ns/1ps --top vdiv_tb $(SIM_OUT)/rtl/cells.sv $(SIM_SRAM_MODEL) \
	  $(SIM_RTL) $(SIM_BENCH_TB) +test=ring_regs > $(SIM_OUT)/ring_channel/ring_regs.log 2>&1; \
	status=$$?; grep -E '^(MISMATCH|BENCH|ring_regs:)' $(SIM_OUT)/ring_channel/ring_regs.log; \
	test $$status -eq 0 && grep -q '^ring_regs: channel timing checked' $(SIM_OUT)/ring_channel/ring_regs.log && \
	grep -q '^BENCH PASS' $(SIM_OUT)/ring_channel/ring_regs.log && \
	! grep -q '^MISMATCH' $(SIM_OUT)/ring_channel/ring_regs.log

ring_channel_bad: $(SIM_OUT)/rtl/cells.sv bench_copy
	rm -rf $(SIM_OUT)/ring_channel_bad && mkdir -p $(SIM_OUT)/ring_channel_bad/rtl
	cp $(SIM_CHANNEL_FILE) $(SIM_OUT)/ring_channel_bad/rtl/
	patch -s -p1 -d $(SIM_OUT)/ring_channel_bad -i $(CURDIR)/$(SIM_CHANNEL_BAD)
	$(SIM) $(SIM_OPTIONS) --timescale 1ns/1ps --top vdiv_tb $(SIM_OUT)/rtl/cells.sv $(SIM_SRAM_MODEL) \
	  $(patsubst $(SIM_CHANNEL_FILE),$(SIM_OUT)/ring_channel_bad/$(SIM_CHANNEL_FILE),$(SIM_RTL)) \
	  $(SIM_BENCH_TB) +test=ring_regs > $(SIM_OUT)/ring_channel_bad/ring_regs.log 2>&1; \
	status=$$?; grep -E '^(MISMATCH|BENCH|ring_regs:)' $(SIM_OUT)/ring_channel_bad/ring_regs.log; \
	grep -q '^MISMATCH .*: channel timing' $(SIM_OUT)/ring_channel_bad/ring_regs.log && \
	grep -q '^BENCH FAIL' $(SIM_OUT)/ring_channel_bad/ring_regs.log && \
	! grep -q '^BENCH PASS' $(SIM_OUT)/ring_channel_bad/ring_regs.log
