// Channel partition of the edge trigger.
module trig_channel (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         smp_valid,
  input  logic [191:0] smp_data,
  input  logic         timebase_align,
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  input  logic         rec_credit,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // RESETS
  logic rst;
  logic core_rst_ring;
  logic ring_rst;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_rst_core_ring (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_ring)
  );

  reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // CROSSING PATH
  logic         word_valid;
  logic [191:0] word_data;
  logic         band_load;
  logic [11:0]  band_upper;
  logic [11:0]  band_lower;
  logic         cfg_rec_enable;
  logic         queue_overflow_pulse;

  chan_xpath u_xpath (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .smp_valid            (smp_valid),
    .smp_data             (smp_data),
    .timebase_align       (timebase_align),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .band_load            (band_load),
    .band_upper           (band_upper),
    .band_lower           (band_lower),
    .cfg_rec_enable       (cfg_rec_enable),
    .rec_valid            (rec_valid),
    .rec_data             (rec_data),
    .rec_credit           (rec_credit),
    .queue_overflow_pulse (queue_overflow_pulse)
  );

  // HISTOGRAM AND BAND
  logic [23:0] cfg_window;
  logic [15:0] cfg_min_count;
  logic [11:0] cfg_floor;
  logic [11:0] cfg_init_mid;
  logic [11:0] top_level;
  logic [11:0] base_level;
  logic [11:0] upper_in_force;
  logic [11:0] lower_in_force;
  logic        result_seen;
  logic        last_no_result;

  chan_hist u_hist (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .cfg_window     (cfg_window),
    .cfg_min_count  (cfg_min_count),
    .cfg_floor      (cfg_floor),
    .cfg_init_mid   (cfg_init_mid),
    .band_load      (band_load),
    .band_upper     (band_upper),
    .band_lower     (band_lower),
    .top_level      (top_level),
    .base_level     (base_level),
    .upper_in_force (upper_in_force),
    .lower_in_force (lower_in_force),
    .result_seen    (result_seen),
    .last_no_result (last_no_result)
  );

  // REGISTER RING
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [15:0] acc_wdata;
  logic [15:0] acc_rdata;
  logic        acc_error;

  ring_node u_ring (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .core_rst_ring (core_rst_ring),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (ring_out_valid),
    .out_data      (ring_out_data),
    .clk           (clk),
    .rst           (rst),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (acc_rdata),
    .acc_error     (acc_error)
  );

  chan_regs u_regs (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .acc_valid            (acc_valid),
    .acc_write            (acc_write),
    .acc_addr             (acc_addr),
    .acc_wdata            (acc_wdata),
    .acc_rdata            (acc_rdata),
    .acc_error            (acc_error),
    .cfg_rec_enable       (cfg_rec_enable),
    .cfg_window           (cfg_window),
    .cfg_min_count        (cfg_min_count),
    .cfg_floor            (cfg_floor),
    .cfg_init_mid         (cfg_init_mid),
    .top_level            (top_level),
    .base_level           (base_level),
    .band_upper           (upper_in_force),
    .band_lower           (lower_in_force),
    .result_seen          (result_seen),
    .last_no_result       (last_no_result),
    .queue_overflow_pulse (queue_overflow_pulse)
  );

  // Chains are stitched after placement
  assign scan_out = 5'd0;

endmodule
