// =============================================================================
// icg_open_model.sv : clock gate cell held open, for engine proofs
// =============================================================================
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  assign GCLK = CLK;

endmodule
