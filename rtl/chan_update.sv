// Histogram read-modify-write with bank tags and forwarding of in-flight counts.
module chan_update (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [191:0] word_data,
  input  logic         running,
  input  logic         bank,
  input  logic [3:0]   lane,
  output logic         read_enable,
  output logic         read_bank,
  output logic [6:0]   read_address,
  input  logic [63:0]  read_data0,
  input  logic [63:0]  read_data1,
  output logic         write_enable,
  output logic         write_bank,
  output logic [6:0]   write_address,
  output logic         write_half,
  output logic [31:0]  write_count
);

  // LANE SELECT
  logic [7:0] lane_bin [16];

  for (genvar i = 0; i < 16; i++) begin : g_lane
    assign lane_bin[i] = word_data[12*i+4 +: 8];
  end

  // BIN REGISTER
  logic       take;
  logic       valid1;
  logic       bank1;
  logic [7:0] bin1;
  logic       clock1;

  assign take = word_valid & running;

  clock_gate u_gate1 (
    .clk       (clk),
    .enable    (take),
    .test_en   (scan_en),
    .gated_clk (clock1)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= take;
    end
  end

  always_ff @(posedge clock1) begin
    bin1 <= lane_bin[lane];
    bank1 <= bank;
  end

  assign read_enable = valid1;
  assign read_bank = bank1;
  assign read_address = bin1[7:1];

  // READ ADDRESS
  logic       valid2;
  logic       bank2;
  logic [7:0] bin2;
  logic       clock2;

  clock_gate u_gate2 (
    .clk       (clk),
    .enable    (valid1),
    .test_en   (scan_en),
    .gated_clk (clock2)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clock2) begin
    bin2 <= bin1;
    bank2 <= bank1;
  end

  // READ DATA AND FORWARDING
  // Counts stay below 2^24 because a window is shorter than 2^24 cycles, so
  // only the low 24 bits of a count are carried and the top byte is written 0.
  logic        valid3;
  logic        bank3;
  logic [7:0]  bin3;
  logic [23:0] count3;
  logic        chain3;
  logic        clock3;
  logic        valid4;
  logic        bank4;
  logic [7:0]  bin4;
  logic [11:0] low4;
  logic [11:0] high4;
  logic        carry4;
  logic [23:0] sum4;
  logic        valid5;
  logic        bank5;
  logic [7:0]  bin5;
  logic [23:0] sum5;
  logic [63:0] read_word;
  logic [23:0] read_count;
  logic [23:0] count_next;
  logic        hit3;
  logic        hit4;
  logic        hit5;

  assign read_word = bank2 ? read_data1 : read_data0;
  assign read_count = bin2[0] ? read_word[55:32] : read_word[23:0];

  // The read of stage 2 missed the writes of the three updates ahead of
  // it: stage 5 writes at the same edge as the read, stages 4 and 3 later.
  assign hit3 = valid3 & (bank3 == bank2) & (bin3 == bin2);
  assign hit4 = valid4 & (bank4 == bank2) & (bin4 == bin2);
  assign hit5 = valid5 & (bank5 == bank2) & (bin5 == bin2);
  assign count_next = hit4 ? sum4 : (hit5 ? sum5 : read_count);

  clock_gate u_gate3 (
    .clk       (clk),
    .enable    (valid2),
    .test_en   (scan_en),
    .gated_clk (clock3)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clock3) begin
    bin3 <= bin2;
    bank3 <= bank2;
    count3 <= count_next;
    chain3 <= hit3;
  end

  // INCREMENT
  // The increment is split at bit 12: the carry out of the low half reaches
  // the high half one cycle later, in stage 4, so no 24-bit carry chain
  // closes the loop that a run of updates on one bin takes through stage 4.
  logic [23:0] operand;
  logic        clock4;

  assign operand = chain3 ? sum4 : count3;

  clock_gate u_gate4 (
    .clk       (clk),
    .enable    (valid3),
    .test_en   (scan_en),
    .gated_clk (clock4)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clock4) begin
    bin4 <= bin3;
    bank4 <= bank3;
    low4 <= operand[11:0] + 12'd1;
    carry4 <= &operand[11:0];
    high4 <= operand[23:12];
  end

  assign sum4 = {high4 + {11'd0, carry4}, low4};

  // WRITE
  assign write_enable = valid4;
  assign write_bank = bank4;
  assign write_address = bin4[7:1];
  assign write_half = bin4[0];
  assign write_count = {8'd0, sum4};

  // LAST WRITE
  logic clock5;

  clock_gate u_gate5 (
    .clk       (clk),
    .enable    (valid4),
    .test_en   (scan_en),
    .gated_clk (clock5)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clock5) begin
    bin5 <= bin4;
    bank5 <= bank4;
    sum5 <= sum4;
  end

endmodule
