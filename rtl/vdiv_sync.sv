// =============================================================================
// vdiv_sync.sv : two-flip-flop synchronizer
// =============================================================================
module vdiv_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage    <= 1'b0;
      data_out <= 1'b0;
    end else begin
      stage    <= data_in;
      data_out <= stage;
    end
  end

endmodule
