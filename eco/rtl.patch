diff -ruN a/rtl/vdiv_operand_queue.sv b/rtl/vdiv_operand_queue.sv
--- a/rtl/vdiv_operand_queue.sv
+++ b/rtl/vdiv_operand_queue.sv
@@ -18,6 +18,7 @@
   // Accepted beat
   output logic        accept_valid,
   output logic [2:0]  accept_opcode,
+  output logic [1:0]  accept_width,
   output logic [6:0]  accept_tag,
 
   // Dispatch candidate
@@ -123,6 +124,7 @@
 
   assign accept_valid  = pin_valid;
   assign accept_opcode = pin_meta.opcode;
+  assign accept_width  = pin_meta.width;
   assign accept_tag    = pin_meta.tag;
   assign pin_enable    = op_ready;
 
diff -ruN a/rtl/vdiv_operand_slice.sv b/rtl/vdiv_operand_slice.sv
--- a/rtl/vdiv_operand_slice.sv
+++ b/rtl/vdiv_operand_slice.sv
@@ -23,7 +23,8 @@
   input  logic [1:0]   dispatch_source,
 
   output logic [127:0] dispatch_a,
-  output logic [127:0] dispatch_b
+  output logic [127:0] dispatch_b,
+  output logic [127:0] pin_b
 );
 
   localparam logic [1:0] FROM_SRAM    = 2'd0;
@@ -58,6 +59,8 @@
     pin_word <= {op_b, op_a};
   end
 
+  assign pin_b = pin_word[255:128];
+
   // ---------------------------------------------------------------------------
   // Staging buffer
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/vdiv_ring_crossing.sv b/rtl/vdiv_ring_crossing.sv
--- a/rtl/vdiv_ring_crossing.sv
+++ b/rtl/vdiv_ring_crossing.sv
@@ -27,6 +27,7 @@
   input  logic                   illegal_event,
   input  logic                   duplicate_event,
   input  logic                   overflow_event,
+  input  logic                   divide_by_zero_event,
   input  logic                   result_sent,
   input  logic                   any_busy
 );
@@ -48,9 +49,9 @@
   logic        response_load;
   logic        copy_request;
   logic        clear_status;
-  logic [2:0]  status;
-  logic [2:0]  status_set;
-  logic [2:0]  status_clear;
+  logic [3:0]  status;
+  logic [3:0]  status_set;
+  logic [3:0]  status_clear;
   logic [31:0] ops_done;
   logic [31:0] busy_cycles;
   logic [31:0] read_value;
@@ -106,7 +107,7 @@
   // has set copy_wanted.
   always_comb begin
     case (request_address)
