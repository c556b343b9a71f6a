// =============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// =============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 4;
`endif

  // Shifted bits beyond the longest expected chain, each side of it
  localparam int MARGIN = 256;

  // ===========================================================================
  // Clock and scan ports
  // ===========================================================================
  logic              clk = 1'b0;
  logic              clock_run = 1'b1;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // The clock stops low while scan_en changes.
  always begin
    #5;
    if (clock_run || clk)
      clk = ~clk;
  end

  // ===========================================================================
  // scan_en rule
  // ===========================================================================
  // The flow gives scan_en two clk cycles of setup, so no rising edge of
  // either clock may come within two functional clk periods of a change.
  localparam realtime CLK_PERIOD = 1.111;

  realtime last_rise   = -1.0e9;
  realtime last_change = -1.0e9;
  int      enable_changes;
  int      enable_errors;

  always @(posedge clk) begin
    if ($realtime - last_change < 2.0 * CLK_PERIOD) begin
      enable_errors++;
      $display("FAIL scan_en: clock edge at %.3f ns, %.3f ns after the change", $realtime, $realtime - last_change);
    end
    last_rise = $realtime;
  end

  always @(scan_en) begin
    enable_changes++;
    if ($realtime - last_rise < 2.0 * CLK_PERIOD) begin
      enable_errors++;
      $display("FAIL scan_en: change at %.3f ns, %.3f ns after a clock edge", $realtime, $realtime - last_rise);
    end
    last_change = $realtime;
  end

  task automatic set_scan_en(logic value);
`ifdef SCAN_EN_AT_SPEED
    // Broken on purpose: the enable changes just after an edge of a
    // running clock.
    @(posedge clk);
    #0.5;
    scan_en = value;
`else
    @(negedge clk);
    clock_run = 1'b0;
    #(2.0 * CLK_PERIOD);
    scan_en = value;
    #(2.0 * CLK_PERIOD);
    clock_run = 1'b1;
`endif
  endtask

  // ===========================================================================
  // Netlist
  // ===========================================================================
  // Both clocks share one 10 ns waveform, because no chain mixes them. Every
  // other input is held at 0 and the resets are asserted.
`ifdef SCAN_TOP
  vdiv_top dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .op_valid       (1'b0),
    .op_ready       (),
    .op_a           ('0),
    .op_b           ('0),
    .op_opcode      ('0),
    .op_width       ('0),
    .op_tag         ('0),
    .res_valid      (),
    .res_data       (),
    .res_tag        (),
    .res_credit     (1'b0),
    .ring_clk       (clk),
    .ring_rst_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_node_id   ('0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  vdiv_tile dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .fd_valid  (1'b0),
    .fd_engine ('0),
    .fd_opcode ('0),
    .fd_width  ('0),
    .fd_a      ('0),
    .fd_b      ('0),
    .rs_valid  (),
    .rs_data   (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ===========================================================================
  // Expected chains
  // ===========================================================================
  int expected_length [CHAINS];
  int expected_parity [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), expected_length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_parity=%%d", chain), expected_parity[chain]))
        $fatal(1, "FAIL chain %0d: no expected length or parity given", chain);
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
  end

  // ===========================================================================
  // Shift and compare
  // ===========================================================================
  // Bit k of the pattern is set up before rising edge k and the output is
  // read after it. Every flop starts unknown, so a chain of length n shows X
  // up to bit n-2 and pattern bit k-n+1 at bit k, inverted when n is odd.
  // The delay is found from the output alone and then compared.
  logic [CHAINS-1:0] pattern  [];
  logic [CHAINS-1:0] observed [];
  int                cycles;

  function automatic int find_length(int chain, output int parity);
    for (int delay = 0; delay + MARGIN <= cycles; delay++) begin
      logic flip;
      bit   matched;
      flip = observed[delay][chain] ^ pattern[0][chain];
      if ($isunknown(flip))
        continue;
      matched = 1'b1;
      for (int bit_index = delay; bit_index < cycles; bit_index++) begin
        if (observed[bit_index][chain] !== (pattern[bit_index - delay][chain] ^ flip)) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        parity = flip;
        return delay + 1;
      end
    end
    parity = -1;
    return -1;
  endfunction

  initial begin
    int failures;
    int stitched;
    logic [31:0] generator_state;
    #1;
    cycles = longest + 2 * MARGIN;
    pattern = new[cycles];
    observed = new[cycles];
    generator_state = 32'h1234_5678;
    foreach (pattern[bit_index]) begin
      generator_state ^= generator_state << 13;
      generator_state ^= generator_state >> 17;
      generator_state ^= generator_state << 5;
      pattern[bit_index] = generator_state[CHAINS-1:0];
    end

    // Four functional cycles, then shift
    repeat (4) @(negedge clk);
    set_scan_en(1'b1);

    @(negedge clk);
    scan_in = pattern[0];
    for (int bit_index = 0; bit_index < cycles; bit_index++) begin
      @(negedge clk);
      observed[bit_index] = scan_out;
      if (bit_index + 1 < cycles)
        scan_in = pattern[bit_index + 1];
    end

    set_scan_en(1'b0);
    repeat (2) @(negedge clk);

    failures = 0;
    stitched = 0;
    if (enable_errors || enable_changes < 2) begin
      failures++;
      $display("FAIL scan_en: %0d of %0d changes too near a clock edge", enable_errors, enable_changes);
    end
    else
      $display("PASS scan_en: %0d changes, no clock edge within %.3f ns", enable_changes, 2.0 * CLK_PERIOD);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int parity;
      length = find_length(chain, parity);
      if (length > 0)
        stitched += length;
      if (length != expected_length[chain] || parity != expected_parity[chain]) begin
        failures++;
        $display("FAIL chain %0d: length %0d parity %0d, expected %0d parity %0d",
                 chain, length, parity, expected_length[chain], expected_parity[chain]);
      end
      else
        $display("PASS chain %0d: length %0d parity %0d", chain, length, parity);
    end

    if (stitched != cell_census::flops) begin
      failures++;
      $display("FAIL flops: %0d on chains, %0d in the netlist", stitched, cell_census::flops);
    end
    else
      $display("PASS flops: %0d on chains, %0d in the netlist", stitched, cell_census::flops);

    if (failures)
      $fatal(1, "FAIL scan shift: %0d checks failed", failures);
    $display("PASS scan shift: %0d chains, %0d bits shifted", CHAINS, cycles);
    $finish;
  end

endmodule
