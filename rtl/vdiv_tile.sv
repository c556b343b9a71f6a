// =============================================================================
// vdiv_tile.sv : one lane of normalizer, engines and result register
// =============================================================================
module vdiv_tile
  import vdiv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fd_valid,
  input  logic [ENGINE_BITS-1:0] fd_engine,
  input  logic [2:0]             fd_opcode,
  input  logic [1:0]             fd_width,
  input  logic [63:0]            fd_a,
  input  logic [63:0]            fd_b,
  output logic                   rs_valid,
  output logic [63:0]            rs_data,
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ===========================================================================
  // Input registers
  // ===========================================================================
  logic                   input_clk;
  logic                   input_valid_q;
  logic [ENGINE_BITS-1:0] input_engine_q;
  logic [2:0]             input_opcode_q;
  logic [1:0]             input_width_q;
  logic [63:0]            input_a_q;
  logic [63:0]            input_b_q;

  vdiv_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (fd_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid_q <= 1'b0;
    else
      input_valid_q <= fd_valid;
  end

  always_ff @(posedge input_clk) begin
    input_engine_q <= fd_engine;
    input_opcode_q <= fd_opcode;
    input_width_q  <= fd_width;
    input_a_q      <= fd_a;
    input_b_q      <= fd_b;
  end

  // ===========================================================================
  // Absolute value, sign and leading zeros
  // ===========================================================================
  logic        input_signed;
  logic        input_sqrt;
  logic [7:0]  input_bottom;
  logic [2:0]  input_leader;
  logic [7:0]  sign_a;
  logic [7:0]  sign_b;
  logic [63:0] invert_a;
  logic [63:0] invert_b;
  logic [63:0] negate_carry_a;
  logic [63:0] negate_carry_b;
  logic [63:0] negate_split;
  logic [63:0] magnitude_a;
  logic [63:0] magnitude_b;
  logic [63:0] count_source;
  logic [5:0]  leading_zeros [8];
  logic [7:0]  all_zero;

  always_comb begin
    input_signed   = input_opcode_q == OP_DIV || input_opcode_q == OP_REM;
    input_sqrt     = input_opcode_q == OP_SQRTU;
    input_bottom   = element_bottom(input_width_q);
    negate_split   = '0;
    negate_carry_a = '0;
    negate_carry_b = '0;
    for (int k = 0; k < 8; k++) begin
      input_leader = 3'(k) | element_mask(input_width_q);
      sign_a[k] = input_signed & input_a_q[8*input_leader+7];
      sign_b[k] = input_signed & input_b_q[8*input_leader+7];
      invert_a[8*k +: 8] = input_a_q[8*k +: 8] ^ {8{sign_a[k]}};
      invert_b[8*k +: 8] = input_b_q[8*k +: 8] ^ {8{sign_b[k]}};
      negate_split[8*k]   = input_bottom[k];
      negate_carry_a[8*k] = sign_a[k];
      negate_carry_b[8*k] = sign_b[k];
    end
  end

  vdiv_segment_adder #(.WIDTH(64)) u_magnitude_a (
    .a        (invert_a),
    .b        (64'd0),
    .split    (negate_split),
    .carry_in (negate_carry_a),
    .pass     (64'd0),
    .sum      (magnitude_a)
  );

  vdiv_segment_adder #(.WIDTH(64)) u_magnitude_b (
    .a        (invert_b),
    .b        (64'd0),
    .split    (negate_split),
    .carry_in (negate_carry_b),
    .pass     (64'd0),
    .sum      (magnitude_b)
  );

  // The divisor is normalized for division and the radicand for square root
  always_comb begin
    count_source = input_sqrt ? input_a_q : magnitude_b;
    count_leading_zeros(count_source, input_width_q, leading_zeros, all_zero);
  end

  logic                   abs_clk;
  logic                   abs_valid_q;
  logic [ENGINE_BITS-1:0] abs_engine_q;
  logic [2:0]             abs_opcode_q;
  logic [1:0]             abs_width_q;
  logic [63:0]            abs_a_q;
  logic [63:0]            abs_b_q;
  logic [47:0]            abs_leading_zeros_q;
  logic [7:0]             abs_zero_q;
  logic [7:0]             abs_negate_quotient_q;
  logic [7:0]             abs_negate_remainder_q;

  vdiv_clock_gate u_abs_gate (
    .clk         (clk),
    .enable      (input_valid_q),
    .test_enable (scan_en),
    .gated_clk   (abs_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      abs_valid_q <= 1'b0;
    else
      abs_valid_q <= input_valid_q;
  end

  always_ff @(posedge abs_clk) begin
    abs_engine_q           <= input_engine_q;
    abs_opcode_q           <= input_opcode_q;
    abs_width_q            <= input_width_q;
    abs_a_q                <= magnitude_a;
    abs_b_q                <= magnitude_b;
    abs_zero_q             <= all_zero;
    abs_negate_quotient_q  <= sign_a ^ sign_b;
    abs_negate_remainder_q <= sign_a;
    for (int k = 0; k < 8; k++) begin
      abs_leading_zeros_q[6*k +: 6] <= leading_zeros[k];
    end
  end

  // ===========================================================================
  // Normalization
  // ===========================================================================
  // Division shifts both operands by the divisor's leading zeros and keeps
  // the dividend as a double-width element in two halves. Square root shifts
  // the radicand by an even count. The engine returns a root with half the
  // element width less one fraction bits, so its final shift adds that count
  // to half the radicand's shift. The high half takes a right shift by the
  // element width less one less the shift, which is the complement of the
  // shift within the element's count bits.
  logic        abs_sqrt;
  logic [2:0]  abs_mask;
  logic [4:0]  half_width_less_one;
  logic [47:0] normal_shift;
  logic [47:0] high_shift;
  logic [47:0] denormal_shift;
  logic [63:0] shifted_low;
  logic [63:0] shifted_high;
  logic [63:0] shifted_divisor;

  always_comb begin
    abs_sqrt = abs_opcode_q == OP_SQRTU;
    abs_mask = element_mask(abs_width_q);
    case (abs_width_q)
      W_INT8:  half_width_less_one = 5'd3;
      W_INT16: half_width_less_one = 5'd7;
      W_INT32: half_width_less_one = 5'd15;
      default: half_width_less_one = 5'd31;
    endcase
    for (int k = 0; k < 8; k++) begin
      if (abs_zero_q[k]) begin
        normal_shift[6*k +: 6]   = 6'd0;
        denormal_shift[6*k +: 6] = 6'd0;
      end else if (abs_sqrt) begin
        normal_shift[6*k +: 6]   = {abs_leading_zeros_q[6*k+1 +: 5], 1'b0};
        denormal_shift[6*k +: 6] = 6'(half_width_less_one) + 6'(abs_leading_zeros_q[6*k+1 +: 5]);
      end else begin
        normal_shift[6*k +: 6]   = abs_leading_zeros_q[6*k +: 6];
        denormal_shift[6*k +: 6] = abs_leading_zeros_q[6*k +: 6];
      end
      high_shift[6*k +: 6] = ~normal_shift[6*k +: 6] & {abs_mask, 3'b111};
    end
    shifted_low     = segment_shift_left(abs_a_q, normal_shift, abs_width_q);
    shifted_high    = segment_shift_right(abs_a_q, high_shift, abs_width_q);
    shifted_divisor = abs_sqrt ? 64'd0 : segment_shift_left(abs_b_q, normal_shift, abs_width_q);
  end

  logic                   norm_clk;
  logic [NUM_ENGINES-1:0] norm_load_q;
  logic [2:0]             norm_opcode_q;
  logic [1:0]             norm_width_q;
  logic [63:0]            norm_high_q;
  logic [63:0]            norm_low_q;
  logic [63:0]            norm_divisor_q;
  logic [47:0]            norm_amount_q;
  logic [7:0]             norm_zero_q;
  logic [7:0]             norm_negate_quotient_q;
  logic [7:0]             norm_negate_remainder_q;

  vdiv_clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (abs_valid_q),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  // The engine select is decoded here, so each engine sees its load from a
  // register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_load_q <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        norm_load_q[e] <= abs_valid_q && abs_engine_q == ENGINE_BITS'(e);
      end
    end
  end

  always_ff @(posedge norm_clk) begin
    norm_opcode_q           <= abs_opcode_q;
    norm_width_q            <= abs_width_q;
    norm_high_q             <= shifted_high;
    norm_low_q              <= shifted_low;
    norm_divisor_q          <= shifted_divisor;
    norm_amount_q           <= denormal_shift;
    norm_zero_q             <= abs_zero_q;
    norm_negate_quotient_q  <= abs_negate_quotient_q;
    norm_negate_remainder_q <= abs_negate_remainder_q;
  end

  // ===========================================================================
  // Engines
  // ===========================================================================
  logic [NUM_ENGINES-1:0] engine_done;
  logic [63:0]            engine_result [NUM_ENGINES];

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : u_eng
    vdiv_engine u_engine (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .load             (norm_load_q[e]),
      .opcode           (norm_opcode_q),
      .width            (norm_width_q),
      .numer_high       (norm_high_q),
      .numer_low        (norm_low_q),
      .divisor          (norm_divisor_q),
      .amount           (norm_amount_q),
      .negate_quotient  (norm_negate_quotient_q),
      .negate_remainder (norm_negate_remainder_q),
      .lead_zero        (norm_zero_q),
      .done             (engine_done[e]),
      .result           (engine_result[e])
    );
  end

  // ===========================================================================
  // Result register
  // ===========================================================================
  logic        result_clk;
  logic        result_valid_q;
  logic [63:0] result_data_q;
  logic [63:0] result_select;

  always_comb begin
    result_select = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      result_select = result_select | (engine_result[e] & {64{engine_done[e]}});
    end
  end

  vdiv_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (|engine_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid_q <= 1'b0;
    else
      result_valid_q <= |engine_done;
  end

  always_ff @(posedge result_clk) begin
    result_data_q <= result_select;
  end

  assign rs_valid = result_valid_q;
  assign rs_data  = result_data_q;

  // ===========================================================================
  // Element functions
  // ===========================================================================
  function automatic logic [2:0] element_mask(input logic [1:0] element_width);
    case (element_width)
      W_INT8:  return 3'd0;
      W_INT16: return 3'd1;
      W_INT32: return 3'd3;
      default: return 3'd7;
    endcase
  endfunction

  function automatic logic [7:0] element_bottom(input logic [1:0] element_width);
    case (element_width)
      W_INT8:  return 8'hFF;
      W_INT16: return 8'h55;
      W_INT32: return 8'h11;
      default: return 8'h01;
    endcase
  endfunction

  // Leading zeros of each element, repeated in each of its bytes
  task automatic count_leading_zeros(input logic [63:0] value, input logic [1:0] element_width,
                                     output logic [5:0] count [8], output logic [7:0] zero);
    logic [2:0] byte_count [8];
    logic [7:0] byte_zero;
    logic [2:0] mask;
    logic [2:0] place;
    mask = element_mask(element_width);
    for (int k = 0; k < 8; k++) begin
      byte_zero[k]  = value[8*k +: 8] == 8'd0;
      byte_count[k] = 3'd7;
      for (int i = 0; i < 8; i++) begin
        if (value[8*k+i])
          byte_count[k] = 3'(7 - i);
      end
    end
    for (int k = 0; k < 8; k++) begin
      count[k] = 6'd0;
      zero[k]  = 1'b1;
      for (int j = 0; j < 8; j++) begin
        place = (3'(k) & ~mask) | (3'(j) & mask);
        if (3'(j) <= mask && !byte_zero[place]) begin
          count[k] = {mask - 3'(j), byte_count[place]};
          zero[k]  = 1'b0;
        end
      end
    end
  endtask

  function automatic logic [63:0] segment_shift_left(input logic [63:0] value, input logic [47:0] distance, input logic [1:0] element_width);
    logic [63:0] moved;
    int step;
    moved = value;
    for (int level = 5; level >= 0; level--) begin
      step = 1 << level;
      for (int b = 63; b >= 0; b--) begin
        if (distance[6*(b/8)+level]) begin
          if (fits_below(b, step, element_width))
            moved[b] = moved[(b-step) & 63];
          else
            moved[b] = 1'b0;
        end
      end
    end
    return moved;
  endfunction

  function automatic logic [63:0] segment_shift_right(input logic [63:0] value, input logic [47:0] distance, input logic [1:0] element_width);
    logic [63:0] moved;
    int step;
    moved = value;
    for (int level = 0; level < 6; level++) begin
      step = 1 << level;
      for (int b = 0; b < 64; b++) begin
        if (distance[6*(b/8)+level]) begin
          if (fits_above(b, step, element_width))
            moved[b] = moved[(b+step) & 63];
          else
            moved[b] = 1'b0;
        end
      end
    end
    return moved;
  endfunction

  // Bit b moved by step stays inside its element. The element width is the
  // only value not known at elaboration, so each case folds to a constant.
  function automatic logic fits_below(input int b, input int step, input logic [1:0] element_width);
    case (element_width)
      W_INT8:  return (b % 8) >= step;
      W_INT16: return (b % 16) >= step;
      W_INT32: return (b % 32) >= step;
      default: return b >= step;
    endcase
  endfunction

  function automatic logic fits_above(input int b, input int step, input logic [1:0] element_width);
    case (element_width)
      W_INT8:  return (b % 8) + step < 8;
      W_INT16: return (b % 16) + step < 16;
      W_INT32: return (b % 32) + step < 32;
      default: return b + step < 64;
    endcase
  endfunction

endmodule
