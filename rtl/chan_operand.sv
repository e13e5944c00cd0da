// Numerator, denominator and triple denominator of each crossing slot.
module chan_operand (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  select_valid,
  input  logic [15:0] select_lane,
  input  logic [47:0] select_before,
  input  logic [47:0] select_at,
  input  logic [11:0] select_upper,
  input  logic [11:0] select_lower,
  input  logic [11:0] select_stamp,
  output logic        operand_record,       // word has a crossing
  output logic [11:0] operand_stamp,
  output logic [3:0]  operand_valid,
  output logic [15:0] operand_lane,         // slot j in [4*j+3:4*j]
  output logic [47:0] operand_numerator,    // slot j in [12*j+11:12*j]
  output logic [47:0] operand_denominator,
  output logic [55:0] operand_triple        // 3 x denominator, slot j in [14*j+13:14*j]
);

  logic stamp_clk;

  // SLOT OPERANDS
  // Rising slots interpolate at the upper threshold and falling ones at the
  // lower. The triple is summed from the samples rather than from the
  // denominator to keep the stage short.
  for (genvar j = 0; j < 4; j++) begin : slot
    logic [11:0] sample_before;
    logic [11:0] sample_at;
    logic [11:0] numerator;
    logic [11:0] denominator;
    logic [13:0] triple;
    logic        slot_clk;
    logic [3:0]  lane_q;
    logic [11:0] numerator_q;
    logic [11:0] denominator_q;
    logic [13:0] triple_q;

    assign sample_before = select_before[12*j +: 12];
    assign sample_at = select_at[12*j +: 12];

    if (j < 2) begin : rising
      assign numerator = select_upper - sample_before;
      assign denominator = sample_at - sample_before;
      assign triple = {2'b00, sample_at} + {1'b0, sample_at, 1'b0}
                      - {2'b00, sample_before} - {1'b0, sample_before, 1'b0};
    end else begin : falling
      assign numerator = sample_before - select_lower;
      assign denominator = sample_before - sample_at;
      assign triple = {2'b00, sample_before} + {1'b0, sample_before, 1'b0}
                      - {2'b00, sample_at} - {1'b0, sample_at, 1'b0};
    end

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (select_valid[j]),
      .test_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      lane_q <= select_lane[4*j +: 4];
      numerator_q <= numerator;
      denominator_q <= denominator;
      triple_q <= triple;
    end

    assign operand_lane[4*j +: 4] = lane_q;
    assign operand_numerator[12*j +: 12] = numerator_q;
    assign operand_denominator[12*j +: 12] = denominator_q;
    assign operand_triple[14*j +: 14] = triple_q;
  end

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 4'd0;
      operand_record <= 1'b0;
    end else begin
      operand_valid <= select_valid;
      operand_record <= |select_valid;
    end
  end

  clock_gate u_stamp_gate (
    .clk       (clk),
    .enable    (|select_valid),
    .test_en   (scan_en),
    .gated_clk (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    operand_stamp <= select_stamp;
  end

endmodule
