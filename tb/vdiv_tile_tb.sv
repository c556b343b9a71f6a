// =============================================================================
// vdiv_tile_tb.sv : lane timing and results of one tile
// =============================================================================
`timescale 1ns / 1ps

module vdiv_tile_tb;

  import vdiv_pkg::*;
  import vdiv_ref_pkg::*;

  localparam int TRAFFIC_CYCLES = 12000;
  localparam int RESET_TRIALS   = 40;
  localparam int MIN_LANES      = 1000;
  localparam int MAX_FAILURES   = 20;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic                   clk       = 1'b0;
  logic                   rst_n     = 1'b0;
  logic                   fd_valid  = 1'b0;
  logic [ENGINE_BITS-1:0] fd_engine = '0;
  logic [2:0]             fd_opcode = '0;
  logic [1:0]             fd_width  = '0;
  logic [63:0]            fd_a      = '0;
  logic [63:0]            fd_b      = '0;
  logic                   rs_valid;
  logic [63:0]            rs_data;
  logic                   scan_en   = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in   = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  vdiv_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fd_valid  (fd_valid),
    .fd_engine (fd_engine),
    .fd_opcode (fd_opcode),
    .fd_width  (fd_width),
    .fd_a      (fd_a),
    .fd_b      (fd_b),
    .rs_valid  (rs_valid),
    .rs_data   (rs_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("MISMATCH at %0.1f ns: %s", $realtime, message);
    if (failures >= MAX_FAILURES) begin
      $display("too many mismatches, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [63:0] lane_result(input logic [2:0] opcode, input logic [1:0] width,
                                              input logic [63:0] a, input logic [63:0] b);
    int          bits;
    logic [63:0] mask;
    logic [63:0] result;
    bits   = 8 << width;
    mask   = element_mask(bits);
    result = '0;
    for (int offset = 0; offset < 64; offset += bits)
      result = result | (element_result(opcode, bits, (a >> offset) & mask, (b >> offset) & mask) << offset);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane monitor
  // ---------------------------------------------------------------------------
  // A lane sampled on fd_valid at edge T is due on rs_valid at edge T+N+4,
  // which is the cycle in which the top collects it. At every other edge
  // rs_valid is low, and rs_data holds unless a reset edge came before.
  longint      edge_count    = 0;
  bit          armed         = 1'b0;
  bit          reset_before  = 1'b1;
  logic [63:0] last_rs_data  = '0;
  logic [63:0] due_data [longint];
  int          lanes_sent    = 0;
  int          lanes_checked = 0;
  int          lanes_dropped = 0;

  always @(posedge clk) begin
    bit due;
    edge_count++;
    due = due_data.exists(edge_count);

    if (armed) begin
      if (rs_valid !== due)
        fail($sformatf("rs_valid %b at edge %0d, lane due %b", rs_valid, edge_count, due));
      else if (due && rs_data !== due_data[edge_count])
        fail($sformatf("lane at edge %0d: rs_data %h, expected %h", edge_count, rs_data,
                       due_data[edge_count]));
      if (due && rs_valid === 1'b1)
        lanes_checked++;
      if (!rs_valid && !reset_before && rs_data !== last_rs_data)
        fail($sformatf("rs_data changed at edge %0d with rs_valid low", edge_count));
    end
    if (due)
      due_data.delete(edge_count);
    last_rs_data = rs_data;
    reset_before = !rst_n;

    if (!rst_n) begin
      lanes_dropped += due_data.num();
      due_data.delete();
      armed = 1'b1;
    end
    else if (armed && fd_valid) begin
      due_data[edge_count + longint'(engine_cycles(fd_opcode, fd_width)) + 4] =
        lane_result(fd_opcode, fd_width, fd_a, fd_b);
    end
  end

  // ---------------------------------------------------------------------------
  // Lane and reset driver
  // ---------------------------------------------------------------------------
  // Values set at a falling edge are sampled at the next rising edge. The
  // driver keeps the top's rules: an engine takes a lane only once its last
  // one has left it, and no two lanes leave in the same cycle.
  logic [63:0] random_state;
  longint      engine_free [NUM_ENGINES];
  bit          exit_taken [longint];
  int          reset_hold  = 8;
  int          trials_left = 0;
  int          trial_gap   = 0;
  bit          offer       = 1'b1;
  bit          force_lane  = 1'b0;
  int          forced      = 0;

  always @(negedge clk) begin
    longint      next_edge;
    logic [2:0]  opcode;
    logic [1:0]  width;
    longint      exit_edge;
    int          engine;
    next_edge = edge_count + 1;

    // Reset trials, each followed by a forced lane
    if (trial_gap > 0) begin
      trial_gap--;
    end
    else if (trials_left > 0 && reset_hold == 0 && !force_lane) begin
      reset_hold = 1 + trials_left % 3;
      trial_gap  = 8 + random_below(random_state, 40);
      trials_left--;
    end

    rst_n = reset_hold == 0;
    if (reset_hold > 0) begin
      reset_hold--;
      force_lane = reset_hold == 0;
      for (int index = 0; index < NUM_ENGINES; index++)
        engine_free[index] = 0;
      exit_taken.delete();
    end
    else if (force_lane) begin
      forced++;
    end

    fd_valid = 1'b0;
    fd_a     = next_random(random_state);
    fd_b     = next_random(random_state);
    if (offer && (force_lane || random_below(random_state, 100) < 80)) begin
      opcode    = 3'(random_below(random_state, 10) < 9 ? random_below(random_state, 5) :
                     5 + random_below(random_state, 3));
      width     = 2'(random_below(random_state, 4));
      exit_edge = next_edge + longint'(engine_cycles(opcode, width)) + 4;
      engine    = -1;
      for (int index = 0; index < NUM_ENGINES; index++)
        if (engine < 0 && engine_free[index] <= next_edge)
          engine = index;
      if (engine >= 0 && !exit_taken.exists(exit_edge)) begin
        fd_valid  = 1'b1;
        fd_engine = ENGINE_BITS'(engine);
        fd_opcode = opcode;
        fd_width  = width;
        fd_a      = random_operand(random_state, 8 << width);
        fd_b      = random_operand(random_state, 8 << width);
        for (int offset = 8 << width; offset < 64; offset += 8 << width) begin
          fd_a = fd_a | (random_operand(random_state, 8 << width) << offset);
          fd_b = fd_b | (random_operand(random_state, 8 << width) << offset);
        end
        if (rst_n) begin
          engine_free[engine]   = next_edge + longint'(engine_cycles(opcode, width));
          exit_taken[exit_edge] = 1'b1;
          lanes_sent++;
          force_lane = 1'b0;
        end
      end
    end
    if (rst_n && force_lane)
      fail("no lane could be offered in the first cycle after a reset");
  end

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  // Each reset trial ends with a lane offered for the first edge after the
  // reset, when every engine must be idle again.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h7a11_e5d0_c4b3_a291 ^ (64'(seed) << 17);
    wait (reset_hold == 0);
    wait_clk(2);
    $display("run tile lanes, seed %0d, clk period %0.3f ns, %0d engines", seed, period_ns, NUM_ENGINES);
    wait_clk(TRAFFIC_CYCLES);

    trials_left = RESET_TRIALS;
    wait (trials_left == 0 && reset_hold == 0 && !force_lane);
    wait_clk(40);

    offer = 1'b0;
    wait_clk(60);
    if (due_data.num() != 0)
      fail($sformatf("%0d lanes still due at the end", due_data.num()));
    if (lanes_checked < MIN_LANES)
      fail($sformatf("only %0d lanes checked", lanes_checked));
    if (forced != RESET_TRIALS + 1)
      fail($sformatf("%0d lanes offered in the first cycle after a reset, expected %0d", forced,
                     RESET_TRIALS + 1));
    $display("%0d lanes sent, %0d checked, %0d dropped by reset, %0d clk cycles", lanes_sent,
             lanes_checked, lanes_dropped, edge_count);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100us;
    $display("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
