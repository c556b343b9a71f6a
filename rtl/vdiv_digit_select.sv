// =============================================================================
// vdiv_digit_select.sv : radix-4 quotient digit selection for one byte
// =============================================================================
module vdiv_digit_select (
  input  logic [7:0] sum_top,
  input  logic [7:0] carry_top,
  input  logic [3:0] index,
  output logic       plus_one,
  output logic       plus_two,
  output logic       zero,
  output logic       minus_one,
  output logic       minus_two
);

  logic signed [7:0] limit_minus_one;
  logic signed [7:0] limit_zero;
  logic signed [7:0] limit_plus_one;
  logic signed [7:0] limit_plus_two;
  logic              above_minus_one;
  logic              above_zero;
  logic              above_plus_one;
  logic              above_plus_two;

  // Selection constants
  // Values are in units of 1/32 of the divisor scale. Rows 0 and 8 also cover
  // the square-root divisor range after the first root digit.
  always_comb begin
    case (index)
      4'd0:    {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd26, -8'sd9,  8'sd7,  8'sd24};
      4'd1:    {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd27, -8'sd9,  8'sd8,  8'sd25};
      4'd2:    {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd28, -8'sd10, 8'sd8,  8'sd27};
      4'd3:    {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd30, -8'sd10, 8'sd9,  8'sd28};
      4'd4:    {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd31, -8'sd11, 8'sd9,  8'sd30};
      4'd5:    {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd33, -8'sd11, 8'sd10, 8'sd31};
      4'd6:    {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd34, -8'sd12, 8'sd10, 8'sd33};
      4'd7:    {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd36, -8'sd12, 8'sd11, 8'sd34};
      4'd8:    {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd36, -8'sd12, 8'sd11, 8'sd35};
      4'd9:    {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd39, -8'sd13, 8'sd12, 8'sd37};
      4'd10:   {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd40, -8'sd14, 8'sd12, 8'sd39};
      4'd11:   {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd42, -8'sd14, 8'sd13, 8'sd40};
      4'd12:   {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd43, -8'sd15, 8'sd13, 8'sd42};
      4'd13:   {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd45, -8'sd15, 8'sd14, 8'sd43};
      4'd14:   {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd46, -8'sd16, 8'sd14, 8'sd45};
      default: {limit_minus_one, limit_zero, limit_plus_one, limit_plus_two} = {-8'sd47, -8'sd16, 8'sd15, 8'sd46};
    endcase
  end

  // Estimate against each constant
  // The eight-bit estimate cannot wrap for any reachable remainder, so plain
  // signed compares serve. The estimate add runs while the constants are
  // looked up.
  logic signed [7:0] estimate;

  always_comb begin
    estimate        = sum_top + carry_top;
    above_minus_one = estimate >= limit_minus_one;
    above_zero      = estimate >= limit_zero;
    above_plus_one  = estimate >= limit_plus_one;
    above_plus_two  = estimate >= limit_plus_two;
  end

  // Digit
  always_comb begin
    plus_two  = above_plus_one & above_plus_two;
    plus_one  = above_plus_one & ~above_plus_two;
    zero      = ~above_plus_one & above_zero;
    minus_one = ~above_plus_one & ~above_zero & above_minus_one;
    minus_two = ~above_plus_one & ~above_zero & ~above_minus_one;
  end

endmodule
