// Crossing record from the stamp of the word and its four slots.
module chan_record (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        operand_record,
  input  logic [11:0] operand_stamp,
  input  logic [3:0]  slot_valid,
  input  logic [15:0] slot_lane,            // slot j in [4*j+3:4*j]
  input  logic [31:0] slot_fraction,        // slot j in [8*j+7:8*j]
  output logic        record_valid,
  output logic [63:0] record_data
);

  localparam int DELAY = 4;                 // divider stages

  logic [DELAY:0]       pending;
  logic [DELAY:0][11:0] stamp;
  logic [51:0]          slots;
  logic                 record_clk;

  // STAMP ALONGSIDE THE DIVIDERS
  assign pending[0] = operand_record;
  assign stamp[0] = operand_stamp;

  for (genvar d = 0; d < DELAY; d++) begin : delay
    logic        pending_q;
    logic [11:0] stamp_q;
    logic        stamp_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        pending_q <= 1'b0;
      end else begin
        pending_q <= pending[d];
      end
    end

    clock_gate u_stamp_gate (
      .clk       (clk),
      .enable    (pending[d]),
      .test_en   (scan_en),
      .gated_clk (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      stamp_q <= stamp[d];
    end

    assign pending[d+1] = pending_q;
    assign stamp[d+1] = stamp_q;
  end

  // SLOT FIELDS
  for (genvar j = 0; j < 4; j++) begin : slot
    assign slots[13*j +: 13] = slot_valid[j] ? {1'b1, slot_lane[4*j +: 4], slot_fraction[8*j +: 8]} : 13'd0;
  end

  // Gate simulation starts from random state, so the checks wait for the first reset
  logic [15:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed_q <= 16'hA5C3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed_q == 16'hA5C3) begin
      assert (pending[DELAY] == (|slot_valid));
    end
  end

  // RECORD REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= pending[DELAY];
    end
  end

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (pending[DELAY]),
    .test_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_data <= {stamp[DELAY], slots};
  end

endmodule
