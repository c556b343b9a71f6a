// =============================================================================
// operand_queue_tb.sv : operand queue state behind the empty flag
// =============================================================================
`timescale 1ns/1ps

module operand_queue_tb;

  import vdiv_pkg::*;

  localparam real CLK_PERIOD_NS = 1.112;
  localparam int  CYCLES        = 200000;

  logic                   clk         = 1'b0;
  logic                   rst_n       = 1'b0;
  logic                   core_rst_n  = 1'b0;
  logic                   op_valid    = 1'b0;
  logic [2:0]             op_opcode   = '0;
  logic [1:0]             op_width    = '0;
  logic [6:0]             op_tag      = '0;
  logic                   copy_wanted = 1'b0;
  logic [NUM_ENGINES-1:0] engine_mask = '1;
  logic                   res_valid   = 1'b0;
  logic [6:0]             res_tag     = '0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  // Core reset one edge after the pin reset, as in the top
  always @(posedge clk)
    core_rst_n <= rst_n;

  // ===========================================================================
  // Queue and dispatch
  // ===========================================================================
  logic       op_ready;
  logic       accept_valid;
  logic [2:0] accept_opcode;
  logic [6:0] accept_tag;
  logic       candidate_valid;
  logic [2:0] candidate_opcode;
  logic [1:0] candidate_width;
  logic [6:0] candidate_tag;
  logic       fire;
  logic       collect;
  logic [6:0] collect_tag;

  vdiv_operand_queue u_operand_queue (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rst_pin_n          (rst_n),
    .op_valid           (op_valid),
    .op_ready           (op_ready),
    .op_opcode          (op_opcode),
    .op_width           (op_width),
    .op_tag             (op_tag),
    .copy_wanted        (copy_wanted),
    .accept_valid       (accept_valid),
    .accept_opcode      (accept_opcode),
    .accept_tag         (accept_tag),
    .candidate_valid    (candidate_valid),
    .candidate_opcode   (candidate_opcode),
    .candidate_width    (candidate_width),
    .candidate_tag      (candidate_tag),
    .fire               (fire),
    .pin_enable         (),
    .staging_load       (),
    .staging_index      (),
    .sram_enable        (),
    .sram_write         (),
    .sram_address       (),
    .write_from_staging (),
    .head_load          (),
    .head_source        (),
    .dispatch_load      (),
    .dispatch_source    ()
  );

  vdiv_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .engine_mask      (engine_mask),
    .candidate_valid  (candidate_valid),
    .candidate_opcode (candidate_opcode),
    .candidate_width  (candidate_width),
    .candidate_tag    (candidate_tag),
    .fire             (fire),
    .dispatch_valid   (),
    .dispatch_engine  (),
    .dispatch_opcode  (),
    .dispatch_width   (),
    .collect          (collect),
    .collect_tag      (collect_tag),
    .accept_valid     (accept_valid),
    .accept_opcode    (accept_opcode),
    .accept_tag       (accept_tag),
    .res_valid        (res_valid),
    .res_tag          (res_tag),
    .any_busy         (),
    .illegal_event    (),
    .duplicate_event  ()
  );

  // Results leave one cycle after collect
  always @(posedge clk) begin
    res_valid <= collect;
    res_tag   <= collect_tag;
  end

  // ===========================================================================
  // Check
  // ===========================================================================
  // A pin beat behind stored beats, with no head entry and no SRAM read in
  // flight, is the only state in which queue_empty decides candidate_valid.
  // It needs a dispatch in each of the three cycles before it, so with three
  // engines, each busy for six cycles or more, no engine is free in it.
  int  failures    = 0;
  int  pin_behind  = 0;
  int  fires       = 0;
  int  fire_run    = 0;
  int  longest_run = 0;

  always @(negedge clk) begin
    if (core_rst_n) begin
      if (!u_operand_queue.head_first && !u_operand_queue.read_pending
          && u_operand_queue.pin_valid && !u_operand_queue.queue_empty) begin
        pin_behind++;
        if (u_dispatch.any_free)
          failures++;
        if (u_dispatch.any_free && failures <= 5)
          $display("FAIL pin behind: pin beat behind %0d stored beats, engine free %0b, at %0.3f ns",
                   u_operand_queue.stored, u_dispatch.any_free, $realtime);
      end
      if (fire) begin
        fires++;
        fire_run++;
        if (fire_run > longest_run)
          longest_run = fire_run;
      end else begin
        fire_run = 0;
      end
    end
  end

  // ===========================================================================
  // Traffic
  // ===========================================================================
  // Mostly int8 roots and divides, the shortest operations, sent back to
  // back, with short resets and copy requests in between. Every 64 cycles
  // the engines are enabled one at a time and then none, because the state
  // is reached only when three dispatches in a row go to engines enabled
  // one after another.
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      op_valid  = $urandom_range(0, 99) < 90;
      op_opcode = ($urandom_range(0, 1) == 0) ? OP_SQRTU : 3'($urandom_range(0, 7));
      op_width  = ($urandom_range(0, 3) == 0) ? 2'($urandom_range(0, 3)) : W_INT8;
      op_tag    = 7'($urandom);
      copy_wanted = $urandom_range(0, 199) == 0;
      if (cycle % 64 < NUM_ENGINES)
        engine_mask = NUM_ENGINES'(1) << (cycle % 64);
      else if (cycle % 64 == NUM_ENGINES)
        engine_mask = '0;
      else if ($urandom_range(0, 9) == 0)
        engine_mask = ($urandom_range(0, 1) == 0) ? NUM_ENGINES'($urandom) : '1;
      if ($urandom_range(0, 4999) == 0) begin
        rst_n = 1'b0;
        repeat ($urandom_range(1, 3)) @(negedge clk);
        rst_n = 1'b1;
      end
      @(negedge clk);
    end

    $display("INFO %0d cycles, %0d dispatches, longest run %0d, pin beat behind stored beats in %0d cycles",
             CYCLES, fires, longest_run, pin_behind);
    if (pin_behind == 0) begin
      $display("FAIL pin behind: state not reached, so nothing was checked");
      failures++;
    end
    if (failures > 0)
      $fatal(1, "FAIL pin behind: %0d checks failed", failures);
    $display("PASS pin behind: no free engine in %0d cycles", pin_behind);
    $finish;
  end

endmodule
