// =============================================================================
// reset_x_tb.sv : control outputs known after reset from unknown state
// =============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS  = 1.112;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS  = 1.37;
  localparam int  RESET_CYCLES   = 6;
  localparam int  CHECK_CYCLES   = 600;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  // Control inputs are idle and data inputs stay unknown for the whole run,
  // so that no data value can make a control output known by chance.
`ifdef RESET_TOP
  logic        op_ready;
  logic        res_valid;
  logic        ring_out_valid;
  logic [8:0]  scan_out;

  vdiv_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (1'b0),
    .op_ready       (op_ready),
    .op_a           ('x),
    .op_b           ('x),
    .op_opcode      ('x),
    .op_width       ('x),
    .op_tag         ('x),
    .res_valid      (res_valid),
    .res_data       (),
    .res_tag        (),
    .res_credit     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .ring_node_id   (7'h2d),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );
`else
  logic        rs_valid;
  logic [3:0]  scan_out;

  vdiv_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fd_valid  (1'b0),
    .fd_engine ('x),
    .fd_opcode ('x),
    .fd_width  ('x),
    .fd_a      ('x),
    .fd_b      ('x),
    .rs_valid  (rs_valid),
    .rs_data   (),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );
`endif

  // ===========================================================================
  // Checks
  // ===========================================================================
  // Control outputs are the valid, ready and scan outputs, which the other
  // side acts on in every cycle. Data outputs (res_data, res_tag,
  // ring_out_data, rs_data) are qualified by a valid and may stay unknown
  // until first written. Outputs are read at the falling edge of their own
  // clock, from the last edge of reset on, and each is reported once.
  int  failures = 0;
  bit  checking_clk = 1'b0;
  bit  checking_ring = 1'b0;
  bit  reported [string];

  function automatic void expect_known(string name, bit unknown, string value);
    if (unknown && !reported.exists(name)) begin
      reported[name] = 1'b1;
      failures++;
      $display("FAIL unknown %s = %s at %0t", name, value, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (checking_clk) begin
`ifdef RESET_TOP
      expect_known("op_ready", $isunknown(op_ready), $sformatf("%b", op_ready));
      expect_known("res_valid", $isunknown(res_valid), $sformatf("%b", res_valid));
      expect_known("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
`else
      expect_known("rs_valid", $isunknown(rs_valid), $sformatf("%b", rs_valid));
      expect_known("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
`endif
    end
  end

`ifdef RESET_TOP
  always @(negedge ring_clk) begin
    if (checking_ring)
      expect_known("ring_out_valid", $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
  end
`endif

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    $timeformat(-9, 3, " ns", 0);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        checking_clk = 1'b1;
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        checking_ring = 1'b1;
        ring_rst_n = 1'b1;
      end
    join

`ifdef RESET_TOP
    // op_ready rises once the ring side has copied CTRL across, which shows
    // that both domains left reset.
    fork
      begin
        wait (op_ready === 1'b1);
        $display("INFO op_ready rose at %0t", $realtime);
      end
      repeat (CHECK_CYCLES) @(posedge clk);
    join_any
    disable fork;
    if (op_ready !== 1'b1) begin
      failures++;
      $display("FAIL op_ready never rose in %0d cycles after reset", CHECK_CYCLES);
    end
`endif
    repeat (CHECK_CYCLES) @(posedge clk);

    if (failures)
      $fatal(1, "FAIL reset: %0d checks failed", failures);
    $display("PASS reset: control outputs known for %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
