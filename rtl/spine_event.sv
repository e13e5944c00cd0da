// Event stage: holdoff, sequence re-arm and earliest-candidate select in one slot a cycle.
module spine_event (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [15:0]  candidate,
  input  logic [1:0]   need_arm,
  input  logic         sequence_event,
  input  logic [191:0] candidate_offset,
  input  logic [119:0] precedes,
  input  logic [12:0]  arm_cycles,
  input  logic [11:0]  arm_offset,
  input  logic [12:0]  arm_cycles_next,    // the same for the slot one stage behind
  input  logic [11:0]  arm_offset_next,
  input  logic [47:0]  event_cycle,
  input  logic [19:0]  cfg_holdoff,
  input  logic         event_open,         // single-shot arming, from flops alone
  output logic         trg_valid,
  output logic [63:0]  trg_event
);

  // The last event is kept as its offset and the number of slots from it to
  // the slot after this one, stopped at NONE, which also stands for no event
  // since reset. Counting one slot ahead saves an increment before the re-arm
  // compare.
  localparam logic [12:0] NONE = 13'h1fff;

  function automatic int pair_index(int i, int j);
    return i * 15 - i * (i - 1) / 2 + j - i - 1;
  endfunction

  // The holdoff left at the start of the slot, in 1/256 sample, is
  // 4096*(upper + carry) + low, with a flag for upper + carry = 0. The carry
  // keeps the selected crossing off the 16 upper flops.
  logic [15:0] remaining_upper_q;
  logic        remaining_carry_q;
  logic [11:0] remaining_low_q;
  logic        remaining_in_slot_q;
  logic [12:0] last_cycles_q;
  logic [11:0] last_offset_q;

  // RE-ARM
  // The latest A is after the last event when it is fewer slots back, or as
  // many and later in the slot. The compare for a slot without an event
  // before it is made a cycle ahead. After an event only an A of the event's
  // own slot can be later.
  logic        armed_quiet_q;
  logic        fired_q;
  logic        armed;
  logic [15:0] arm_ok;

  assign armed = fired_q ? ((arm_cycles == 13'd1) & (arm_offset > last_offset_q)) : armed_quiet_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_quiet_q <= 1'b1;
    end else begin
      armed_quiet_q <= (arm_cycles_next < last_cycles_q)
                       | ((arm_cycles_next == last_cycles_q) & (arm_offset_next > last_offset_q));
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_arm
    assign arm_ok[i] = ~need_arm[i%2] | armed;
  end

  // HOLDOFF
  // A closed stage acts as a holdoff that covers the slot. It joins the
  // in-slot flag, which arrives early, so the holdoff state and the re-arm
  // see a slot without a candidate.
  logic        slot_open;
  logic [15:0] clear;
  logic [15:0] pass;

  assign slot_open = remaining_in_slot_q & event_open;

  for (genvar i = 0; i < 16; i++) begin : g_clear
    assign clear[i] = arm_ok[i] & slot_open & (candidate_offset[12*i+11:12*i] >= remaining_low_q);
    assign pass[i] = candidate[i] & clear[i];
  end

  // EARLIEST
  // A rival is a candidate that precedes this one, so the order matrix is
  // masked before the holdoff result arrives.
  logic [15:0] winner;

  for (genvar i = 0; i < 16; i++) begin : g_winner
    logic [15:0] rival;

    for (genvar j = 0; j < 16; j++) begin : g_other
      if (j < i) begin : g_lower
        assign rival[j] = candidate[j] & precedes[pair_index(j, i)];
      end else if (j > i) begin : g_higher
        assign rival[j] = candidate[j] & ~precedes[pair_index(i, j)];
      end else begin : g_self
        assign rival[j] = 1'b0;
      end
    end

    assign winner[i] = pass[i] & ~(|(rival & clear));
  end

  // NEXT HOLDOFF OF EACH CANDIDATE
  // After an event at offset o the holdoff left at the next slot is
  // o + 256*HOLDOFF - 4096 = 256*(lane + HOLDOFF - 16) + frac, clipped at zero.
  logic [15:0] holdoff_upper;
  logic [15:0] holdoff_upper_less;
  logic        holdoff_upper_zero;
  logic        holdoff_upper_one;
  logic [15:0] carry;
  logic [191:0] low_after;

  assign holdoff_upper = cfg_holdoff[19:4];
  assign holdoff_upper_zero = holdoff_upper == 16'd0;
  assign holdoff_upper_one = holdoff_upper == 16'd1;
  assign holdoff_upper_less = holdoff_upper_zero ? 16'd0 : holdoff_upper - 16'd1;

  for (genvar i = 0; i < 16; i++) begin : g_after
    logic [4:0] lane_sum;
    logic       clipped;

    assign lane_sum = {1'b0, candidate_offset[12*i+11:12*i+8]} + {1'b0, cfg_holdoff[3:0]};
    assign carry[i] = lane_sum[4];
    assign clipped = ~lane_sum[4] & holdoff_upper_zero;
    assign low_after[12*i+11:12*i] = clipped ? 12'd0 : {lane_sum[3:0], candidate_offset[12*i+7:12*i]};
  end

  // SELECTED CROSSING
  logic        fire;
  logic [11:0] selected_offset;
  logic [11:0] selected_low;
  logic [1:0]  selected_channel;
  logic        selected_slope;
  logic        selected_carry;

  always_comb begin
    selected_offset = 12'd0;
    selected_low = 12'd0;
    selected_channel = 2'd0;
    selected_slope = 1'b0;
    selected_carry = 1'b0;
    for (int i = 0; i < 16; i++) begin
      selected_offset = selected_offset | ({12{winner[i]}} & candidate_offset[12*i+:12]);
      selected_low = selected_low | ({12{winner[i]}} & low_after[12*i+:12]);
      selected_channel = selected_channel | ({2{winner[i]}} & 2'(i / 4));
      selected_slope = selected_slope | (winner[i] & 1'((i / 2) % 2));
      selected_carry = selected_carry | (winner[i] & carry[i]);
    end
  end

  assign fire = |pass;

  // HOLDOFF STATE
  logic in_slot_after_event;
  logic in_slot_after_slot;

  assign in_slot_after_event = holdoff_upper_zero | (~selected_carry & holdoff_upper_one);
  assign in_slot_after_slot = remaining_carry_q ? (remaining_upper_q == 16'd0) : (remaining_upper_q == 16'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining_upper_q <= 16'd0;
      remaining_carry_q <= 1'b0;
      remaining_low_q <= 12'd0;
      remaining_in_slot_q <= 1'b1;
    end else if (fire) begin
      remaining_upper_q <= holdoff_upper_less;
      remaining_carry_q <= selected_carry & ~holdoff_upper_zero;
      remaining_low_q <= selected_low;
      remaining_in_slot_q <= in_slot_after_event;
    end else if (remaining_in_slot_q) begin
      remaining_low_q <= 12'd0;
    end else begin
      if (!remaining_carry_q) begin
        remaining_upper_q <= remaining_upper_q - 16'd1;
      end
      remaining_carry_q <= 1'b0;
      remaining_in_slot_q <= in_slot_after_slot;
    end
  end

  // LAST EVENT
  always_ff @(posedge clk) begin
    if (rst) begin
      last_cycles_q <= NONE;
    end else if (fire) begin
      last_cycles_q <= 13'd2;
    end else if (last_cycles_q != NONE) begin
      last_cycles_q <= last_cycles_q + 13'd1;
    end
  end

  // EVENT REGISTERS
  logic        event_clk;
  logic        trg_valid_q;
  logic [63:0] trg_event_q;

  clock_gate u_gate_event (
    .clk       (clk),
    .enable    (fire),
    .test_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    last_offset_q <= selected_offset;
    trg_event_q <= {sequence_event, selected_slope, selected_channel, event_cycle, selected_offset};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trg_valid_q <= 1'b0;
    end else begin
      trg_valid_q <= fire;
    end
  end

  assign fired_q = trg_valid_q;
  assign trg_valid = trg_valid_q;
  assign trg_event = trg_event_q;

  // CHECKS
  // Gate simulation starts from random state, so the checks wait for the first reset
  logic [15:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed_q <= 16'hA5C3;
    end
  end

  always @(posedge clk) begin
    if (!rst && checks_armed_q == 16'hA5C3) begin
      assert ((winner & (winner - 16'd1)) == 16'd0)
        else $error("spine_event: more than one winner in a slot");
      assert (!fire || (winner != 16'd0))
        else $error("spine_event: candidates passed but none selected");
    end
  end

endmodule
