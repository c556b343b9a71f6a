// =============================================================================
// vdiv_result_slice.sv : result queue storage for four lanes
// =============================================================================
module vdiv_result_slice (
  input  logic         clk,
  input  logic         scan_en,

  // Tile results of lanes 4j to 4j+3
  input  logic         collect,
  input  logic [255:0] rs_data,

  // Queue control
  input  logic         sram_enable,
  input  logic         sram_write,
  input  logic [5:0]   sram_address,
  input  logic         output_load,
  input  logic         output_from_sram,

  output logic [255:0] res_data
);

  logic [255:0] collect_word;
  logic [255:0] sram_read;
  logic         collect_clk;
  logic         output_clk;

  // ---------------------------------------------------------------------------
  // Collection register
  // ---------------------------------------------------------------------------
  vdiv_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (collect),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect_word <= rs_data;
  end

  // ---------------------------------------------------------------------------
  // Queue SRAM
  // ---------------------------------------------------------------------------
  vdiv_sram_64x256 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (collect_word),
    .read_data  (sram_read)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // Gated by the send, so res_data holds while res_valid is low
  vdiv_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= output_from_sram ? sram_read : collect_word;
  end

endmodule
