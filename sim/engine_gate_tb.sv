// =============================================================================
// engine_gate_tb.sv : idle engine's gated clocks stay low
// =============================================================================
`timescale 1ns/1ps

module engine_gate_tb;

  import vdiv_pkg::*;

  localparam real CLK_PERIOD_NS = 1.112;
  localparam int  OPERATIONS    = 400;

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;
  logic        load  = 1'b0;
  logic [2:0]  opcode;
  logic [1:0]  width;
  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic        done;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  vdiv_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .load             (load),
    .opcode           (opcode),
    .width            (width),
    .numer_high       (operand_a),
    .numer_low        (operand_b),
    .divisor          (operand_b),
    .amount           ({6{operand_a[7:0]}}),
    .negate_quotient  (operand_a[15:8]),
    .negate_remainder (operand_a[23:16]),
    .lead_zero        (operand_a[31:24]),
    .done             (done),
    .result           ()
  );

  // ===========================================================================
  // Busy model
  // ===========================================================================
  // The engine is busy for N cycles from its load cycle. Its datapath clock
  // may pulse only at the edges that end those cycles, and its configuration
  // clock only at the load edge. Both gated clocks are read inside the
  // engine, because no port shows them.
  int failures         = 0;
  int remaining        = 0;
  int idle_cycles      = 0;
  int loads            = 0;
  bit armed            = 1'b0;
  bit datapath_allowed = 1'b1;
  bit config_allowed   = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      remaining = 0;
      armed     = 1'b1;
    end
    else if (load) begin
      remaining = int'(engine_cycles(opcode, width)) - 1;
      loads++;
    end
    else if (remaining > 0) begin
      remaining--;
    end
  end

  // Decided in mid-cycle, so the gated edges are judged without a race
  always @(negedge clk) begin
    datapath_allowed = !armed || load || remaining > 0;
    config_allowed   = !armed || load;
    if (!datapath_allowed)
      idle_cycles++;
  end

  always @(posedge dut.datapath_clk) begin
    if (!datapath_allowed) begin
      failures++;
      $display("FAIL engine gate: datapath clock pulsed at %0.3f ns with the engine idle", $realtime);
    end
  end

  always @(posedge dut.config_clk) begin
    if (!config_allowed) begin
      failures++;
      $display("FAIL engine gate: configuration clock pulsed at %0.3f ns without a load", $realtime);
    end
  end

  // ===========================================================================
  // Operations with idle gaps
  // ===========================================================================
  initial begin
    opcode    = '0;
    width     = '0;
    operand_a = '0;
    operand_b = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int operation = 0; operation < OPERATIONS; operation++) begin
      opcode    = 3'($urandom_range(0, 7));
      width     = 2'($urandom_range(0, 3));
      operand_a = {$urandom, $urandom};
      operand_b = {$urandom, $urandom};
      load      = 1'b1;
      @(negedge clk);
      load = 1'b0;
      repeat (int'(engine_cycles(opcode, width)) - 1 + $urandom_range(0, 6)) @(negedge clk);
    end
    repeat (20) @(negedge clk);

    $display("INFO %0d loads, %0d idle cycles watched", loads, idle_cycles);
    if (idle_cycles < OPERATIONS) begin
      $display("FAIL engine gate: only %0d idle cycles", idle_cycles);
      failures++;
    end
    if (failures > 0)
      $fatal(1, "FAIL engine gate: %0d checks failed", failures);
    $display("PASS engine gate: no gated edge in %0d idle cycles", idle_cycles);
    $finish;
  end

endmodule
