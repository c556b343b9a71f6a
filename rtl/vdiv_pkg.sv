// =============================================================================
// vdiv_pkg.sv : shared sizes, codes and latencies
// =============================================================================
package vdiv_pkg;

  // Sizes
  localparam int NUM_ENGINES  = 3;
  localparam int LANES        = 8;
  localparam int TAG_BITS     = 7;
  localparam int TILE_CHAINS  = 4;
  localparam int SCAN_CHAINS  = 9;
  localparam int ENGINE_BITS  = 2;

  // Operation codes
  localparam logic [2:0] OP_DIVU  = 3'd0;
  localparam logic [2:0] OP_DIV   = 3'd1;
  localparam logic [2:0] OP_REMU  = 3'd2;
  localparam logic [2:0] OP_REM   = 3'd3;
  localparam logic [2:0] OP_SQRTU = 3'd4;

  // Element widths
  localparam logic [1:0] W_INT8   = 2'd0;
  localparam logic [1:0] W_INT16  = 2'd1;
  localparam logic [1:0] W_INT32  = 2'd2;
  localparam logic [1:0] W_INT64  = 2'd3;

  // Pipeline offsets, in clk edges
  localparam int TILE_EXTRA    = 3;   // tile pins to engine load
  localparam int UNIT_EXTRA    = 10;  // acceptance to res_valid, beyond the engine
  localparam int MAX_ENGINE    = 36;

  // Engine busy cycles: iterations plus load, sign and zero, correction, denormalization.
  // Illegal codes take the int8 DIVU count.
  function automatic logic [5:0] engine_cycles(input logic [2:0] opcode, input logic [1:0] width);
    logic [5:0] iterations;
    if (opcode > OP_SQRTU)
      iterations = 6'd4;
    else if (opcode == OP_SQRTU)
      iterations = 6'd2 << width;
    else
      iterations = 6'd4 << width;
    return iterations + 6'd4;
  endfunction

endpackage
