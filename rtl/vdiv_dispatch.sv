// =============================================================================
// vdiv_dispatch.sv : engine dispatch, exit reservation and tag tracking
// =============================================================================
module vdiv_dispatch
  import vdiv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [NUM_ENGINES-1:0] engine_mask,

  // Dispatch candidate
  input  logic                   candidate_valid,
  input  logic [2:0]             candidate_opcode,
  input  logic [1:0]             candidate_width,
  input  logic [6:0]             candidate_tag,
  output logic                   fire,

  // Dispatch register
  output logic                   dispatch_valid,
  output logic [ENGINE_BITS-1:0] dispatch_engine,
  output logic [2:0]             dispatch_opcode,
  output logic [1:0]             dispatch_width,

  // Results leaving the tiles
  output logic                   collect,
  output logic [6:0]             collect_tag,

  // Tag tracking
  input  logic                   accept_valid,
  input  logic [2:0]             accept_opcode,
  input  logic [6:0]             accept_tag,
  input  logic                   res_valid,
  input  logic [6:0]             res_tag,

  output logic                   any_busy,
  output logic                   illegal_event,
  output logic                   duplicate_event
);

  // Tile result register loads at dispatch edge + cycles + 6
  localparam int EXIT_OFFSET = 6;
  localparam int SLOTS       = MAX_ENGINE + EXIT_OFFSET + 1;

  logic [5:0]             remaining [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] engine_free;
  logic                   any_free;
  logic [ENGINE_BITS-1:0] chosen_engine;
  logic [5:0]             cycles;
  logic                   exit_taken;
  logic                   room;
  logic [6:0]             reserved;
  logic [SLOTS-1:0]       slot_valid;
  logic [6:0]             slot_tag [SLOTS];
  logic [SLOTS-1:0]       exit_mark;
  logic [7:0]             tag_count [128];
  logic [7:0]             accept_count;
  logic [7:0]             result_count;
  logic                   tag_meet;

  // ---------------------------------------------------------------------------
  // Engine choice
  // ---------------------------------------------------------------------------
  // An engine with one cycle left can take the next lane at this edge
  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      engine_free[engine] = engine_mask[engine] & (remaining[engine] <= 6'd1);
  end

  always_comb begin
    chosen_engine = '0;
    for (int engine = NUM_ENGINES - 1; engine >= 0; engine--)
      if (engine_free[engine])
        chosen_engine = ENGINE_BITS'(engine);
  end

  assign any_free = |engine_free;

  // ---------------------------------------------------------------------------
  // Exit slot and result room
  // ---------------------------------------------------------------------------
  assign cycles = engine_cycles(candidate_opcode, candidate_width);

  // Only five engine counts exist, so the slot is picked from five taps. The
  // longest operation exits after every reservation made so far, so its exit
  // is always free.
  always_comb begin
    exit_mark = '0;
    case (cycles)
      6'd6: begin
        exit_taken                 = slot_valid[6 + EXIT_OFFSET + 1];
        exit_mark[6 + EXIT_OFFSET] = 1'b1;
      end
      6'd8: begin
        exit_taken                 = slot_valid[8 + EXIT_OFFSET + 1];
        exit_mark[8 + EXIT_OFFSET] = 1'b1;
      end
      6'd12: begin
        exit_taken                  = slot_valid[12 + EXIT_OFFSET + 1];
        exit_mark[12 + EXIT_OFFSET] = 1'b1;
      end
      6'd20: begin
        exit_taken                  = slot_valid[20 + EXIT_OFFSET + 1];
        exit_mark[20 + EXIT_OFFSET] = 1'b1;
      end
      default: begin
        exit_taken                  = 1'b0;
        exit_mark[36 + EXIT_OFFSET] = 1'b1;
      end
    endcase
  end

  assign room = reserved < 7'd64;
  assign fire = candidate_valid & any_free & ~exit_taken & room;

  // ---------------------------------------------------------------------------
  // Dispatch register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid  <= 1'b0;
      dispatch_engine <= '0;
      dispatch_opcode <= '0;
      dispatch_width  <= '0;
    end else begin
      dispatch_valid <= fire;
      if (fire) begin
        dispatch_engine <= chosen_engine;
        dispatch_opcode <= candidate_opcode;
        dispatch_width  <= candidate_width;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Engine counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        remaining[engine] <= '0;
    end else begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (fire && chosen_engine == ENGINE_BITS'(engine))
          remaining[engine] <= cycles;
        else if (remaining[engine] != 6'd0)
          remaining[engine] <= remaining[engine] - 6'd1;
      end
    end
  end

  always_comb begin
    any_busy = 1'b0;
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      any_busy = any_busy | (remaining[engine] != 6'd0);
  end

  // ---------------------------------------------------------------------------
  // Reservation shift register
  // ---------------------------------------------------------------------------
  // Slot s marks a tile result register load s edges from now, and carries the
  // tag of that result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {1'b0, slot_valid[SLOTS-1:1]} | (fire ? exit_mark : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS - 1; slot++)
      slot_tag[slot] <= (fire && exit_mark[slot]) ? candidate_tag : slot_tag[slot + 1];
    if (fire && exit_mark[SLOTS-1])
      slot_tag[SLOTS-1] <= candidate_tag;
  end

  assign collect     = slot_valid[0];
  assign collect_tag = slot_tag[0];

  // Results dispatched and not yet sent, against the 64 result entries
  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved <= '0;
    else
      reserved <= reserved + 7'(fire) - 7'(res_valid);
  end

  // ---------------------------------------------------------------------------
  // Tag tracking
  // ---------------------------------------------------------------------------
  // Each tag counts its beats in flight, from acceptance until the edge at
  // which the result is sent, so that one result leaves its tag in flight
  // while other beats still hold it. At most 128 beats are in flight (64
  // accepted and not dispatched, 64 dispatched and not sent), so a count of
  // eight bits never wraps. A beat accepted in the cycle in which a result
  // with its tag is sent leaves that count as it is.
  assign accept_count = tag_count[accept_tag];
  assign result_count = tag_count[res_tag];
  assign tag_meet     = accept_valid & res_valid & (accept_tag == res_tag);

  for (genvar tag = 0; tag < 128; tag++) begin : u_tag
    always_ff @(posedge clk) begin
      if (!rst_n)
        tag_count[tag] <= '0;
      else if (accept_valid && !tag_meet && accept_tag == 7'(tag))
        tag_count[tag] <= accept_count + 8'd1;
      else if (res_valid && !tag_meet && res_tag == 7'(tag))
        tag_count[tag] <= result_count - 8'd1;
    end
  end

  assign duplicate_event = accept_valid & (accept_count != 8'd0);
  assign illegal_event   = accept_valid & (accept_opcode > OP_SQRTU);

endmodule
