// Input register of the crossing path, with the stamp counter and align flags.
module chan_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         smp_valid,
  input  logic [191:0] smp_data,
  input  logic         timebase_align,
  input  logic         cfg_rec_enable,
  output logic         word_valid,
  output logic [191:0] word_data,
  output logic [11:0]  word_stamp,
  output logic         word_record     // word may give a record
);

  logic        align_q;
  logic        aligned_q;              // an align pulse came before this word
  logic        enable_q;
  logic [11:0] stamp_next;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    word_data <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      align_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      word_valid <= smp_valid;
      align_q <= timebase_align;
      enable_q <= cfg_rec_enable;
    end
  end

  // STAMP
  // The word sampled with the align pulse gets stamp 0, so the pulse selects
  // the stamp after its flop instead of clearing the counter.
  assign word_stamp = align_q ? 12'd0 : stamp_next;

  always_ff @(posedge clk) begin
    stamp_next <= word_stamp + 12'd1;
  end

  // ALIGN SEEN
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_q <= 1'b0;
    end else if (align_q) begin
      aligned_q <= 1'b1;
    end
  end

  assign word_record = enable_q & (align_q | aligned_q);

endmodule
