// Latest crossing of each channel and slope before the slot in the merge register.
module spine_history (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         merge_valid,
  input  logic [15:0]  crossing_valid,
  input  logic [191:0] crossing_offset,
  output logic [103:0] history_cycles,   // entry 2*channel+slope at 13*entry
  output logic [95:0]  history_offset    // same entry at 12*entry
);

  // A crossing k slots back has cycles = k. The count stops at NONE, which is
  // older than any window and also marks an entry that never saw a crossing.
  localparam logic [12:0] NONE = 13'h1fff;

  for (genvar h = 0; h < 8; h++) begin : g_entry
    localparam int FIRST = 2 * h;
    localparam int SECOND = 2 * h + 1;

    logic        present;
    logic [11:0] latest;
    logic        entry_enable;
    logic        entry_clk;
    logic [12:0] cycles_q;
    logic [11:0] offset_q;

    // LATEST CROSSING OF THE SLOT
    assign present = crossing_valid[FIRST] | crossing_valid[SECOND];
    assign latest = crossing_valid[SECOND] ? crossing_offset[12*SECOND+11:12*SECOND]
                                           : crossing_offset[12*FIRST+11:12*FIRST];

    // ENTRY UPDATE
    assign entry_enable = rst | (merge_valid & (present | (cycles_q != NONE)));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        cycles_q <= NONE;
      end else if (present) begin
        cycles_q <= 13'd1;
      end else if (cycles_q != NONE) begin
        cycles_q <= cycles_q + 13'd1;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (present) begin
        offset_q <= latest;
      end
    end

    assign history_cycles[13*h+12:13*h] = cycles_q;
    assign history_offset[12*h+11:12*h] = offset_q;
  end

endmodule
