// Lane compare against the band in force, one threshold copy per lane group.
module chan_compare (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [191:0] word_data,
  input  logic [11:0]  word_stamp,
  input  logic         word_record,
  input  logic         band_load,
  input  logic [11:0]  band_upper,
  input  logic [11:0]  band_lower,
  output logic         compare_valid,
  output logic         compare_record,
  output logic [15:0]  compare_high,
  output logic [15:0]  compare_low,
  output logic         compare_prev_high,   // s[-1] above a newly loaded band
  output logic         compare_prev_low,    // s[-1] below a newly loaded band
  output logic [191:0] compare_data,
  output logic [11:0]  compare_prev,        // s[-1]
  output logic [11:0]  compare_upper,
  output logic [11:0]  compare_lower,
  output logic [11:0]  compare_stamp
);

  localparam int GROUPS = 4;
  localparam logic [11:0] UPPER_RESET = 12'd2064;
  localparam logic [11:0] LOWER_RESET = 12'd2032;

  logic [15:0] lane_high;
  logic [15:0] lane_low;
  logic        reapply_q;                 // band loaded, no valid word compared against it yet
  logic        prev_seen_q;
  logic        prev_apply;
  logic [11:0] prev_sample;
  logic        prev_high;
  logic        prev_low;
  logic        stage_clk;

  // THRESHOLDS AND LANE COMPARE
  // Each group keeps its own threshold registers to limit the fanout along the
  // lane datapath, so synthesis must not merge the copies.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic        threshold_clk;
    logic [11:0] upper_q;
    logic [11:0] lower_q;

    clock_gate u_threshold_gate (
      .clk       (clk),
      .enable    (band_load | rst),
      .test_en   (scan_en),
      .gated_clk (threshold_clk)
    );

    (* keep *)
    always_ff @(posedge threshold_clk) begin
      if (rst) begin
        upper_q <= UPPER_RESET;
        lower_q <= LOWER_RESET;
      end else begin
        upper_q <= band_upper;
        lower_q <= band_lower;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : lane
      localparam int I = 4 * g + k;

      assign lane_high[I] = word_data[12*I +: 12] > upper_q;
      assign lane_low[I] = word_data[12*I +: 12] < lower_q;
    end
  end

  // PREVIOUS SAMPLE AGAINST A NEW BAND
  // The stage register loads on valid words only, so its lane 15 is s[-1] of
  // the word in the input register.
  assign prev_sample = compare_data[191:180];
  assign prev_apply = reapply_q & prev_seen_q;
  assign prev_high = prev_apply & (prev_sample > group[GROUPS-1].upper_q);
  assign prev_low = prev_apply & (prev_sample < group[GROUPS-1].lower_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      reapply_q <= 1'b0;
      prev_seen_q <= 1'b0;
    end else begin
      reapply_q <= band_load | (reapply_q & ~word_valid);
      prev_seen_q <= prev_seen_q | word_valid;
    end
  end

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_record <= 1'b0;
    end else begin
      compare_valid <= word_valid;
      compare_record <= word_valid & word_record;
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (word_valid),
    .test_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    compare_high <= lane_high;
    compare_low <= lane_low;
    compare_prev_high <= prev_high;
    compare_prev_low <= prev_low;
    compare_data <= word_data;
    compare_prev <= prev_sample;
    compare_upper <= group[GROUPS-1].upper_q;
    compare_lower <= group[GROUPS-1].lower_q;
    compare_stamp <= word_stamp;
  end

endmodule
