// =============================================================================
// vdiv_feeder.sv : two-stage feeder pipeline for one lane pair
// =============================================================================
module vdiv_feeder
  import vdiv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Dispatch register
  input  logic                   dispatch_valid,
  input  logic [ENGINE_BITS-1:0] dispatch_engine,
  input  logic [2:0]             dispatch_opcode,
  input  logic [1:0]             dispatch_width,
  input  logic [127:0]           dispatch_a,
  input  logic [127:0]           dispatch_b,

  // Tile pins of lanes 2k and 2k+1
  output logic                   fd_valid,
  output logic [ENGINE_BITS-1:0] fd_engine,
  output logic [2:0]             fd_opcode,
  output logic [1:0]             fd_width,
  output logic [127:0]           fd_a,
  output logic [127:0]           fd_b
);

  logic                   first_valid;
  logic [ENGINE_BITS-1:0] first_engine;
  logic [2:0]             first_opcode;
  logic [1:0]             first_width;
  logic [255:0]           first_word;
  logic [255:0]           second_word;
  logic                   first_clk;
  logic                   second_clk;

  // ---------------------------------------------------------------------------
  // Control stages
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      first_engine <= '0;
      first_opcode <= '0;
      first_width  <= '0;
      fd_valid     <= 1'b0;
      fd_engine    <= '0;
      fd_opcode    <= '0;
      fd_width     <= '0;
    end else begin
      first_valid  <= dispatch_valid;
      first_engine <= dispatch_engine;
      first_opcode <= dispatch_opcode;
      first_width  <= dispatch_width;
      fd_valid     <= first_valid;
      fd_engine    <= first_engine;
      fd_opcode    <= first_opcode;
      fd_width     <= first_width;
    end
  end

  // ---------------------------------------------------------------------------
  // Data stages
  // ---------------------------------------------------------------------------
  vdiv_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (dispatch_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  vdiv_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= {dispatch_b, dispatch_a};
  end

  always_ff @(posedge second_clk) begin
    second_word <= first_word;
  end

  assign fd_a = second_word[127:0];
  assign fd_b = second_word[255:128];

endmodule
