// =============================================================================
// vdiv_operand_queue.sv : operand queue control, pin register and op_ready
// =============================================================================
module vdiv_operand_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,

  // Operand link
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [2:0]  op_opcode,
  input  logic [1:0]  op_width,
  input  logic [6:0]  op_tag,

  input  logic        copy_wanted,

  // Accepted beat
  output logic        accept_valid,
  output logic [2:0]  accept_opcode,
  output logic [1:0]  accept_width,
  output logic [6:0]  accept_tag,

  // Dispatch candidate
  output logic        candidate_valid,
  output logic [2:0]  candidate_opcode,
  output logic [1:0]  candidate_width,
  output logic [6:0]  candidate_tag,
  input  logic        fire,

  // Lane pair storage control
  output logic        pin_enable,
  output logic [2:0]  staging_load,
  output logic [1:0]  staging_index,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [5:0]  sram_address,
  output logic        write_from_staging,
  output logic [1:0]  head_load,
  output logic [1:0]  head_source,
  output logic        dispatch_load,
  output logic [1:0]  dispatch_source
);

  localparam logic [1:0] FROM_SRAM    = 2'd0;
  localparam logic [1:0] FROM_STAGING = 2'd1;
  localparam logic [1:0] FROM_PIN     = 2'd2;

  localparam logic [1:0] DISPATCH_SRAM  = 2'd0;
  localparam logic [1:0] DISPATCH_PIN   = 2'd1;
  localparam logic [1:0] DISPATCH_HEAD0 = 2'd2;
  localparam logic [1:0] DISPATCH_HEAD1 = 2'd3;

  // Opcode, width and tag of one beat
  typedef struct packed {
    logic [2:0] opcode;
    logic [1:0] width;
    logic [6:0] tag;
  } meta_t;

  logic       pin_valid;
  meta_t      pin_meta;
  logic [1:0] head_valid;
  logic       head_index;
  meta_t      head_meta [2];
  logic       read_pending;
  meta_t      read_meta;
  logic [6:0] sram_count;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [1:0] staging_count;
  logic [1:0] staging_write;
  logic [1:0] staging_read;
  meta_t      staging_meta [3];
  meta_t      staging_out;
  meta_t      entry_meta [64];
  logic [6:0] stored;
  logic       queue_empty;

  logic       head_first;
  logic       head_second;
  logic       head_none;
  logic       head_full;
  logic       head_target;
  meta_t      head_next;
  meta_t      candidate_meta;
  logic       head_fire;
  logic       queue_fire;
  logic       bypass_fire;
  logic       sram_nonzero;
  logic       staging_nonzero;
  logic       read_issue;
  logic       staging_to_head;
  logic       pin_to_head;
  logic       head_fill;
  logic       fill_stays;
  logic       staging_to_sram;
  logic       pin_to_sram;
  logic       pin_to_staging;
  logic       write_issue;
  logic       staging_pop;
  logic       pin_stays;
  logic [6:0] stored_next;
  logic [7:0] ready_level;
  logic       ready_next;

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= op_valid & op_ready;
  end

  always_ff @(posedge clk) begin
    if (op_ready) begin
      pin_meta.opcode <= op_opcode;
      pin_meta.width  <= op_width;
      pin_meta.tag    <= op_tag;
    end
  end

  assign accept_valid  = pin_valid;
  assign accept_opcode = pin_meta.opcode;
  assign accept_width  = pin_meta.width;
  assign accept_tag    = pin_meta.tag;
  assign pin_enable    = op_ready;

  // ---------------------------------------------------------------------------
  // Head entries
  // ---------------------------------------------------------------------------
  // Two head entries, oldest at head_index, let a beat follow the head
  // without passing through the SRAM.
  assign head_first  = head_valid[head_index];
  assign head_second = head_valid[~head_index];
  assign head_none   = ~head_first;
  assign head_full   = head_first & head_second;
  assign head_target = head_first ? ~head_index : head_index;

  // ---------------------------------------------------------------------------
  // Dispatch candidate
  // ---------------------------------------------------------------------------
  // With no head entry, the beat read from the SRAM in this cycle can go out
  // at once. The pin beat bypasses only an empty queue with no SRAM read in
  // flight, otherwise it would overtake an older beat.
  always_comb begin
    if (head_first) begin
      candidate_meta  = head_meta[head_index];
      dispatch_source = head_index ? DISPATCH_HEAD1 : DISPATCH_HEAD0;
    end else if (read_pending) begin
      candidate_meta  = read_meta;
      dispatch_source = DISPATCH_SRAM;
    end else begin
      candidate_meta  = pin_meta;
      dispatch_source = DISPATCH_PIN;
    end
  end

  assign candidate_valid  = head_first | read_pending | (pin_valid & queue_empty);
  assign candidate_opcode = candidate_meta.opcode;
  assign candidate_width  = candidate_meta.width;
  assign candidate_tag    = candidate_meta.tag;
  assign dispatch_load    = head_first | read_pending | pin_valid;

  // ---------------------------------------------------------------------------
  // Queue moves
  // ---------------------------------------------------------------------------
  // Only the valid bits and counts below depend on fire. Every data move in
  // the lane pairs is chosen from registers, because its control crosses the
  // band within the cycle.
  assign head_fire       = fire & head_first;
  assign queue_fire      = fire & (head_first | read_pending);
  assign bypass_fire     = fire & head_none & ~read_pending;
  assign sram_nonzero    = sram_count != 7'd0;
  assign staging_nonzero = staging_count != 2'd0;

  // Reads win the port, since dispatch slots are fixed. A read is issued only
  // when a head entry is sure to be free for its data.
  assign read_issue      = sram_nonzero & (read_pending ? ~head_first : ~head_full);
  assign staging_to_head = ~head_full & ~read_pending & ~sram_nonzero & staging_nonzero;
  assign pin_to_head     = ~head_full & ~read_pending & ~sram_nonzero & ~staging_nonzero & pin_valid;
  assign head_fill       = (~head_full & read_pending) | staging_to_head | pin_to_head;
  assign fill_stays      = head_fill & ~(fire & head_none);
  assign staging_to_sram = staging_nonzero & ~read_issue & ~staging_to_head;
  assign pin_to_sram     = pin_valid & ~pin_to_head & ~read_issue & ~staging_to_sram
                         & (~staging_nonzero | (staging_count == 2'd1 & staging_to_head));
  assign pin_to_staging  = pin_valid & ~pin_to_head & ~pin_to_sram;
  assign write_issue     = staging_to_sram | pin_to_sram;
  assign staging_pop     = staging_to_head | staging_to_sram;

  // ---------------------------------------------------------------------------
  // Storage control
  // ---------------------------------------------------------------------------
  assign sram_enable        = read_issue | write_issue;
  assign sram_write         = write_issue;
  assign sram_address       = read_issue ? read_pointer : write_pointer;
  assign write_from_staging = staging_to_sram;
  assign staging_index      = staging_read;

  always_comb begin
    if (read_pending)
      head_source = FROM_SRAM;
    else if (staging_nonzero)
      head_source = FROM_STAGING;
    else
      head_source = FROM_PIN;
  end

  // The target entry loads even for a beat that is dispatched at once
  always_comb begin
    head_load = 2'b00;
    if (head_fill)
      head_load[head_target] = 1'b1;
  end

  always_comb begin
    staging_load = 3'b000;
    if (pin_to_staging)
      staging_load[staging_write] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Head state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 2'b00;
      head_index <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (fill_stays && head_target == 1'(entry))
          head_valid[entry] <= 1'b1;
        else if (head_fire && head_index == 1'(entry))
          head_valid[entry] <= 1'b0;
      end
      if (head_fire)
        head_index <= ~head_index;
    end
  end

  always_comb begin
    case (head_source)
      FROM_SRAM:    head_next = read_meta;
      FROM_STAGING: head_next = staging_out;
      default:      head_next = pin_meta;
    endcase
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++)
      if (head_load[entry])
        head_meta[entry] <= head_next;
  end

  // ---------------------------------------------------------------------------
  // SRAM pointers and metadata
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      sram_count    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      read_pending <= read_issue;
      if (read_issue)
        read_pointer <= read_pointer + 6'd1;
      if (write_issue)
        write_pointer <= write_pointer + 6'd1;
      sram_count <= sram_count + 7'(write_issue) - 7'(read_issue);
    end
  end

  // Loaded every cycle, since a read issued at this edge uses the same pointer
  always_ff @(posedge clk) begin
    read_meta <= entry_meta[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (write_issue)
      entry_meta[write_pointer] <= staging_to_sram ? staging_out : pin_meta;
  end

  // ---------------------------------------------------------------------------
  // Staging buffer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_count <= '0;
      staging_write <= '0;
      staging_read  <= '0;
    end else begin
      if (pin_to_staging)
        staging_write <= (staging_write == 2'd2) ? 2'd0 : staging_write + 2'd1;
      if (staging_pop)
        staging_read <= (staging_read == 2'd2) ? 2'd0 : staging_read + 2'd1;
      staging_count <= staging_count + 2'(pin_to_staging) - 2'(staging_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pin_to_staging)
      staging_meta[staging_write] <= pin_meta;
  end

  always_comb begin
    case (staging_read)
      2'd1:    staging_out = staging_meta[1];
      2'd2:    staging_out = staging_meta[2];
      default: staging_out = staging_meta[0];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Fill level and op_ready
  // ---------------------------------------------------------------------------
  assign pin_stays   = pin_valid & ~bypass_fire;
  assign stored_next = stored + 7'(pin_stays) - 7'(queue_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored      <= '0;
      queue_empty <= 1'b1;
    end else begin
      stored      <= stored_next;
      queue_empty <= stored_next == 7'd0;
    end
  end

  // Counts the pin beat and the beat that may arrive before op_ready falls.
  // Any staged beat holds op_ready low, because a stream of one beat a cycle
  // leaves no free write cycle to drain it.
  assign ready_level = 8'(stored) + 8'(pin_valid) + 8'(op_ready);
  assign ready_next  = rst_n & ~copy_wanted & ~staging_nonzero & (ready_level < 8'd64);

  // Reset straight from the pin, so op_ready is low after the first reset edge
  always_ff @(posedge clk) begin
    if (!rst_pin_n)
      op_ready <= 1'b0;
    else
      op_ready <= ready_next;
  end

endmodule
