diff -ruN a/tb/vdiv_ref_pkg.sv b/tb/vdiv_ref_pkg.sv
--- a/tb/vdiv_ref_pkg.sv
+++ b/tb/vdiv_ref_pkg.sv
@@ -97,6 +97,22 @@
     return result;
   endfunction
 
+  // STATUS.divide_by_zero: a divide opcode with a zero divisor element in any lane
+  function automatic bit divides_by_zero(input logic [2:0] opcode, input logic [1:0] width,
+                                         input logic [511:0] b);
+    int          bits;
+    logic [63:0] mask;
+    if (opcode > OP_REM)
+      return 1'b0;
+    bits = 8 << width;
+    mask = element_mask(bits);
+    for (int offset = 0; offset < 512; offset += bits) begin
+      if ((64'(b >> offset) & mask) == '0)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Pseudo-random source
   // ---------------------------------------------------------------------------
@@ -149,5 +165,32 @@
     beat.expected = beat_result(opcode, width, beat.a, beat.b);
     return beat;
   endfunction
+
+  // Random beat whose divisor elements are all nonzero
+  function automatic beat_t nonzero_beat(inout logic [63:0] state, input logic [2:0] opcode,
+                                         input logic [1:0] width);
+    beat_t       beat;
+    int          bits;
+    logic [63:0] mask;
+    beat = random_beat(state, opcode, width);
+    bits = 8 << width;
+    mask = element_mask(bits);
+    for (int offset = 0; offset < 512; offset += bits) begin
+      if ((64'(beat.b >> offset) & mask) == '0)
+        beat.b = beat.b | (512'(1) << offset);
+    end
+    beat.expected = beat_result(opcode, width, beat.a, beat.b);
+    return beat;
+  endfunction
+
+  // Random dividends over the given divisor
+  function automatic beat_t divisor_beat(inout logic [63:0] state, input logic [2:0] opcode,
+                                         input logic [1:0] width, input logic [511:0] b);
+    beat_t beat;
+    beat          = random_beat(state, opcode, width);
+    beat.b        = b;
+    beat.expected = beat_result(opcode, width, beat.a, beat.b);
+    return beat;
+  endfunction
 
 endpackage
diff -ruN a/tb/vdiv_tb.sv b/tb/vdiv_tb.sv
--- a/tb/vdiv_tb.sv
+++ b/tb/vdiv_tb.sv
@@ -40,6 +40,7 @@
   localparam logic [31:0] STATUS_ILLEGAL   = 32'h1;
   localparam logic [31:0] STATUS_DUPLICATE = 32'h2;
   localparam logic [31:0] STATUS_OVERFLOW  = 32'h4;
+  localparam logic [31:0] STATUS_ZERO      = 32'h8;
 
   // ---------------------------------------------------------------------------
   // Design under test
@@ -146,6 +147,9 @@
   longint       release_edge       = 0;
   int           reset_transfers    = 0;
   int           reset_results      = 0;
+  longint       core_reset_edge    = 0;
+  longint       ready_edge         = 0;
+  realtime      edge_time[4096];
 
   // Driver controls
   beat_t        send_queue[$];
@@ -180,6 +184,25 @@
   logic [511:0] last_res_data      = '0;
   logic [6:0]   last_res_tag       = '0;
 
+  // STATUS.divide_by_zero as the bench expects it. ZERO_EITHER stands for a clear whose window
+  // met a setting event, after which either value is allowed. Setting events and changes are
+  // counted, so that a ring access can tell whether its window saw one.
+  localparam int ZERO_EITHER       = 2;
+  int           zero_state         = 0;
+  longint       zero_events        = 0;
+  longint       zero_changes       = 0;
+  bit           zero_clear_lost    = 1'b0;
+  longint       zero_due[$];
+  int           zero_reads_set     = 0;
+  int           zero_reads_clear   = 0;
+  int           zero_reads_either  = 0;
+
+  function automatic void set_zero_state(input int state);
+    if (state != zero_state)
+      zero_changes++;
+    zero_state = state;
+  endfunction
+
   function automatic int pick_tag();
     int candidate;
     if (reuse_tags) begin
@@ -257,6 +280,8 @@
     record_returned[index] = -1;
     outstanding.push_back(accepted_count);
     tag_live[presented.tag]++;
+    if (divides_by_zero(presented.opcode, presented.width, presented.b))
+      zero_due.push_back(clk_edge + 2);
     accepted_count++;
     presenting = 1'b0;
   endfunction
@@ -278,6 +303,7 @@
     bit reset_sampled;
     int tag;
     clk_edge++;
+    edge_time[clk_edge % 4096] = $realtime;
     reset_sampled = !rst_n;
 
     // Outputs after a reset edge. op_ready stays low for at least two edges after the reset ends,
@@ -302,7 +328,8 @@
         fail("op_ready rose later than 48 ring cycles after reset");
       if (ready_delay > ready_delay_most)
         ready_delay_most = ready_delay;
-      ready_due = 1'b0;
+      ready_due  = 1'b0;
+      ready_edge = clk_edge;
     end
 
     // Results and held outputs
@@ -327,6 +354,7 @@
     if (reset_sampled) begin
       if (!reset_seen) begin
         core_reset_time  = $realtime;
+        core_reset_edge  = clk_edge;
         reset_transfers += int'(op_valid && op_ready);
         reset_results   += int'(res_valid);
       end
@@ -344,6 +372,19 @@
     end
     reset_seen = reset_sampled;
 
+    // A beat sets divide_by_zero two edges after its transfer. A reset edge clears the bit and
+    // drops the beats that have not set it yet.
+    if (reset_sampled) begin
+      zero_due.delete();
+      zero_clear_lost = 1'b0;
+      set_zero_state(0);
+    end
+    while (zero_due.size() > 0 && zero_due[0] <= clk_edge) begin
+      void'(zero_due.pop_front());
+      zero_events++;
+      set_zero_state(zero_clear_lost ? ZERO_EITHER : 1);
+    end
+
     // Reset driver
     if (core_reset_hold > 0) begin
       rst_n <= 1'b0;
@@ -418,6 +459,11 @@
   longint      request_taken   [REQUESTS];
   realtime     request_taken_time [REQUESTS];
   longint      request_done    [REQUESTS];
+  realtime     request_done_time [REQUESTS];
+  longint      request_zero_events  [REQUESTS];
+  longint      request_zero_changes [REQUESTS];
+  bit          request_zero_either  [REQUESTS];
+  bit          request_zero_value   [REQUESTS];
   int          request_next    = 0;
   int          ring_queue[$];
   int          ring_taken      = -1;
@@ -445,7 +491,33 @@
     return {kind, node, address, data};
   endfunction
 
+  function automatic bit clears_zero(input int id);
+    return request_write[id] && request_address[id] == REG_STATUS && request_data[id][3];
+  endfunction
+
+  function automatic void note_zero_send(input int id);
+    request_zero_events[id]  = zero_events;
+    request_zero_changes[id] = zero_changes;
+  endfunction
+
+  // A read takes its value, and a clear is applied, at one clk edge between the send and the
+  // answer. A clear lost to a ring reset may still be applied, so bit 3 stays open until the
+  // next clear or core reset.
+  function automatic void settle_zero(input int id, input logic [47:0] data);
+    request_zero_either[id] = zero_state == ZERO_EITHER || zero_changes != request_zero_changes[id];
+    request_zero_value[id]  = zero_state == 1;
+    if (clears_zero(id) && data[47:46] == KIND_RESPONSE) begin
+      zero_clear_lost = 1'b0;
+      set_zero_state(zero_events != request_zero_events[id] ? ZERO_EITHER : 0);
+    end
+  endfunction
+
   function automatic void lose_requests();
+    if (ring_taken >= 0 && clears_zero(ring_taken)) begin
+      zero_clear_lost = 1'b1;
+      if (zero_state != 0 || zero_events != request_zero_events[ring_taken])
+        set_zero_state(ZERO_EITHER);
+    end
     if (ring_taken >= 0) begin
       request_state[ring_taken] = REQUEST_LOST;
       ring_taken = -1;
@@ -473,10 +545,12 @@
                      request_address[ring_taken], ring_edge - request_taken[ring_taken], answer_bound));
     if (ring_edge - request_taken[ring_taken] > answer_most)
       answer_most = ring_edge - request_taken[ring_taken];
-    request_kind[ring_taken]  = data[47:46];
-    request_value[ring_taken] = data[31:0];
-    request_state[ring_taken] = REQUEST_DONE;
-    request_done[ring_taken]  = ring_edge;
+    request_kind[ring_taken]      = data[47:46];
+    request_value[ring_taken]     = data[31:0];
+    request_state[ring_taken]     = REQUEST_DONE;
+    request_done[ring_taken]      = ring_edge;
+    request_done_time[ring_taken] = $realtime;
+    settle_zero(ring_taken, data);
     ring_taken = -1;
   endfunction
 
@@ -619,6 +693,7 @@
           id = ring_queue.pop_front();
         if (id >= 0) begin
           request_state[id] = REQUEST_SENT;
+          note_zero_send(id);
           driven_id         = id;
           ring_in_valid    <= 1'b1;
           ring_in_data     <= packet(request_write[id] ? KIND_WRITE : KIND_READ, NODE_ID,
@@ -632,6 +707,7 @@
       else if (ring_queue.size() > 0 && request_retry[ring_queue[0]] <= ring_edge) begin
         id = ring_queue.pop_front();
         request_state[id] = REQUEST_SENT;
+        note_zero_send(id);
         driven_id         = id;
         ring_in_valid    <= 1'b1;
         ring_in_data     <= packet(request_write[id] ? KIND_WRITE : KIND_READ, NODE_ID,
@@ -718,6 +794,40 @@
     expect_access(write, address, data, KIND_ERROR, code);
   endtask
 
+  // STATUS bits other than divide_by_zero must equal flags. Bit 3 must match the bench's model,
+  // unless the model saw it change within the access.
+  function automatic bit status_fits(input int id, input logic [31:0] flags);
+    if (request_kind[id] != KIND_RESPONSE || (request_value[id] & ~STATUS_ZERO) != flags)
+      return 1'b0;
+    return request_zero_either[id] || request_value[id][3] == request_zero_value[id];
+  endfunction
+
+  function automatic string zero_expected(input int id);
+    return request_zero_either[id] ? "either" : request_zero_value[id] ? "1" : "0";
+  endfunction
+
+  function automatic void count_zero_read(input int id);
+    if (request_kind[id] != KIND_RESPONSE)
+      return;
+    if (request_zero_either[id])
+      zero_reads_either++;
+    else if (request_zero_value[id])
+      zero_reads_set++;
+    else
+      zero_reads_clear++;
+  endfunction
+
+  task automatic expect_status(input logic [31:0] flags);
+    int id;
+    id = new_request(1'b0, REG_STATUS, 32'd0);
+    ring_queue.push_back(id);
+    wait_request(id, 400);
+    count_zero_read(id);
+    if (!status_fits(id, flags))
+      fail($sformatf("read STATUS: got kind %0d data %h, expected %h with bit 3 %s", request_kind[id],
+                     request_value[id], flags, zero_expected(id)));
+  endtask
+
   // Clk-domain registers answer error 3 until the core has its CTRL copy
   task automatic read_after_reset(input logic [6:0] address, output logic [31:0] value);
     logic [1:0] kind;
@@ -972,7 +1082,7 @@
     load_vectors("tests/cases/directed.hex", count, illegal);
     $display("directed: %0d beats", count);
     drain(20000);
-    expect_read(REG_STATUS, illegal ? STATUS_ILLEGAL : 32'd0);
+    expect_status(illegal ? STATUS_ILLEGAL : 32'd0);
     expect_read(REG_OPS_DONE, 32'(count));
 
     // Every int8 dividend over every power-of-two divisor, in every element position of every
@@ -1149,7 +1259,7 @@
     join
     $display("core_reset: %0d beats dropped by the long reset", dropped_count);
     drain(20000);
-    expect_read(REG_STATUS, 32'd0);
+    expect_status(32'd0);
     expect_read(REG_OPS_DONE, 32'(results_since_reset));
 
     // One-cycle reset, then traffic and a register read at once
@@ -1170,7 +1280,7 @@
       fail($sformatf("OPS_DONE %0d after the short reset, bench counted %0d to %0d", value, earlier_count,
                      results_since_reset));
     drain(20000);
-    expect_read(REG_STATUS, 32'd0);
+    expect_status(32'd0);
     expect_read(REG_OPS_DONE, 32'(results_since_reset));
 
     // Reset while a clk-domain read is in flight: either answer is allowed, silence is not
@@ -1244,9 +1354,10 @@
       first = new_request(1'b0, REG_STATUS, 32'd0);
       ring_queue.push_back(first);
       wait_request(first, 100);
-      if (request_kind[first] != KIND_RESPONSE || request_value[first] != STATUS_ILLEGAL)
-        fail($sformatf("first-slot STATUS read: kind %0d data %h", request_kind[first],
-                       request_value[first]));
+      count_zero_read(first);
+      if (!status_fits(first, STATUS_ILLEGAL))
+        fail($sformatf("first-slot STATUS read: kind %0d data %h, bit 3 %s", request_kind[first],
+                       request_value[first], zero_expected(first)));
 
       // Writes and the tracked read in alternate slots from the one after next
       writes[0] = new_request(1'b1, REG_CTRL, ALL_ENGINES);
@@ -1281,9 +1392,10 @@
                      request_taken_time[tracked], request_busy[tracked], take_time));
     lead   = (core_reset_time - request_taken_time[tracked]) / RING_PERIOD_NS;
     normal = request_kind[tracked] == KIND_RESPONSE;
-    if (normal && request_value[tracked] != STATUS_ILLEGAL)
-      fail($sformatf("read taken %0.2f ring cycles before a core reset: data %h, expected %h", lead,
-                     request_value[tracked], STATUS_ILLEGAL));
+    count_zero_read(tracked);
+    if (normal && !status_fits(tracked, STATUS_ILLEGAL))
+      fail($sformatf("read taken %0.2f ring cycles before a core reset: data %h, expected %h, bit 3 %s",
+                     lead, request_value[tracked], STATUS_ILLEGAL, zero_expected(tracked)));
     if (!normal && (request_kind[tracked] != KIND_ERROR || request_value[tracked] != ERROR_CORE_RESET))
       fail($sformatf("read taken %0.2f ring cycles before a core reset: kind %0d data %h", lead,
                      request_kind[tracked], request_value[tracked]));
@@ -1407,7 +1519,7 @@
     expect_error(1'b1, REG_BUSY_CYCLES, 32'h1, ERROR_BAD_ADDRESS);
     expect_error(1'b0, 7'h05, 32'd0, ERROR_BAD_ADDRESS);
     expect_error(1'b1, 7'h7f, 32'h1, ERROR_BAD_ADDRESS);
-    expect_read(REG_STATUS, 32'd0);
+    expect_status(32'd0);
     expect_read(REG_OPS_DONE, 32'd0);
     expect_read(REG_BUSY_CYCLES, 32'd0);
 
@@ -1467,22 +1579,22 @@
     // STATUS flags set one at a time and cleared by writing ones
     push_beat(3'd6, W_INT32);
     drain(500);
-    expect_read(REG_STATUS, STATUS_ILLEGAL);
+    expect_status(STATUS_ILLEGAL);
     push_tagged(OP_DIVU, W_INT16, 7'd99);
     push_tagged(OP_REMU, W_INT16, 7'd99);
     drain(500);
-    expect_read(REG_STATUS, STATUS_ILLEGAL | STATUS_DUPLICATE);
+    expect_status(STATUS_ILLEGAL | STATUS_DUPLICATE);
     credits_to_send++;
     wait_clk(10);
-    expect_read(REG_STATUS, STATUS_ILLEGAL | STATUS_DUPLICATE | STATUS_OVERFLOW);
+    expect_status(STATUS_ILLEGAL | STATUS_DUPLICATE | STATUS_OVERFLOW);
     expect_write(REG_STATUS, 32'd0);
-    expect_read(REG_STATUS, STATUS_ILLEGAL | STATUS_DUPLICATE | STATUS_OVERFLOW);
+    expect_status(STATUS_ILLEGAL | STATUS_DUPLICATE | STATUS_OVERFLOW);
     expect_write(REG_STATUS, STATUS_DUPLICATE);
-    expect_read(REG_STATUS, STATUS_ILLEGAL | STATUS_OVERFLOW);
+    expect_status(STATUS_ILLEGAL | STATUS_OVERFLOW);
     expect_write(REG_STATUS, STATUS_ILLEGAL | 32'hffff_fff8);
-    expect_read(REG_STATUS, STATUS_OVERFLOW);
+    expect_status(STATUS_OVERFLOW);
     expect_write(REG_STATUS, STATUS_OVERFLOW);
-    expect_read(REG_STATUS, 32'd0);
+    expect_status(32'd0);
 
     // Back-to-back requests. One that meets a clk-domain access in progress is answered busy and
     // sent again. One that follows an ID or CTRL access carries its answer out and is taken.
@@ -1594,7 +1706,7 @@
     wait_clk(80);
     credits_to_send = 1;
     wait_clk(10);
-    expect_read(REG_STATUS, STATUS_OVERFLOW);
+    expect_status(STATUS_OVERFLOW);
     for (int beat = 0; beat < QUEUE_DEPTH + 24; beat++)
       push_beat(OP_DIVU, W_INT8);
     wait_clk(600);
@@ -1621,9 +1733,9 @@
       push_tagged(3'(beat), W_INT32, 7'd5);
     push_tagged(OP_SQRTU, W_INT64, 7'd5);
     drain(2000);
-    expect_read(REG_STATUS, STATUS_DUPLICATE);
+    expect_status(STATUS_DUPLICATE);
     expect_write(REG_STATUS, STATUS_DUPLICATE);
-    expect_read(REG_STATUS, 32'd0);
+    expect_status(32'd0);
     expect_read(REG_OPS_DONE, 32'(returned_count));
   endtask
 
@@ -1710,7 +1822,7 @@
     credit_reset_trial(2, 2, 2, 1, 1'b1);
     $display("reset_edges: %0d beats dropped by reset", dropped_count);
     expect_read(REG_OPS_DONE, 32'(results_since_reset));
-    expect_read(REG_STATUS, 32'd0);
+    expect_status(32'd0);
   endtask
 
   // A master that owns all slots of the ring and loads each with a read for this node. A slot
@@ -1758,13 +1870,17 @@
     finish    = 0;
     busy_most = 0;
     foreach (ids[read]) begin
+      if (addresses[choice[read]] == REG_STATUS)
+        count_zero_read(ids[read]);
       if (request_state[ids[read]] != REQUEST_DONE)
         fail($sformatf("full ring read %0d of %h never answered, %0d busy answers", read,
                        addresses[choice[read]], request_busy[ids[read]]));
-      else if (request_kind[ids[read]] != KIND_RESPONSE || request_value[ids[read]] != values[choice[read]])
-        fail($sformatf("full ring read %0d of %h: kind %0d data %h, expected %h", read,
+      else if (request_kind[ids[read]] != KIND_RESPONSE ||
+               (addresses[choice[read]] == REG_STATUS ? !status_fits(ids[read], values[choice[read]]) :
+                                                         request_value[ids[read]] != values[choice[read]]))
+        fail($sformatf("full ring read %0d of %h: kind %0d data %h, expected %h, bit 3 %s", read,
                        addresses[choice[read]], request_kind[ids[read]], request_value[ids[read]],
-                       values[choice[read]]));
+                       values[choice[read]], zero_expected(ids[read])));
       if (request_done[ids[read]] > finish)
         finish = request_done[ids[read]];
       if (request_busy[ids[read]] > busy_most)
@@ -1790,7 +1906,7 @@
     push_beat(3'd7, W_INT16);
     drain(2000);
     ring_access(1'b0, REG_BUSY_CYCLES, 32'd0, kind, busy_value);
-    expect_read(REG_STATUS, STATUS_ILLEGAL);
+    expect_status(STATUS_ILLEGAL);
 
     ring_full_trial(4, 24, busy_value);
     ring_full_trial(8, 40, busy_value);
@@ -1800,6 +1916,523 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Divide-by-zero flag
+  // ---------------------------------------------------------------------------
+  logic [1547:0] zero_vectors [0:255];
+  int            window_count[3]     = '{0, 0, 0};
+  int            window_set[3]       = '{0, 0, 0};
+  int            window_on_clear     = 0;
+  int            window_before_clear = 0;
+
+  // STATUS must read exactly the expected value, and the bench's model of bit 3, which the other
+  // runs check against, must agree wherever it is sure. After a core reset the read is repeated
+  // while it gets error 3.
+  task automatic read_flags(input logic [31:0] expected, input string step, input bit after_reset);
+    int id;
+    int tries;
+    tries = 0;
+    do begin
+      id = new_request(1'b0, REG_STATUS, 32'd0);
+      ring_queue.push_back(id);
+      wait_request(id, 400);
+      tries++;
+    end while (after_reset && request_kind[id] == KIND_ERROR && request_value[id] == ERROR_CORE_RESET &&
+               tries < 20);
+    count_zero_read(id);
+    if (request_kind[id] != KIND_RESPONSE || request_value[id] != expected)
+      fail($sformatf("%s: STATUS read kind %0d data %h, expected %h", step, request_kind[id],
+                     request_value[id], expected));
+    else if (!request_zero_either[id] && request_zero_value[id] != expected[3])
+      fail($sformatf("%s: the bench's model of STATUS bit 3 gives %0d", step, request_zero_value[id]));
+  endtask
+
+  task automatic expect_flags(input logic [31:0] expected, input string step);
+    read_flags(expected, step, 1'b0);
+  endtask
+
+  task automatic expect_flags_after_reset(input logic [31:0] expected, input string step);
+    read_flags(expected, step, 1'b1);
+  endtask
+
+  // Waits until the bench's model has seen a beat set the bit
+  task automatic wait_zero_event(input longint events);
+    int waited;
+    waited = 0;
+    while (zero_events == events && waited < 2000) begin
+      wait_clk(1);
+      waited++;
+    end
+    if (zero_events == events)
+      fail("zero-divisor beat never taken");
+  endtask
+
+  task automatic wait_offered(input int limit);
+    int waited;
+    waited = 0;
+    while ((send_queue.size() > 0 || presenting) && waited < limit) begin
+      wait_clk(1);
+      waited++;
+    end
+    if (send_queue.size() > 0 || presenting)
+      fail($sformatf("%0d beats still on offer after %0d cycles", send_queue.size() + int'(presenting), limit));
+  endtask
+
+  // Offers one beat on an otherwise empty offer queue, and returns the edge of its transfer
+  task automatic send_alone(input beat_t beat, output longint transfer_edge);
+    int index;
+    wait_offered(2000);
+    index = accepted_count;
+    send_queue.push_back(beat);
+    wait_offered(2000);
+    transfer_edge = accepted_count > index ? record_accepted[index % MAX_BEATS] : -1;
+  endtask
+
+  // Replaces the beat on offer, which has not been transferred, in the half cycle before the next
+  // edge. The unit takes the new beat there when op_ready is high now.
+  task automatic swap_offer(input beat_t beat);
+    if (!presenting)
+      fail("no beat on offer to replace");
+    beat.tag       = presented.tag;
+    beat.fixed_tag = presented.fixed_tag;
+    presented      = beat;
+    op_a          <= beat.a;
+    op_b          <= beat.b;
+    op_opcode     <= beat.opcode;
+    op_width      <= beat.width;
+  endtask
+
+  // Zero divisor in one element of lane, every other divisor nonzero
+  function automatic beat_t zero_beat(input logic [2:0] opcode, input logic [1:0] width, input int lane);
+    beat_t beat;
+    int    bits;
+    int    element;
+    bits    = 8 << width;
+    beat    = nonzero_beat(test_random, opcode, width);
+    element = random_below(test_random, 64 / bits);
+    beat.b  = beat.b & ~(512'(element_mask(bits)) << (64 * lane + bits * element));
+    beat.expected = beat_result(opcode, width, beat.a, beat.b);
+    return beat;
+  endfunction
+
+  function automatic beat_t any_zero_beat();
+    return zero_beat(3'(random_below(test_random, 4)), 2'(random_below(test_random, 4)),
+                     random_below(test_random, LANES));
+  endfunction
+
+  function automatic beat_t any_nonzero_beat();
+    return nonzero_beat(test_random, 3'(random_below(test_random, 5)), 2'(random_below(test_random, 4)));
+  endfunction
+
+  // Each beat of eco/cases/zero.hex, with its flag from the C model. A beat that sets the bit is
+  // read back alone and cleared. The others go in groups, each read once all their results are
+  // back, so that a late setting would be seen too.
+  task automatic zero_vector_cases(input logic [31:0] low);
+    beat_t  beat;
+    int     count;
+    int     flagged;
+    bit     flag;
+    bit     unread;
+    bit     cleared;
+    longint transfer_edge;
+
+    for (int line = 0; line < 256; line++)
+      zero_vectors[line] = {4'hE, 1544'd0};
+    $readmemh("eco/cases/zero.hex", zero_vectors);
+    count = 0;
+    while (count < 256 && zero_vectors[count][1547:1544] < 4'hE)
+      count++;
+    if (count == 0 || count == 256 || zero_vectors[count][1547:1544] != 4'hF) begin
+      fail("eco/cases/zero.hex missing or without an end line");
+      count = 0;
+    end
+
+    flagged = 0;
+    unread  = 1'b0;
+    cleared = 1'b0;
+    for (int line = 0; line < count; line++) begin
+      beat          = '0;
+      beat.opcode   = zero_vectors[line][1542:1540];
+      beat.width    = zero_vectors[line][1537:1536];
+      beat.a        = zero_vectors[line][1535:1024];
+      beat.b        = zero_vectors[line][1023:512];
+      beat.expected = zero_vectors[line][511:0];
+      flag          = zero_vectors[line][1544];
+      if (zero_vectors[line][1547:1545] != 3'd0 || flag != divides_by_zero(beat.opcode, beat.width, beat.b))
+        fail($sformatf("zero.hex line %0d: file and bench reference disagree on the flag", line));
+      if (beat.expected !== beat_result(beat.opcode, beat.width, beat.a, beat.b))
+        fail($sformatf("zero.hex line %0d: file and bench reference disagree on the result", line));
+
+      if (!flag) begin
+        send_queue.push_back(beat);
+        unread = 1'b1;
+      end
+      else begin
+        if (unread || cleared) begin
+          drain(3000);
+          expect_flags(low, $sformatf("zero.hex lines before %0d", line));
+          unread  = 1'b0;
+          cleared = 1'b0;
+        end
+        send_alone(beat, transfer_edge);
+        wait_clk(2);
+        expect_flags(low | STATUS_ZERO, $sformatf("zero.hex line %0d, opcode %0d width %0d", line,
+                                                  beat.opcode, beat.width));
+        expect_write(REG_STATUS, STATUS_ZERO);
+        cleared = 1'b1;
+        flagged++;
+      end
+    end
+    drain(3000);
+    expect_flags(low, "zero.hex last lines");
+    $display("divide_by_zero: %0d beats of zero.hex, %0d of them setting the bit", count, flagged);
+  endtask
+
+  // Writes of 0 to bit 3 leave it, a write of 1 clears it, all while other beats stream
+  task automatic zero_clear_in_traffic();
+    longint events;
+    gap_percent = 85;
+    events      = zero_events;
+    send_queue.push_back(any_zero_beat());
+    for (int beat = 0; beat < 100; beat++)
+      send_queue.push_back(any_nonzero_beat());
+    wait_zero_event(events);
+    expect_flags(STATUS_ILLEGAL | STATUS_ZERO, "set in traffic");
+    expect_write(REG_STATUS, STATUS_DUPLICATE | STATUS_OVERFLOW);
+    expect_flags(STATUS_ILLEGAL | STATUS_ZERO, "after a write of 0x6");
+    expect_write(REG_STATUS, 32'hffff_fff7);
+    expect_flags(STATUS_ZERO, "after a write of 0xfffffff7");
+    expect_write(REG_STATUS, STATUS_ZERO);
+    expect_flags(32'd0, "after a clear in traffic");
+
+    events = zero_events;
+    send_queue.push_front(any_zero_beat());
+    wait_zero_event(events);
+    expect_flags(STATUS_ZERO, "set again in traffic");
+    expect_write(REG_STATUS, STATUS_ZERO | STATUS_ILLEGAL);
+    expect_flags(32'd0, "cleared again in traffic");
+    if (send_queue.size() == 0)
+      fail("traffic ended before the clears");
+    gap_percent = 0;
+    drain(5000);
+  endtask
+
+  // Beats held with op_valid high while both queues are full and op_ready low, each replaced in
+  // the half cycle before op_ready lets it in. Only the beat transferred may set the bit. A single
+  // credit lets each one in, after which the queues are full again. Every tag is then in flight,
+  // so the held beat carries the tag of the oldest beat, whose result leaves before op_ready rises.
+  task automatic zero_held_trials();
+    int     fill;
+    int     first;
+    int     waited;
+    bit     zero_held;
+    beat_t  held;
+    beat_t  taken;
+    longint swap_edge;
+
+    credit_auto     = 1'b0;
+    credits_to_send = 0;
+    wait_clk(4);
+    first = accepted_count;
+    fill  = int'(credit_balance) + 2 * QUEUE_DEPTH;
+    for (int beat = 0; beat < fill; beat++)
+      send_queue.push_back(divisor_beat(test_random, OP_SQRTU, W_INT8, '0));
+
+    for (int trial = 0; trial < 2; trial++) begin
+      zero_held = trial == 0;
+      held  = zero_held ? zero_beat(OP_DIVU, W_INT64, 5) : nonzero_beat(test_random, OP_DIVU, W_INT64);
+      taken = zero_held ? nonzero_beat(test_random, OP_REM, W_INT16) : zero_beat(OP_REM, W_INT16, 2);
+      waited = 0;
+      while ((send_queue.size() > 0 || accepted_count != first + fill + trial) && waited < 2000) begin
+        wait_clk(1);
+        waited++;
+      end
+      held.fixed_tag = 1'b1;
+      held.tag       = record_tag[outstanding[0] % MAX_BEATS];
+      send_queue.push_back(held);
+      wait_clk(20);
+      if (accepted_count != first + fill + trial || op_ready || !op_valid || op_b != held.b)
+        fail($sformatf("%0d beats taken with the queues full, expected %0d, and the held beat %s on offer",
+                       accepted_count - first, fill + trial, op_valid && op_b == held.b ? "is" : "is not"));
+      expect_flags(32'd0, zero_held ? "zero divisor held" : "no zero divisor held");
+
+      credits_to_send = 1;
+      waited = 0;
+      while (!op_ready && waited < 400) begin
+        wait_clk(1);
+        waited++;
+      end
+      swap_offer(taken);
+      swap_edge = clk_edge + 1;
+      wait_clk(1);
+      if (presenting || record_accepted[(accepted_count - 1) % MAX_BEATS] != swap_edge)
+        fail("replaced beat was not taken at the edge after the swap");
+      wait_clk(2);
+      expect_flags(zero_held ? 32'd0 : STATUS_ZERO,
+                   zero_held ? "held zero divisor replaced" : "zero divisor swapped in");
+    end
+    expect_write(REG_STATUS, STATUS_ZERO);
+
+    credit_auto     = 1'b1;
+    credits_to_send = QUEUE_DEPTH;
+    drain(5000);
+  endtask
+
+  // A clear of bit 3 on the idle ring, and a zero-divisor beat whose setting edge T+2 is planned
+  // target edges after the clear's edge. The clear is applied at the third clk edge after the
+  // ring edge that follows its take, so the bit stays set exactly when T+2 is no
+  // earlier than that edge. Beyond that, an event before the take must be cleared and one after
+  // the answer has left must stay.
+  task automatic zero_window_trial(input int target);
+    int          write;
+    int          read;
+    int          index;
+    longint      transfer_edge;
+    longint      clear_edge;
+    realtime     event_time;
+    realtime     raise_time;
+    bit          seen;
+    bit          exact;
+    bit          close;
+    int          place;
+    longint      planned;
+
+    wait_ring(CHANNEL_SETTLE);
+    write = new_request(1'b1, REG_STATUS, STATUS_ZERO);
+    ring_queue.push_back(write);
+
+    // Sent at the next ring edge, taken one ring cycle later and raised one after that. A beat
+    // offered after edge n is taken at edge n+2.
+    raise_time = $realtime + 2.5 * RING_PERIOD_NS;
+    planned    = clk_edge + 1 + longint'($floor((raise_time - edge_time[clk_edge % 4096]) / period_ns));
+    planned    = planned + 2 + target - 4;
+    while (clk_edge < planned)
+      wait_clk(1);
+    index = accepted_count;
+    send_queue.push_back(any_zero_beat());
+    wait_request(write, 100);
+    wait_offered(200);
+    wait_clk(3);
+    transfer_edge = record_accepted[index % MAX_BEATS];
+    read = new_request(1'b0, REG_STATUS, 32'd0);
+    ring_queue.push_back(read);
+    wait_request(read, 100);
+    if (request_kind[write] != KIND_RESPONSE || request_kind[read] != KIND_RESPONSE ||
+        (request_value[read] & ~STATUS_ZERO) != 32'd0) begin
+      fail($sformatf("clear window: write kind %0d, read kind %0d data %h", request_kind[write],
+                     request_kind[read], request_value[read]));
+      return;
+    end
+    seen       = request_value[read][3];
+    event_time = edge_time[(transfer_edge + 2) % 4096];
+    raise_time = request_taken_time[write] + RING_PERIOD_NS;
+
+    // Clear edge from the ring edge that raises the clear
+    clear_edge = -1;
+    for (longint probe = transfer_edge - 60; probe <= transfer_edge + 60; probe++) begin
+      if (probe > 0 && edge_time[probe % 4096] > raise_time && clear_edge < 0)
+        clear_edge = probe + 2;
+    end
+    exact = (transfer_edge + 2) >= clear_edge;
+
+    // A clk edge within 2 ps of the raising ring edge leaves the clear edge open
+    close = clear_edge < 0 || edge_time[(clear_edge - 2) % 4096] - raise_time < 0.002 ||
+            raise_time - edge_time[(clear_edge - 3) % 4096] < 0.002;
+
+    if (event_time < request_taken_time[write])
+      place = 0;
+    else if (event_time > request_done_time[write])
+      place = 2;
+    else
+      place = 1;
+    window_set[place] += int'(seen);
+    window_count[place]++;
+    if (place == 0 && seen)
+      fail($sformatf("clear window: event %0.3f ns before the take at %0.3f ns, bit still set", event_time,
+                     request_taken_time[write]));
+    if (place == 2 && !seen)
+      fail($sformatf("clear window: event %0.3f ns after the answer left at %0.3f ns, bit cleared",
+                     event_time, request_done_time[write]));
+    if (!close && seen != exact)
+      fail($sformatf("clear window: setting edge %0d against clear edge %0d, bit %0d, expected %0d", transfer_edge + 2,
+                     clear_edge, seen, exact));
+    if (!close && transfer_edge + 2 == clear_edge)
+      window_on_clear++;
+    if (!close && transfer_edge + 2 == clear_edge - 1)
+      window_before_clear++;
+    if (seen)
+      expect_write(REG_STATUS, STATUS_ZERO);
+  endtask
+
+  task automatic zero_window_sweep();
+    int targets[] = '{-9, -5, -3, -2, -1, 0, 1, 2, 4, 30};
+    foreach (targets[position])
+      zero_window_trial(targets[position]);
+    $display("divide_by_zero: clear window, bit kept by %0d of %0d events before the take, %0d of %0d inside, %0d of %0d after the answer",
+             window_set[0], window_count[0], window_set[1], window_count[1], window_set[2], window_count[2]);
+    $display("divide_by_zero: setting edge on the clear edge %0d times, one edge before it %0d times",
+             window_on_clear, window_before_clear);
+    if (window_count[0] == 0 || window_count[2] == 0 || window_on_clear == 0 || window_before_clear == 0)
+      fail("clear window sweep missed a placement");
+  endtask
+
+  // Core reset in traffic that sets the bit up to the reset edge. Only beats without zero divisors
+  // follow, so the bit must read 0 after it.
+  task automatic zero_core_reset_in_traffic();
+    for (int beat = 0; beat < 40; beat++)
+      send_queue.push_back(any_zero_beat());
+    wait_clk(30);
+    expect_flags(STATUS_ZERO, "zero divisors before a core reset");
+    force_offer = 1'b1;
+    wait_clk(2);
+    core_reset(4);
+    force_offer = 1'b0;
+    send_queue.delete();
+    if (presenting)
+      swap_offer(any_nonzero_beat());
+    gap_percent = 85;
+    for (int beat = 0; beat < 30; beat++)
+      send_queue.push_back(any_nonzero_beat());
+    wait_clk(1);
+    credits_to_send = QUEUE_DEPTH;
+    wait_ready();
+    expect_flags_after_reset(32'd0, "after a core reset in traffic");
+    if (send_queue.size() == 0)
+      fail("traffic ended before the read after the core reset");
+    gap_percent = 0;
+    drain(5000);
+  endtask
+
+  // Ring resets leave the bit. Reads and clears in the first slot after them are handled normally.
+  task automatic zero_ring_reset_in_traffic();
+    longint events;
+    gap_percent = 85;
+    events      = zero_events;
+    send_queue.push_back(any_zero_beat());
+    for (int beat = 0; beat < 60; beat++)
+      send_queue.push_back(any_nonzero_beat());
+    wait_zero_event(events);
+    wait_ring(2);
+    ring_reset(3);
+    expect_flags(STATUS_ZERO, "first slot after a ring reset in traffic");
+    if (send_queue.size() == 0)
+      fail("traffic ended before the read after the ring reset");
+    wait_ring(4);
+    ring_reset(1);
+    expect_write(REG_STATUS, STATUS_ZERO);
+    expect_flags(32'd0, "after a clear in the first slot after a ring reset");
+    gap_percent = 0;
+    drain(5000);
+  endtask
+
+  // A beat transferred at the first clk edge after the first ring edge at which ring_rst_n is
+  // sampled high
+  task automatic zero_ring_reset_first_cycle();
+    realtime ring_release;
+    realtime taken;
+    int      index;
+    wait_offered(2000);
+    wait_ring(CHANNEL_SETTLE);
+    ring_reset(1);
+    ring_release = $realtime + 2.0 * RING_PERIOD_NS;
+    wait_clk(1);
+    while ($realtime + 1.5 * period_ns < ring_release)
+      wait_clk(1);
+    index = accepted_count;
+    send_queue.push_back(any_zero_beat());
+    wait_offered(100);
+    taken = edge_time[record_accepted[index % MAX_BEATS] % 4096];
+    if (accepted_count != index + 1 || taken < ring_release || taken > ring_release + period_ns)
+      fail($sformatf("beat taken at %0.3f ns, not in the first clk cycle after the ring reset at %0.3f ns",
+                     taken, ring_release));
+    wait_clk(2);
+    expect_flags(STATUS_ZERO, "beat in the first clk cycle after a ring reset");
+    expect_write(REG_STATUS, STATUS_ZERO);
+    drain(1000);
+  endtask
+
+  // A zero-divisor beat transferred lead edges before the first edge at which rst_n is sampled
+  // low, in a one-cycle reset of an idle unit. The reset drops it before it can set the bit.
+  task automatic zero_reset_edge_trial(input int lead);
+    int index;
+    wait_offered(2000);
+    wait_clk(2);
+    index = accepted_count;
+    send_queue.push_back(any_zero_beat());
+    wait_clk(lead);
+    core_reset_hold = 1;
+    wait (core_reset_hold == 0);
+    @(negedge clk);
+    wait_clk(1);
+    if (accepted_count != index + 1 || record_accepted[index % MAX_BEATS] != core_reset_edge - lead)
+      fail($sformatf("zero-divisor beat not taken %0d edges before the reset edge", lead));
+    credits_to_send = QUEUE_DEPTH;
+    wait_ready();
+    wait_clk(20);
+    expect_flags_after_reset(32'd0, $sformatf("beat taken %0d edges before a one-cycle reset", lead));
+  endtask
+
+  // A zero-divisor beat offered through a core reset is taken at the first edge with op_ready
+  // high. Replaced in the half cycle before that edge by a beat without zero divisors, it must
+  // leave no trace.
+  task automatic zero_reset_held_trial(input bit swap);
+    int index;
+    int waited;
+    wait_offered(2000);
+    core_reset_hold = 2;
+    wait (reset_seen);
+    @(negedge clk);
+    index = accepted_count;
+    send_queue.push_back(zero_beat(OP_DIV, W_INT32, 6));
+    wait (core_reset_hold == 0);
+    @(negedge clk);
+    wait_clk(1);
+    credits_to_send = QUEUE_DEPTH;
+    waited = 0;
+    while (!op_ready && waited < 2000) begin
+      wait_clk(1);
+      waited++;
+    end
+    if (swap)
+      swap_offer(nonzero_beat(test_random, OP_DIV, W_INT32));
+    wait_clk(1);
+    if (accepted_count != index + 1 || record_accepted[index % MAX_BEATS] != ready_edge)
+      fail("beat offered through a core reset was not taken at the first edge with op_ready high");
+    wait_clk(2);
+    expect_flags_after_reset(swap ? 32'd0 : STATUS_ZERO,
+                             $sformatf("first beat after a core reset, %s", swap ? "replaced" : "as held"));
+    if (!swap)
+      expect_write(REG_STATUS, STATUS_ZERO);
+  endtask
+
+  task automatic run_divide_by_zero();
+    longint transfer_edge;
+
+    // The run starts with no credit, so that the queues fill at once
+    expect_flags_after_reset(32'd0, "after power-up");
+    zero_held_trials();
+
+    // Bit 0 is set first, so that the illegal beats of the vectors leave STATUS as it is
+    send_alone(divisor_beat(test_random, 3'd7, W_INT64, '0), transfer_edge);
+    drain(500);
+    expect_flags(STATUS_ILLEGAL, "illegal beat over zero divisors");
+    zero_vector_cases(STATUS_ILLEGAL);
+
+    zero_clear_in_traffic();
+    zero_window_sweep();
+
+    // Each reset alone
+    zero_core_reset_in_traffic();
+    zero_ring_reset_in_traffic();
+    zero_ring_reset_first_cycle();
+    for (int lead = 0; lead < 3; lead++)
+      zero_reset_edge_trial(lead);
+    zero_reset_held_trial(1'b1);
+    zero_reset_held_trial(1'b0);
+    drain(5000);
+    expect_read(REG_OPS_DONE, 32'(results_since_reset));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection and watchdog
   // ---------------------------------------------------------------------------
   initial begin
@@ -1816,25 +2449,29 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "directed";
-    start_up(test_name == "backpressure" || test_name == "reset_edges" ? 0 : QUEUE_DEPTH);
+    start_up(test_name == "backpressure" || test_name == "reset_edges" || test_name == "divide_by_zero" ?
+             0 : QUEUE_DEPTH);
     $display("run %s, clk period %0.3f ns, %0d engines", test_name, period_ns, NUM_ENGINES);
     case (test_name)
-      "directed":     run_directed();
-      "random":       run_random();
-      "backpressure": run_backpressure();
-      "core_reset":   run_core_reset();
-      "ring_reset":   run_ring_reset();
-      "ring_regs":    run_ring_regs();
-      "latency":      run_latency();
-      "workload":     run_workload();
-      "credit_tag":   run_credit_tag();
-      "reset_edges":  run_reset_edges();
-      "ring_full":    run_ring_full();
-      default:        fail($sformatf("no run named %s", test_name));
+      "directed":       run_directed();
+      "random":         run_random();
+      "backpressure":   run_backpressure();
+      "core_reset":     run_core_reset();
+      "ring_reset":     run_ring_reset();
+      "ring_regs":      run_ring_regs();
+      "latency":        run_latency();
+      "workload":       run_workload();
+      "credit_tag":     run_credit_tag();
+      "reset_edges":    run_reset_edges();
+      "ring_full":      run_ring_full();
+      "divide_by_zero": run_divide_by_zero();
+      default:          fail($sformatf("no run named %s", test_name));
     endcase
     wait_clk(20);
     $display("%0d beats accepted, %0d returned, %0d dropped by reset, %0d clk cycles",
              accepted_count, returned_count, dropped_count, clk_edge);
+    $display("STATUS reads: bit 3 expected 1 in %0d, 0 in %0d, either in %0d", zero_reads_set,
+             zero_reads_clear, zero_reads_either);
     if (failures == 0)
       $display("BENCH PASS");
     else
