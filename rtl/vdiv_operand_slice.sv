// =============================================================================
// vdiv_operand_slice.sv : operand queue storage for one lane pair
// =============================================================================
module vdiv_operand_slice (
  input  logic         clk,
  input  logic         scan_en,

  // Operand pins of lanes 2k and 2k+1
  input  logic         pin_enable,
  input  logic [127:0] op_a,
  input  logic [127:0] op_b,

  // Queue control
  input  logic [2:0]   staging_load,
  input  logic [1:0]   staging_index,
  input  logic         sram_enable,
  input  logic         sram_write,
  input  logic [5:0]   sram_address,
  input  logic         write_from_staging,
  input  logic [1:0]   head_load,
  input  logic [1:0]   head_source,
  input  logic         dispatch_load,
  input  logic [1:0]   dispatch_source,

  output logic [127:0] dispatch_a,
  output logic [127:0] dispatch_b,
  output logic [127:0] pin_b
);

  localparam logic [1:0] FROM_SRAM    = 2'd0;
  localparam logic [1:0] FROM_STAGING = 2'd1;

  localparam logic [1:0] DISPATCH_SRAM  = 2'd0;
  localparam logic [1:0] DISPATCH_HEAD0 = 2'd2;
  localparam logic [1:0] DISPATCH_HEAD1 = 2'd3;

  logic [255:0] pin_word;
  logic [255:0] staging_out;
  logic [255:0] head_next;
  logic [255:0] sram_read;
  logic [255:0] sram_write_data;
  logic [255:0] dispatch_next;
  logic [255:0] dispatch_word;
  logic         pin_clk;
  logic [2:0]   staging_clk;
  logic         dispatch_clk;

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------
  vdiv_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_enable),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_word <= {op_b, op_a};
  end

  assign pin_b = pin_word[255:128];

  // ---------------------------------------------------------------------------
  // Staging buffer
  // ---------------------------------------------------------------------------
  for (genvar entry = 0; entry < 3; entry++) begin : u_staging
    logic [255:0] word;

    vdiv_clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (staging_clk[entry])
    );

    always_ff @(posedge staging_clk[entry]) begin
      word <= pin_word;
    end
  end

  always_comb begin
    case (staging_index)
      2'd1:    staging_out = u_staging[1].word;
      2'd2:    staging_out = u_staging[2].word;
      default: staging_out = u_staging[0].word;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Queue SRAM
  // ---------------------------------------------------------------------------
  assign sram_write_data = write_from_staging ? staging_out : pin_word;

  vdiv_sram_64x256 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read)
  );

  // ---------------------------------------------------------------------------
  // Head entries
  // ---------------------------------------------------------------------------
  always_comb begin
    case (head_source)
      FROM_SRAM:    head_next = sram_read;
      FROM_STAGING: head_next = staging_out;
      default:      head_next = pin_word;
    endcase
  end

  for (genvar entry = 0; entry < 2; entry++) begin : u_head
    logic [255:0] word;
    logic         head_clk;

    vdiv_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      word <= head_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch register
  // ---------------------------------------------------------------------------
  // It loads every candidate beat, because the dispatch decision reaches the
  // lane pairs only one cycle later, through the feeder control.
  vdiv_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (dispatch_load),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_comb begin
    case (dispatch_source)
      DISPATCH_HEAD0: dispatch_next = u_head[0].word;
      DISPATCH_HEAD1: dispatch_next = u_head[1].word;
      DISPATCH_SRAM:  dispatch_next = sram_read;
      default:        dispatch_next = pin_word;
    endcase
  end

  always_ff @(posedge dispatch_clk) begin
    dispatch_word <= dispatch_next;
  end

  assign dispatch_a = dispatch_word[127:0];
  assign dispatch_b = dispatch_word[255:128];

endmodule
