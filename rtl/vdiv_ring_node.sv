// =============================================================================
// vdiv_ring_node.sv : configuration ring node, ID and CTRL registers
// =============================================================================
module vdiv_ring_node
  import vdiv_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // Ring
  input  logic                   ring_in_valid,
  input  logic [47:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [47:0]            ring_out_data,
  input  logic [6:0]             ring_node_id,

  // Request to the core side
  output logic                   request,
  output logic [1:0]             request_op,
  output logic [2:0]             request_address,
  output logic [31:0]            request_data,
  output logic                   request_sequence,

  // Response from the core side
  input  logic                   acknowledge,
  input  logic [31:0]            response_data,
  input  logic                   response_error,
  input  logic                   response_sequence,
  input  logic                   copy_wanted
);

  localparam logic [1:0] KIND_READ     = 2'd0;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR    = 2'd3;

  localparam logic [31:0] ERROR_BUSY     = 32'd1;
  localparam logic [31:0] ERROR_REFUSED  = 32'd2;
  localparam logic [31:0] ERROR_RESET    = 32'd3;
  localparam logic [31:0] ERROR_ADDRESS  = 32'd4;

  localparam logic [6:0] ADDRESS_ID     = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL   = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_OPS    = 7'h03;
  localparam logic [6:0] ADDRESS_BUSY   = 7'h04;

  localparam logic [1:0] REQUEST_READ       = 2'd0;
  localparam logic [1:0] REQUEST_W1C        = 2'd1;
  localparam logic [1:0] REQUEST_COPY       = 2'd2;
  localparam logic [1:0] REQUEST_RESET_COPY = 2'd3;

  localparam logic [31:0] ID_VALUE = {16'h5644, 8'h01, 8'(NUM_ENGINES)};

  typedef enum logic [1:0] {
    CROSS_IDLE,
    CROSS_WAIT_ACK,
    CROSS_WAIT_RELEASE
  } cross_state_t;

  logic [1:0]             in_kind;
  logic [6:0]             in_node;
  logic [6:0]             in_address;
  logic [31:0]            in_value;
  logic                   in_write;
  logic                   addressed;
  logic                   take;
  logic                   refuse_busy;
  logic                   insert;

  logic [NUM_ENGINES-1:0] ctrl_mask;
  logic                   busy;
  logic [6:0]             access_address;
  logic [31:0]            access_data;
  logic                   access_cross;
  logic                   access_clear;
  logic                   response_ready;
  logic [1:0]             response_kind;
  logic [31:0]            response_value;

  cross_state_t           cross_state;
  logic                   cross_copy;
  logic                   copy_pending;
  logic [2:0]             settle;
  logic                   acknowledge_seen;
  logic                   copy_wanted_seen;
  logic                   cross_free;
  logic                   start_access;
  logic                   start_copy;
  logic                   answer;
  logic                   access_refused;

  logic                   decide_respond;
  logic [1:0]             decide_kind;
  logic [31:0]            decide_value;
  logic                   decide_cross;
  logic [1:0]             decide_op;
  logic                   ctrl_write;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  vdiv_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  vdiv_sync u_copy_wanted_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (copy_wanted),
    .data_out (copy_wanted_seen)
  );

  // ---------------------------------------------------------------------------
  // Slot handling
  // ---------------------------------------------------------------------------
  assign in_kind     = ring_in_data[47:46];
  assign in_node     = ring_in_data[45:39];
  assign in_address  = ring_in_data[38:32];
  assign in_value    = ring_in_data[31:0];
  assign in_write    = in_kind != KIND_READ;
  assign addressed   = ring_in_valid & ~in_kind[1] & (in_node == ring_node_id);

  // A ready answer also leaves in the slot of a request to this node, which is
  // then taken. A ring full of retried requests would otherwise never show
  // the node an empty slot.
  assign insert      = response_ready & (~ring_in_valid | addressed);
  assign take        = addressed & (~busy | response_ready);
  assign refuse_busy = addressed & busy & ~response_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= (ring_in_valid & ~take) | insert;
      if (refuse_busy)
        ring_out_data <= {KIND_ERROR, ring_node_id, in_address, ERROR_BUSY};
      else if (insert)
        ring_out_data <= {response_kind, ring_node_id, access_address, response_value};
      else
        ring_out_data <= ring_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------
  // The node stays busy from the taken request until its response leaves
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      busy <= 1'b0;
    else if (take)
      busy <= 1'b1;
    else if (insert)
      busy <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      access_address <= in_address;
      access_clear   <= decide_op == REQUEST_W1C;
      access_data    <= in_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Register decode
  // ---------------------------------------------------------------------------
  // Decoded from the slot itself, so that an ID or CTRL answer can go into the
  // next slot
  always_comb begin
    decide_respond = 1'b1;
    decide_kind    = KIND_ERROR;
    decide_value   = ERROR_ADDRESS;
    decide_cross   = 1'b0;
    decide_op      = REQUEST_READ;
    ctrl_write     = 1'b0;
    case (in_address)
      ADDRESS_ID: begin
        if (!in_write) begin
          decide_kind  = KIND_RESPONSE;
          decide_value = ID_VALUE;
        end
      end
      ADDRESS_CTRL: begin
        if (!in_write) begin
          decide_kind  = KIND_RESPONSE;
          decide_value = 32'(ctrl_mask);
        end else if (in_value[NUM_ENGINES-1:0] == '0) begin
          decide_value = ERROR_REFUSED;
        end else begin
          decide_kind  = KIND_RESPONSE;
          decide_value = 32'd0;
          ctrl_write   = 1'b1;
        end
      end
      ADDRESS_STATUS, ADDRESS_OPS, ADDRESS_BUSY: begin
        if (in_write && in_address != ADDRESS_STATUS) begin
          decide_value = ERROR_ADDRESS;
        end else if (copy_wanted_seen) begin
          decide_value = ERROR_RESET;
        end else begin
          decide_respond = 1'b0;
          decide_cross   = 1'b1;
          decide_op      = in_write ? REQUEST_W1C : REQUEST_READ;
        end
      end
      default: begin
        decide_value = ERROR_ADDRESS;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ctrl_mask <= '1;
    else if (take && ctrl_write)
      ctrl_mask <= in_value[NUM_ENGINES-1:0];
  end

  // ---------------------------------------------------------------------------
  // Crossing to the core
  // ---------------------------------------------------------------------------
  // New requests wait three cycles after a ring reset, so that the acknowledge
  // synchronizer shows the core side again and not its own reset value.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      settle <= '0;
    else
      settle <= {settle[1:0], 1'b1};
  end

  assign cross_free   = (cross_state == CROSS_IDLE) & settle[2] & ~acknowledge_seen;
  // A copy that is due goes first
  assign start_copy   = cross_free & (copy_pending | copy_wanted_seen);
  assign start_access = cross_free & access_cross & ~start_copy;

  // An acknowledge is taken only with the sequence bit of the open request. A
  // request left up across a core reset can be answered twice, and the second
  // answer must not close the next request.
  assign answer = (cross_state == CROSS_WAIT_ACK) & acknowledge_seen
                & (response_sequence == request_sequence);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cross_state      <= CROSS_IDLE;
      cross_copy       <= 1'b0;
      request          <= 1'b0;
      request_sequence <= 1'b0;
      request_op       <= REQUEST_READ;
      request_address  <= '0;
      request_data     <= '0;
    end else begin
      case (cross_state)
        CROSS_IDLE: begin
          if (start_access || start_copy) begin
            cross_state      <= CROSS_WAIT_ACK;
            cross_copy       <= start_copy;
            request          <= 1'b1;
            request_sequence <= ~request_sequence;
          end
          if (start_copy) begin
            request_op      <= copy_wanted_seen ? REQUEST_RESET_COPY : REQUEST_COPY;
            request_address <= ADDRESS_CTRL[2:0];
            request_data    <= 32'(ctrl_mask);
          end else if (start_access) begin
            request_op      <= access_clear ? REQUEST_W1C : REQUEST_READ;
            request_address <= access_address[2:0];
            request_data    <= access_data;
          end
        end
        CROSS_WAIT_ACK: begin
          if (answer) begin
            cross_state <= CROSS_WAIT_RELEASE;
            request     <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_seen)
            cross_state <= CROSS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      copy_pending <= 1'b1;
    else if (take && ctrl_write)
      copy_pending <= 1'b1;
    else if (start_copy)
      copy_pending <= 1'b0;
  end

  // An access still waiting when the core is seen in reset is answered at
  // once, like one taken in that state
  assign access_refused = access_cross & copy_wanted_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      access_cross <= 1'b0;
    else if (take && decide_cross)
      access_cross <= 1'b1;
    else if (start_access || access_refused)
      access_cross <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      response_ready <= 1'b0;
      response_kind  <= KIND_ERROR;
      response_value <= '0;
    end else if (take && decide_respond) begin
      response_ready <= 1'b1;
      response_kind  <= decide_kind;
      response_value <= decide_value;
    end else if (access_refused) begin
      response_ready <= 1'b1;
      response_kind  <= KIND_ERROR;
      response_value <= ERROR_RESET;
    end else if (answer && !cross_copy) begin
      response_ready <= 1'b1;
      response_kind  <= response_error ? KIND_ERROR : KIND_RESPONSE;
      response_value <= response_error ? ERROR_RESET : response_data;
    end else if (insert) begin
      response_ready <= 1'b0;
    end
  end

endmodule
