// =============================================================================
// vdiv_result_queue.sv : result queue control, credits and output valid
// =============================================================================
module vdiv_result_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_pin_n,

  // Results leaving the tiles
  input  logic       collect,
  input  logic [6:0] collect_tag,

  // Result link
  output logic       res_valid,
  output logic [6:0] res_tag,
  input  logic       res_credit,

  output logic       overflow_event,

  // Slice control
  output logic       sram_enable,
  output logic       sram_write,
  output logic [5:0] sram_address,
  output logic       output_load,
  output logic       output_from_sram
);

  logic       held_valid;
  logic [6:0] held_tag;
  logic [6:0] entry_tag [64];
  logic [6:0] count;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       read_pending;
  logic [5:0] read_address;
  logic [6:0] credits;
  logic       credit_pulse;

  logic       credit_held;
  logic       send;
  logic       bypass;
  logic       write_issue;
  logic       read_issue;
  logic       credit_full;

  // ---------------------------------------------------------------------------
  // Collection control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= collect;
  end

  always_ff @(posedge clk) begin
    if (collect)
      held_tag <= collect_tag;
  end

  // ---------------------------------------------------------------------------
  // Queue moves
  // ---------------------------------------------------------------------------
  // Writes win the port, since results arrive in fixed cycles. A result
  // bypasses the SRAM only behind an empty queue with no read in flight.
  assign credit_held = credits != 7'd0;
  assign bypass      = held_valid & (count == 7'd0) & ~read_pending & credit_held;
  assign write_issue = held_valid & ~bypass;
  assign read_issue  = ~write_issue & (count != 7'd0) & credit_held;
  assign send        = bypass | read_issue;

  assign sram_enable      = write_issue | read_issue;
  assign sram_write       = write_issue;
  assign sram_address     = write_issue ? write_pointer : read_pointer;
  assign output_load      = rst_n & (bypass | read_pending);
  assign output_from_sram = read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      read_pending  <= 1'b0;
      read_address  <= '0;
    end else begin
      if (write_issue)
        write_pointer <= write_pointer + 6'd1;
      if (read_issue) begin
        read_pointer <= read_pointer + 6'd1;
        read_address <= read_pointer;
      end
      read_pending <= read_issue;
      count        <= count + 7'(write_issue) - 7'(read_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue)
      entry_tag[write_pointer] <= held_tag;
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // The pulse register has no reset. A pulse sampled while rst_n is low meets
  // the counter still in reset, and one sampled at the first high edge counts.
  always_ff @(posedge clk) begin
    credit_pulse <= res_credit;
  end

  assign credit_full    = credits == 7'd64;
  assign overflow_event = credit_pulse & credit_full & ~send;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= '0;
    else if (!overflow_event)
      credits <= credits + 7'(credit_pulse) - 7'(send);
  end

  // ---------------------------------------------------------------------------
  // Output register control
  // ---------------------------------------------------------------------------
  // Reset straight from the pin, so nothing is sent after the first reset edge
  always_ff @(posedge clk) begin
    if (!rst_pin_n)
      res_valid <= 1'b0;
    else
      res_valid <= output_load;
  end

  always_ff @(posedge clk) begin
    if (output_load)
      res_tag <= read_pending ? entry_tag[read_address] : held_tag;
  end

endmodule
