// Spine of the trigger: record merge, qualification, event output, time base and first ring node.
module trig_spine (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   rec_valid,
  input  logic [255:0] rec_data,
  output logic [3:0]   rec_credit,
  input  logic         timebase_sync,
  output logic [3:0]   timebase_align,
  output logic         trg_valid,
  output logic [63:0]  trg_event,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  // RESETS
  logic rst;
  logic ring_rst;
  logic core_rst_ring;

  reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_reset_core_ring (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_ring)
  );

  reset_sync u_reset_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // RING NODE AND REGISTERS
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [15:0] acc_wdata;
  logic [15:0] acc_rdata;
  logic        acc_error;
  logic        cfg_rise;
  logic        cfg_fall;
  logic        cfg_coinc_enable;
  logic        cfg_seq_enable;
  logic [3:0]  cfg_source;
  logic [3:0]  cfg_coinc_mask;
  logic [19:0] cfg_holdoff;
  logic [9:0]  cfg_coinc_window;
  logic [1:0]  cfg_seq_a_channel;
  logic        cfg_seq_a_slope;
  logic [1:0]  cfg_seq_b_channel;
  logic        cfg_seq_b_slope;
  logic [15:0] cfg_seq_window;
  logic        stale_pulse;
  logic        event_pulse;
  logic        event_open;

  ring_node u_ring_node (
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

  spine_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .acc_error         (acc_error),
    .cfg_rise          (cfg_rise),
    .cfg_fall          (cfg_fall),
    .cfg_coinc_enable  (cfg_coinc_enable),
    .cfg_seq_enable    (cfg_seq_enable),
    .cfg_source        (cfg_source),
    .cfg_coinc_mask    (cfg_coinc_mask),
    .cfg_holdoff       (cfg_holdoff),
    .cfg_coinc_window  (cfg_coinc_window),
    .cfg_seq_a_channel (cfg_seq_a_channel),
    .cfg_seq_a_slope   (cfg_seq_a_slope),
    .cfg_seq_b_channel (cfg_seq_b_channel),
    .cfg_seq_b_slope   (cfg_seq_b_slope),
    .cfg_seq_window    (cfg_seq_window),
    .event_open        (event_open),
    .stale_pulse       (stale_pulse),
    .event_pulse       (event_pulse)
  );

  // TIME BASE
  logic        slot_valid;
  logic [11:0] next_slot_stamp;
  logic [47:0] event_cycle;

  spine_timebase u_timebase (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .timebase_sync   (timebase_sync),
    .timebase_align  (timebase_align),
    .slot_valid      (slot_valid),
    .next_slot_stamp (next_slot_stamp),
    .event_cycle     (event_cycle)
  );

  // RECORD INPUTS
  logic [3:0]   pop;
  logic [3:0]   head_valid;
  logic [3:0]   head_match;
  logic [3:0]   head_stale;
  logic [207:0] head_crossings;

  for (genvar n = 0; n < 4; n++) begin : g_input
    spine_input u_input (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .rec_valid       (rec_valid[n]),
      .rec_data        (rec_data[64*n+63:64*n]),
      .next_slot_stamp (next_slot_stamp),
      .pop             (pop[n]),
      .head_valid      (head_valid[n]),
      .head_match      (head_match[n]),
      .head_stale      (head_stale[n]),
      .head_crossings  (head_crossings[52*n+51:52*n])
    );
  end

  // SLOT MERGE
  logic         merge_valid;
  logic [15:0]  crossing_valid;
  logic [191:0] crossing_offset;

  spine_merge u_merge (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_match      (head_match),
    .head_stale      (head_stale),
    .head_crossings  (head_crossings),
    .slot_valid      (slot_valid),
    .pop             (pop),
    .rec_credit      (rec_credit),
    .stale_pulse     (stale_pulse),
    .merge_valid     (merge_valid),
    .crossing_valid  (crossing_valid),
    .crossing_offset (crossing_offset)
  );

  // QUALIFICATION
  logic [103:0] history_cycles;
  logic [95:0]  history_offset;
  logic [15:0]  candidate;
  logic [1:0]   need_arm;
  logic         sequence_event;
  logic [191:0] candidate_offset;
  logic [119:0] precedes;
  logic [12:0]  arm_cycles;
  logic [11:0]  arm_offset;
  logic [12:0]  arm_cycles_next;
  logic [11:0]  arm_offset_next;

  spine_history u_history (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .merge_valid     (merge_valid),
    .crossing_valid  (crossing_valid),
    .crossing_offset (crossing_offset),
    .history_cycles  (history_cycles),
    .history_offset  (history_offset)
  );

  spine_qualify u_qualify (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .crossing_valid    (crossing_valid),
    .crossing_offset   (crossing_offset),
    .history_cycles    (history_cycles),
    .history_offset    (history_offset),
    .cfg_rise          (cfg_rise),
    .cfg_fall          (cfg_fall),
    .cfg_coinc_enable  (cfg_coinc_enable),
    .cfg_seq_enable    (cfg_seq_enable),
    .cfg_source        (cfg_source),
    .cfg_coinc_mask    (cfg_coinc_mask),
    .cfg_coinc_window  (cfg_coinc_window),
    .cfg_seq_a_channel (cfg_seq_a_channel),
    .cfg_seq_a_slope   (cfg_seq_a_slope),
    .cfg_seq_b_channel (cfg_seq_b_channel),
    .cfg_seq_b_slope   (cfg_seq_b_slope),
    .cfg_seq_window    (cfg_seq_window),
    .candidate         (candidate),
    .need_arm          (need_arm),
    .sequence_event    (sequence_event),
    .candidate_offset  (candidate_offset),
    .precedes          (precedes),
    .arm_cycles        (arm_cycles),
    .arm_offset        (arm_offset),
    .arm_cycles_next   (arm_cycles_next),
    .arm_offset_next   (arm_offset_next)
  );

  // EVENT
  spine_event u_event (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .candidate        (candidate),
    .need_arm         (need_arm),
    .sequence_event   (sequence_event),
    .candidate_offset (candidate_offset),
    .precedes         (precedes),
    .arm_cycles       (arm_cycles),
    .arm_offset       (arm_offset),
    .arm_cycles_next  (arm_cycles_next),
    .arm_offset_next  (arm_offset_next),
    .event_cycle      (event_cycle),
    .cfg_holdoff      (cfg_holdoff),
    .event_open       (event_open),
    .trg_valid        (trg_valid),
    .trg_event        (trg_event)
  );

  assign event_pulse = trg_valid;

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 3'b000;

endmodule
