// Window timing, bank parity and the rotating lane of the histogram update.
module chan_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [23:0] cfg_window,
  output logic        boundary,           // last cycle before a window starts
  output logic        running,
  output logic        bank,               // bank of the word in the input register
  output logic [3:0]  lane,
  output logic [13:0] default_min_count   // length of the current window / 1024
);

  // WINDOW COUNTER
  logic [23:0] remaining;

  // The reset value spans the 128-cycle bank clear and the cycle that loads
  // the first band, so window 0 starts with the word sampled at edge 130.
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 24'd129;
    end else if (boundary) begin
      remaining <= cfg_window;
    end else begin
      remaining <= remaining - 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      boundary <= 1'b0;
      running <= 1'b0;
      bank <= 1'b1;
    end else begin
      boundary <= remaining == 24'd2;
      if (boundary) begin
        running <= 1'b1;
        bank <= ~bank;
      end
    end
  end

  // WINDOW LENGTH
  logic length_enable;
  logic length_clock;

  assign length_enable = rst | boundary;

  clock_gate u_gate_length (
    .clk       (clk),
    .enable    (length_enable),
    .test_en   (scan_en),
    .gated_clk (length_clock)
  );

  // A nonzero reset value keeps the discarded search of window 0 from
  // finding every bin of the cleared bank at its minimum.
  always_ff @(posedge length_clock) begin
    if (rst) begin
      default_min_count <= 14'd1;
    end else begin
      default_min_count <= cfg_window[23:10];
    end
  end

  // UPDATE LANE
  logic [3:0] cycle_low;
  logic [3:0] offset;
  logic [3:0] cycle_low_next;
  logic [3:0] offset_next;
  logic       lane_enable;
  logic       lane_clock;

  assign cycle_low_next = cycle_low + 4'd1;
  assign offset_next = (cycle_low_next == 4'd0) ? {offset[2:0], offset[3] ^ offset[2]} : offset;
  assign lane_enable = rst | running;

  clock_gate u_gate_lane (
    .clk       (clk),
    .enable    (lane_enable),
    .test_en   (scan_en),
    .gated_clk (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    if (rst) begin
      cycle_low <= 4'd0;
      offset <= 4'b0001;
      lane <= 4'd1;
    end else begin
      cycle_low <= cycle_low_next;
      offset <= offset_next;
      lane <= cycle_low_next + offset_next;
    end
  end

endmodule
