// Restoring divider of one crossing slot, giving 8 fraction bits two at a stage.
module chan_interp (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [3:0]  in_lane,
  input  logic [11:0] in_numerator,
  input  logic [11:0] in_denominator,
  input  logic [13:0] in_triple,            // 3 x in_denominator
  output logic        out_valid,
  output logic [3:0]  out_lane,
  output logic [7:0]  out_fraction
);

  localparam int STAGES = 4;

  logic [STAGES:0]       valid;
  logic [STAGES:0][3:0]  lane;
  logic [STAGES:0][11:0] remainder;
  logic [STAGES:0][11:0] denominator;
  logic [STAGES:0][13:0] triple;
  logic [STAGES:0][7:0]  quotient;

  assign valid[0] = in_valid;
  assign lane[0] = in_lane;
  assign remainder[0] = in_numerator;
  assign denominator[0] = in_denominator;
  assign triple[0] = in_triple;
  assign quotient[0] = 8'd0;

  // Gate simulation starts from random state, so the checks wait for the first reset
  logic [15:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed_q <= 16'hA5C3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed_q == 16'hA5C3 && in_valid) begin
      assert (in_triple == 14'(3 * in_denominator));
    end
  end

  // DIVIDER STAGES
  // Each stage takes two restoring steps at once: the first quotient bit
  // compares 4r with 2d, the second compares 4r with d or 3d, and the new
  // remainder is picked from the four candidates 4r - q*d.
  for (genvar s = 0; s < STAGES; s++) begin : stage
    logic [14:0] scaled;
    logic [14:0] minus_one;
    logic [14:0] minus_two;
    logic [14:0] minus_three;
    logic        high_bit;
    logic        low_bit;
    logic [11:0] remainder_next;
    logic        stage_clk;
    logic        valid_q;
    logic [3:0]  lane_q;
    logic [11:0] remainder_q;
    logic [11:0] denominator_q;
    logic [13:0] triple_q;
    logic [7:0]  quotient_q;

    assign scaled = {1'b0, remainder[s], 2'b00};
    assign minus_one = scaled - {3'b000, denominator[s]};
    assign minus_two = scaled - {2'b00, denominator[s], 1'b0};
    assign minus_three = scaled - {1'b0, triple[s]};

    assign high_bit = ~minus_two[14];
    assign low_bit = high_bit ? ~minus_three[14] : ~minus_one[14];
    assign remainder_next = high_bit ? (low_bit ? minus_three[11:0] : minus_two[11:0])
                                     : (low_bit ? minus_one[11:0] : scaled[11:0]);

    // Numerator below denominator, so the fraction stays below one
    always_ff @(posedge clk) begin
      if (!rst && checks_armed_q == 16'hA5C3 && valid[s]) begin
        assert (remainder[s] < denominator[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid[s];
      end
    end

    clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (valid[s]),
      .test_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      lane_q <= lane[s];
      remainder_q <= remainder_next;
      denominator_q <= denominator[s];
      triple_q <= triple[s];
      quotient_q <= {quotient[s][5:0], high_bit, low_bit};
    end

    assign valid[s+1] = valid_q;
    assign lane[s+1] = lane_q;
    assign remainder[s+1] = remainder_q;
    assign denominator[s+1] = denominator_q;
    assign triple[s+1] = triple_q;
    assign quotient[s+1] = quotient_q;
  end

  assign out_valid = valid[STAGES];
  assign out_lane = lane[STAGES];
  assign out_fraction = quotient[STAGES];

endmodule
