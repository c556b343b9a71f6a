// =============================================================================
// vdiv_ring_crossing.sv : core side of the ring crossing and registers
// =============================================================================
module vdiv_ring_crossing
  import vdiv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Request from the ring side, fields stable while request is high
  input  logic                   request,
  input  logic [1:0]             request_op,
  input  logic [2:0]             request_address,
  input  logic [31:0]            request_data,
  input  logic                   request_sequence,

  // Response, fields stable while acknowledge is high
  output logic                   acknowledge,
  output logic [31:0]            response_data,
  output logic                   response_error,
  output logic                   response_sequence,

  output logic                   copy_wanted,
  output logic [NUM_ENGINES-1:0] engine_mask,

  // Register events
  input  logic                   illegal_event,
  input  logic                   duplicate_event,
  input  logic                   overflow_event,
  input  logic                   divide_by_zero_event,
  input  logic                   result_sent,
  input  logic                   any_busy
);

  localparam logic [1:0] REQUEST_READ       = 2'd0;
  localparam logic [1:0] REQUEST_W1C        = 2'd1;
  localparam logic [1:0] REQUEST_COPY       = 2'd2;
  localparam logic [1:0] REQUEST_RESET_COPY = 2'd3;

  localparam logic [2:0] ADDRESS_STATUS = 3'd2;
  localparam logic [2:0] ADDRESS_OPS    = 3'd3;
  localparam logic [2:0] ADDRESS_BUSY   = 3'd4;

  logic        request_seen;
  logic [1:0]  settle;
  logic        request_armed;
  logic        take;
  logic        apply;
  logic        copy_request;
  logic        clear_status;
  logic [3:0]  status;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
  logic [31:0] ops_done;
  logic [31:0] busy_cycles;
  logic [31:0] read_value;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // The handshake keeps running through a core reset, so that an access that
  // meets the reset is answered within the bound of the ring: the request
  // synchronizer and the acknowledge have no core reset. After a ring reset
  // the request is low, and they are low again within three clk edges, well
  // inside the three ring_clk cycles for which the ring side then waits.
  vdiv_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_seen)
  );

  // The synchronizer shows the request line of two edges before, so the line
  // is judged from the third edge after a core reset on
  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= '0;
    else
      settle <= {settle[0], 1'b1};
  end

  // A request that was already up when the reset ended was raised before it,
  // so it is only answered, with no copy and no clear. A request is acted on
  // once the request line has been seen low after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_armed <= 1'b0;
    else if (settle[1] && !request_seen)
      request_armed <= 1'b1;
  end

  assign take         = request_seen & ~acknowledge;
  assign apply        = take & request_armed;
  assign copy_request = (request_op == REQUEST_COPY) | (request_op == REQUEST_RESET_COPY);

  always_ff @(posedge clk) begin
    if (take)
      acknowledge <= 1'b1;
    else if (!request_seen)
      acknowledge <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  // Each request is taken once and answered from the registers as they are
  // at the edge of the take. rst_n here is the registered core reset, one
  // edge behind the pin, so an access taken at the first edge at which the
  // pin is sampled low gets its normal answer, and one taken at any later
  // edge of the reset gets error 3. A copy or a clear taken in a core reset,
  // or taken unarmed after it, has no effect.
  always_comb begin
    case (request_address)
      ADDRESS_STATUS: read_value = {28'd0, status};
      ADDRESS_OPS:    read_value = ops_done;
      ADDRESS_BUSY:   read_value = busy_cycles;
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (take) begin
      response_sequence <= request_sequence;
      response_error    <= (copy_wanted | ~rst_n) & ~copy_request;
      response_data     <= (request_op == REQUEST_READ) ? read_value : 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Engine mask copy
  // ---------------------------------------------------------------------------
  // Only a reset copy, which the ring side starts after seeing copy_wanted,
  // clears it, and only when it was raised after the core reset ended. A
  // plain copy taken while copy_wanted is set is applied, and copy_wanted
  // stays set until the ring side has seen it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_wanted <= 1'b1;
      engine_mask <= '1;
    end else if (apply && copy_request) begin
      engine_mask <= request_data[NUM_ENGINES-1:0];
      if (request_op == REQUEST_RESET_COPY)
        copy_wanted <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // STATUS
  // ---------------------------------------------------------------------------
  // A setting event in the same cycle as the clear wins
  assign clear_status = apply & (request_op == REQUEST_W1C) & ~copy_wanted
                      & (request_address == ADDRESS_STATUS);
  assign status_clear = clear_status ? request_data[3:0] : 4'b0000;
  assign status_set   = {divide_by_zero_event, overflow_event, duplicate_event, illegal_event};

  always_ff @(posedge clk) begin
    if (!rst_n)
      status <= '0;
    else
      status <= (status & ~status_clear) | status_set;
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ops_done    <= '0;
      busy_cycles <= '0;
    end else begin
      ops_done    <= ops_done + 32'(result_sent);
      busy_cycles <= busy_cycles + 32'(any_busy);
    end
  end

endmodule
