// =============================================================================
// crossing_tb.sv : ring node and core crossing across one-cycle core resets
// =============================================================================
`timescale 1ns/1ps

module crossing_tb;

  import vdiv_pkg::*;

  localparam real CLK_PERIOD_NS  = 1.112;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS  = 1.37;
  localparam int  TRIALS         = 139;

  localparam logic [6:0]  NODE_ID        = 7'h2d;
  localparam logic [1:0]  KIND_READ      = 2'd0;
  localparam logic [1:0]  KIND_WRITE     = 2'd1;
  localparam logic [1:0]  KIND_RESPONSE  = 2'd2;
  localparam logic [1:0]  KIND_ERROR     = 2'd3;
  localparam logic [6:0]  REG_CTRL       = 7'h01;
  localparam logic [6:0]  REG_STATUS     = 7'h02;
  localparam logic [31:0] ERROR_BUSY     = 32'd1;
  localparam logic [31:0] ERROR_RESET    = 32'd3;
  localparam logic [1:0]  REQUEST_RESET_COPY = 2'd3;

  // Bounds of doc/interface.rst, in ring_clk cycles
  localparam real READY_BOUND   = 48.0;
  localparam real LATE_ERROR    = 4.0;
  localparam real BEFORE_RESET  = 14.0;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic                   rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   ring_in_valid = 1'b0;
  logic [47:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [47:0]            ring_out_data;
  logic                   illegal_event = 1'b0;

  logic                   request;
  logic [1:0]             request_op;
  logic [2:0]             request_address;
  logic [31:0]            request_data;
  logic                   request_sequence;
  logic                   acknowledge;
  logic [31:0]            response_data;
  logic                   response_error;
  logic                   response_sequence;
  logic                   copy_wanted;
  logic [NUM_ENGINES-1:0] engine_mask;

  vdiv_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_node_id      (NODE_ID),
    .request           (request),
    .request_op        (request_op),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_sequence  (request_sequence),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error),
    .response_sequence (response_sequence),
    .copy_wanted       (copy_wanted)
  );

  vdiv_ring_crossing u_ring_crossing (
    .clk               (clk),
    .rst_n             (rst_n),
    .request           (request),
    .request_op        (request_op),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_sequence  (request_sequence),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error),
    .response_sequence (response_sequence),
    .copy_wanted       (copy_wanted),
    .engine_mask       (engine_mask),
    .illegal_event     (illegal_event),
    .duplicate_event   (1'b0),
    .overflow_event    (1'b0),
    .result_sent       (1'b0),
    .any_busy          (1'b0)
  );

  // op_ready of the top is this register, without the queue terms
  logic ready = 1'b0;

  always_ff @(posedge clk)
    ready <= rst_n & ~copy_wanted;

  // ===========================================================================
  // Failure count
  // ===========================================================================
  int failures = 0;
  int failures_by_check [string];

  function automatic void fail(string check, string message);
    failures++;
    if (!failures_by_check.exists(check))
      failures_by_check[check] = 0;
    failures_by_check[check]++;
    if (failures_by_check[check] <= 10)
      $display("FAIL %s at %0t: %s", check, $realtime, message);
  endfunction

  // ===========================================================================
  // Core side: reset driver and monitor
  // ===========================================================================
  // Every clk-domain event is stored by the edge at which it was sampled.
  // reset_starts[i] is the first edge of reset i sampled low, ready_rises[i]
  // the first edge after it with ready high, or -1 while there is none.
  realtime reset_starts [$];
  realtime ready_rises [$];
  logic [31:0] status_at_reset [$];
  logic [31:0] status_expected = '0;
  bit          in_reset = 1'b0;
  realtime     last_reset_edge = -1.0;
  realtime     reset_end = -1.0;
  real         worst_ready_ns = 0.0;
  bit          ready_previous = 1'b0;
  bit          copy_wanted_previous = 1'b1;
  bit          acknowledge_previous = 1'b0;

  int          reset_cycles = 0;
  bit          trigger_armed = 1'b0;
  int          trigger_delay = 0;
  int          trigger_count = -1;
  realtime     take_edge;

  realtime     raise_time = -1.0;
  logic [1:0]  raise_op;
  int          stale_clears = 0;

  always @(negedge clk) begin
    realtime sample_edge;
    sample_edge = $realtime - CLK_PERIOD_NS / 2;

    // Reset entry and exit
    if (!rst_n) begin
      if (!in_reset) begin
        reset_starts.push_back(sample_edge);
        ready_rises.push_back(-1.0);
        status_at_reset.push_back(status_expected);
        status_expected = '0;
      end
      in_reset        = 1'b1;
      last_reset_edge = sample_edge;
    end else if (in_reset) begin
      in_reset  = 1'b0;
      reset_end = sample_edge;
    end

    // op_ready bound
    if (ready && !ready_previous && ready_rises.size() > 0 && ready_rises[$] < 0.0) begin
      ready_rises[$] = sample_edge;
      if (sample_edge - reset_end > worst_ready_ns)
        worst_ready_ns = sample_edge - reset_end;
      if (sample_edge - reset_end > READY_BOUND * RING_PERIOD_NS)
        fail("ready", $sformatf("op_ready rose %0.3f ns after the reset ended", sample_edge - reset_end));
    end
    ready_previous = ready;

    // The raise is logged at the next falling ring_clk edge. The clk side
    // needs three clk edges to act on it, so the log is always in time.
    if (copy_wanted_previous && !copy_wanted) begin
      if (raise_op != REQUEST_RESET_COPY)
        fail("copy kind", $sformatf("copy wanted cleared by request code %0d", raise_op));
      if (raise_time < last_reset_edge) begin
        stale_clears++;
        fail("stale copy", $sformatf("copy wanted cleared by a copy raised at %0.3f ns, before the core reset at %0.3f ns",
                                     raise_time, last_reset_edge));
      end
    end
    copy_wanted_previous = copy_wanted;

    // One-cycle reset trigger_delay edges after a reset copy is taken
    if (trigger_armed && acknowledge && !acknowledge_previous && request_op == REQUEST_RESET_COPY) begin
      trigger_armed = 1'b0;
      trigger_count = trigger_delay;
      take_edge     = sample_edge;
    end
    acknowledge_previous = acknowledge;
    if (trigger_count == 0)
      reset_cycles = 1;
    if (trigger_count >= 0)
      trigger_count--;

    if (reset_cycles > 0) begin
      rst_n <= 1'b0;
      reset_cycles--;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // ===========================================================================
  // Ring master, one request at a time
  // ===========================================================================
  typedef enum {MASTER_IDLE, MASTER_SENT, MASTER_WAIT} master_state_t;

  master_state_t master_state = MASTER_IDLE;
  bit            reading = 1'b0;
  bit            write_pending = 1'b0;
  logic [31:0]   write_value;
  bit            request_previous = 1'b0;
  logic [1:0]    sent_kind;
  logic [6:0]    sent_address;
  realtime       taken_time;
  int            read_errors = 0;
  int            read_normals = 0;
  int            ring_hold = 0;
  int            reads_after_take [8];
  int            early_errors = 0;
  real           longest_early_error = 0.0;

  // Index of the last reset started at or before a time, or -1
  function automatic int reset_before(realtime moment);
    int index;
    index = -1;
    foreach (reset_starts[position])
      if (reset_starts[position] <= moment)
        index = position;
    return index;
  endfunction

  task automatic check_read(logic [1:0] kind, logic [31:0] value);
    int      index;
    realtime ready_rise;
    bit      in_window;
    bit      late_window;
    bit      before_next;
    int      next;

    index       = reset_before(taken_time);
    ready_rise  = (index >= 0) ? ready_rises[index] : 0.0;
    in_window   = (index >= 0) && (ready_rise < 0.0 || taken_time < ready_rise);
    late_window = (index >= 0) && !in_window
                  && taken_time <= ready_rise + LATE_ERROR * RING_PERIOD_NS;
    next        = index + 1;
    before_next = next < reset_starts.size()
                  && reset_starts[next] - taken_time <= BEFORE_RESET * RING_PERIOD_NS;

    if (taken_time > take_edge && taken_time < take_edge + 8 * RING_PERIOD_NS)
      reads_after_take[int'($floor((taken_time - take_edge) / RING_PERIOD_NS))]++;

    if (kind == KIND_ERROR && value == ERROR_RESET) begin
      read_errors++;
      if (index >= 0 && !in_window && !late_window && before_next) begin
        early_errors++;
        if (reset_starts[next] - taken_time > longest_early_error)
          longest_early_error = reset_starts[next] - taken_time;
      end
      if (!in_window && !late_window && !before_next)
        fail("read", $sformatf("STATUS read taken at %0.3f ns, after op_ready rose at %0.3f ns, got error 3",
                               taken_time, ready_rise));
    end else if (kind == KIND_RESPONSE) begin
      read_normals++;
      if (in_window)
        fail("read", $sformatf("STATUS read taken at %0.3f ns, after the core reset at %0.3f ns and before op_ready rose, got %h",
                               taken_time, reset_starts[index], value));
      else if (next < reset_starts.size() && value != status_at_reset[next])
        fail("read value", $sformatf("STATUS read %h, the value before the reset was %h", value, status_at_reset[next]));
      else if (next >= reset_starts.size() && value != status_expected)
        fail("read value", $sformatf("STATUS read %h, expected %h", value, status_expected));
    end else begin
      fail("read", $sformatf("STATUS read answered with kind %0d data %h", kind, value));
    end
  endtask

  always @(negedge ring_clk) begin
    realtime sample_edge;
    sample_edge = $realtime - RING_PERIOD_NS / 2;

    // Raise of each request on the channel
    if (request && !request_previous) begin
      raise_time = sample_edge;
      raise_op   = request_op;
    end
    request_previous = request;

    // Fate of the slot sampled at the last rising edge
    case (master_state)
      MASTER_SENT: begin
        if (!ring_out_valid) begin
          master_state = MASTER_WAIT;
          taken_time   = sample_edge;
        end else if (ring_out_data[47:46] == KIND_ERROR && ring_out_data[31:0] == ERROR_BUSY) begin
          master_state = MASTER_IDLE;
        end else begin
          fail("ring", $sformatf("request passed the node as %h", ring_out_data));
          master_state = MASTER_IDLE;
        end
      end
      MASTER_WAIT: begin
        if (ring_out_valid && ring_out_data[45:39] == NODE_ID && ring_out_data[47]) begin
          if (sent_kind == KIND_READ) begin
            check_read(ring_out_data[47:46], ring_out_data[31:0]);
          end else begin
            if (ring_out_data[47:46] != KIND_RESPONSE || ring_out_data[31:0] != 32'd0)
              fail("ring", $sformatf("CTRL write answered with %h", ring_out_data));
            write_pending = 1'b0;
          end
          master_state = MASTER_IDLE;
        end
      end
      default: ;
    endcase

    // Next slot
    if (ring_hold > 0) begin
      ring_rst_n    <= 1'b0;
      ring_in_valid <= 1'b0;
      ring_hold--;
    end else if (master_state == MASTER_IDLE && (write_pending || reading)) begin
      sent_kind     = write_pending ? KIND_WRITE : KIND_READ;
      sent_address  = write_pending ? REG_CTRL : REG_STATUS;
      ring_rst_n    <= 1'b1;
      ring_in_valid <= 1'b1;
      ring_in_data  <= {sent_kind, NODE_ID, sent_address, write_pending ? write_value : 32'd0};
      master_state  = MASTER_SENT;
    end else begin
      ring_rst_n    <= 1'b1;
      ring_in_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Steps
  // ===========================================================================
  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_ready(string label, int resets);
    int waited;
    bit risen;
    waited = 0;
    risen  = 1'b0;
    while (!risen && waited < 200) begin
      @(negedge ring_clk);
      waited++;
      risen = reset_starts.size() >= resets && ready && ready_rises[$] >= 0.0;
    end
    if (!risen)
      fail("ready", $sformatf("%s: op_ready did not rise within 200 ring_clk cycles", label));
  endtask

  task automatic write_ctrl(logic [31:0] value);
    int waited;
    write_value   = value;
    write_pending = 1'b1;
    wait (!write_pending);
    waited = 0;
    while (engine_mask != value[NUM_ENGINES-1:0] && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (engine_mask != value[NUM_ENGINES-1:0])
      fail("copy", $sformatf("engine mask %b after a CTRL write of %h", engine_mask, value));
  endtask

  task automatic stop_reading();
    reading = 1'b0;
    wait (master_state == MASTER_IDLE);
  endtask

  bit copy_phases [int];

  // Two one-cycle core resets: the second is sampled trigger_delay + 1 edges
  // after the clk side takes the reset copy made for the first
  task automatic run_trial(int trial);
    logic [31:0] mask;
    int          waited;
    int          resets;

    mask = 32'(trial % ((1 << NUM_ENGINES) - 1) + 1);
    write_ctrl(mask);
    wait_ring(2);

    @(negedge clk);
    illegal_event <= 1'b1;
    @(negedge clk);
    illegal_event   <= 1'b0;
    status_expected = 32'd1;

    reading = 1'b1;
    wait_ring(trial % 5);
    repeat (trial % 4) @(negedge clk);

    resets        = reset_starts.size() + 2;
    trigger_delay = trial % 3;
    trigger_armed = 1'b1;
    reset_cycles  = 1;
    waited = 0;
    while ((trigger_armed || trigger_count >= 0 || reset_cycles > 0) && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (trigger_armed) begin
      fail("trial", $sformatf("trial %0d: no reset copy was taken", trial));
      trigger_armed = 1'b0;
    end
    copy_phases[int'((take_edge - RING_PHASE_NS) * 1000.0) % 5000] = 1'b1;

    wait_ready($sformatf("trial %0d", trial), resets);
    wait_ring(12);
    stop_reading();

    if (copy_wanted !== 1'b0)
      fail("trial", $sformatf("trial %0d: copy wanted still set", trial));
    if (engine_mask !== mask[NUM_ENGINES-1:0])
      fail("trial", $sformatf("trial %0d: engine mask %b, CTRL %h", trial, engine_mask, mask));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    string cycle_counts;
    $timeformat(-9, 3, " ns", 0);
    reset_cycles = 4;
    ring_hold    = 4;
    wait_ring(6);
    wait_ready("power-up", 1);

    for (int trial = 0; trial < TRIALS; trial++)
      run_trial(trial);

    $display("INFO %0d trials, reset copies taken at %0d phases of ring_clk", TRIALS, copy_phases.size());
    $display("INFO %0d STATUS reads with error 3, %0d with a normal answer", read_errors, read_normals);
    cycle_counts = "";
    foreach (reads_after_take[cycle])
      cycle_counts = {cycle_counts, $sformatf(" %0d", reads_after_take[cycle])};
    $display("INFO STATUS reads taken in ring_clk cycles 0 to 7 after a reset copy:%s", cycle_counts);
    $display("INFO %0d STATUS reads taken before a core reset got error 3, the earliest %0.1f ring_clk cycles before it",
             early_errors, longest_early_error / RING_PERIOD_NS);
    $display("INFO op_ready rose at most %0.3f ns (%0.1f ring_clk cycles) after a core reset",
             worst_ready_ns, worst_ready_ns / RING_PERIOD_NS);
    $display("INFO %0d clears of copy wanted by a copy raised before the core reset", stale_clears);
    if (failures)
      $fatal(1, "FAIL crossing: %0d checks failed", failures);
    $display("PASS crossing: %0d trials of a core reset across a reset copy", TRIALS);
    $finish;
  end

  initial begin
    #(TRIALS * 2us);
    $fatal(1, "FAIL crossing: time out");
  end

endmodule
