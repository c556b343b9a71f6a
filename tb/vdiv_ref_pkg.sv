// =============================================================================
// vdiv_ref_pkg.sv : testbench reference results and beat records
// =============================================================================
package vdiv_ref_pkg;

  import vdiv_pkg::*;

  typedef struct packed {
    logic [2:0]   opcode;
    logic [1:0]   width;
    logic         fixed_tag;
    logic [6:0]   tag;
    logic [511:0] a;
    logic [511:0] b;
    logic [511:0] expected;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Element results
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] floor_sqrt(input logic [63:0] value);
    logic [63:0] remainder;
    logic [63:0] root;
    logic [63:0] probe;
    remainder = value;
    root      = '0;
    probe     = 64'h4000_0000_0000_0000;
    while (probe > remainder)
      probe = probe >> 2;
    while (probe != 0) begin
      if (remainder >= root + probe) begin
        remainder = remainder - (root + probe);
        root      = (root >> 1) + probe;
      end
      else begin
        root = root >> 1;
      end
      probe = probe >> 2;
    end
    return root;
  endfunction

  function automatic logic [63:0] element_mask(input int bits);
    return (bits == 64) ? '1 : ((64'd1 << bits) - 64'd1);
  endfunction

  function automatic logic [63:0] element_result(input logic [2:0] opcode, input int bits,
                                                 input logic [63:0] a_in, input logic [63:0] b_in);
    logic [63:0]        mask;
    logic [63:0]        minimum;
    logic [63:0]        a;
    logic [63:0]        b;
    logic signed [63:0] a_signed;
    logic signed [63:0] b_signed;
    logic [63:0]        result;
    logic               overflow;
    mask     = element_mask(bits);
    minimum  = 64'd1 << (bits - 1);
    a        = a_in & mask;
    b        = b_in & mask;
    a_signed = (a ^ minimum) - minimum;
    b_signed = (b ^ minimum) - minimum;
    overflow = (a == minimum) && (b == mask);

    // Signed cases are taken out before dividing, because MIN / -1 traps at 64 bits
    case (opcode)
      OP_DIVU:  result = (b == 0) ? mask : a / b;
      OP_REMU:  result = (b == 0) ? a : a % b;
      OP_DIV:   result = (b == 0) ? mask : overflow ? a : 64'(a_signed / b_signed);
      OP_REM:   result = (b == 0) ? a : overflow ? 64'd0 : 64'(a_signed % b_signed);
      OP_SQRTU: result = floor_sqrt(a);
      default:  result = '0;
    endcase
    return result & mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Beat results
  // ---------------------------------------------------------------------------
  function automatic logic [511:0] beat_result(input logic [2:0] opcode, input logic [1:0] width,
                                               input logic [511:0] a, input logic [511:0] b);
    int           bits;
    logic [63:0]  mask;
    logic [511:0] result;
    logic [63:0]  element_a;
    logic [63:0]  element_b;
    logic [63:0]  element;
    bits   = 8 << width;
    mask   = element_mask(bits);
    result = '0;
    for (int offset = 0; offset < 512; offset += bits) begin
      element_a = 64'(a >> offset) & mask;
      element_b = 64'(b >> offset) & mask;
      element   = element_result(opcode, bits, element_a, element_b);
      result    = result | (512'(element) << offset);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Pseudo-random source
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int random_below(inout logic [63:0] state, input int limit);
    logic [63:0] value;
    value = next_random(state);
    return int'((value >> 33) % 64'(limit));
  endfunction

  // Operands lean toward the edges of the range and toward varied leading-zero counts
  function automatic logic [63:0] random_operand(inout logic [63:0] state, input int bits);
    logic [63:0] mask;
    logic [63:0] minimum;
    logic [63:0] value;
    mask    = element_mask(bits);
    minimum = 64'd1 << (bits - 1);
    case (random_below(state, 16))
      0:       value = '0;
      1:       value = 64'd1;
      2:       value = mask;
      3:       value = minimum;
      4:       value = minimum - 64'd1;
      5:       value = mask - 64'd1;
      6:       value = 64'(random_below(state, 16));
      7:       value = '1 - 64'(random_below(state, 4));
      default: value = next_random(state) >> random_below(state, 64);
    endcase
    return value & mask;
  endfunction

  function automatic beat_t random_beat(inout logic [63:0] state, input logic [2:0] opcode,
                                        input logic [1:0] width);
    beat_t beat;
    int    bits;
    bits           = 8 << width;
    beat           = '0;
    beat.opcode    = opcode;
    beat.width     = width;
    for (int offset = 0; offset < 512; offset += bits) begin
      beat.a = beat.a | (512'(random_operand(state, bits)) << offset);
      beat.b = beat.b | (512'(random_operand(state, bits)) << offset);
    end
    beat.expected = beat_result(opcode, width, beat.a, beat.b);
    return beat;
  endfunction

endpackage
