// =============================================================================
// vdiv_engine.sv : radix-4 divide and square-root engine
// =============================================================================
module vdiv_engine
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

  // ===========================================================================
  // Control
  // ===========================================================================
  logic [5:0] remaining_q;
  logic       done_q;
  logic       busy;
  logic       iterate;
  logic       last_iteration;
  logic       sign_stage;
  logic       correct_stage;
  logic       final_stage;

  always_comb begin
    busy           = remaining_q != 6'd0;
    iterate        = remaining_q > 6'd3;
    last_iteration = remaining_q == 6'd4;
    sign_stage     = remaining_q == 6'd3;
    correct_stage  = remaining_q == 6'd2;
    final_stage    = remaining_q == 6'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= 6'd0;
      done_q      <= 1'b0;
    end else begin
      if (load)
        remaining_q <= engine_cycles(opcode, width) - 6'd1;
      else if (busy)
        remaining_q <= remaining_q - 6'd1;
      done_q <= final_stage;
    end
  end

  assign done = done_q;

  // ===========================================================================
  // Clock gates
  // ===========================================================================
  logic datapath_clk;
  logic config_clk;

  vdiv_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (load | busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  vdiv_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // ===========================================================================
  // Datapath state
  // ===========================================================================
  logic [87:0] pr_sum_q;
  logic [87:0] pr_carry_q;
  logic [63:0] divisor_q;
  logic [63:0] dividend_q;
  logic [63:0] quot_q;
  logic [63:0] quot_m_q;
  logic [63:0] position_q;
  logic [7:0]  lead_q;
  logic [31:0] select_index_q;

  // ===========================================================================
  // Operation registers
  // ===========================================================================
  // The result rules are decoded at load, one copy a byte, to keep the last
  // stage short.
  logic [1:0]  width_q;
  logic        sqrt_q;
  logic [7:0]  sqrt_byte_q;
  logic [47:0] amount_q;
  logic [7:0]  quotient_byte_q;
  logic [7:0]  negate_q;
  logic [7:0]  force_ones_q;
  logic [7:0]  force_zero_q;
  logic        load_quotient;
  logic        load_remainder;
  logic        load_illegal;

  always_comb begin
    load_quotient  = opcode == OP_DIVU || opcode == OP_DIV;
    load_remainder = opcode == OP_REMU || opcode == OP_REM;
    load_illegal   = opcode > OP_SQRTU;
  end

  always_ff @(posedge config_clk) begin
    width_q         <= width;
    sqrt_q          <= opcode == OP_SQRTU;
    sqrt_byte_q     <= {8{opcode == OP_SQRTU}};
    divisor_q       <= divisor;
    amount_q        <= amount;
    quotient_byte_q <= {8{load_quotient}};
    negate_q        <= (negate_quotient & {8{load_quotient}}) | (negate_remainder & {8{load_remainder}});
    force_ones_q    <= lead_zero & {8{load_quotient}};
    force_zero_q    <= (lead_zero & {8{opcode == OP_SQRTU}}) | {8{load_illegal}};
  end

  // ===========================================================================
  // Element layout
  // ===========================================================================
  // The remainder word has eleven columns a byte. Columns 8 to 10 of a byte
  // are guard bits, used only in the top byte of an element.
  logic [7:0]  top_in;
  logic [7:0]  bottom_in;
  logic [7:0]  top_now;
  logic [7:0]  bottom_now;
  logic [2:0]  leader_in [8];
  logic [2:0]  leader_now [8];
  logic [87:0] split_in;
  logic [87:0] split_now;
  logic [87:0] pass_now;
  logic [87:0] pass_in;

  always_comb begin
    top_in     = element_top(width);
    bottom_in  = element_bottom(width);
    top_now    = element_top(width_q);
    bottom_now = element_bottom(width_q);
    split_in   = '0;
    split_now  = '0;
    pass_in    = '0;
    pass_now   = '0;
    for (int k = 0; k < 8; k++) begin
      leader_in[k]  = 3'(k) | element_mask(width);
      leader_now[k] = 3'(k) | element_mask(width_q);
      split_in[11*k]  = bottom_in[k];
      split_now[11*k] = bottom_now[k];
      for (int i = 8; i < 11; i++) begin
        pass_in[11*k+i]  = ~top_in[k];
        pass_now[11*k+i] = ~top_now[k];
      end
    end
  end

  // ===========================================================================
  // Shared segmented adder
  // ===========================================================================
  // One adder serves the load compare, the remainder sum and the correction,
  // which fall in different cycles.
  logic [87:0] add_a;
  logic [87:0] add_b;
  logic [87:0] add_carry_in;
  logic [87:0] add_split;
  logic [87:0] add_pass;
  logic [87:0] add_sum;
  logic [7:0]  remainder_negative;
  logic [87:0] correction_term;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      remainder_negative[k] = pr_sum_q[11*leader_now[k]+10];
    end
    correction_term = spread(divisor_q, 2, bottom_now);
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 11; i++) begin
        correction_term[11*k+i] = correction_term[11*k+i] & remainder_negative[k];
      end
    end
    if (load) begin
      add_a        = spread(numer_high, 0, bottom_in);
      add_b        = ~spread(divisor, 0, bottom_in);
      add_carry_in = split_in;
      add_split    = split_in;
      add_pass     = pass_in;
    end else begin
      add_a        = pr_sum_q;
      add_b        = sign_stage ? pr_carry_q : correction_term;
      add_carry_in = '0;
      add_split    = split_now;
      add_pass     = pass_now;
    end
  end

  vdiv_segment_adder #(.WIDTH(88)) u_remainder_adder (
    .a        (add_a),
    .b        (add_b),
    .split    (add_split),
    .carry_in (add_carry_in),
    .pass     (add_pass),
    .sum      (add_sum)
  );

  // ===========================================================================
  // Load values
  // ===========================================================================
  // Division starts from the exact leading quotient bit. Square root starts
  // from the first root digit, chosen from the top six radicand bits.
  logic        load_sqrt;
  logic [7:0]  leading_bit;
  logic [87:0] leading_rest;
  logic [87:0] dividend_fill;
  logic [87:0] division_start;
  logic [87:0] root_start;
  logic [1:0]  root_digit [8];
  logic [3:0]  root_offset;
  logic [63:0] root_start_q;
  logic [63:0] root_start_qm;
  logic [63:0] load_dividend;
  logic [63:0] load_position;
  logic [31:0] load_index;

  always_comb begin
    load_sqrt = opcode == OP_SQRTU;

    // Division
    for (int k = 0; k < 8; k++) begin
      leading_bit[k] = ~add_sum[11*leader_in[k]+10];
    end
    leading_rest  = spread(numer_high, 0, bottom_in);
    dividend_fill = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 11; i++) begin
        if (leading_bit[k])
          leading_rest[11*k+i] = add_sum[11*k+i];
      end
      dividend_fill[11*k] = numer_low[8*leader_in[k]+6];
    end
    division_start = shift_up(leading_rest, 1, dividend_fill, bottom_in);

    // Square root
    root_start    = spread(numer_low, 3, bottom_in);
    root_start_q  = '0;
    root_start_qm = '0;
    for (int k = 0; k < 8; k++) begin
      root_offset = 4'd0;
      if (numer_low[8*k+7 -: 6] < 6'd25)
        root_digit[k] = 2'd0;
      else if (numer_low[8*k+7 -: 6] < 6'd49)
        root_digit[k] = 2'd1;
      else
        root_digit[k] = 2'd2;
      if (top_in[k]) begin
        case (root_digit[k])
          2'd0:    root_offset = 4'd12;
          2'd1:    root_offset = 4'd7;
          default: root_offset = 4'd0;
        endcase
        root_start[11*k+7 +: 4] = root_start[11*k+7 +: 4] + root_offset;
        root_start_q[8*k+5 +: 3]  = 3'd2 + 3'(root_digit[k]);
        root_start_qm[8*k+5 +: 3] = 3'd1 + 3'(root_digit[k]);
      end
    end

    for (int k = 0; k < 8; k++) begin
      load_index[4*k +: 4] = root_index(root_start_q, k, load_sqrt, divisor[8*k+3 +: 4]);
    end

    load_dividend = '0;
    load_position = '0;
    if (!load_sqrt) begin
      load_dividend = segment_shift_up(numer_low, 2, bottom_in);
    end
    for (int k = 0; k < 8; k++) begin
      if (top_in[k])
        load_position[8*k+(load_sqrt ? 3 : 6)] = 1'b1;
    end
  end

  // ===========================================================================
  // Digit selection
  // ===========================================================================
  // The selection row is a register of its own, so the constants are ready
  // early in the cycle.
  logic [7:0]  select_plus_one;
  logic [7:0]  select_plus_two;
  logic [7:0]  select_zero;
  logic [7:0]  select_minus_one;
  logic [7:0]  select_minus_two;

  for (genvar k = 0; k < 8; k++) begin : u_select
    vdiv_digit_select u_digit (
      .sum_top   (pr_sum_q[11*k+3 +: 8]),
      .carry_top (pr_carry_q[11*k+3 +: 8]),
      .index     (select_index_q[4*k +: 4]),
      .plus_one  (select_plus_one[k]),
      .plus_two  (select_plus_two[k]),
      .zero      (select_zero[k]),
      .minus_one (select_minus_one[k]),
      .minus_two (select_minus_two[k])
    );
  end

  // Broadcast from the top byte of each element
  logic [7:0] digit_plus_one;
  logic [7:0] digit_plus_two;
  logic [7:0] digit_zero;
  logic [7:0] digit_minus_one;
  logic [7:0] digit_minus_two;

  // Outside the iterations every digit reads as zero, which leaves Q and QM
  // unchanged once the position marker has been cleared.
  logic [7:0] route [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        route[k][j] = iterate && leader_now[k] == 3'(j);
      end
      digit_plus_one[k]  = |(select_plus_one & route[k]);
      digit_plus_two[k]  = |(select_plus_two & route[k]);
      digit_zero[k]      = |(select_zero & route[k]) | ~iterate;
      digit_minus_one[k] = |(select_minus_one & route[k]);
      digit_minus_two[k] = |(select_minus_two & route[k]);
    end
  end

  // ===========================================================================
  // Remainder recurrence
  // ===========================================================================
  logic [87:0] multiple_plus_one;
  logic [87:0] multiple_plus_two;
  logic [87:0] multiple_minus_one;
  logic [87:0] multiple_minus_two;
  logic [87:0] multiple;
  logic [87:0] save_sum;
  logic [87:0] save_carry;
  logic [87:0] negative_fill;
  logic [87:0] next_fill;
  logic [87:0] next_sum;
  logic [87:0] next_carry;

  // Divisor multiples, ready early in the cycle
  // A positive digit subtracts its multiple, so those are kept inverted.
  always_comb begin
    if (sqrt_q) begin
      multiple_plus_one  = ~spread(quot_q | (position_q >> 1), 1, bottom_now);
      multiple_plus_two  = ~spread(quot_q | position_q, 2, bottom_now);
      multiple_minus_one = spread(quot_m_q | (position_q << 1) | position_q | (position_q >> 1), 1, bottom_now);
      multiple_minus_two = spread(quot_m_q | (position_q << 1) | position_q, 2, bottom_now);
    end else begin
      multiple_minus_one = spread(divisor_q, 0, bottom_now);
      multiple_minus_two = spread(divisor_q, 1, bottom_now);
      multiple_plus_one  = ~multiple_minus_one;
      multiple_plus_two  = ~multiple_minus_two;
    end
  end

  // Multiple select and carry-save add
  always_comb begin
    negative_fill = '0;
    next_fill     = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 11; i++) begin
        multiple[11*k+i] = (digit_plus_one[k] & multiple_plus_one[11*k+i])
                         | (digit_plus_two[k] & multiple_plus_two[11*k+i])
                         | (digit_minus_one[k] & multiple_minus_one[11*k+i])
                         | (digit_minus_two[k] & multiple_minus_two[11*k+i]);
      end
      negative_fill[11*k+2] = digit_plus_one[k] | digit_plus_two[k];
      next_fill[11*k]       = dividend_q[8*leader_now[k]+6];
      next_fill[11*k+1]     = dividend_q[8*leader_now[k]+7];
    end
    save_sum   = pr_sum_q ^ pr_carry_q ^ multiple;
    save_carry = (pr_sum_q & pr_carry_q) | (pr_sum_q & multiple) | (pr_carry_q & multiple);
    next_sum   = shift_up(save_sum, 2, next_fill, bottom_now);
    next_carry = shift_up(save_carry, 3, negative_fill, bottom_now);
  end

  // ===========================================================================
  // On-the-fly conversion
  // ===========================================================================
  // Every digit value has its Q and QM candidates formed from the registers
  // before the digit is known, and so has the selection row of the next
  // root. In the first division step the leading quotient bit adds two to
  // the digit, while Q and QM are still zero.
  logic [63:0] position_up;
  logic [63:0] code_one;
  logic [63:0] code_two;
  logic [63:0] code_three;
  logic [63:0] lead_mask;
  logic [63:0] candidate_plus_two;
  logic [63:0] candidate_plus_one;
  logic [63:0] candidate_zero;
  logic [63:0] candidate_minus_one;
  logic [63:0] candidate_minus_two;
  logic [63:0] candidate_m_zero;
  logic [63:0] candidate_m_minus_two;
  logic [63:0] quot_next;
  logic [63:0] quot_m_next;
  logic [31:0] index_plus_two;
  logic [31:0] index_plus_one;
  logic [31:0] index_zero;
  logic [31:0] index_minus_one;
  logic [31:0] index_minus_two;
  logic [31:0] index_next;

  always_comb begin
    position_up = position_q << 1;
    for (int k = 0; k < 8; k++) begin
      lead_mask[8*k +: 8] = {8{lead_q[k]}};
    end
    code_one   = position_q;
    code_two   = position_up;
    code_three = position_q | position_up;

    candidate_plus_two    = quot_q | (~lead_mask & code_two);
    candidate_plus_one    = quot_q | (lead_mask & code_three) | (~lead_mask & code_one);
    candidate_zero        = quot_q | (lead_mask & code_two);
    candidate_minus_one   = quot_m_q | code_three;
    candidate_minus_two   = quot_m_q | code_two;
    candidate_m_zero      = quot_m_q | (lead_mask & code_one) | (~lead_mask & code_three);
    candidate_m_minus_two = quot_m_q | code_one;

    for (int k = 0; k < 8; k++) begin
      index_plus_two[4*k +: 4]  = root_index(candidate_plus_two, k, sqrt_byte_q[k], select_index_q[4*k +: 4]);
      index_plus_one[4*k +: 4]  = root_index(candidate_plus_one, k, sqrt_byte_q[k], select_index_q[4*k +: 4]);
      index_zero[4*k +: 4]      = root_index(candidate_zero, k, sqrt_byte_q[k], select_index_q[4*k +: 4]);
      index_minus_one[4*k +: 4] = root_index(candidate_minus_one, k, sqrt_byte_q[k], select_index_q[4*k +: 4]);
      index_minus_two[4*k +: 4] = root_index(candidate_minus_two, k, sqrt_byte_q[k], select_index_q[4*k +: 4]);
      for (int i = 0; i < 4; i++) begin
        index_next[4*k+i] = (digit_plus_two[k] & index_plus_two[4*k+i])
                          | (digit_plus_one[k] & index_plus_one[4*k+i])
                          | (digit_zero[k] & index_zero[4*k+i])
                          | (digit_minus_one[k] & index_minus_one[4*k+i])
                          | (digit_minus_two[k] & index_minus_two[4*k+i]);
      end
    end

    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        quot_next[8*k+i] = (digit_plus_two[k] & candidate_plus_two[8*k+i])
                         | (digit_plus_one[k] & candidate_plus_one[8*k+i])
                         | (digit_zero[k] & candidate_zero[8*k+i])
                         | (digit_minus_one[k] & candidate_minus_one[8*k+i])
                         | (digit_minus_two[k] & candidate_minus_two[8*k+i]);
        quot_m_next[8*k+i] = (digit_plus_two[k] & candidate_plus_one[8*k+i])
                           | (digit_plus_one[k] & candidate_zero[8*k+i])
                           | (digit_zero[k] & candidate_m_zero[8*k+i])
                           | (digit_minus_one[k] & candidate_minus_two[8*k+i])
                           | (digit_minus_two[k] & candidate_m_minus_two[8*k+i]);
      end
    end
  end

  // ===========================================================================
  // Correction and denormalization
  // ===========================================================================
  logic [63:0] corrected_quotient;
  logic [63:0] shift_source;
  logic [63:0] shifted;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        corrected_quotient[8*k+i] = remainder_negative[k] ? quot_m_q[8*k+i] : quot_q[8*k+i];
      end
    end
    shift_source = sqrt_q ? corrected_quotient : gather(add_sum, 2, top_now);
    shifted      = segment_shift_right(shift_source, amount_q, width_q);
  end

  // ===========================================================================
  // Sign and special results
  // ===========================================================================
  logic [63:0] sign_source;
  logic [63:0] sign_split;
  logic [63:0] sign_carry_in;
  logic [63:0] signed_value;
  logic [63:0] final_value;

  always_comb begin
    sign_split    = '0;
    sign_carry_in = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        sign_source[8*k+i] = (quotient_byte_q[k] ? position_q[8*k+i] : dividend_q[8*k+i]) ^ negate_q[k];
      end
      sign_split[8*k]    = bottom_now[k];
      sign_carry_in[8*k] = negate_q[k];
    end
  end

  vdiv_segment_adder #(.WIDTH(64)) u_sign_adder (
    .a        (sign_source),
    .b        (64'd0),
    .split    (sign_split),
    .carry_in (sign_carry_in),
    .pass     (64'd0),
    .sum      (signed_value)
  );

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      final_value[8*k +: 8] = (signed_value[8*k +: 8] | {8{force_ones_q[k]}}) & ~{8{force_zero_q[k]}};
    end
  end

  // ===========================================================================
  // Datapath registers
  // ===========================================================================
  always_ff @(posedge datapath_clk) begin
    if (load) begin
      pr_sum_q       <= load_sqrt ? root_start : division_start;
      pr_carry_q     <= '0;
      quot_q         <= load_sqrt ? root_start_q : 64'd0;
      quot_m_q       <= load_sqrt ? root_start_qm : 64'd0;
      dividend_q     <= load_dividend;
      position_q     <= load_position;
      lead_q         <= load_sqrt ? 8'h00 : leading_bit;
      select_index_q <= load_index;
    end else begin
      pr_sum_q       <= sign_stage ? add_sum : next_sum;
      pr_carry_q     <= next_carry;
      quot_q         <= quot_next;
      quot_m_q       <= quot_m_next;
      select_index_q <= index_next;
      lead_q         <= 8'h00;
      if (correct_stage)
        dividend_q <= shifted;
      else if (final_stage)
        dividend_q <= final_value;
      else
        dividend_q <= segment_shift_up(dividend_q, 2, bottom_now);
      if (last_iteration)
        position_q <= 64'd0;
      else if (correct_stage)
        position_q <= corrected_quotient;
      else
        position_q <= segment_shift_down(position_q, 2, top_now);
    end
  end

  // The corrected quotient is parked in the position register, which is free
  // after the last digit. The result stays in the dividend register until
  // the next load.
  assign result = dividend_q;

  // ===========================================================================
  // Layout functions
  // ===========================================================================
  function automatic logic [2:0] element_mask(input logic [1:0] element_width);
    case (element_width)
      W_INT8:  return 3'd0;
      W_INT16: return 3'd1;
      W_INT32: return 3'd3;
      default: return 3'd7;
    endcase
  endfunction

  function automatic logic [7:0] element_top(input logic [1:0] element_width);
    case (element_width)
      W_INT8:  return 8'hFF;
      W_INT16: return 8'hAA;
      W_INT32: return 8'h88;
      default: return 8'h80;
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

  // Selection row of a root, or the held divisor row
  // A root of exactly one has only its top bit set and takes the last row.
  function automatic logic [3:0] root_index(input logic [63:0] root, input int k, input logic use_root, input logic [3:0] held);
    if (use_root)
      return root[8*k+2 +: 4] | {4{root[8*k+7]}};
    return held;
  endfunction

  // Element bits to remainder columns, moved up by shift
  function automatic logic [87:0] spread(input logic [63:0] value, input int shift, input logic [7:0] bottom);
    logic [87:0] columns;
    int source;
    columns = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 11; i++) begin
        source = i - shift;
        if (source > 7)
          columns[11*k+i] = 1'b0;
        else if (source >= 0)
          columns[11*k+i] = value[8*k+source];
        else if (k > 0 && !bottom[k])
          columns[11*k+i] = value[8*k+source];
        else
          columns[11*k+i] = 1'b0;
      end
    end
    return columns;
  endfunction

  // Remainder columns to element bits, moved down by shift
  function automatic logic [63:0] gather(input logic [87:0] columns, input int shift, input logic [7:0] top);
    logic [63:0] value;
    int source;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        source = i + shift;
        if (source <= 7 || top[k] || k == 7)
          value[8*k+i] = columns[11*k+source];
        else
          value[8*k+i] = columns[11*(k+1)+source-8];
      end
    end
    return value;
  endfunction

  // Remainder columns moved up within elements
  function automatic logic [87:0] shift_up(input logic [87:0] columns, input int shift, input logic [87:0] fill, input logic [7:0] bottom);
    logic [87:0] moved;
    int source;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 11; i++) begin
        source = i - shift;
        if (source >= 0)
          moved[11*k+i] = columns[11*k+source];
        else if (bottom[k] || k == 0)
          moved[11*k+i] = fill[11*k+i];
        else
          moved[11*k+i] = columns[11*k-3+source];
      end
    end
    return moved;
  endfunction

  function automatic logic [63:0] segment_shift_up(input logic [63:0] value, input int shift, input logic [7:0] bottom);
    logic [63:0] moved;
    moved = value << shift;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < shift; i++) begin
        if (bottom[k])
          moved[8*k+i] = 1'b0;
      end
    end
    return moved;
  endfunction

  function automatic logic [63:0] segment_shift_down(input logic [63:0] value, input int shift, input logic [7:0] top);
    logic [63:0] moved;
    moved = value >> shift;
    for (int k = 0; k < 8; k++) begin
      for (int i = 8 - shift; i < 8; i++) begin
        if (top[k])
          moved[8*k+i] = 1'b0;
      end
    end
    return moved;
  endfunction

  // Right shift of each element by its own amount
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
  function automatic logic fits_above(input int b, input int step, input logic [1:0] element_width);
    case (element_width)
      W_INT8:  return (b % 8) + step < 8;
      W_INT16: return (b % 16) + step < 16;
      W_INT32: return (b % 32) + step < 32;
      default: return b + step < 64;
    endcase
  endfunction

endmodule
