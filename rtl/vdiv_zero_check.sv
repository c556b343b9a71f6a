// =============================================================================
// vdiv_zero_check.sv : zero divisor element in one lane
// =============================================================================
module vdiv_zero_check
  import vdiv_pkg::*;
(
  input  logic        clk,
  input  logic [1:0]  width,
  input  logic [63:0] divisor,
  output logic        zero_found
);

  logic [7:0] zero_byte;
  logic [3:0] zero_half;
  logic [1:0] zero_word;
  logic       zero_double;
  logic       zero_any;

  // Element flags by width
  for (genvar index = 0; index < 8; index++) begin : u_byte
    assign zero_byte[index] = divisor[8*index +: 8] == 8'd0;
  end

  for (genvar index = 0; index < 4; index++) begin : u_half
    assign zero_half[index] = zero_byte[2*index] & zero_byte[2*index+1];
  end

  assign zero_word[0] = zero_half[0] & zero_half[1];
  assign zero_word[1] = zero_half[2] & zero_half[3];
  assign zero_double  = zero_word[0] & zero_word[1];

  always_comb begin
    case (width)
      W_INT8:  zero_any = |zero_byte;
      W_INT16: zero_any = |zero_half;
      W_INT32: zero_any = |zero_word;
      default: zero_any = zero_double;
    endcase
  end

  always_ff @(posedge clk) begin
    zero_found <= zero_any;
  end

endmodule
