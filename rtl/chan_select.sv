// First two rising and first two falling crossings of a word, with their sample pairs.
module chan_select (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         arming_valid,
  input  logic [15:0]  arming_rise,
  input  logic [15:0]  arming_fall,
  input  logic [191:0] arming_data,
  input  logic [11:0]  arming_prev,
  input  logic [11:0]  arming_upper,
  input  logic [11:0]  arming_lower,
  input  logic [11:0]  arming_stamp,
  output logic [3:0]   select_valid,        // slots 0, 1 rising, 2, 3 falling
  output logic [15:0]  select_lane,         // slot j in [4*j+3:4*j]
  output logic [47:0]  select_before,       // s[i-1] of slot j in [12*j+11:12*j]
  output logic [47:0]  select_at,           // s[i] of slot j
  output logic [11:0]  select_upper,
  output logic [11:0]  select_lower,
  output logic [11:0]  select_stamp
);

  logic [203:0] samples;                    // s[-1] to s[15]
  logic [63:0]  lane_hot;                   // one-hot lane of slot j in [16*j+15:16*j]
  logic [3:0]   slot_found;
  logic         crossing;
  logic         word_clk;

  assign samples = {arming_data, arming_prev};

  // FIRST AND SECOND SET BIT OF EACH VECTOR
  // Parallel prefix of the crossings counted up to two: at least one and at
  // least two in lanes 0 to i.
  for (genvar s = 0; s < 2; s++) begin : slope
    logic [15:0]      crossings;
    logic [4:0][15:0] one;
    logic [4:0][15:0] two;
    logic [15:0]      one_before;
    logic [15:0]      two_before;

    assign crossings = (s == 0) ? arming_rise : arming_fall;
    assign one[0] = crossings;
    assign two[0] = 16'd0;

    for (genvar l = 0; l < 4; l++) begin : level
      for (genvar i = 0; i < 16; i++) begin : lane
        if (i >= (1 << l)) begin : span
          assign one[l+1][i] = one[l][i] | one[l][i-(1<<l)];
          assign two[l+1][i] = two[l][i] | two[l][i-(1<<l)] | (one[l][i] & one[l][i-(1<<l)]);
        end else begin : edge_lane
          assign one[l+1][i] = one[l][i];
          assign two[l+1][i] = two[l][i];
        end
      end
    end

    assign one_before = {one[4][14:0], 1'b0};
    assign two_before = {two[4][14:0], 1'b0};

    assign lane_hot[32*s +: 16] = crossings & ~one_before;
    assign lane_hot[32*s+16 +: 16] = crossings & one_before & ~two_before;
    assign slot_found[2*s] = arming_valid & one[4][15];
    assign slot_found[2*s+1] = arming_valid & two[4][15];
  end

  // OPERAND MUX
  for (genvar j = 0; j < 4; j++) begin : slot
    logic [15:0]       hot;
    logic [11:0][15:0] before_column;       // bit b of s[i-1] where lane i is selected
    logic [11:0][15:0] at_column;
    logic [11:0]       sample_before;
    logic [11:0]       sample_at;
    logic [3:0]        lane;
    logic              slot_clk;
    logic [3:0]        lane_q;
    logic [11:0]       before_q;
    logic [11:0]       at_q;

    assign hot = lane_hot[16*j +: 16];

    for (genvar b = 0; b < 12; b++) begin : sample_bit
      for (genvar i = 0; i < 16; i++) begin : lane_term
        assign before_column[b][i] = hot[i] & samples[12*i+b];
        assign at_column[b][i] = hot[i] & samples[12*i+12+b];
      end

      assign sample_before[b] = |before_column[b];
      assign sample_at[b] = |at_column[b];
    end

    // Lane number
    for (genvar b = 0; b < 4; b++) begin : lane_bit
      logic [15:0] lanes_with_bit;

      for (genvar i = 0; i < 16; i++) begin : lane_term
        assign lanes_with_bit[i] = hot[i] & (((i >> b) & 1) == 1);
      end

      assign lane[b] = |lanes_with_bit;
    end

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_found[j]),
      .test_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      lane_q <= lane;
      before_q <= sample_before;
      at_q <= sample_at;
    end

    assign select_lane[4*j +: 4] = lane_q;
    assign select_before[12*j +: 12] = before_q;
    assign select_at[12*j +: 12] = at_q;
  end

  // STAGE REGISTER
  assign crossing = |slot_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 4'd0;
    end else begin
      select_valid <= slot_found;
    end
  end

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (crossing),
    .test_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    select_upper <= arming_upper;
    select_lower <= arming_lower;
    select_stamp <= arming_stamp;
  end

endmodule
