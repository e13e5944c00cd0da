// Two-stage qualification of the sixteen crossings of a slot by slope, coincidence and sequence.
module spine_qualify (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [15:0]  crossing_valid,
  input  logic [191:0] crossing_offset,
  input  logic [103:0] history_cycles,
  input  logic [95:0]  history_offset,
  input  logic         cfg_rise,
  input  logic         cfg_fall,
  input  logic         cfg_coinc_enable,
  input  logic         cfg_seq_enable,
  input  logic [3:0]   cfg_source,
  input  logic [3:0]   cfg_coinc_mask,
  input  logic [9:0]   cfg_coinc_window,
  input  logic [1:0]   cfg_seq_a_channel,
  input  logic         cfg_seq_a_slope,
  input  logic [1:0]   cfg_seq_b_channel,
  input  logic         cfg_seq_b_slope,
  input  logic [15:0]  cfg_seq_window,
  output logic [15:0]  candidate,
  output logic [1:0]   need_arm,           // by slot within the slope: qualified only by an A of an earlier slot
  output logic         sequence_event,
  output logic [191:0] candidate_offset,
  output logic [119:0] precedes,           // pair (i, j), i < j: i is not later than j
  output logic [12:0]  arm_cycles,         // latest A before the slot
  output logic [11:0]  arm_offset,
  output logic [12:0]  arm_cycles_next,    // the same for the slot in the first stage
  output logic [11:0]  arm_offset_next
);

  // Crossing i is channel i/4, slope (i/2)%2 and slot i%2 within the slope.
  // History entry h = 2*channel+slope holds crossings 2*h and 2*h+1.
  function automatic int pair_index(int i, int j);
    return i * 15 - i * (i - 1) / 2 + j - i - 1;
  endfunction

  // FIRST STAGE
  logic        slot_has_crossing;
  logic        first_clk;
  logic [4:0]  window_lanes;
  logic [4:0]  seq_window_lanes;

  assign slot_has_crossing = |crossing_valid;
  assign window_lanes = (cfg_coinc_window > 10'd16) ? 5'd16 : cfg_coinc_window[4:0];
  assign seq_window_lanes = (cfg_seq_window > 16'd16) ? 5'd16 : cfg_seq_window[4:0];

  clock_gate u_gate_first (
    .clk       (clk),
    .enable    (slot_has_crossing),
    .test_en   (scan_en),
    .gated_clk (first_clk)
  );

  // CANDIDATE BASE
  logic [15:0] base;
  logic [15:0] q1_valid_q;
  logic [15:0] q1_base_q;

  for (genvar i = 0; i < 16; i++) begin : g_base
    localparam logic [1:0] CHANNEL = 2'(i / 4);
    localparam logic SLOPE = 1'((i / 2) % 2);

    logic slope_enabled;
    logic sequence_b;

    assign slope_enabled = SLOPE ? cfg_fall : cfg_rise;
    assign sequence_b = (cfg_seq_b_channel == CHANNEL) & (cfg_seq_b_slope == SLOPE);
    assign base[i] = crossing_valid[i] & (cfg_seq_enable ? sequence_b : (cfg_source[CHANNEL] & slope_enabled));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q1_valid_q <= 16'd0;
      q1_base_q <= 16'd0;
    end else begin
      q1_valid_q <= crossing_valid;
      q1_base_q <= base;
    end
  end

  // CONFIGURATION OF THE SLOT
  logic       q1_coinc_enable_q;
  logic       q1_seq_enable_q;
  logic [3:0] q1_coinc_mask_q;

  always_ff @(posedge clk) begin
    q1_coinc_enable_q <= cfg_coinc_enable;
    q1_seq_enable_q <= cfg_seq_enable;
    q1_coinc_mask_q <= cfg_coinc_mask;
  end

  // OFFSETS
  // The reach of a crossing is its lane plus the window in lanes, clipped at
  // 16. A crossing meets a later one in the same slot when its reach passes
  // the later lane, or equals it with a fraction not below the later one.
  logic [191:0] q1_offset_q;
  logic [79:0]  q1_reach_q;

  always_ff @(posedge first_clk) begin
    q1_offset_q <= crossing_offset;
  end

  for (genvar i = 0; i < 16; i++) begin : g_reach
    always_ff @(posedge first_clk) begin
      q1_reach_q[5*i+4:5*i] <= {1'b0, crossing_offset[12*i+11:12*i+8]} + window_lanes;
    end
  end

  // HISTORY MARGINS
  // An entry k slots back at offset o meets crossings of this slot up to the
  // margin 256*window + o - 4096*k, kept as below zero, at least 4096, or its
  // low 12 bits. Both tests compare k with (window + lane of o)/16, which is
  // window/16 plus a carry, so they run against window/16 and window/16 + 1.
  logic [12:0] window_sixteenths;
  logic [12:0] window_sixteenths_next;
  logic [7:0]  q1_margin_negative_q;
  logic [7:0]  q1_margin_large_q;
  logic [95:0] q1_margin_low_q;

  assign window_sixteenths = {7'd0, cfg_coinc_window[9:4]};
  assign window_sixteenths_next = window_sixteenths + 13'd1;

  for (genvar h = 0; h < 8; h++) begin : g_margin
    logic [12:0] cycles;
    logic [11:0] offset;
    logic [4:0]  reach_low;

    assign cycles = history_cycles[13*h+12:13*h];
    assign offset = history_offset[12*h+11:12*h];
    assign reach_low = {1'b0, cfg_coinc_window[3:0]} + {1'b0, offset[11:8]};

    always_ff @(posedge first_clk) begin
      q1_margin_negative_q[h] <= reach_low[4] ? (window_sixteenths_next < cycles) : (window_sixteenths < cycles);
      q1_margin_large_q[h] <= reach_low[4] ? (window_sixteenths_next > cycles) : (window_sixteenths > cycles);
      q1_margin_low_q[12*h+11:12*h] <= {reach_low[3:0], offset[7:0]};
    end
  end

  // SEQUENCE A HISTORY
  logic [2:0]  a_entry;
  logic [2:0]  b_entry;
  logic [12:0] arm_entry_cycles;
  logic [11:0] arm_entry_offset;
  logic [12:0] seq_sixteenths;
  logic [12:0] seq_sixteenths_next;
  logic [4:0]  seq_reach_low;
  logic        q1_seq_margin_negative_q;
  logic        q1_seq_margin_large_q;
  logic [11:0] q1_seq_margin_low_q;
  logic [12:0] q1_arm_cycles_q;
  logic [11:0] q1_arm_offset_q;

  assign a_entry = {cfg_seq_a_channel, cfg_seq_a_slope};
  assign b_entry = {cfg_seq_b_channel, cfg_seq_b_slope};
  assign arm_entry_cycles = history_cycles[13*a_entry+:13];
  assign arm_entry_offset = history_offset[12*a_entry+:12];
  assign seq_sixteenths = {1'b0, cfg_seq_window[15:4]};
  assign seq_sixteenths_next = seq_sixteenths + 13'd1;
  assign seq_reach_low = {1'b0, cfg_seq_window[3:0]} + {1'b0, arm_entry_offset[11:8]};

  always_ff @(posedge first_clk) begin
    q1_seq_margin_negative_q <= seq_reach_low[4] ? (seq_sixteenths_next < arm_entry_cycles)
                                                 : (seq_sixteenths < arm_entry_cycles);
    q1_seq_margin_large_q <= seq_reach_low[4] ? (seq_sixteenths_next > arm_entry_cycles)
                                              : (seq_sixteenths > arm_entry_cycles);
    q1_seq_margin_low_q <= {seq_reach_low[3:0], arm_entry_offset[7:0]};
    q1_arm_cycles_q <= arm_entry_cycles;
    q1_arm_offset_q <= arm_entry_offset;
  end

  // SEQUENCE PAIRS OF THE SLOT
  logic [1:0]  q1_a_valid_q;
  logic [23:0] q1_a_offset_q;
  logic [9:0]  q1_a_reach_q;
  logic [23:0] q1_b_offset_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      q1_a_valid_q <= 2'b00;
    end else begin
      q1_a_valid_q <= crossing_valid[2*a_entry+:2];
    end
  end

  always_ff @(posedge first_clk) begin
    q1_a_offset_q <= crossing_offset[24*a_entry+:24];
    q1_b_offset_q <= crossing_offset[24*b_entry+:24];
  end

  for (genvar a = 0; a < 2; a++) begin : g_a_reach
    always_ff @(posedge first_clk) begin
      q1_a_reach_q[5*a+4:5*a] <= {1'b0, crossing_offset[24*a_entry+12*a+8+:4]} + seq_window_lanes;
    end
  end

  // SECOND STAGE
  // PAIR ORDER
  // Pairs within one channel and slope are in lane order by the record format.
  logic [119:0] offset_less;
  logic [119:0] offset_equal;
  logic [119:0] frac_less;
  logic [119:0] frac_equal;
  logic [119:0] order;

  for (genvar i = 0; i < 16; i++) begin : g_row
    for (genvar j = i + 1; j < 16; j++) begin : g_column
      localparam int P = pair_index(i, j);

      if ((i % 2 == 0) && (j == i + 1)) begin : g_same
        assign offset_less[P] = 1'b1;
        assign offset_equal[P] = 1'b0;
        assign frac_less[P] = 1'b0;
        assign frac_equal[P] = 1'b0;
      end else begin : g_compare
        logic [3:0] lane_i;
        logic [3:0] lane_j;
        logic [7:0] frac_i;
        logic [7:0] frac_j;
        logic       lane_less;
        logic       lane_equal;

        assign lane_i = q1_offset_q[12*i+11:12*i+8];
        assign lane_j = q1_offset_q[12*j+11:12*j+8];
        assign frac_i = q1_offset_q[12*i+7:12*i];
        assign frac_j = q1_offset_q[12*j+7:12*j];
        assign lane_less = lane_i < lane_j;
        assign lane_equal = lane_i == lane_j;
        assign frac_less[P] = frac_i < frac_j;
        assign frac_equal[P] = frac_i == frac_j;
        assign offset_less[P] = lane_less | (lane_equal & frac_less[P]);
        assign offset_equal[P] = lane_equal & frac_equal[P];
      end

      assign order[P] = offset_less[P] | offset_equal[P];
    end
  end

  // COINCIDENCE
  logic [15:0] coincidence_ok;

  for (genvar i = 0; i < 16; i++) begin : g_coincidence
    localparam int CHANNEL = i / 4;
    localparam int SLOPE = (i / 2) % 2;

    logic [3:0]  lane;
    logic [11:0] offset;
    logic [5:0]  near;
    logic [2:0]  recent;

    assign lane = q1_offset_q[12*i+11:12*i+8];
    assign offset = q1_offset_q[12*i+11:12*i];

    // Crossings of this slot on the other channels
    for (genvar m = 0; m < 6; m++) begin : g_partner
      localparam int OTHER = (CHANNEL + 1 + m / 2) % 4;
      localparam int J = 4 * OTHER + 2 * SLOPE + m % 2;
      localparam int P = (J < i) ? pair_index(J, i) : pair_index(i, J);

      logic       partner_not_later;
      logic       partner_frac_not_less;
      logic [4:0] partner_reach;
      logic       in_window;

      if (J < i) begin : g_before
        assign partner_not_later = order[P];
        assign partner_frac_not_less = ~frac_less[P];
      end else begin : g_after
        assign partner_not_later = ~offset_less[P];
        assign partner_frac_not_less = frac_less[P] | frac_equal[P];
      end

      assign partner_reach = q1_reach_q[5*J+4:5*J];
      assign in_window = (partner_reach > {1'b0, lane}) | ((partner_reach == {1'b0, lane}) & partner_frac_not_less);
      assign near[m] = q1_valid_q[J] & q1_coinc_mask_q[OTHER] & partner_not_later & in_window;
    end

    // Latest crossings of the other channels in earlier slots
    for (genvar m = 0; m < 3; m++) begin : g_entry
      localparam int OTHER = (CHANNEL + 1 + m) % 4;
      localparam int H = 2 * OTHER + SLOPE;

      assign recent[m] = q1_coinc_mask_q[OTHER] & ~q1_margin_negative_q[H]
                         & (q1_margin_large_q[H] | (offset <= q1_margin_low_q[12*H+11:12*H]));
    end

    assign coincidence_ok[i] = ~q1_coinc_enable_q | (|near) | (|recent);
  end

  // SEQUENCE
  logic [1:0] seq_in_slot;
  logic [1:0] seq_in_history;

  for (genvar k = 0; k < 2; k++) begin : g_sequence
    logic [11:0] b_offset;
    logic [1:0]  a_hit;

    assign b_offset = q1_b_offset_q[12*k+11:12*k];

    for (genvar a = 0; a < 2; a++) begin : g_a
      logic [11:0] a_offset;
      logic [4:0]  a_reach;
      logic        in_window;

      assign a_offset = q1_a_offset_q[12*a+11:12*a];
      assign a_reach = q1_a_reach_q[5*a+4:5*a];
      assign in_window = (a_reach > {1'b0, b_offset[11:8]})
                         | ((a_reach == {1'b0, b_offset[11:8]}) & (a_offset[7:0] >= b_offset[7:0]));
      assign a_hit[a] = q1_a_valid_q[a] & (a_offset < b_offset) & in_window;
    end

    assign seq_in_slot[k] = |a_hit;
    assign seq_in_history[k] = ~q1_seq_margin_negative_q
                               & (q1_seq_margin_large_q | (b_offset <= q1_seq_margin_low_q));
  end

  // CANDIDATES
  logic [15:0] candidate_next;

  for (genvar i = 0; i < 16; i++) begin : g_candidate
    assign candidate_next[i] = q1_base_q[i] & coincidence_ok[i]
                               & (~q1_seq_enable_q | seq_in_slot[i%2] | seq_in_history[i%2]);
  end

  // SECOND STAGE REGISTER
  logic         second_clk;
  logic [15:0]  candidate_q;
  logic [1:0]   need_arm_q;
  logic         sequence_event_q;
  logic [191:0] candidate_offset_q;
  logic [119:0] precedes_q;
  logic [12:0]  arm_cycles_q;
  logic [11:0]  arm_offset_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_q <= 16'd0;
      need_arm_q <= 2'b00;
      sequence_event_q <= 1'b0;
    end else begin
      candidate_q <= candidate_next;
      need_arm_q <= {2{q1_seq_enable_q}} & ~seq_in_slot;
      sequence_event_q <= q1_seq_enable_q;
    end
  end

  clock_gate u_gate_second (
    .clk       (clk),
    .enable    (|q1_base_q),
    .test_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    candidate_offset_q <= q1_offset_q;
    precedes_q <= order;
    arm_cycles_q <= q1_arm_cycles_q;
    arm_offset_q <= q1_arm_offset_q;
  end

  assign candidate = candidate_q;
  assign need_arm = need_arm_q;
  assign sequence_event = sequence_event_q;
  assign candidate_offset = candidate_offset_q;
  assign precedes = precedes_q;
  assign arm_cycles = arm_cycles_q;
  assign arm_offset = arm_offset_q;
  assign arm_cycles_next = q1_arm_cycles_q;
  assign arm_offset_next = q1_arm_offset_q;

endmodule
