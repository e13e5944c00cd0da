// Crossing path of a channel, from the sample pins to the record port.
module chan_xpath (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         smp_valid,
  input  logic [191:0] smp_data,
  input  logic         timebase_align,
  output logic         word_valid,
  output logic [191:0] word_data,
  input  logic         band_load,
  input  logic [11:0]  band_upper,
  input  logic [11:0]  band_lower,
  input  logic         cfg_rec_enable,
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  input  logic         rec_credit,
  output logic         queue_overflow_pulse
);

  logic [11:0]  word_stamp;
  logic         word_record;

  logic         compare_valid;
  logic         compare_record;
  logic [15:0]  compare_high;
  logic [15:0]  compare_low;
  logic         compare_prev_high;
  logic         compare_prev_low;
  logic [191:0] compare_data;
  logic [11:0]  compare_prev;
  logic [11:0]  compare_upper;
  logic [11:0]  compare_lower;
  logic [11:0]  compare_stamp;

  logic         arming_valid;
  logic [15:0]  arming_rise;
  logic [15:0]  arming_fall;
  logic [191:0] arming_data;
  logic [11:0]  arming_prev;
  logic [11:0]  arming_upper;
  logic [11:0]  arming_lower;
  logic [11:0]  arming_stamp;

  logic [3:0]   select_valid;
  logic [15:0]  select_lane;
  logic [47:0]  select_before;
  logic [47:0]  select_at;
  logic [11:0]  select_upper;
  logic [11:0]  select_lower;
  logic [11:0]  select_stamp;

  logic         operand_record;
  logic [11:0]  operand_stamp;
  logic [3:0]   operand_valid;
  logic [15:0]  operand_lane;
  logic [47:0]  operand_numerator;
  logic [47:0]  operand_denominator;
  logic [55:0]  operand_triple;

  logic [3:0]   slot_valid;
  logic [15:0]  slot_lane;
  logic [31:0]  slot_fraction;

  logic         record_valid;
  logic [63:0]  record_data;

  // STAGE 1: INPUT REGISTER
  chan_input u_input (
    .clk            (clk),
    .rst            (rst),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .timebase_align (timebase_align),
    .cfg_rec_enable (cfg_rec_enable),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_stamp     (word_stamp),
    .word_record    (word_record)
  );

  // STAGE 2: LANE COMPARE
  chan_compare u_compare (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_stamp        (word_stamp),
    .word_record       (word_record),
    .band_load         (band_load),
    .band_upper        (band_upper),
    .band_lower        (band_lower),
    .compare_valid     (compare_valid),
    .compare_record    (compare_record),
    .compare_high      (compare_high),
    .compare_low       (compare_low),
    .compare_prev_high (compare_prev_high),
    .compare_prev_low  (compare_prev_low),
    .compare_data      (compare_data),
    .compare_prev      (compare_prev),
    .compare_upper     (compare_upper),
    .compare_lower     (compare_lower),
    .compare_stamp     (compare_stamp)
  );

  // STAGES 3 AND 4: ARMING SCAN
  chan_arming u_arming (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .compare_valid     (compare_valid),
    .compare_record    (compare_record),
    .compare_high      (compare_high),
    .compare_low       (compare_low),
    .compare_prev_high (compare_prev_high),
    .compare_prev_low  (compare_prev_low),
    .compare_data      (compare_data),
    .compare_prev      (compare_prev),
    .compare_upper     (compare_upper),
    .compare_lower     (compare_lower),
    .compare_stamp     (compare_stamp),
    .arming_valid      (arming_valid),
    .arming_rise       (arming_rise),
    .arming_fall       (arming_fall),
    .arming_data       (arming_data),
    .arming_prev       (arming_prev),
    .arming_upper      (arming_upper),
    .arming_lower      (arming_lower),
    .arming_stamp      (arming_stamp)
  );

  // STAGE 5: FIRST-K SELECT AND OPERAND MUX
  chan_select u_select (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .arming_valid  (arming_valid),
    .arming_rise   (arming_rise),
    .arming_fall   (arming_fall),
    .arming_data   (arming_data),
    .arming_prev   (arming_prev),
    .arming_upper  (arming_upper),
    .arming_lower  (arming_lower),
    .arming_stamp  (arming_stamp),
    .select_valid  (select_valid),
    .select_lane   (select_lane),
    .select_before (select_before),
    .select_at     (select_at),
    .select_upper  (select_upper),
    .select_lower  (select_lower),
    .select_stamp  (select_stamp)
  );

  // STAGE 6: DIVIDER OPERANDS
  chan_operand u_operand (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .select_valid        (select_valid),
    .select_lane         (select_lane),
    .select_before       (select_before),
    .select_at           (select_at),
    .select_upper        (select_upper),
    .select_lower        (select_lower),
    .select_stamp        (select_stamp),
    .operand_record      (operand_record),
    .operand_stamp       (operand_stamp),
    .operand_valid       (operand_valid),
    .operand_lane        (operand_lane),
    .operand_numerator   (operand_numerator),
    .operand_denominator (operand_denominator),
    .operand_triple      (operand_triple)
  );

  // STAGES 7 TO 10: INTERPOLATORS
  for (genvar j = 0; j < 4; j++) begin : interp
    chan_interp u_interp (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .in_valid       (operand_valid[j]),
      .in_lane        (operand_lane[4*j +: 4]),
      .in_numerator   (operand_numerator[12*j +: 12]),
      .in_denominator (operand_denominator[12*j +: 12]),
      .in_triple      (operand_triple[14*j +: 14]),
      .out_valid      (slot_valid[j]),
      .out_lane       (slot_lane[4*j +: 4]),
      .out_fraction   (slot_fraction[8*j +: 8])
    );
  end

  // STAGE 11: RECORD BUILD
  chan_record u_record (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .operand_record (operand_record),
    .operand_stamp  (operand_stamp),
    .slot_valid     (slot_valid),
    .slot_lane      (slot_lane),
    .slot_fraction  (slot_fraction),
    .record_valid   (record_valid),
    .record_data    (record_data)
  );

  // STAGES 12 TO 14: QUEUE AND RECORD PORT
  chan_queue u_queue (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .record_valid         (record_valid),
    .record_data          (record_data),
    .rec_credit           (rec_credit),
    .rec_valid            (rec_valid),
    .rec_data             (rec_data),
    .queue_overflow_pulse (queue_overflow_pulse)
  );

endmodule
