// =============================================================================
// vdiv_engine_pair.sv : unpatched and patched engine from one load
// =============================================================================
module vdiv_engine_pair
  import vdiv_pkg::*;
#(
  parameter logic [1:0] WIDTH  = W_INT8,
  parameter int         FAMILY = 0
)
(
  input  logic        clk,
  input  logic [1:0]  opcode_start,
  input  logic [63:0] numer_high_start,
  input  logic [63:0] numer_low_start,
  input  logic [63:0] divisor_start,
  input  logic [47:0] amount_start,
  input  logic [7:0]  negate_quotient_start,
  input  logic [7:0]  negate_remainder_start,
  input  logic [7:0]  lead_zero_start
);

  // ===========================================================================
  // Cycle count and operands
  // ===========================================================================
  logic [5:0] cycle = 6'd0;

  always_ff @(posedge clk)
    if (cycle != 6'd63)
      cycle <= cycle + 6'd1;

  // Reset in cycle 0 and the only load in cycle 1, driven from the cycle
  // count so that the two engines fold together after the load. Their
  // registers start free and apart, because the load overwrites them.
  logic rst_n;
  logic load;
  logic scan_en;

  always_comb begin
    rst_n   = cycle != 6'd0;
    load    = cycle == 6'd1;
    scan_en = 1'b0;
  end

  // Operands are taken from the inputs in cycle 0 and then held. The engine reads
  // them only in its load cycle, so holding them loses no case. The width and
  // the family of opcodes are fixed for each run, which makes the control
  // state a constant of the cycle.
  logic [2:0]  opcode;
  logic [1:0]  width;
  logic [1:0]  opcode_low;
  logic [63:0] numer_high;
  logic [63:0] numer_low;
  logic [63:0] divisor;
  logic [47:0] amount;
  logic [7:0]  negate_quotient;
  logic [7:0]  negate_remainder;
  logic [7:0]  lead_zero;

  always_ff @(posedge clk) begin
    if (cycle == 6'd0) begin
      opcode_low       <= opcode_start;
      numer_high       <= numer_high_start;
      numer_low        <= numer_low_start;
      divisor          <= divisor_start;
      amount           <= amount_start;
      negate_quotient  <= negate_quotient_start;
      negate_remainder <= negate_remainder_start;
      lead_zero        <= lead_zero_start;
    end
  end

  // Families: divide and remainder, root, codes 6 and 7, code 5
  always_comb begin
    width = WIDTH;
    case (FAMILY)
      0:       opcode = {1'b0, opcode_low};
      1:       opcode = OP_SQRTU;
      2:       opcode = {2'b11, opcode_low[0]};
      default: opcode = 3'd5;
    endcase
  end

  // ===========================================================================
  // Engines
  // ===========================================================================
  logic        golden_done;
  logic        candidate_done;
  logic [63:0] golden_result;
  logic [63:0] candidate_result;

  vdiv_engine u_golden (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load             (load),
    .opcode           (opcode),
    .width            (width),
    .numer_high       (numer_high),
    .numer_low        (numer_low),
    .divisor          (divisor),
    .amount           (amount),
    .negate_quotient  (negate_quotient),
    .negate_remainder (negate_remainder),
    .lead_zero        (lead_zero),
    .done             (golden_done),
    .result           (golden_result)
  );

  vdiv_engine_candidate u_candidate (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load             (load),
    .opcode           (opcode),
    .width            (width),
    .numer_high       (numer_high),
    .numer_low        (numer_low),
    .divisor          (divisor),
    .amount           (amount),
    .negate_quotient  (negate_quotient),
    .negate_remainder (negate_remainder),
    .lead_zero        (lead_zero),
    .done             (candidate_done),
    .result           (candidate_result)
  );

  // ===========================================================================
  // Claims
  // ===========================================================================
  // The tile reads an engine's result only in its done cycle.
  always_comb begin
    if (cycle != 6'd0) begin
      assert (golden_done == candidate_done);
      if (golden_done)
        assert (golden_result == candidate_result);
    end
  end

  // The longest operation ends with done in cycle 37
  always_comb
    cover (golden_done && cycle == 6'd37);

endmodule
