// Time-base sync, channel align pulses and the slot and event cycle counters.
module spine_timebase (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        timebase_sync,
  output logic [3:0]  timebase_align,
  output logic        slot_valid,      // a time base exists for the slot being merged
  output logic [11:0] next_slot_stamp, // low bits of the slot merged in the next cycle
  output logic [47:0] event_cycle      // cycle of the slot in the event stage
);

  // Edges counted from the sync flop load at T: align at T+1, channels sample
  // cycle 0 at T+2, slot 0 loads the merge register at T+18, the second
  // qualify register at T+20 and the event flops at T+21.
  localparam int SLOT_RESTART = 15;
  localparam int NEXT_SLOT_RESTART = SLOT_RESTART - 1;
  localparam int EVENT_RESTART = 18;
  localparam logic [3:0] BOOT_LAST = 4'd15;
  localparam logic [3:0] BOOT_LOAD = 4'd14;

  logic        sync_q;
  logic [3:0]  boot_count_q;
  logic        boot_q;
  logic        start;
  logic [EVENT_RESTART:0] restart_q;
  logic        slot_valid_q;
  logic [11:0] next_slot_stamp_q;

  // SYNC INPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_q <= 1'b0;
    end else begin
      sync_q <= timebase_sync;
    end
  end

  // BOOT SYNC
  // The core leaves reset at edge 2, so the count reaches 14 after edge 15 and
  // boot_q loads at edge 16 as a sync flop loaded at edge 16 would.
  always_ff @(posedge clk) begin
    if (rst) begin
      boot_count_q <= 4'd0;
      boot_q <= 1'b0;
    end else begin
      if (boot_count_q != BOOT_LAST) begin
        boot_count_q <= boot_count_q + 4'd1;
      end
      boot_q <= boot_count_q == BOOT_LOAD;
    end
  end

  assign start = sync_q | boot_q;

  // ALIGN PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      timebase_align <= 4'b0000;
    end else begin
      timebase_align <= {4{start}};
    end
  end

  // RESTART DELAY LINE
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_q <= '0;
    end else begin
      restart_q <= {restart_q[EVENT_RESTART-1:0], start};
    end
  end

  // SLOT COUNTER
  // The stamp runs one slot ahead, since the record buffers compare their next
  // head with the next slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= 1'b0;
      next_slot_stamp_q <= 12'd0;
    end else begin
      slot_valid_q <= slot_valid_q | restart_q[SLOT_RESTART];
      if (restart_q[NEXT_SLOT_RESTART]) begin
        next_slot_stamp_q <= 12'd0;
      end else begin
        next_slot_stamp_q <= next_slot_stamp_q + 12'd1;
      end
    end
  end

  // EVENT CYCLE COUNTER
  // Four 12-bit segments. A segment steps when every segment below it is all
  // ones, and that condition is registered a cycle ahead to keep the carry short.
  // The upper segments step at most once in 4096 cycles, so they are gated.
  logic [11:0] low_segment_q;
  logic [11:0] upper_segment_q [1:3];
  logic [3:1]  carry_q;
  logic        upper_clk;

  always_ff @(posedge clk) begin
    if (restart_q[EVENT_RESTART]) begin
      low_segment_q <= 12'd0;
      carry_q <= 3'b000;
    end else begin
      low_segment_q <= low_segment_q + 12'd1;
      carry_q[1] <= low_segment_q == 12'hffe;
      carry_q[2] <= (upper_segment_q[1] == 12'hfff) & (low_segment_q == 12'hffe);
      carry_q[3] <= (upper_segment_q[2] == 12'hfff) & (upper_segment_q[1] == 12'hfff) & (low_segment_q == 12'hffe);
    end
  end

  clock_gate u_gate_upper (
    .clk       (clk),
    .enable    (restart_q[EVENT_RESTART] | carry_q[1]),
    .test_en   (scan_en),
    .gated_clk (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    for (int k = 1; k < 4; k++) begin
      if (restart_q[EVENT_RESTART]) begin
        upper_segment_q[k] <= 12'd0;
      end else if (carry_q[k]) begin
        upper_segment_q[k] <= upper_segment_q[k] + 12'd1;
      end
    end
  end

  assign slot_valid = slot_valid_q;
  assign next_slot_stamp = next_slot_stamp_q;
  assign event_cycle = {upper_segment_q[3], upper_segment_q[2], upper_segment_q[1], low_segment_q};

endmodule