-      ADDRESS_STATUS: read_value = {29'd0, status};
+      ADDRESS_STATUS: read_value = {28'd0, status};
       ADDRESS_OPS:    read_value = ops_done;
       ADDRESS_BUSY:   read_value = busy_cycles;
       default:        read_value = 32'd0;
@@ -146,8 +147,8 @@
   // A setting event in the same cycle as the clear wins
   assign clear_status = apply & (request_op == REQUEST_W1C) & ~copy_wanted
                       & (request_address == ADDRESS_STATUS);
-  assign status_clear = clear_status ? request_data[2:0] : 3'b000;
-  assign status_set   = {overflow_event, duplicate_event, illegal_event};
+  assign status_clear = clear_status ? request_data[3:0] : 4'b0000;
+  assign status_set   = {divide_by_zero_event, overflow_event, duplicate_event, illegal_event};
 
   always_ff @(posedge clk) begin
     if (!rst_n)
diff -ruN a/rtl/vdiv_top.sv b/rtl/vdiv_top.sv
--- a/rtl/vdiv_top.sv
+++ b/rtl/vdiv_top.sv
@@ -48,6 +48,7 @@
 
   logic                   accept_valid;
   logic [2:0]             accept_opcode;
+  logic [1:0]             accept_width;
   logic [6:0]             accept_tag;
   logic                   candidate_valid;
   logic [2:0]             candidate_opcode;
@@ -95,6 +96,10 @@
   logic                   illegal_event;
   logic                   duplicate_event;
   logic                   overflow_event;
+  logic [127:0]           pin_b [PAIRS];
+  logic [LANES-1:0]       zero_found;
+  logic                   divide_beat;
+  logic                   divide_by_zero_event;
 
   logic                   request;
   logic [1:0]             request_op;
@@ -130,6 +135,7 @@
     .copy_wanted        (copy_wanted),
     .accept_valid       (accept_valid),
     .accept_opcode      (accept_opcode),
+    .accept_width       (accept_width),
     .accept_tag         (accept_tag),
     .candidate_valid    (candidate_valid),
     .candidate_opcode   (candidate_opcode),
@@ -167,11 +173,35 @@
       .dispatch_load      (dispatch_load),
       .dispatch_source    (dispatch_source),
       .dispatch_a         (dispatch_a[pair]),
-      .dispatch_b         (dispatch_b[pair])
+      .dispatch_b         (dispatch_b[pair]),
+      .pin_b              (pin_b[pair])
     );
   end
 
   // ---------------------------------------------------------------------------
+  // Divide by zero
+  // ---------------------------------------------------------------------------
+  // Each lane looks at its divisor in the pin register, and the lane flags
+  // meet the beat's opcode one edge later on their way to STATUS.
+  for (genvar lane = 0; lane < LANES; lane++) begin : u_zero
+    vdiv_zero_check u_check (
+      .clk        (clk),
+      .width      (accept_width),
+      .divisor    (pin_b[lane/2][64*(lane%2) +: 64]),
+      .zero_found (zero_found[lane])
+    );
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n)
+      divide_beat <= 1'b0;
+    else
+      divide_beat <= accept_valid & (accept_opcode <= OP_REM);
+  end
+
+  assign divide_by_zero_event = divide_beat & (|zero_found);
+
+  // ---------------------------------------------------------------------------
   // Dispatch
   // ---------------------------------------------------------------------------
   vdiv_dispatch u_dispatch (
@@ -319,6 +349,7 @@
     .illegal_event     (illegal_event),
     .duplicate_event   (duplicate_event),
     .overflow_event    (overflow_event),
+    .divide_by_zero_event (divide_by_zero_event),
     .result_sent       (res_valid),
     .any_busy          (any_busy)
   );
diff -ruN a/rtl/vdiv_zero_check.sv b/rtl/vdiv_zero_check.sv
--- a/rtl/vdiv_zero_check.sv
+++ b/rtl/vdiv_zero_check.sv
@@ -0,0 +1,45 @@
+// =============================================================================
+// vdiv_zero_check.sv : zero divisor element in one lane
+// =============================================================================
+module vdiv_zero_check
+  import vdiv_pkg::*;
+(
+  input  logic        clk,
+  input  logic [1:0]  width,
+  input  logic [63:0] divisor,
+  output logic        zero_found
+);
+
+  logic [7:0] zero_byte;
+  logic [3:0] zero_half;
+  logic [1:0] zero_word;
+  logic       zero_double;
+  logic       zero_any;
+
+  // Element flags by width
+  for (genvar index = 0; index < 8; index++) begin : u_byte
+    assign zero_byte[index] = divisor[8*index +: 8] == 8'd0;
+  end
+
+  for (genvar index = 0; index < 4; index++) begin : u_half
+    assign zero_half[index] = zero_byte[2*index] & zero_byte[2*index+1];
+  end
+
+  assign zero_word[0] = zero_half[0] & zero_half[1];
+  assign zero_word[1] = zero_half[2] & zero_half[3];
+  assign zero_double  = zero_word[0] & zero_word[1];
+
+  always_comb begin
+    case (width)
+      W_INT8:  zero_any = |zero_byte;
+      W_INT16: zero_any = |zero_half;
+      W_INT32: zero_any = |zero_word;
+      default: zero_any = zero_double;
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    zero_found <= zero_any;
+  end
+
+endmodule
