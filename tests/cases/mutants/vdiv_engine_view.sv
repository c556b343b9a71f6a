// =============================================================================
// vdiv_engine_view.sv : one engine as its tile reads it
// =============================================================================
module vdiv_engine_view
  import vdiv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [2:0]  opcode,
  input  logic [1:0]  width,
  input  logic [63:0] numer_high,
  input  logic [63:0] numer_low,
  input  logic [63:0] divisor,
  input  logic [47:0] amount,
  input  logic [7:0]  negate_quotient,
  input  logic [7:0]  negate_remainder,
  input  logic [7:0]  lead_zero,
  output logic        done,
  output logic [63:0] result
);

  logic [63:0] engine_result;

  vdiv_engine u_engine (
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
    .done             (done),
    .result           (engine_result)
  );

  // The tile's result select reads an engine only in its done cycle
  assign result = engine_result & {64{done}};

endmodule
