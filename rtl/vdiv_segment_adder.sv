// =============================================================================
// vdiv_segment_adder.sv : parallel-prefix adder split at element boundaries
// =============================================================================
module vdiv_segment_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] split,
  input  logic [WIDTH-1:0] carry_in,
  input  logic [WIDTH-1:0] pass,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = prefix_levels(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] carry;

  // Bit generate and propagate
  // The bit below an element boundary is replaced by the element carry-in, so
  // no carry crosses from one element into the next. Pass bits are unused
  // guard columns that a carry must cross.
  always_comb begin
    half_sum = a ^ b;
    for (int i = 0; i < WIDTH; i++) begin
      if (i < WIDTH - 1 && split[(i+1)%WIDTH]) begin
        bit_generate[i]  = carry_in[(i+1)%WIDTH];
        bit_propagate[i] = 1'b0;
      end else if (pass[i]) begin
        bit_generate[i]  = 1'b0;
        bit_propagate[i] = 1'b1;
      end else if (i == 0) begin
        bit_generate[i]  = (a[i] & b[i]) | (half_sum[i] & carry_in[0]);
        bit_propagate[i] = half_sum[i];
      end else begin
        bit_generate[i]  = a[i] & b[i];
        bit_propagate[i] = half_sum[i];
      end
    end
  end

  // Kogge-Stone prefix tree
  for (genvar level = 0; level <= LEVELS; level++) begin : u_level
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    if (level == 0) begin : u_first
      assign group_generate  = bit_generate;
      assign group_propagate = bit_propagate;
    end else begin : u_merge
      localparam int DISTANCE = 1 << (level - 1);
      for (genvar i = 0; i < WIDTH; i++) begin : u_bit
        if (i >= DISTANCE) begin : u_join
          assign group_generate[i]  = u_level[level-1].group_generate[i] | (u_level[level-1].group_propagate[i] & u_level[level-1].group_generate[i-DISTANCE]);
          assign group_propagate[i] = u_level[level-1].group_propagate[i] & u_level[level-1].group_propagate[i-DISTANCE];
        end else begin : u_pass
          assign group_generate[i]  = u_level[level-1].group_generate[i];
          assign group_propagate[i] = u_level[level-1].group_propagate[i];
        end
      end
    end
  end

  // Sum
  always_comb begin
    carry[0] = carry_in[0];
    for (int i = 1; i < WIDTH; i++) begin
      carry[i] = u_level[LEVELS].group_generate[i-1];
    end
    sum = half_sum ^ carry;
  end

  function automatic int prefix_levels(input int bits);
    int levels;
    levels = 0;
    while ((1 << levels) < bits)
      levels++;
    return levels;
  endfunction

endmodule
