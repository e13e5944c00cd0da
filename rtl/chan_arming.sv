// Hysteresis arming scan over the 16 lanes, giving the rising and falling crossings.
module chan_arming (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         compare_valid,
  input  logic         compare_record,
  input  logic [15:0]  compare_high,
  input  logic [15:0]  compare_low,
  input  logic         compare_prev_high,
  input  logic         compare_prev_low,
  input  logic [191:0] compare_data,
  input  logic [11:0]  compare_prev,
  input  logic [11:0]  compare_upper,
  input  logic [11:0]  compare_lower,
  input  logic [11:0]  compare_stamp,
  output logic         arming_valid,        // word may give a record
  output logic [15:0]  arming_rise,
  output logic [15:0]  arming_fall,
  output logic [191:0] arming_data,
  output logic [11:0]  arming_prev,
  output logic [11:0]  arming_upper,
  output logic [11:0]  arming_lower,
  output logic [11:0]  arming_stamp
);

  localparam int GROUPS = 4;

  // An arming state is {seen, high}. Seen is set once a lane has left the
  // band, and high tells that the last lane to leave it was above.
  function automatic logic [1:0] combine(input logic [1:0] earlier, input logic [1:0] later);
    return later[1] ? later : earlier;
  endfunction

  logic [15:0]       local_seen;
  logic [15:0]       local_high;
  logic [GROUPS-1:0] group_seen;
  logic [GROUPS-1:0] group_high;
  logic              scan_valid;
  logic              scan_record;
  logic [15:0]       scan_high;
  logic [15:0]       scan_low;
  logic [15:0]       scan_local_seen;
  logic [15:0]       scan_local_high;
  logic [GROUPS-1:0] scan_group_seen;
  logic [GROUPS-1:0] scan_group_high;
  logic              scan_prev_seen;
  logic              scan_prev_high;
  logic [191:0]      scan_data;
  logic [11:0]       scan_prev;
  logic [11:0]       scan_upper;
  logic [11:0]       scan_lower;
  logic [11:0]       scan_stamp;
  logic              scan_clk;
  logic [1:0]        carry_q;
  logic [GROUPS:0]   entry_seen;          // state before each group
  logic [GROUPS:0]   entry_high;
  logic [15:0]       rise;
  logic [15:0]       fall;
  logic              arming_clk;

  // STAGE 3: PREFIX INSIDE EACH GROUP OF FOUR LANES
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [4:0] state_seen;
    logic [4:0] state_high;

    assign state_seen[0] = 1'b0;
    assign state_high[0] = 1'b0;

    for (genvar k = 0; k < 4; k++) begin : lane
      localparam int I = 4 * g + k;

      assign local_seen[I] = state_seen[k];
      assign local_high[I] = state_high[k];
      assign {state_seen[k+1], state_high[k+1]} = combine({state_seen[k], state_high[k]},
                                                          {compare_high[I] | compare_low[I], compare_high[I]});
    end

    assign group_seen[g] = state_seen[4];
    assign group_high[g] = state_high[4];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
      scan_record <= 1'b0;
    end else begin
      scan_valid <= compare_valid;
      scan_record <= compare_record;
    end
  end

  clock_gate u_scan_gate (
    .clk       (clk),
    .enable    (compare_valid),
    .test_en   (scan_en),
    .gated_clk (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_high <= compare_high;
    scan_low <= compare_low;
    scan_local_seen <= local_seen;
    scan_local_high <= local_high;
    scan_group_seen <= group_seen;
    scan_group_high <= group_high;
    scan_prev_seen <= compare_prev_high | compare_prev_low;
    scan_prev_high <= compare_prev_high;
    scan_data <= compare_data;
    scan_prev <= compare_prev;
    scan_upper <= compare_upper;
    scan_lower <= compare_lower;
    scan_stamp <= compare_stamp;
  end

  // STAGE 4: PREFIX ACROSS GROUPS WITH THE CARRY
  // s[-1] against a new band overrides the carry, and is seen only in the
  // first valid word after a band load.
  assign {entry_seen[0], entry_high[0]} = combine(carry_q, {scan_prev_seen, scan_prev_high});

  for (genvar g = 0; g < GROUPS; g++) begin : across
    assign {entry_seen[g+1], entry_high[g+1]} = combine({entry_seen[g], entry_high[g]},
                                                        {scan_group_seen[g], scan_group_high[g]});

    for (genvar k = 0; k < 4; k++) begin : lane
      localparam int I = 4 * g + k;
      logic [1:0] state_before;

      assign state_before = combine({entry_seen[g], entry_high[g]}, {scan_local_seen[I], scan_local_high[I]});
      assign rise[I] = scan_high[I] & state_before[1] & ~state_before[0];
      assign fall[I] = scan_low[I] & state_before[1] & state_before[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_q <= 2'b00;
    end else if (scan_valid) begin
      carry_q <= {entry_seen[GROUPS], entry_high[GROUPS]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arming_valid <= 1'b0;
    end else begin
      arming_valid <= scan_record;
    end
  end

  clock_gate u_arming_gate (
    .clk       (clk),
    .enable    (scan_record),
    .test_en   (scan_en),
    .gated_clk (arming_clk)
  );

  always_ff @(posedge arming_clk) begin
    arming_rise <= rise;
    arming_fall <= fall;
    arming_data <= scan_data;
    arming_prev <= scan_prev;
    arming_upper <= scan_upper;
    arming_lower <= scan_lower;
    arming_stamp <= scan_stamp;
  end

endmodule
