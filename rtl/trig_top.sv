// Top level of the edge trigger: four channel partitions around the spine.
module trig_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         ch0_smp_valid,
  input  logic [191:0] ch0_smp_data,
  input  logic         ch1_smp_valid,
  input  logic [191:0] ch1_smp_data,
  input  logic         ch2_smp_valid,
  input  logic [191:0] ch2_smp_data,
  input  logic         ch3_smp_valid,
  input  logic [191:0] ch3_smp_data,
  input  logic         timebase_sync,
  output logic         trg_valid,
  output logic [63:0]  trg_event,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  logic [3:0]   rec_valid;
  logic [255:0] rec_data;
  logic [3:0]   rec_credit;
  logic [3:0]   timebase_align;
  logic [4:0]   ring_valid;      // word leaving node n: the spine, then u_ch0 to u_ch3
  logic [79:0]  ring_data;

  // SPINE
  trig_spine u_spine (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_credit     (rec_credit),
    .timebase_sync  (timebase_sync),
    .timebase_align (timebase_align),
    .trg_valid      (trg_valid),
    .trg_event      (trg_event),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[15:0]),
    .scan_in        (scan_in[22:20]),
    .scan_out       (scan_out[22:20])
  );

  // CHANNELS
  trig_channel u_ch0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (ch0_smp_valid),
    .smp_data       (ch0_smp_data),
    .timebase_align (timebase_align[0]),
    .rec_valid      (rec_valid[0]),
    .rec_data       (rec_data[63:0]),
    .rec_credit     (rec_credit[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[15:0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[31:16]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4:0]),
    .scan_out       (scan_out[4:0])
  );

  trig_channel u_ch1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (ch1_smp_valid),
    .smp_data       (ch1_smp_data),
    .timebase_align (timebase_align[1]),
    .rec_valid      (rec_valid[1]),
    .rec_data       (rec_data[127:64]),
    .rec_credit     (rec_credit[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[31:16]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[47:32]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5])
  );

  trig_channel u_ch2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (ch2_smp_valid),
    .smp_data       (ch2_smp_data),
    .timebase_align (timebase_align[2]),
    .rec_valid      (rec_valid[2]),
    .rec_data       (rec_data[191:128]),
    .rec_credit     (rec_credit[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[47:32]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[63:48]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10])
  );

  trig_channel u_ch3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (ch3_smp_valid),
    .smp_data       (ch3_smp_data),
    .timebase_align (timebase_align[3]),
    .rec_valid      (rec_valid[3]),
    .rec_data       (rec_data[255:192]),
    .rec_credit     (rec_credit[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[63:48]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[79:64]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15])
  );

  // RING OUTPUT
  assign ring_out_valid = ring_valid[4];
  assign ring_out_data = ring_data[79:64];

endmodule
