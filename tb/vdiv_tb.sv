// =============================================================================
// vdiv_tb.sv : self-checking testbench for vdiv_top
// =============================================================================
`timescale 1ns / 1ps

module vdiv_tb;

  import vdiv_pkg::*;
  import vdiv_ref_pkg::*;

  localparam logic [6:0]  NODE_ID        = 7'h2d;
  localparam int          RING_DELAY     = 1;
  localparam real         RING_PERIOD_NS = 5.0;
  localparam real         RING_PHASE_NS  = 1.37;
  localparam int          MAX_BEATS      = 4096;
  localparam int          MAX_FAILURES   = 20;
  localparam int          QUEUE_DEPTH    = 64;
  localparam real         PROMPT_READY   = 6.0;
  localparam int          CHANNEL_SETTLE = 8;
  localparam logic [31:0] ALL_ENGINES    = (32'd1 << NUM_ENGINES) - 32'd1;
  localparam logic [31:0] ID_VALUE       = {16'h5644, 8'h01, 8'(NUM_ENGINES)};

  // Ring kinds, registers and error codes
  localparam logic [1:0] KIND_READ     = 2'd0;
  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR    = 2'd3;

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_STATUS      = 7'h02;
  localparam logic [6:0] REG_OPS_DONE    = 7'h03;
  localparam logic [6:0] REG_BUSY_CYCLES = 7'h04;

  localparam logic [31:0] ERROR_BUSY        = 32'd1;
  localparam logic [31:0] ERROR_REFUSED     = 32'd2;
  localparam logic [31:0] ERROR_CORE_RESET  = 32'd3;
  localparam logic [31:0] ERROR_BAD_ADDRESS = 32'd4;

  localparam logic [31:0] STATUS_ILLEGAL   = 32'h1;
  localparam logic [31:0] STATUS_DUPLICATE = 32'h2;
  localparam logic [31:0] STATUS_OVERFLOW  = 32'h4;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic                   clk             = 1'b0;
  logic                   rst_n           = 1'b0;
  logic                   op_valid        = 1'b0;
  logic                   op_ready;
  logic [511:0]           op_a            = '0;
  logic [511:0]           op_b            = '0;
  logic [2:0]             op_opcode       = '0;
  logic [1:0]             op_width        = '0;
  logic [6:0]             op_tag          = '0;
  logic                   res_valid;
  logic [511:0]           res_data;
  logic [6:0]             res_tag;
  logic                   res_credit      = 1'b0;
  logic                   ring_clk        = 1'b0;
  logic                   ring_rst_n      = 1'b0;
  logic                   ring_in_valid   = 1'b0;
  logic [47:0]            ring_in_data    = '0;
  logic                   ring_out_valid;
  logic [47:0]            ring_out_data;
  logic [6:0]             ring_node_id    = NODE_ID;
  logic                   scan_en         = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in         = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  vdiv_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_a           (op_a),
    .op_b           (op_b),
    .op_opcode      (op_opcode),
    .op_width       (op_width),
    .op_tag         (op_tag),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_tag        (res_tag),
    .res_credit     (res_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off a clk edge so that the two never keep a fixed phase
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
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

  // ---------------------------------------------------------------------------
  // Core side state
  // ---------------------------------------------------------------------------
  logic [63:0]  core_random;
  logic [63:0]  test_random;
  longint       clk_edge           = 0;
  bit           core_armed         = 1'b0;
  bit           reset_seen         = 1'b0;
  int           reset_high_run     = 0;
  int           core_reset_hold;
  realtime      core_release_time  = 0;
  realtime      core_reset_time    = 0;
  realtime      ring_release_time  = 0;
  realtime      ready_delay        = 0;
  realtime      ready_delay_most   = 0;
  realtime      prompt_ready_most  = 0;
  bit           ready_due          = 1'b0;
  longint       release_edge       = 0;
  int           reset_transfers    = 0;
  int           reset_results      = 0;

  // Driver controls
  beat_t        send_queue[$];
  beat_t        presented;
  bit           presenting         = 1'b0;
  int           gap_percent        = 0;
  bit           force_offer        = 1'b0;
  bit           reuse_tags         = 1'b0;
  int           tag_pointer        = 0;
  int           tag_live[128];

  // Credit controls
  int           credits_to_send    = 0;
  int           credit_gap_percent = 0;
  bit           credit_auto        = 1'b1;
  bit           force_credit       = 1'b0;
  longint       credit_balance     = 0;
  bit           credit_plan[longint];

  // Scoreboard
  logic [511:0] record_expected [MAX_BEATS];
  logic [6:0]   record_tag      [MAX_BEATS];
  int           record_cycles   [MAX_BEATS];
  longint       record_accepted [MAX_BEATS];
  longint       record_returned [MAX_BEATS];
  int           outstanding[$];
  int           accepted_count     = 0;
  int           returned_count     = 0;
  int           dropped_count      = 0;
  int           results_since_reset = 0;
  int           stall_cycles       = 0;
  logic [511:0] last_res_data      = '0;
  logic [6:0]   last_res_tag       = '0;

  function automatic int pick_tag();
    int candidate;
    if (reuse_tags) begin
      candidate   = tag_pointer;
      tag_pointer = (tag_pointer + 1) % 128;
      return candidate;
    end
    for (int step = 0; step < 128; step++) begin
      candidate = (tag_pointer + step) % 128;
      if (tag_live[candidate] == 0) begin
        tag_pointer = (candidate + 1) % 128;
        return candidate;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Result checks
  // ---------------------------------------------------------------------------
  function automatic void check_result();
    int match;
    int index;
    match = -1;
    for (int position = 0; position < outstanding.size(); position++) begin
      if (record_tag[outstanding[position] % MAX_BEATS] == res_tag) begin
        match = position;
        break;
      end
    end
    if (match < 0) begin
      fail($sformatf("result with tag %0d, which is not outstanding", res_tag));
      return;
    end
    index = outstanding[match] % MAX_BEATS;

    if (res_data !== record_expected[index])
      fail($sformatf("beat %0d tag %0d: result %h, expected %h", outstanding[match], res_tag,
                     res_data, record_expected[index]));

    // An older beat with no longer latency must have left first
    for (int position = 0; position < match; position++) begin
      if (record_cycles[outstanding[position] % MAX_BEATS] <= record_cycles[index])
        fail($sformatf("beat %0d (tag %0d) left before older beat %0d (tag %0d)",
                       outstanding[match], res_tag, outstanding[position],
                       record_tag[outstanding[position] % MAX_BEATS]));
    end

    if (clk_edge - record_accepted[index] < longint'(record_cycles[index] + UNIT_EXTRA))
      fail($sformatf("beat %0d returned after %0d cycles, faster than %0d", outstanding[match],
                     clk_edge - record_accepted[index], record_cycles[index] + UNIT_EXTRA));

    if (credit_balance <= 0)
      fail($sformatf("result tag %0d sent without a credit", res_tag));

    credit_balance--;
    record_returned[index] = clk_edge;
    tag_live[res_tag]--;
    outstanding.delete(match);
    returned_count++;
    results_since_reset++;
    if (credit_auto)
      credits_to_send++;
  endfunction

  function automatic void accept_beat();
    int index;
    index = accepted_count % MAX_BEATS;
    if (outstanding.size() >= MAX_BEATS - 1)
      fail("scoreboard overrun");
    record_expected[index] = presented.expected;
    record_tag[index]      = presented.tag;
    record_cycles[index]   = int'(engine_cycles(presented.opcode, presented.width));
    record_accepted[index] = clk_edge;
    record_returned[index] = -1;
    outstanding.push_back(accepted_count);
    tag_live[presented.tag]++;
    accepted_count++;
    presenting = 1'b0;
  endfunction

  function automatic void flush_on_reset();
    dropped_count += outstanding.size();
    outstanding.delete();
    for (int tag = 0; tag < 128; tag++)
      tag_live[tag] = 0;
    credit_balance      = 0;
    credits_to_send     = 0;
    results_since_reset = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Core side monitor and drivers
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    bit reset_sampled;
    int tag;
    clk_edge++;
    reset_sampled = !rst_n;

    // Outputs after a reset edge. op_ready stays low for at least two edges after the reset ends,
    // and no result can leave before a beat has been accepted again.
    if (core_armed && reset_seen) begin
      if (op_ready)
        fail("op_ready high in the cycle after a reset edge");
      if (res_valid)
        fail("res_valid high in the cycle after a reset edge");
    end
    else if (core_armed && reset_high_run == 1 && op_ready) begin
      fail("op_ready high at the second edge after a reset");
    end
    if (core_armed && ready_due && !reset_seen && res_valid)
      fail("res_valid high after a reset before op_ready rose");

    // After a reset op_ready returns within 48 ring cycles of the later release
    if (core_armed && ready_due && op_ready) begin
      ready_delay = $realtime - (core_release_time > ring_release_time ? core_release_time :
                                                                          ring_release_time);
      if (ready_delay > 48.0 * RING_PERIOD_NS + period_ns)
        fail("op_ready rose later than 48 ring cycles after reset");
      if (ready_delay > ready_delay_most)
        ready_delay_most = ready_delay;
      ready_due = 1'b0;
    end

    // Results and held outputs
    if (core_armed && res_valid && !reset_seen)
      check_result();
    if (core_armed && !res_valid && reset_high_run >= 3) begin
      if (res_data !== last_res_data || res_tag !== last_res_tag)
        fail("res_data or res_tag changed while res_valid was low");
    end
    last_res_data = res_data;
    last_res_tag  = res_tag;

    // Transfers
    if (core_armed && op_valid && op_ready)
      accept_beat();
    if (core_armed && op_valid && !op_ready)
      stall_cycles++;
    if (core_armed && res_credit && !reset_sampled)
      credit_balance++;

    // Reset edge drops everything in flight, including a beat taken at this edge
    if (reset_sampled) begin
      if (!reset_seen) begin
        core_reset_time  = $realtime;
        reset_transfers += int'(op_valid && op_ready);
        reset_results   += int'(res_valid);
      end
      flush_on_reset();
      core_armed     = 1'b1;
      ready_due      = 1'b1;
      reset_high_run = 0;
    end
    else begin
      if (reset_seen) begin
        core_release_time = $realtime;
        release_edge      = clk_edge;
      end
      reset_high_run++;
    end
    reset_seen = reset_sampled;

    // Reset driver
    if (core_reset_hold > 0) begin
      rst_n <= 1'b0;
      core_reset_hold--;
    end
    else begin
      rst_n <= 1'b1;
    end

    // Operand driver
    if (!presenting && send_queue.size() > 0 &&
        (force_offer || random_below(core_random, 100) >= gap_percent)) begin
      presented = send_queue[0];
      tag = presented.fixed_tag ? int'(presented.tag) : pick_tag();
      if (tag >= 0) begin
        void'(send_queue.pop_front());
        presented.tag = 7'(tag);
        presenting    = 1'b1;
      end
    end
    if (presenting) begin
      op_valid  <= 1'b1;
      op_a      <= presented.a;
      op_b      <= presented.b;
      op_opcode <= presented.opcode;
      op_width  <= presented.width;
      op_tag    <= presented.tag;
    end
    else begin
      op_valid  <= 1'b0;
      op_a      <= {8{next_random(core_random)}};
      op_b      <= {8{next_random(core_random)}};
      op_opcode <= 3'(random_below(core_random, 8));
      op_width  <= 2'(random_below(core_random, 4));
      op_tag    <= 7'(random_below(core_random, 128));
    end

    // Credit driver. A value driven here after edge e is sampled by the unit at edge e+1, so a
    // credit planned for edge e goes out one edge early and a reset edge cannot cancel it.
    if (force_credit || credit_plan.exists(clk_edge + 1)) begin
      res_credit <= 1'b1;
      credit_plan.delete(clk_edge + 1);
    end
    else if (credits_to_send > 0 && random_below(core_random, 100) >= credit_gap_percent) begin
      res_credit <= 1'b1;
      credits_to_send--;
    end
    else begin
      res_credit <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring master and monitor
  // ---------------------------------------------------------------------------
  localparam int REQUESTS        = 256;
  localparam int REQUEST_QUEUED  = 0;
  localparam int REQUEST_SENT    = 1;
  localparam int REQUEST_TAKEN   = 2;
  localparam int REQUEST_DONE    = 3;
  localparam int REQUEST_LOST    = 4;
  localparam int RETRY_DELAY     = 6;

  logic        request_write   [REQUESTS];
  logic [6:0]  request_address [REQUESTS];
  logic [31:0] request_data    [REQUESTS];
  int          request_state   [REQUESTS];
  logic [1:0]  request_kind    [REQUESTS];
  logic [31:0] request_value   [REQUESTS];
  int          request_busy    [REQUESTS];
  longint      request_retry   [REQUESTS];
  longint      request_taken   [REQUESTS];
  realtime     request_taken_time [REQUESTS];
  longint      request_done    [REQUESTS];
  int          request_next    = 0;
  int          ring_queue[$];
  int          ring_taken      = -1;
  int          ring_reset_hold;
  int          ring_filler_percent = 0;
  bit          ring_armed      = 1'b0;
  bit          ring_reset_seen = 1'b0;
  longint      ring_edge       = 0;
  logic [63:0] ring_random;
  logic [48:0] in_history[$];
  int          id_history[$];
  int          driven_id       = -1;

  // Full ring: each slot that leaves the node comes back to it loop_slots edges later
  int          loop_slots      = 0;
  int          loop_line[$];
  int          slot_resend     = -1;
  int          answer_bound    = 0;
  longint      answer_most     = 0;
  int          node_run        = 0;
  int          node_run_most   = 0;

  function automatic logic [47:0] packet(input logic [1:0] kind, input logic [6:0] node,
                                         input logic [6:0] address, input logic [31:0] data);
    return {kind, node, address, data};
  endfunction

  function automatic void lose_requests();
    if (ring_taken >= 0) begin
      request_state[ring_taken] = REQUEST_LOST;
      ring_taken = -1;
    end
    foreach (id_history[position]) begin
      if (id_history[position] >= 0)
        request_state[id_history[position]] = REQUEST_LOST;
    end
  endfunction

  function automatic void deliver_response(input logic [47:0] data);
    if (ring_taken < 0) begin
      fail($sformatf("ring response %h with no access in progress", data));
      return;
    end
    if (data[38:32] != request_address[ring_taken])
      fail($sformatf("ring response for address %h, access was to %h", data[38:32],
                     request_address[ring_taken]));
    // With empty slots around, an answer is due within 32 ring cycles of the take
    if (ring_filler_percent == 0 && ring_edge - request_taken[ring_taken] > 32 + RING_DELAY + 1)
      fail($sformatf("ring answer to %h came %0d ring cycles after the request was taken",
                     request_address[ring_taken], ring_edge - request_taken[ring_taken]));
    if (answer_bound > 0 && ring_edge - request_taken[ring_taken] > answer_bound)
      fail($sformatf("ring answer to %h left %0d slots after the take, bound %0d",
                     request_address[ring_taken], ring_edge - request_taken[ring_taken], answer_bound));
    if (ring_edge - request_taken[ring_taken] > answer_most)
      answer_most = ring_edge - request_taken[ring_taken];
    request_kind[ring_taken]  = data[47:46];
    request_value[ring_taken] = data[31:0];
    request_state[ring_taken] = REQUEST_DONE;
    request_done[ring_taken]  = ring_edge;
    ring_taken = -1;
  endfunction

  // ID, CTRL and every access refused by the address check are answered without a crossing
  function automatic bit answer_at_once(input int id);
    logic [6:0] address;
    address = request_address[id];
    if (address > REG_BUSY_CYCLES)
      return 1'b1;
    if (address == REG_ID || address == REG_CTRL)
      return 1'b1;
    return request_write[id] && (address == REG_OPS_DONE || address == REG_BUSY_CYCLES);
  endfunction

  function automatic void take_request(input int id);
    if (ring_taken >= 0)
      fail("node took a request while another access was in progress");
    request_state[id]      = REQUEST_TAKEN;
    request_taken[id]      = ring_edge;
    request_taken_time[id] = $realtime - RING_DELAY * RING_PERIOD_NS;
    ring_taken = id;
  endfunction

  // Every slot that left the node is checked against the slot that entered it
  function automatic void check_slot(input logic [48:0] entered, input int id,
                                     input logic [48:0] left);
    logic        entered_valid;
    logic [47:0] entered_data;
    logic        left_valid;
    logic [47:0] left_data;
    bit          response;
    bit          busy;
    {entered_valid, entered_data} = entered;
    {left_valid, left_data}       = left;
    response = left_valid && left_data[47] && left_data[45:39] == NODE_ID;
    busy     = response && left_data[47:46] == KIND_ERROR && left_data[31:0] == ERROR_BUSY;

    // An answer that is ready at once leaves in the first slot that is empty or holds a request
    // for this node, and such a slot never comes out empty or busy while it waits
    if (ring_taken >= 0 && answer_at_once(ring_taken) && (!entered_valid || id >= 0) &&
        !(response && !busy))
      fail($sformatf("answer to %h held back from slot %b/%h, which left as %b/%h",
                     request_address[ring_taken], entered_valid, entered_data, left_valid, left_data));

    if (id >= 0) begin
      if (!left_valid) begin
        take_request(id);
      end
      else if (busy && left_data[38:32] == entered_data[38:32]) begin
        if (ring_taken < 0)
          fail($sformatf("request %h answered busy with no access in progress", entered_data));
        request_busy[id]++;
        request_state[id] = REQUEST_QUEUED;
        if (loop_slots > 0) begin
          slot_resend = id;
        end
        else begin
          request_retry[id] = ring_edge + RETRY_DELAY;
          ring_queue.push_back(id);
        end
      end
      else if (response && !busy && ring_taken >= 0) begin
        // The answer to the earlier access leaves in this slot, and this request is taken
        deliver_response(left_data);
        take_request(id);
      end
      else begin
        fail($sformatf("request %h left the node as %b/%h", entered_data, left_valid, left_data));
      end
    end
    else if (entered_valid) begin
      if (left != entered)
        fail($sformatf("passing packet %h left the node as %b/%h", entered_data, left_valid, left_data));
    end
    else if (response) begin
      deliver_response(left_data);
    end
    else if (left_valid) begin
      fail($sformatf("node sent %h into an empty slot", left_data));
    end
  endfunction

  always @(posedge ring_clk) begin
    logic [48:0] entered;
    logic [48:0] left;
    logic [47:0] filler;
    int          id;
    ring_edge++;
    left = {ring_out_valid, ring_out_data};

    // Output check, one slot behind the input
    slot_resend = -1;
    if (in_history.size() >= RING_DELAY) begin
      entered = in_history.pop_front();
      id      = id_history.pop_front();
      if (ring_armed)
        check_slot(entered, id, left);
    end
    if (loop_slots > 0)
      loop_line.push_back(slot_resend);

    // Longest run of entering slots that hold a request for this node
    node_run = driven_id >= 0 ? node_run + 1 : 0;
    if (node_run > node_run_most)
      node_run_most = node_run;

    // A reset edge drops what is in the node
    if (!ring_rst_n) begin
      lose_requests();
      in_history.delete();
      id_history.delete();
      for (int slot = 0; slot < RING_DELAY; slot++) begin
        in_history.push_back('0);
        id_history.push_back(-1);
      end
      ring_armed = 1'b1;
    end
    else begin
      if (ring_reset_seen)
        ring_release_time = $realtime;
      in_history.push_back({ring_in_valid, ring_in_data});
      id_history.push_back(driven_id);
    end
    ring_reset_seen = !ring_rst_n;

    // Slot driver
    driven_id = -1;
    if (ring_reset_hold > 0) begin
      ring_rst_n    <= 1'b0;
      ring_in_valid <= 1'b0;
      ring_in_data  <= 48'(next_random(ring_random));
      ring_reset_hold--;
    end
    else begin
      ring_rst_n <= 1'b1;
      if (loop_slots > 0) begin
        // A slot that left busy comes back with the same request, any other with the next one
        id = loop_line.size() > 0 ? loop_line.pop_front() : -1;
        if (id < 0 && ring_queue.size() > 0)
          id = ring_queue.pop_front();
        if (id >= 0) begin
          request_state[id] = REQUEST_SENT;
          driven_id         = id;
          ring_in_valid    <= 1'b1;
          ring_in_data     <= packet(request_write[id] ? KIND_WRITE : KIND_READ, NODE_ID,
                                     request_address[id], request_write[id] ? request_data[id] : 32'd0);
        end
        else begin
          ring_in_valid <= 1'b0;
          ring_in_data  <= 48'(next_random(ring_random));
        end
      end
      else if (ring_queue.size() > 0 && request_retry[ring_queue[0]] <= ring_edge) begin
        id = ring_queue.pop_front();
        request_state[id] = REQUEST_SENT;
        driven_id         = id;
        ring_in_valid    <= 1'b1;
        ring_in_data     <= packet(request_write[id] ? KIND_WRITE : KIND_READ, NODE_ID,
                                   request_address[id], request_write[id] ? request_data[id] : 32'd0);
      end
      else if (random_below(ring_random, 100) < ring_filler_percent) begin
        filler         = 48'(next_random(ring_random));
        filler[45:39]  = NODE_ID + 7'd1 + 7'(random_below(ring_random, 120));
        if (filler[47] && random_below(ring_random, 4) == 0)
          filler[45:39] = NODE_ID;
        ring_in_valid <= 1'b1;
        ring_in_data  <= filler;
      end
      else begin
        ring_in_valid <= 1'b0;
        ring_in_data  <= 48'(next_random(ring_random));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring access tasks
  // ---------------------------------------------------------------------------
  function automatic int new_request(input logic write, input logic [6:0] address,
                                     input logic [31:0] data);
    int id;
    id = request_next;
    request_next = (request_next + 1) % REQUESTS;
    request_write[id]   = write;
    request_address[id] = address;
    request_data[id]    = data;
    request_state[id]   = REQUEST_QUEUED;
    request_kind[id]    = '0;
    request_value[id]   = '0;
    request_busy[id]    = 0;
    request_retry[id]   = 0;
    request_done[id]    = -1;
    return id;
  endfunction

  task automatic wait_request(input int id, input int limit);
    int waited;
    waited = 0;
    while (request_state[id] != REQUEST_DONE && request_state[id] != REQUEST_LOST && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("ring access to %h got no response in %0d ring cycles", request_address[id], limit));
  endtask

  task automatic ring_access(input logic write, input logic [6:0] address, input logic [31:0] data,
                             output logic [1:0] kind, output logic [31:0] value);
    int id;
    id = new_request(write, address, data);
    ring_queue.push_back(id);
    wait_request(id, 400);
    kind  = request_kind[id];
    value = request_value[id];
  endtask

  task automatic expect_access(input logic write, input logic [6:0] address, input logic [31:0] data,
                               input logic [1:0] expected_kind, input logic [31:0] expected_value);
    logic [1:0]  kind;
    logic [31:0] value;
    string       access;
    access = write ? "write" : "read";
    ring_access(write, address, data, kind, value);
    if (kind != expected_kind || value != expected_value)
      fail($sformatf("%s %h: got kind %0d data %h, expected kind %0d data %h", access, address, kind,
                     value, expected_kind, expected_value));
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [31:0] expected_value);
    expect_access(1'b0, address, 32'd0, KIND_RESPONSE, expected_value);
  endtask

  task automatic expect_write(input logic [6:0] address, input logic [31:0] data);
    expect_access(1'b1, address, data, KIND_RESPONSE, 32'd0);
  endtask

  task automatic expect_error(input logic write, input logic [6:0] address, input logic [31:0] data,
                              input logic [31:0] code);
    expect_access(write, address, data, KIND_ERROR, code);
  endtask

  // Clk-domain registers answer error 3 until the core has its CTRL copy
  task automatic read_after_reset(input logic [6:0] address, output logic [31:0] value);
    logic [1:0] kind;
    int         tries;
    tries = 0;
    do begin
      ring_access(1'b0, address, 32'd0, kind, value);
      tries++;
    end while (kind == KIND_ERROR && value == ERROR_CORE_RESET && tries < 20);
    if (kind != KIND_RESPONSE)
      fail($sformatf("read %h after reset: kind %0d data %h", address, kind, value));
  endtask

  // ---------------------------------------------------------------------------
  // Test helpers
  // ---------------------------------------------------------------------------
  logic [1543:0] vectors [0:1023];

  // The test thread moves on falling edges, so that the drivers see its changes at the next
  // rising edge whatever order the simulator runs processes in. The ring reset task is the exception:
  // it resumes at the rising edge that ends the hold, before the first slot after the reset.
  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!op_ready && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!op_ready)
      fail("op_ready did not rise after reset");
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || presenting || outstanding.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (send_queue.size() > 0 || presenting)
      fail($sformatf("%0d beats were never accepted", send_queue.size() + int'(presenting)));
    if (outstanding.size() > 0)
      fail($sformatf("%0d accepted beats never returned, first tag %0d", outstanding.size(),
                     record_tag[outstanding[0] % MAX_BEATS]));
  endtask

  // Returns in the cycle that ends with the last edge at which rst_n is sampled low
  task automatic core_reset(input int cycles);
    @(negedge clk);
    core_reset_hold = cycles;
    wait (core_reset_hold == 0);
    @(negedge clk);
  endtask

  // One-cycle core reset first sampled low at the clk edge that lies delay edges after the first
  // edge following take_time. The driver lowers rst_n one edge early, so the choice is made at
  // the falling edge before that.
  task automatic core_reset_after(input realtime take_time, input int delay);
    realtime half_period;
    realtime reset_edge;
    realtime rise;
    bit      scheduled;
    @(posedge clk);
    rise = $realtime;
    @(negedge clk);
    half_period = $realtime - rise;
    scheduled   = 1'b0;
    while (!scheduled) begin
      reset_edge = $realtime + 3.0 * half_period;
      if (reset_edge - real'(delay + 1) * 2.0 * half_period > take_time + 0.0005) begin
        fail($sformatf("core reset %0d edges after %0.3f ns was due before %0.3f ns", delay, take_time,
                       $realtime));
        return;
      end
      if (reset_edge - real'(delay) * 2.0 * half_period > take_time + 0.0005) begin
        core_reset_hold = 1;
        scheduled       = 1'b1;
      end
      else begin
        @(negedge clk);
      end
      if (!op_ready)
        fail("op_ready low between the ring reset and the core reset");
    end
    wait (core_reset_hold == 0);
    @(negedge clk);
  endtask

  // Core reset with credit pulses planned by the edge that samples them. Called in the cycle after
  // edge c, it sets the reset hold after edge c+2, so rst_n is sampled low at edges c+4 to
  // c+cycles+3 and E1, the first edge sampled high, is c+cycles+4. Pulses go to the two edges
  // before the reset (early), the last edges sampled low (low) and the edges from E1 on (high).
  task automatic reset_with_credits(input int cycles, input int early, input int low, input int high,
                                    output longint first_high);
    @(negedge clk);
    first_high = clk_edge + cycles + 4;
    for (int pulse = 1; pulse <= early; pulse++)
      credit_plan[first_high - cycles - pulse] = 1'b1;
    for (int pulse = 1; pulse <= low; pulse++)
      credit_plan[first_high - pulse] = 1'b1;
    for (int pulse = 0; pulse < high; pulse++)
      credit_plan[first_high + pulse] = 1'b1;
    wait_clk(2);
    core_reset_hold = cycles;
    wait (core_reset_hold == 0);
    @(negedge clk);
  endtask

  task automatic ring_reset(input int cycles);
    ring_reset_hold = cycles;
    wait (ring_reset_hold == 0);
  endtask

  function automatic void push_random(input int count, input int illegal_percent);
    logic [2:0] opcode;
    logic [1:0] width;
    for (int beat = 0; beat < count; beat++) begin
      if (random_below(test_random, 100) < illegal_percent)
        opcode = 3'(5 + random_below(test_random, 3));
      else
        opcode = 3'(random_below(test_random, 5));
      width = 2'(random_below(test_random, 4));
      send_queue.push_back(random_beat(test_random, opcode, width));
    end
  endfunction

  function automatic void push_beat(input logic [2:0] opcode, input logic [1:0] width);
    send_queue.push_back(random_beat(test_random, opcode, width));
  endfunction

  // Pattern p holds divisor 2^(p % 8) and dividend 64a + 8l + ((k + s) % 8) in byte k of lane l,
  // with a = (p / 8) % 4 and s = p / 32
  function automatic beat_t power_of_two_beat(input logic [2:0] opcode, input int pattern);
    beat_t beat;
    int    block;
    int    offset;
    beat        = '0;
    beat.opcode = opcode;
    beat.width  = W_INT8;
    block       = (pattern / 8) % 4;
    offset      = pattern / 32;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 8; k++) begin
        beat.a[64*lane+8*k +: 8] = 8'(64 * block + 8 * lane + (k + offset) % 8);
        beat.b[64*lane+8*k +: 8] = 8'd1 << (pattern % 8);
      end
    end
    beat.expected = beat_result(opcode, W_INT8, beat.a, beat.b);
    return beat;
  endfunction

  // Operations of eight engine cycles or fewer
  function automatic void push_short(input int count);
    for (int beat = 0; beat < count; beat++) begin
      case (random_below(test_random, 4))
        0:       push_beat(OP_SQRTU, W_INT8);
        1:       push_beat(OP_SQRTU, W_INT16);
        2:       push_beat(3'(random_below(test_random, 4)), W_INT8);
        default: push_beat(3'(5 + random_below(test_random, 3)), 2'(random_below(test_random, 4)));
      endcase
    end
  endfunction

  function automatic void push_tagged(input logic [2:0] opcode, input logic [1:0] width,
                                      input logic [6:0] tag);
    beat_t beat;
    beat           = random_beat(test_random, opcode, width);
    beat.fixed_tag = 1'b1;
    beat.tag       = tag;
    send_queue.push_back(beat);
  endfunction

  // Returns the number of beats, each checked against the bench reference
  task automatic load_vectors(input string path, output int count, output bit illegal);
    beat_t beat;
    for (int line = 0; line < 1024; line++)
      vectors[line] = {4'hE, 1540'd0};
    $readmemh(path, vectors);
    count   = 0;
    illegal = 1'b0;
    while (count < 1024 && vectors[count][1543:1540] != 4'hF && vectors[count][1543:1540] != 4'hE)
      count++;
    if (count == 0 || count == 1024 || vectors[count][1543:1540] != 4'hF) begin
      fail($sformatf("%s missing or without an end line", path));
      count = 0;
    end
    for (int line = 0; line < count; line++) begin
      beat          = '0;
      beat.opcode   = vectors[line][1542:1540];
      beat.width    = vectors[line][1537:1536];
      beat.a        = vectors[line][1535:1024];
      beat.b        = vectors[line][1023:512];
      beat.expected = vectors[line][511:0];
      if (beat.expected !== beat_result(beat.opcode, beat.width, beat.a, beat.b))
        fail($sformatf("%s line %0d: file and bench reference disagree", path, line));
      if (beat.opcode > OP_SQRTU)
        illegal = 1'b1;
      send_queue.push_back(beat);
    end
  endtask

  task automatic start_up(input int credits);
    wait (core_reset_hold == 0 && ring_reset_hold == 0);
    wait_clk(2);
    credits_to_send = credits;
    wait_ready();
  endtask

  // Results of one kind of beat should arrive at a fixed spacing
  function automatic real result_spacing(input int first, input int last);
    return real'(record_returned[last % MAX_BEATS] - record_returned[first % MAX_BEATS]) /
           real'(last - first);
  endfunction

  // A result sampled at edge r was dispatched at edge r - N - 9, and its engine counted as busy at
  // the N edges after that. Valid only while every result leaves without waiting for a credit.
  function automatic logic [31:0] busy_from_returns(input int first, input int last);
    bit          busy[];
    longint      final_edge;
    longint      exit_edge;
    logic [31:0] total;
    final_edge = 0;
    for (int index = first; index < last; index++)
      if (record_returned[index % MAX_BEATS] > final_edge)
        final_edge = record_returned[index % MAX_BEATS];
    busy = new[final_edge + 1];
    for (int index = first; index < last; index++) begin
      exit_edge = record_returned[index % MAX_BEATS] - (UNIT_EXTRA - 1);
      for (int step = 0; step < record_cycles[index % MAX_BEATS]; step++)
        busy[exit_edge - step] = 1'b1;
    end
    total = '0;
    foreach (busy[position])
      total += 32'(busy[position]);
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic run_directed();
    int count;
    bit illegal;
    load_vectors("tests/cases/directed.hex", count, illegal);
    $display("directed: %0d beats", count);
    drain(20000);
    expect_read(REG_STATUS, illegal ? STATUS_ILLEGAL : 32'd0);
    expect_read(REG_OPS_DONE, 32'(count));

    // Every int8 dividend over every power-of-two divisor, in every element position of every
    // engine. A stream of equal beats visits the engines in turn, so each beat goes out once per
    // engine.
    for (int pass = 0; pass < 2; pass++) begin
      for (int pattern = 0; pattern < 256; pattern++) begin
        for (int engine = 0; engine < NUM_ENGINES; engine++)
          send_queue.push_back(power_of_two_beat(pass == 0 ? OP_DIVU : OP_REM, pattern));
      end
    end
    drain(20000);
    expect_read(REG_OPS_DONE, 32'(accepted_count));
  endtask

  task automatic run_random();
    localparam int BENCH_BEATS = 400;
    localparam int BURSTS      = 120;
    int count;
    bit illegal;
    int burst_beats;
    load_vectors("tests/cases/random.hex", count, illegal);
    gap_percent        = 20;
    credit_gap_percent = 30;
    wait_clk(200);
    push_random(BENCH_BEATS, 10);
    $display("random: %0d beats from file, %0d from the bench", count, BENCH_BEATS);
    drain(40000);
    expect_read(REG_OPS_DONE, 32'(count + BENCH_BEATS));

    // Short operations in bursts with op_valid held high, so that dispatch empties the head
    // entries while beats are still arriving through the staging buffer
    gap_percent        = 0;
    credit_gap_percent = 0;
    for (int burst = 0; burst < BURSTS; burst++) begin
      push_short(1 + random_below(test_random, 6));
      while (send_queue.size() > 0 || presenting)
        wait_clk(1);
      wait_clk(random_below(test_random, 9));
    end
    drain(20000);
    burst_beats = accepted_count - count - BENCH_BEATS;
    $display("random: %0d beats in %0d bursts", burst_beats, BURSTS);

    // The count is read past 1,024, so that its upper bits are seen
    if (accepted_count < 1100)
      push_random(1100 - accepted_count, 10);
    drain(40000);
    expect_read(REG_OPS_DONE, 32'(accepted_count));
  endtask

  task automatic run_backpressure();
    localparam int FILL_BEATS  = 150;
    localparam int MIXED_BEATS = 60;
    localparam int RELEASED    = 200;
    int accepted;
    int first;
    reuse_tags  = 1'b1;
    credit_auto = 1'b0;

    // Both queues fill with credits withheld and op_valid held high
    for (int beat = 0; beat < FILL_BEATS; beat++)
      push_beat(3'(beat % 4), W_INT8);
    wait_clk(400);
    accepted = accepted_count;
    $display("backpressure: %0d beats accepted with no credit, %0d stalled cycles", accepted, stall_cycles);
    if (accepted != 2 * QUEUE_DEPTH)
      fail($sformatf("%0d beats accepted with no credit, expected %0d", accepted, 2 * QUEUE_DEPTH));
    if (returned_count != 0)
      fail("results left with no credit");
    if (!op_valid || op_ready)
      fail("op_ready high with both queues full");

    // Credits released one at a time while results arrive, with int16 roots and illegal codes
    // mixed in at the same engine count, so completion order is acceptance order
    for (int beat = 0; beat < MIXED_BEATS; beat++) begin
      case (beat % 3)
        0:       push_beat(OP_SQRTU, W_INT16);
        1:       push_beat(3'(5 + (beat / 3) % 3), 2'(beat % 4));
        default: push_beat(OP_DIV, W_INT8);
      endcase
    end
    first = returned_count;
    for (int credit = 0; credit < RELEASED; credit++) begin
      wait_clk(1 + random_below(test_random, 12));
      credits_to_send++;
    end
    $display("backpressure: %0d results during the release", returned_count - first);
    credits_to_send += FILL_BEATS + MIXED_BEATS - RELEASED;
    drain(5000);
    expect_read(REG_OPS_DONE, 32'(returned_count));
  endtask

  // op_ready after the last reset, which was one cycle long and found the channel idle
  task automatic check_prompt_ready();
    if (ready_due)
      fail("op_ready has not risen since the last reset");
    else if (ready_delay > PROMPT_READY * RING_PERIOD_NS)
      fail($sformatf("op_ready rose %0.2f ring cycles after a one-cycle reset on an idle channel, bound %0.0f",
                     ready_delay / RING_PERIOD_NS, PROMPT_READY));
    if (ready_delay > prompt_ready_most)
      prompt_ready_most = ready_delay;
  endtask

  // Two int64 beats are taken at edges t and t+1 on an idle unit, the second with an all-ones
  // quotient, and rst_n is sampled low at edge t+phase alone. An int8 root is then offered to be
  // taken at edge t+31, so that it leaves the tiles in the cycle in which the second beat would
  // have left. Any trace of the dropped beat in the tiles would then show in the root's result.
  task automatic dropped_exit_trial(input int phase, output bit placed);
    beat_t  dropped;
    longint first_edge;
    int     first;
    int     probe;

    wait_ready();
    first = accepted_count;
    push_beat(OP_DIVU, W_INT64);
    dropped          = '0;
    dropped.opcode   = OP_DIVU;
    dropped.width    = W_INT64;
    dropped.a        = '1;
    dropped.b        = {LANES{64'd1}};
    dropped.expected = '1;
    send_queue.push_back(dropped);
    first_edge = clk_edge + 2;

    while (clk_edge < first_edge + phase - 2)
      wait_clk(1);
    core_reset_hold = 1;
    wait (core_reset_hold == 0);
    @(negedge clk);
    wait_clk(1);
    credits_to_send = QUEUE_DEPTH;
    if (accepted_count != first + 2 || record_accepted[first % MAX_BEATS] != first_edge ||
        record_accepted[(first + 1) % MAX_BEATS] != first_edge + 1)
      fail($sformatf("beats before the reset at phase %0d were not taken at edges %0d and %0d", phase,
                     first_edge, first_edge + 1));

    while (clk_edge < first_edge + 29)
      wait_clk(1);
    probe = accepted_count;
    push_beat(OP_SQRTU, W_INT8);
    drain(500);
    placed = record_accepted[probe % MAX_BEATS] == first_edge + 31;
  endtask

  task automatic run_core_reset();
    logic [1:0]  kind;
    logic [31:0] value;
    int          earlier_count;
    int          placed_count;
    bit          placed;

    // Long reset in mid-traffic, offers in every cycle around both edges
    push_random(200, 0);
    wait_clk(150);
    force_offer  = 1'b1;
    force_credit = 1'b1;
    wait_clk(6);
    fork
      begin
        core_reset(60);
        wait_clk(6);
        force_offer     = 1'b0;
        force_credit    = 1'b0;
        credits_to_send = QUEUE_DEPTH - 6;
      end
      begin
        wait_ring(5);
        expect_error(1'b0, REG_STATUS, 32'd0, ERROR_CORE_RESET);
        expect_error(1'b1, REG_OPS_DONE, 32'd0, ERROR_BAD_ADDRESS);
        expect_read(REG_CTRL, ALL_ENGINES);
      end
    join
    $display("core_reset: %0d beats dropped by the long reset", dropped_count);
    drain(20000);
    expect_read(REG_STATUS, 32'd0);
    expect_read(REG_OPS_DONE, 32'(results_since_reset));

    // One-cycle reset, then traffic and a register read at once
    push_random(100, 0);
    wait_clk(120);
    force_offer  = 1'b1;
    force_credit = 1'b1;
    wait_clk(3);
    core_reset(1);
    wait_clk(3);
    force_offer  = 1'b0;
    force_credit = 1'b0;
    credits_to_send = QUEUE_DEPTH - 3;
    push_random(40, 0);
    earlier_count = results_since_reset;
    read_after_reset(REG_OPS_DONE, value);
    if (value < 32'(earlier_count) || value > 32'(results_since_reset + 1))
      fail($sformatf("OPS_DONE %0d after the short reset, bench counted %0d to %0d", value, earlier_count,
                     results_since_reset));
    drain(20000);
    expect_read(REG_STATUS, 32'd0);
    expect_read(REG_OPS_DONE, 32'(results_since_reset));

    // Reset while a clk-domain read is in flight: either answer is allowed, silence is not
    push_random(40, 0);
    fork
      ring_access(1'b0, REG_OPS_DONE, 32'd0, kind, value);
      begin
        wait_ring(2);
        core_reset(8);
      end
    join
    if (!(kind == KIND_RESPONSE || (kind == KIND_ERROR && value == ERROR_CORE_RESET)))
      fail($sformatf("read in flight over a core reset: kind %0d data %h", kind, value));
    credits_to_send = QUEUE_DEPTH;
    push_random(20, 0);
    drain(20000);
    expect_read(REG_OPS_DONE, 32'(results_since_reset));

    // One-cycle resets at 24 phases of an int64 stream, each followed by sparse int8 beats. A
    // lane that the reset meets at the tile pins must not run on and meet a later result. The
    // ring is quiet from here on, so every reset finds the channel idle.
    wait_ring(CHANNEL_SETTLE);
    gap_percent = 60;
    for (int phase = 0; phase < 24; phase++) begin
      for (int beat = 0; beat < 2 * NUM_ENGINES; beat++)
        push_beat(OP_DIVU, W_INT64);
      wait_clk(phase);
      core_reset(1);
      wait_clk(1);
      credits_to_send = QUEUE_DEPTH;
      for (int beat = 0; beat < 16; beat++)
        push_beat(3'(random_below(test_random, 5)), W_INT8);
      drain(3000);
      check_prompt_ready();
    end
    gap_percent = 0;

    // One-cycle resets that meet a dropped int64 beat at each stage up to the engines
    placed_count = 0;
    for (int phase = 1; phase <= 9; phase++) begin
      dropped_exit_trial(phase, placed);
      placed_count += int'(placed);
      check_prompt_ready();
    end
    $display("core_reset: %0d of 9 roots left the tiles in the exit cycle of a dropped beat", placed_count);
    if (placed_count < 5)
      fail("roots after a reset missed the exit cycles of the dropped beats");
    $display("core_reset: op_ready rose at most %0.2f ring cycles after a one-cycle reset on an idle channel",
             prompt_ready_most / RING_PERIOD_NS);
    expect_read(REG_OPS_DONE, 32'(results_since_reset));
    $display("core_reset: %0d beats dropped in all", dropped_count);
  endtask

  // A one-cycle ring reset and a tracked STATUS read, taken either in the first slot after the
  // reset or behind two CTRL copies, then a one-cycle core reset delay clk edges after the take.
  // STATUS holds the illegal bit, so a normal answer must carry it.
  task automatic reset_window_trial(input bit behind_copies, input int delay, input real allowance,
                                    output bit normal, output real lead);
    int      first;
    int      writes[2];
    int      tracked;
    realtime take_time;

    ring_reset(1);
    if (!behind_copies) begin
      tracked   = new_request(1'b0, REG_STATUS, 32'd0);
      take_time = $realtime + 2.0 * RING_PERIOD_NS;
      ring_queue.push_back(tracked);
    end
    else begin
      first = new_request(1'b0, REG_STATUS, 32'd0);
      ring_queue.push_back(first);
      wait_request(first, 100);
      if (request_kind[first] != KIND_RESPONSE || request_value[first] != STATUS_ILLEGAL)
        fail($sformatf("first-slot STATUS read: kind %0d data %h", request_kind[first],
                       request_value[first]));

      // Writes and the tracked read in alternate slots from the one after next
      writes[0] = new_request(1'b1, REG_CTRL, ALL_ENGINES);
      writes[1] = new_request(1'b1, REG_CTRL, ALL_ENGINES);
      tracked   = new_request(1'b0, REG_STATUS, 32'd0);
      request_retry[writes[0]] = ring_edge + 1;
      request_retry[writes[1]] = ring_edge + 3;
      request_retry[tracked]   = ring_edge + 5;
      ring_queue.push_back(writes[0]);
      ring_queue.push_back(writes[1]);
      ring_queue.push_back(tracked);
      take_time = $realtime + 5.5 * RING_PERIOD_NS;
    end

    core_reset_after(take_time, delay);
    wait_clk(1);
    wait_request(tracked, 100);

    // Classify the answer
    if (behind_copies) begin
      foreach (writes[position]) begin
        if (request_kind[writes[position]] != KIND_RESPONSE || request_value[writes[position]] != 32'd0 ||
            request_busy[writes[position]] != 0)
          fail($sformatf("CTRL write %0d before the tracked read: kind %0d data %h, %0d busy answers",
                         position, request_kind[writes[position]], request_value[writes[position]],
                         request_busy[writes[position]]));
      end
    end
    if (request_busy[tracked] != 0 || request_taken_time[tracked] < take_time - 0.001 ||
        request_taken_time[tracked] > take_time + 0.001)
      fail($sformatf("tracked read taken at %0.3f ns after %0d busy answers, planned for %0.3f ns",
                     request_taken_time[tracked], request_busy[tracked], take_time));
    lead   = (core_reset_time - request_taken_time[tracked]) / RING_PERIOD_NS;
    normal = request_kind[tracked] == KIND_RESPONSE;
    if (normal && request_value[tracked] != STATUS_ILLEGAL)
      fail($sformatf("read taken %0.2f ring cycles before a core reset: data %h, expected %h", lead,
                     request_value[tracked], STATUS_ILLEGAL));
    if (!normal && (request_kind[tracked] != KIND_ERROR || request_value[tracked] != ERROR_CORE_RESET))
      fail($sformatf("read taken %0.2f ring cycles before a core reset: kind %0d data %h", lead,
                     request_kind[tracked], request_value[tracked]));
    if (!normal && lead > allowance)
      fail($sformatf("read taken %0.2f ring cycles before a core reset got error 3, allowed within %0.0f",
                     lead, allowance));

    // Traffic again, which sets STATUS for the next trial
    credits_to_send = QUEUE_DEPTH;
    wait_ready();
    push_beat(3'd5, W_INT8);
    drain(500);
  endtask

  task automatic run_ring_reset();
    logic [1:0]  kind;
    logic [31:0] value;
    int          first;
    int          earlier_count;
    int          last_delay;
    int          errors;
    real         latest_error;
    real         earliest_normal;
    real         lead;
    bit          normal;
    string       placement;

    // One engine, then a one-cycle ring reset with an access in flight
    ring_filler_percent = 15;
    expect_write(REG_CTRL, 32'd1);
    wait_ring(10);
    first = accepted_count;
    for (int beat = 0; beat < 24; beat++)
      push_beat(OP_DIVU, W_INT64);
    wait_clk(500);
    if (result_spacing(first + 4, first + 8) != 36.0)
      fail($sformatf("one engine: int64 results %0.2f cycles apart, expected 36",
                     result_spacing(first + 4, first + 8)));
    fork
      ring_access(1'b0, REG_OPS_DONE, 32'd0, kind, value);
      begin
        wait_ring(1);
        ring_reset(1);
        expect_read(REG_CTRL, ALL_ENGINES);
      end
    join

    // The core gets the reset value of CTRL and speeds up
    for (int beat = 0; beat < 12; beat++)
      push_beat(OP_DIVU, W_INT64);
    drain(20000);
    first = accepted_count - 1 - 2 * NUM_ENGINES;
    if (result_spacing(first, accepted_count - 1) * real'(NUM_ENGINES) != 36.0)
      fail($sformatf("after ring reset: int64 results %0.2f cycles apart, expected %0.2f",
                     result_spacing(first, accepted_count - 1), 36.0 / real'(NUM_ENGINES)));

    // Longer reset in mixed traffic, clk-domain read in the first ring cycle after
    push_random(150, 5);
    wait_clk(300);
    fork
      ring_access(1'b0, REG_BUSY_CYCLES, 32'd0, kind, value);
      begin
        wait_ring(1);
        ring_reset(3);
        earlier_count = results_since_reset;
        read_after_reset(REG_OPS_DONE, value);
        if (value < 32'(earlier_count) || value > 32'(results_since_reset + 1))
          fail($sformatf("OPS_DONE %0d after ring reset, bench counted %0d to %0d", value, earlier_count,
                         results_since_reset));
      end
    join
    drain(30000);
    expect_read(REG_OPS_DONE, 32'(results_since_reset));
    expect_read(REG_CTRL, ALL_ENGINES);

    // Core resets swept over the window in which a read taken before them may get either answer.
    // A first-slot read waits only for the reset copy, so it must be read within 11 ring cycles.
    ring_filler_percent = 0;
    expect_write(REG_STATUS, STATUS_ILLEGAL | STATUS_DUPLICATE | STATUS_OVERFLOW);
    push_beat(3'd5, W_INT8);
    drain(500);
    last_delay = int'($ceil(13.0 * RING_PERIOD_NS / period_ns)) + 4;
    for (int variant = 0; variant < 2; variant++) begin
      placement       = variant == 1 ? "queued" : "first-slot";
      errors          = 0;
      latest_error    = 0.0;
      earliest_normal = 1000.0;
      for (int delay = 0; delay <= last_delay; delay++) begin
        reset_window_trial(variant == 1, delay, variant == 1 ? 13.0 : 11.0, normal, lead);
        if (!normal) begin
          errors++;
          if (lead > latest_error)
            latest_error = lead;
        end
        else if (lead < earliest_normal) begin
          earliest_normal = lead;
        end
      end
      $display("ring_reset: %s read over %0d core resets, %0d error 3 answers", placement,
               last_delay + 1, errors);
      $display("ring_reset: error 3 up to %0.2f and normal from %0.2f ring cycles between take and reset",
               latest_error, earliest_normal);
    end
    $display("ring_reset: op_ready rose at most %0.1f ring cycles after a core reset",
             ready_delay_most / RING_PERIOD_NS);
    expect_read(REG_OPS_DONE, 32'(results_since_reset));
  endtask

  task automatic run_ring_regs();
    logic [1:0]  kind;
    logic [31:0] value;
    logic [31:0] busy_before;
    int          first;
    int          pair[2];
    real         spacing;

    // Identity and read-only registers
    expect_read(REG_ID, ID_VALUE);
    expect_error(1'b1, REG_ID, 32'h1234, ERROR_BAD_ADDRESS);
    expect_error(1'b1, REG_OPS_DONE, 32'h1, ERROR_BAD_ADDRESS);
    expect_error(1'b1, REG_BUSY_CYCLES, 32'h1, ERROR_BAD_ADDRESS);
    expect_error(1'b0, 7'h05, 32'd0, ERROR_BAD_ADDRESS);
    expect_error(1'b1, 7'h7f, 32'h1, ERROR_BAD_ADDRESS);
    expect_read(REG_STATUS, 32'd0);
    expect_read(REG_OPS_DONE, 32'd0);
    expect_read(REG_BUSY_CYCLES, 32'd0);

    // A lone beat leaves its result in engine 0
    send_queue.push_back(power_of_two_beat(OP_DIVU, 8));
    drain(200);

    // CTRL masks
    expect_read(REG_CTRL, ALL_ENGINES);
    expect_error(1'b1, REG_CTRL, 32'd0, ERROR_REFUSED);
    expect_read(REG_CTRL, ALL_ENGINES);
    expect_error(1'b1, REG_CTRL, 32'd1 << NUM_ENGINES, ERROR_REFUSED);
    expect_read(REG_CTRL, ALL_ENGINES);
    expect_write(REG_CTRL, 32'hffff_fffe);
    expect_read(REG_CTRL, ALL_ENGINES & 32'hffff_fffe);
    wait_ring(10);

    // Traffic without engine 0, which must stay idle and silent meanwhile. Its nonzero result
    // would corrupt the others' if it came out again. The int8 roots finish in two of every six
    // cycles, so a stray result that repeats every 64 cycles meets them.
    first = accepted_count;
    for (int beat = 0; beat < 4 * (NUM_ENGINES - 1); beat++)
      push_beat(OP_DIV, W_INT64);
    for (int beat = 0; beat < 100; beat++)
      push_beat(OP_SQRTU, W_INT8);
    push_random(100, 5);
    drain(5000);
    spacing = result_spacing(first + NUM_ENGINES - 1, first + 3 * (NUM_ENGINES - 1));
    if (spacing * real'(NUM_ENGINES - 1) != 36.0)
      fail($sformatf("engine 0 off: int64 results %0.2f cycles apart, expected %0.2f", spacing,
                     36.0 / real'(NUM_ENGINES - 1)));
    expect_write(REG_CTRL, 32'h1);
    expect_read(REG_CTRL, 32'h1);
    wait_ring(10);

    // Traffic on one engine runs at the full engine time
    first = accepted_count;
    for (int beat = 0; beat < 6; beat++)
      push_beat(OP_REM, W_INT64);
    drain(2000);
    if (result_spacing(first + 1, first + 5) != 36.0)
      fail($sformatf("one engine: int64 results %0.2f cycles apart, expected 36",
                     result_spacing(first + 1, first + 5)));
    expect_write(REG_CTRL, 32'hffff_ffff);
    expect_read(REG_CTRL, ALL_ENGINES);

    // BUSY_CYCLES grows by the engine time of an isolated beat
    ring_access(1'b0, REG_BUSY_CYCLES, 32'd0, kind, busy_before);
    push_beat(OP_DIV, W_INT64);
    drain(500);
    push_beat(OP_SQRTU, W_INT8);
    drain(500);
    expect_read(REG_BUSY_CYCLES, busy_before + 32'(engine_cycles(OP_DIV, W_INT64)) +
                                 32'(engine_cycles(OP_SQRTU, W_INT8)));
    expect_read(REG_OPS_DONE, 32'(returned_count));

    // STATUS flags set one at a time and cleared by writing ones
    push_beat(3'd6, W_INT32);
    drain(500);
    expect_read(REG_STATUS, STATUS_ILLEGAL);
    push_tagged(OP_DIVU, W_INT16, 7'd99);
    push_tagged(OP_REMU, W_INT16, 7'd99);
    drain(500);
    expect_read(REG_STATUS, STATUS_ILLEGAL | STATUS_DUPLICATE);
    credits_to_send++;
    wait_clk(10);
    expect_read(REG_STATUS, STATUS_ILLEGAL | STATUS_DUPLICATE | STATUS_OVERFLOW);
    expect_write(REG_STATUS, 32'd0);
    expect_read(REG_STATUS, STATUS_ILLEGAL | STATUS_DUPLICATE | STATUS_OVERFLOW);
    expect_write(REG_STATUS, STATUS_DUPLICATE);
    expect_read(REG_STATUS, STATUS_ILLEGAL | STATUS_OVERFLOW);
    expect_write(REG_STATUS, STATUS_ILLEGAL | 32'hffff_fff8);
    expect_read(REG_STATUS, STATUS_OVERFLOW);
    expect_write(REG_STATUS, STATUS_OVERFLOW);
    expect_read(REG_STATUS, 32'd0);

    // Back-to-back requests. One that meets a clk-domain access in progress is answered busy and
    // sent again. One that follows an ID or CTRL access carries its answer out and is taken.
    for (int round = 0; round < 5; round++) begin
      case (round)
        0:       pair[0] = new_request(1'b0, REG_STATUS, 32'd0);
        1:       pair[0] = new_request(1'b0, REG_BUSY_CYCLES, 32'd0);
        2:       pair[0] = new_request(1'b0, REG_ID, 32'd0);
        3:       pair[0] = new_request(1'b1, REG_CTRL, ALL_ENGINES);
        default: pair[0] = new_request(1'b0, REG_CTRL, 32'd0);
      endcase
      pair[1] = new_request(1'b0, round == 1 ? REG_CTRL : REG_OPS_DONE, 32'd0);
      ring_queue.push_back(pair[0]);
      ring_queue.push_back(pair[1]);
      wait_request(pair[0], 400);
      wait_request(pair[1], 400);
      if (round < 2 && (request_busy[pair[0]] != 0 || request_busy[pair[1]] == 0))
        fail($sformatf("back-to-back after %h: %0d and %0d busy answers, expected none and some",
                       request_address[pair[0]], request_busy[pair[0]], request_busy[pair[1]]));
      if (round >= 2 && (request_busy[pair[0]] != 0 || request_busy[pair[1]] != 0 ||
                         request_taken[pair[1]] != request_taken[pair[0]] + 1))
        fail($sformatf("back-to-back after %h: %0d busy answers, taken %0d slots after the first",
                       request_address[pair[0]], request_busy[pair[1]],
                       request_taken[pair[1]] - request_taken[pair[0]]));
      if (request_kind[pair[0]] != KIND_RESPONSE || request_kind[pair[1]] != KIND_RESPONSE)
        fail("back-to-back requests were not both answered");
      if (request_value[pair[1]] != (round == 1 ? ALL_ENGINES : 32'(returned_count)))
        fail($sformatf("back-to-back read of %h: data %h", request_address[pair[1]],
                       request_value[pair[1]]));
    end

    // A full ring holds the response until an empty slot comes by
    ring_filler_percent = 100;
    fork
      expect_read(REG_ID, ID_VALUE);
      expect_read(REG_OPS_DONE, 32'(returned_count));
      begin
        wait_ring(40);
        ring_filler_percent = 30;
      end
    join
    ring_filler_percent = 0;
  endtask

  task automatic run_latency();
    int          index;
    int          cycles;
    int          latency;
    int          int64_latency;
    int          int8_latency;

    int64_latency = 0;
    int8_latency  = 0;

    // One beat at a time, each opcode and width
    for (int opcode = 0; opcode < 8; opcode++) begin
      for (int width = 0; width < 4; width++) begin
        if (opcode > 4 && width != opcode - 5)
          continue;
        index = accepted_count;
        push_beat(3'(opcode), 2'(width));
        drain(200);
        cycles  = int'(engine_cycles(3'(opcode), 2'(width)));
        latency = int'(record_returned[index % MAX_BEATS] - record_accepted[index % MAX_BEATS]);
        if (latency != cycles + UNIT_EXTRA)
          fail($sformatf("opcode %0d width %0d: latency %0d, expected %0d", opcode, width, latency,
                         cycles + UNIT_EXTRA));
        if (opcode == OP_DIVU && width == W_INT64)
          int64_latency = latency;
        if (opcode == OP_DIVU && width == W_INT8)
          int8_latency = latency;
        wait_clk(3);
      end
    end
    $display("FIGURE int64_latency_cycles %0d", int64_latency);
    $display("FIGURE int8_latency_cycles %0d", int8_latency);
  endtask

  task automatic run_workload();
    localparam int BEATS = 180;
    int  first;
    real per_beat;
    real target;
    first = accepted_count;
    for (int beat = 0; beat < BEATS; beat++)
      push_beat(3'(random_below(test_random, 4)), W_INT64);
    drain(BEATS * 40);
    if (stall_cycles == 0)
      fail("workload never filled the operand queue");

    // Steady state leaves out the pipeline fill and the tail. Results come in bursts of one per
    // engine, so the window spans a whole number of rounds for 2, 3 or 4 engines.
    per_beat = result_spacing(first + 20, first + 20 + 144);
    target   = 36.0 / real'(NUM_ENGINES);
    $display("FIGURE int64_cycles_per_beat %0.3f", per_beat);
    $display("FIGURE engines_per_tile %0d", NUM_ENGINES);
    if (per_beat > target * 1.01 || per_beat < target * 0.99)
      fail($sformatf("int64 workload at %0.3f cycles a beat, expected %0.3f", per_beat, target));

    expect_read(REG_BUSY_CYCLES, busy_from_returns(0, accepted_count));
    expect_read(REG_OPS_DONE, 32'(returned_count));
  endtask

  task automatic run_credit_tag();
    int first;

    // Credit overflow: the 65th credit is dropped
    credit_auto = 1'b0;
    wait_clk(80);
    credits_to_send = 1;
    wait_clk(10);
    expect_read(REG_STATUS, STATUS_OVERFLOW);
    for (int beat = 0; beat < QUEUE_DEPTH + 24; beat++)
      push_beat(OP_DIVU, W_INT8);
    wait_clk(600);
    if (returned_count != QUEUE_DEPTH)
      fail($sformatf("%0d results on %0d credits", returned_count, QUEUE_DEPTH));

    // Credits in consecutive cycles, most of them meeting a send
    first = returned_count;
    credits_to_send = 10;
    wait_clk(60);
    if (returned_count - first != 10)
      fail($sformatf("%0d results on 10 back-to-back credits", returned_count - first));
    credits_to_send = 14;
    wait_clk(60);
    if (returned_count - first != 24)
      fail($sformatf("%0d results on 24 back-to-back credits", returned_count - first));
    credit_auto     = 1'b1;
    credits_to_send = QUEUE_DEPTH;
    drain(2000);
    expect_write(REG_STATUS, STATUS_OVERFLOW);

    // Duplicate tags in flight are processed and flagged
    for (int beat = 0; beat < 4; beat++)
      push_tagged(3'(beat), W_INT32, 7'd5);
    push_tagged(OP_SQRTU, W_INT64, 7'd5);
    drain(2000);
    expect_read(REG_STATUS, STATUS_DUPLICATE);
    expect_write(REG_STATUS, STATUS_DUPLICATE);
    expect_read(REG_STATUS, 32'd0);
    expect_read(REG_OPS_DONE, 32'(returned_count));
  endtask

  // Results stream from a filled result queue while a beat is offered in every cycle, and a core
  // reset of cycles edges comes phase cycles after the first credit
  task automatic stream_reset_trial(input int phase, input int cycles);
    localparam int FILL_BEATS   = 40;
    localparam int STREAM_BEATS = 60;
    int returned_before;
    credit_auto     = 1'b0;
    returned_before = returned_count;
    for (int beat = 0; beat < FILL_BEATS; beat++)
      push_beat(3'(random_below(test_random, 5)), beat % 3 == 0 ? W_INT16 : W_INT8);
    wait_clk(200);
    if (outstanding.size() != FILL_BEATS || returned_count != returned_before)
      fail($sformatf("%0d beats held and %0d returned with no credit, expected %0d and none",
                     outstanding.size(), returned_count - returned_before, FILL_BEATS));

    push_short(STREAM_BEATS);
    force_offer     = 1'b1;
    credits_to_send = FILL_BEATS + STREAM_BEATS;
    wait_clk(phase);
    core_reset(cycles);

    // Credits granted again for exactly the beats still to come, so the next trial starts with none
    wait_clk(1);
    credits_to_send = send_queue.size() + int'(presenting);
    wait_ready();
    drain(3000);
    force_offer = 1'b0;
  endtask

  // A receiver whose entries are granted by the high pulses around a core reset. With auto_return
  // it frees an entry per result at once. Otherwise it holds them, and the unit must send exactly
  // one result per pulse sampled with rst_n high before the entries are freed.
  task automatic credit_reset_trial(input int cycles, input int early, input int low, input int high,
                                    input bit auto_return);
    localparam int BEATS = 8;
    longint first_high;
    credit_auto     = auto_return;
    credits_to_send = 0;
    reset_with_credits(cycles, early, low, high, first_high);
    wait_clk(2);
    wait_ready();
    if (release_edge != first_high)
      fail($sformatf("reset released at edge %0d, planned for %0d", release_edge, first_high));
    for (int beat = 0; beat < BEATS; beat++)
      push_beat(3'(random_below(test_random, 5)), W_INT8);
    if (!auto_return) begin
      wait_clk(150);
      if (results_since_reset != high)
        fail($sformatf("%0d results after a %0d-cycle reset, %0d credits sampled with rst_n high",
                       results_since_reset, cycles, high));
      credit_auto     = 1'b1;
      credits_to_send = results_since_reset;
    end
    drain(3000);
  endtask

  task automatic run_reset_edges();
    int phases[] = '{0, 1, 2, 3, 4, 6, 9, 14, 20, 29, 41};
    int transfers;
    int results;

    // Case A: one-cycle resets at several phases of a result stream, then one of four cycles
    transfers = reset_transfers;
    results   = reset_results;
    foreach (phases[position])
      stream_reset_trial(phases[position], 1);
    stream_reset_trial(5, 4);
    $display("reset_edges: %0d stream resets, a beat taken at %0d reset edges, a result sent at %0d",
             phases.size() + 1, reset_transfers - transfers, reset_results - results);
    if (reset_transfers - transfers < phases.size() / 2 || reset_results - results < phases.size() / 2)
      fail("stream resets missed the beat and result streams");
    expect_read(REG_OPS_DONE, 32'(results_since_reset));

    // Case B: credits at the first edges after a reset
    credit_reset_trial(1, 0, 0, 1, 1'b1);
    credit_reset_trial(1, 0, 0, 4, 1'b0);
    credit_reset_trial(6, 0, 0, 1, 1'b1);
    credit_reset_trial(6, 0, 0, 4, 1'b0);
    credit_reset_trial(6, 0, 6, 2, 1'b0);
    credit_reset_trial(1, 2, 1, 3, 1'b0);
    credit_reset_trial(2, 2, 2, 1, 1'b1);
    $display("reset_edges: %0d beats dropped by reset", dropped_count);
    expect_read(REG_OPS_DONE, 32'(results_since_reset));
    expect_read(REG_STATUS, 32'd0);
  endtask

  // A master that owns all slots of the ring and loads each with a read for this node. A slot
  // answered busy comes back to the node with the same read, any other slot with the next read. The node
  // always holds one access, so the reads run back to back: one slot for an ID or CTRL read, and
  // for a clk-domain read taken while the channel releases the one before, a raise within 4 ring
  // cycles, a ready answer 3 cycles later and one slot to leave.
  task automatic ring_full_trial(input int slots, input int reads, input logic [31:0] busy_value);
    logic [6:0]  addresses[5] = '{REG_ID, REG_STATUS, REG_OPS_DONE, REG_CTRL, REG_BUSY_CYCLES};
    logic [31:0] values[5];
    int          ids[];
    int          choice[];
    longint      start;
    longint      finish;
    longint      bound;
    int          busy_most;
    values        = '{ID_VALUE, STATUS_ILLEGAL, 32'(returned_count), ALL_ENGINES, busy_value};
    ids           = new[reads];
    choice        = new[reads];
    answer_most   = 0;
    node_run_most = 0;
    bound         = slots;
    for (int read = 0; read < reads; read++) begin
      choice[read] = (read + random_below(test_random, 2)) % 5;
      ids[read]    = new_request(1'b0, addresses[choice[read]], 32'd0);
      bound       += answer_at_once(ids[read]) ? 1 : 8;
    end

    wait_ring(1);
    loop_line.delete();
    repeat (slots - 2)
      loop_line.push_back(-1);
    answer_bound = 8;
    start        = ring_edge;
    foreach (ids[read])
      ring_queue.push_back(ids[read]);
    loop_slots = slots;
    foreach (ids[read])
      while (request_state[ids[read]] != REQUEST_DONE && ring_edge < start + bound + 20)
        wait_ring(1);
    loop_slots   = 0;
    answer_bound = 0;
    loop_line.delete();

    finish    = 0;
    busy_most = 0;
    foreach (ids[read]) begin
      if (request_state[ids[read]] != REQUEST_DONE)
        fail($sformatf("full ring read %0d of %h never answered, %0d busy answers", read,
                       addresses[choice[read]], request_busy[ids[read]]));
      else if (request_kind[ids[read]] != KIND_RESPONSE || request_value[ids[read]] != values[choice[read]])
        fail($sformatf("full ring read %0d of %h: kind %0d data %h, expected %h", read,
                       addresses[choice[read]], request_kind[ids[read]], request_value[ids[read]],
                       values[choice[read]]));
      if (request_done[ids[read]] > finish)
        finish = request_done[ids[read]];
      if (request_busy[ids[read]] > busy_most)
        busy_most = request_busy[ids[read]];
    end
    $display("ring_full: %0d slots, %0d reads answered in %0d ring cycles (bound %0d)", slots, reads,
             finish - start, bound);
    $display("ring_full: answers left at most %0d slots after the take, up to %0d busy answers a read, %0d request slots in a row",
             answer_most, busy_most, node_run_most);
    if (finish - start > bound)
      fail($sformatf("full ring: %0d reads took %0d ring cycles, bound %0d", reads, finish - start, bound));
    if (node_run_most < reads)
      fail($sformatf("full ring: only %0d request slots in a row", node_run_most));
  endtask

  task automatic run_ring_full();
    logic [1:0]  kind;
    logic [31:0] busy_value;

    // Quiet core with every clk-domain register nonzero
    for (int beat = 0; beat < 12; beat++)
      push_beat(3'(random_below(test_random, 5)), 2'(random_below(test_random, 4)));
    push_beat(3'd7, W_INT16);
    drain(2000);
    ring_access(1'b0, REG_BUSY_CYCLES, 32'd0, kind, busy_value);
    expect_read(REG_STATUS, STATUS_ILLEGAL);

    ring_full_trial(4, 24, busy_value);
    ring_full_trial(8, 40, busy_value);
    ring_full_trial(3, 30, busy_value);
    expect_read(REG_OPS_DONE, 32'(returned_count));
    expect_read(REG_BUSY_CYCLES, busy_value);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    string test_name;

    // Set here because the simulator may apply declaration values after this block starts
    core_random     = 64'h0123_4567_89ab_cdef;
    test_random     = 64'h5eed_0fb3_7c1d_2a4e;
    ring_random     = 64'h0fed_cba9_8765_4321;
    core_reset_hold = 10;
    ring_reset_hold = 4;
    for (int tag = 0; tag < 128; tag++)
      tag_live[tag] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    start_up(test_name == "backpressure" || test_name == "reset_edges" ? 0 : QUEUE_DEPTH);
    $display("run %s, clk period %0.3f ns, %0d engines", test_name, period_ns, NUM_ENGINES);
    case (test_name)
      "directed":     run_directed();
      "random":       run_random();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "ring_regs":    run_ring_regs();
      "latency":      run_latency();
      "workload":     run_workload();
      "credit_tag":   run_credit_tag();
      "reset_edges":  run_reset_edges();
      "ring_full":    run_ring_full();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    wait_clk(20);
    $display("%0d beats accepted, %0d returned, %0d dropped by reset, %0d clk cycles",
             accepted_count, returned_count, dropped_count, clk_edge);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Every run ends well inside this
  initial begin
    #200us;
    $display("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
