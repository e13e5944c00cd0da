// Band arithmetic from the search result, the pending band and the band in force.
module chan_band (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        boundary,
  input  logic        done,
  input  logic        result,
  input  logic [7:0]  top_bin,
  input  logic [7:0]  base_bin,
  input  logic [8:0]  top_width,
  input  logic [8:0]  base_width,
  input  logic [11:0] cfg_floor,
  input  logic [11:0] cfg_init_mid,
  output logic [11:0] band_upper,
  output logic [11:0] band_lower,
  output logic [11:0] top_level,
  output logic [11:0] base_level,
  output logic [11:0] upper_in_force,
  output logic [11:0] lower_in_force,
  output logic        result_seen,
  output logic        last_no_result
);

  // STAGES
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= 3'd0;
    end else begin
      stage <= {stage[1:0], done};
    end
  end

  // WIDTH AGAINST CAP
  // Both sides are in units of four codes: the width 8 * (top + base widths)
  // against the cap 4 * (top bin - base bin).
  logic [9:0]  width_sum;
  logic [10:0] width_units;
  logic [7:0]  cap_units;
  logic [7:0]  narrow;
  logic [8:0]  center;
  logic [7:0]  narrow_hold;
  logic [8:0]  center_hold;
  logic        good;
  logic        first_clock;

  assign width_sum = {1'b0, top_width} + {1'b0, base_width};
  assign width_units = {width_sum, 1'b0};
  assign cap_units = top_bin - base_bin;
  assign narrow = (width_units < {3'd0, cap_units}) ? width_units[7:0] : cap_units;
  assign center = {1'b0, top_bin} + {1'b0, base_bin} + 9'd1;

  clock_gate u_gate_first (
    .clk       (clk),
    .enable    (stage[0]),
    .test_en   (scan_en),
    .gated_clk (first_clock)
  );

  always_ff @(posedge first_clock) begin
    narrow_hold <= narrow;
    center_hold <= center;
    good <= result;
  end

  // FLOOR
  logic [11:0] half;
  logic [11:0] half_hold;
  logic        second_clock;

  assign half = (cfg_floor > {2'd0, narrow_hold, 2'd0}) ? cfg_floor : {2'd0, narrow_hold, 2'd0};

  clock_gate u_gate_second (
    .clk       (clk),
    .enable    (stage[1]),
    .test_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge second_clock) begin
    half_hold <= half;
  end

  // BAND EDGES
  // Until the first result the pending band follows INIT_MID and FLOOR.
  logic        load_result;
  logic [11:0] edge_mid;
  logic [11:0] edge_half;
  logic [12:0] upper_sum;
  logic [12:0] lower_difference;
  logic        pending_enable;
  logic        pending_clock;

  assign load_result = stage[2] & good;
  assign edge_mid = load_result ? {center_hold, 3'd0} : cfg_init_mid;
  assign edge_half = load_result ? half_hold : cfg_floor;
  assign upper_sum = {1'b0, edge_mid} + {1'b0, edge_half};
  assign lower_difference = {1'b0, edge_mid} - {1'b0, edge_half};
  assign pending_enable = load_result | ~result_seen;

  clock_gate u_gate_pending (
    .clk       (clk),
    .enable    (pending_enable),
    .test_en   (scan_en),
    .gated_clk (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    band_upper <= upper_sum[12] ? 12'hFFF : upper_sum[11:0];
    band_lower <= lower_difference[12] ? 12'h000 : lower_difference[11:0];
  end

  // BAND IN FORCE
  logic force_enable;
  logic force_clock;

  assign force_enable = rst | boundary;

  clock_gate u_gate_force (
    .clk       (clk),
    .enable    (force_enable),
    .test_en   (scan_en),
    .gated_clk (force_clock)
  );

  always_ff @(posedge force_clock) begin
    if (rst) begin
      upper_in_force <= 12'd2064;
      lower_in_force <= 12'd2032;
    end else begin
      upper_in_force <= band_upper;
      lower_in_force <= band_lower;
    end
  end

  // STATUS
  logic [7:0] top_last;
  logic [7:0] base_last;
  logic       last_enable;
  logic       last_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_seen <= 1'b0;
      last_no_result <= 1'b0;
    end else if (stage[2]) begin
      result_seen <= result_seen | good;
      last_no_result <= ~good;
    end
  end

  assign last_enable = rst | load_result;

  clock_gate u_gate_last (
    .clk       (clk),
    .enable    (last_enable),
    .test_en   (scan_en),
    .gated_clk (last_clock)
  );

  always_ff @(posedge last_clock) begin
    if (rst) begin
      top_last <= 8'd0;
      base_last <= 8'd0;
    end else begin
      top_last <= top_bin;
      base_last <= base_bin;
    end
  end

  // A level is 16 * bin + 8, and reads 0 before the first result.
  assign top_level = {top_last, result_seen, 3'd0};
  assign base_level = {base_last, result_seen, 3'd0};

endmodule
