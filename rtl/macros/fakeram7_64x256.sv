// =============================================================================
// fakeram7_64x256.sv : behavioral model of the 64x256 SRAM macro
// =============================================================================
module fakeram7_64x256 (
   output reg [255:0] rd_out,
   input      [5:0]   addr_in,
   input              we_in,
   input      [255:0] wd_in,
   input              clk,
   input              ce_in
);

  logic [255:0] memory [0:63];

  // Read data is lost after a write, as on the macro
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else if (ce_in) begin
      rd_out          <= memory[addr_in];
    end
  end

endmodule
