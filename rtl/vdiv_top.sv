// =============================================================================
// vdiv_top.sv : vector divide and square-root unit, top level
// =============================================================================
module vdiv_top
  import vdiv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Operand link
  input  logic                   op_valid,
  output logic                   op_ready,
  input  logic [511:0]           op_a,
  input  logic [511:0]           op_b,
  input  logic [2:0]             op_opcode,
  input  logic [1:0]             op_width,
  input  logic [TAG_BITS-1:0]    op_tag,

  // Result link
  output logic                   res_valid,
  output logic [511:0]           res_data,
  output logic [TAG_BITS-1:0]    res_tag,
  input  logic                   res_credit,

  // Configuration ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [47:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [47:0]            ring_out_data,
  input  logic [6:0]             ring_node_id,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PAIRS  = LANES / 2;
  localparam int GROUPS = LANES / 4;

  logic                   core_rst_n;
  logic [LANES-1:0]       tile_rst_n;

  logic                   copy_wanted;
  logic [NUM_ENGINES-1:0] engine_mask;

  logic                   accept_valid;
  logic [2:0]             accept_opcode;
  logic [1:0]             accept_width;
  logic [6:0]             accept_tag;
  logic                   candidate_valid;
  logic [2:0]             candidate_opcode;
  logic [1:0]             candidate_width;
  logic [6:0]             candidate_tag;
  logic                   fire;

  logic                   pin_enable;
  logic [2:0]             staging_load;
  logic [1:0]             staging_index;
  logic                   operand_sram_enable;
  logic                   operand_sram_write;
  logic [5:0]             operand_sram_address;
  logic                   write_from_staging;
  logic [1:0]             head_load;
  logic [1:0]             head_source;
  logic                   dispatch_load;
  logic [1:0]             dispatch_source;

  logic                   dispatch_valid;
  logic [ENGINE_BITS-1:0] dispatch_engine;
  logic [2:0]             dispatch_opcode;
  logic [1:0]             dispatch_width;
  logic [127:0]           dispatch_a [PAIRS];
  logic [127:0]           dispatch_b [PAIRS];

  logic [PAIRS-1:0]       fd_valid;
  logic [ENGINE_BITS-1:0] fd_engine [PAIRS];
  logic [2:0]             fd_opcode [PAIRS];
  logic [1:0]             fd_width [PAIRS];
  logic [127:0]           fd_a [PAIRS];
  logic [127:0]           fd_b [PAIRS];
  logic [63:0]            rs_data [LANES];
  logic [3:0]             tile_scan_out [LANES];

  logic                   collect;
  logic [6:0]             collect_tag;
  logic                   result_sram_enable;
  logic                   result_sram_write;
  logic [5:0]             result_sram_address;
  logic                   output_load;
  logic                   output_from_sram;

  logic                   any_busy;
  logic                   illegal_event;
  logic                   duplicate_event;
  logic                   overflow_event;
  logic [127:0]           pin_b [PAIRS];
  logic [LANES-1:0]       zero_found;
  logic                   divide_beat;
  logic                   divide_by_zero_event;

  logic                   request;
  logic [1:0]             request_op;
  logic [2:0]             request_address;
  logic [31:0]            request_data;
  logic                   request_sequence;
  logic                   acknowledge;
  logic [31:0]            response_data;
  logic                   response_error;
  logic                   response_sequence;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  // Each tile gets its own copy of the registered reset
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    tile_rst_n <= {LANES{rst_n}};
  end

  // ---------------------------------------------------------------------------
  // Operand queue
  // ---------------------------------------------------------------------------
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
    .accept_width       (accept_width),
    .accept_tag         (accept_tag),
    .candidate_valid    (candidate_valid),
    .candidate_opcode   (candidate_opcode),
    .candidate_width    (candidate_width),
    .candidate_tag      (candidate_tag),
    .fire               (fire),
    .pin_enable         (pin_enable),
    .staging_load       (staging_load),
    .staging_index      (staging_index),
    .sram_enable        (operand_sram_enable),
    .sram_write         (operand_sram_write),
    .sram_address       (operand_sram_address),
    .write_from_staging (write_from_staging),
    .head_load          (head_load),
    .head_source        (head_source),
    .dispatch_load      (dispatch_load),
    .dispatch_source    (dispatch_source)
  );

  for (genvar pair = 0; pair < PAIRS; pair++) begin : u_operand
    vdiv_operand_slice u_slice (
      .clk                (clk),
      .scan_en            (scan_en),
      .pin_enable         (pin_enable),
      .op_a               (op_a[128*pair +: 128]),
      .op_b               (op_b[128*pair +: 128]),
      .staging_load       (staging_load),
      .staging_index      (staging_index),
      .sram_enable        (operand_sram_enable),
      .sram_write         (operand_sram_write),
      .sram_address       (operand_sram_address),
      .write_from_staging (write_from_staging),
      .head_load          (head_load),
      .head_source        (head_source),
      .dispatch_load      (dispatch_load),
      .dispatch_source    (dispatch_source),
      .dispatch_a         (dispatch_a[pair]),
      .dispatch_b         (dispatch_b[pair]),
      .pin_b              (pin_b[pair])
    );
  end

  // ---------------------------------------------------------------------------
  // Divide by zero
  // ---------------------------------------------------------------------------
  // Each lane looks at its divisor in the pin register, and the lane flags
  // meet the beat's opcode one edge later on their way to STATUS.
  for (genvar lane = 0; lane < LANES; lane++) begin : u_zero
    vdiv_zero_check u_check (
      .clk        (clk),
      .width      (accept_width),
      .divisor    (pin_b[lane/2][64*(lane%2) +: 64]),
      .zero_found (zero_found[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      divide_beat <= 1'b0;
    else
      divide_beat <= accept_valid & (accept_opcode <= OP_REM);
  end

  assign divide_by_zero_event = divide_beat & (|zero_found);

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  vdiv_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .engine_mask      (engine_mask),
    .candidate_valid  (candidate_valid),
    .candidate_opcode (candidate_opcode),
    .candidate_width  (candidate_width),
    .candidate_tag    (candidate_tag),
    .fire             (fire),
    .dispatch_valid   (dispatch_valid),
    .dispatch_engine  (dispatch_engine),
    .dispatch_opcode  (dispatch_opcode),
    .dispatch_width   (dispatch_width),
    .collect          (collect),
    .collect_tag      (collect_tag),
    .accept_valid     (accept_valid),
    .accept_opcode    (accept_opcode),
    .accept_tag       (accept_tag),
    .res_valid        (res_valid),
    .res_tag          (res_tag),
    .any_busy         (any_busy),
    .illegal_event    (illegal_event),
    .duplicate_event  (duplicate_event)
  );

  // ---------------------------------------------------------------------------
  // Feeder and tiles
  // ---------------------------------------------------------------------------
  for (genvar pair = 0; pair < PAIRS; pair++) begin : u_feed
    vdiv_feeder u_feeder (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .dispatch_valid  (dispatch_valid),
      .dispatch_engine (dispatch_engine),
      .dispatch_opcode (dispatch_opcode),
      .dispatch_width  (dispatch_width),
      .dispatch_a      (dispatch_a[pair]),
      .dispatch_b      (dispatch_b[pair]),
      .fd_valid        (fd_valid[pair]),
      .fd_engine       (fd_engine[pair]),
      .fd_opcode       (fd_opcode[pair]),
      .fd_width        (fd_width[pair]),
      .fd_a            (fd_a[pair]),
      .fd_b            (fd_b[pair])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    vdiv_tile u_tile (
      .clk       (clk),
      .rst_n     (tile_rst_n[lane]),
      .fd_valid  (fd_valid[lane/2]),
      .fd_engine (fd_engine[lane/2]),
      .fd_opcode (fd_opcode[lane/2]),
      .fd_width  (fd_width[lane/2]),
      .fd_a      (fd_a[lane/2][64*(lane%2) +: 64]),
      .fd_b      (fd_b[lane/2][64*(lane%2) +: 64]),
      .rs_valid  (),
      .rs_data   (rs_data[lane]),
      .scan_en   (scan_en),
      .scan_in   ({tile_scan_out[lane][2:0], scan_in[lane]}),
      .scan_out  (tile_scan_out[lane])
    );

    assign scan_out[lane] = tile_scan_out[lane][3];
  end

  assign scan_out[SCAN_CHAINS-1] = 1'b0;

  // ---------------------------------------------------------------------------
  // Result queue
  // ---------------------------------------------------------------------------
  vdiv_result_queue u_result_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_pin_n        (rst_n),
    .collect          (collect),
    .collect_tag      (collect_tag),
    .res_valid        (res_valid),
    .res_tag          (res_tag),
    .res_credit       (res_credit),
    .overflow_event   (overflow_event),
    .sram_enable      (result_sram_enable),
    .sram_write       (result_sram_write),
    .sram_address     (result_sram_address),
    .output_load      (output_load),
    .output_from_sram (output_from_sram)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : u_result
    vdiv_result_slice u_slice (
      .clk              (clk),
      .scan_en          (scan_en),
      .collect          (collect),
      .rs_data          ({rs_data[4*group+3], rs_data[4*group+2], rs_data[4*group+1], rs_data[4*group]}),
      .sram_enable      (result_sram_enable),
      .sram_write       (result_sram_write),
      .sram_address     (result_sram_address),
      .output_load      (output_load),
      .output_from_sram (output_from_sram),
      .res_data         (res_data[256*group +: 256])
    );
  end

  // ---------------------------------------------------------------------------
  // Configuration ring
  // ---------------------------------------------------------------------------
  vdiv_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_node_id      (ring_node_id),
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
    .rst_n             (core_rst_n),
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
    .duplicate_event   (duplicate_event),
    .overflow_event    (overflow_event),
    .divide_by_zero_event (divide_by_zero_event),
    .result_sent       (res_valid),
    .any_busy          (any_busy)
  );

endmodule
