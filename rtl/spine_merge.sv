// Slot merge of the four record buffers with stale discard and credit return.
module spine_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   head_valid,
  input  logic [3:0]   head_match,
  input  logic [3:0]   head_stale,
  input  logic [207:0] head_crossings,
  input  logic         slot_valid,
  output logic [3:0]   pop,
  output logic [3:0]   rec_credit,
  output logic         stale_pulse,
  output logic         merge_valid,
  output logic [15:0]  crossing_valid,    // channel n, slot j at bit 4*n+j
  output logic [191:0] crossing_offset    // {lane, frac} of the same crossing at 12*(4*n+j)
);

  logic [3:0]  take;
  logic [3:0]  discard;
  logic        merge_valid_q;
  logic [3:0]  take_q;
  logic [3:0]  credit_q;
  logic        stale_q;

  // SLOT MATCH
  for (genvar n = 0; n < 4; n++) begin : g_channel
    logic        take_here;
    logic        record_clk;
    logic [51:0] record_q;

    assign take_here = slot_valid & head_valid[n] & head_match[n];
    assign take[n] = take_here;
    assign discard[n] = slot_valid & head_valid[n] & head_stale[n];

    // MERGE REGISTER
    clock_gate u_gate (
      .clk       (clk),
      .enable    (take_here),
      .test_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= head_crossings[52*n+51:52*n];
    end

    for (genvar j = 0; j < 4; j++) begin : g_crossing
      assign crossing_valid[4*n+j] = take_q[n] & record_q[13*j+12];
      assign crossing_offset[12*(4*n+j)+11:12*(4*n+j)] = record_q[13*j+11:13*j];
    end
  end

  assign pop = take | discard;

  // CREDITS AND STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid_q <= 1'b0;
      take_q <= 4'b0000;
      credit_q <= 4'b0000;
      stale_q <= 1'b0;
    end else begin
      merge_valid_q <= slot_valid;
      take_q <= take;
      credit_q <= pop;
      stale_q <= |discard;
    end
  end

  assign merge_valid = merge_valid_q;
  assign rec_credit = credit_q;
  assign stale_pulse = stale_q;

endmodule
