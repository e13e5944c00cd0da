module trig_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int EVENT_DEPTH = 1 << 16;
  localparam int RING_DEPTH = 1 << 12;
  localparam int EXPECT_DEPTH = 1 << 12;
  localparam int ORIGIN_DEPTH = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int LOOK_AHEAD = 8;
  localparam int RING_TIMEOUT = 200;
  localparam int LATENCY_BOUND = 24;
  localparam int LATE_LIMIT = 64;           // an expected event not seen this long after its word is missing
  localparam int FLUSH_MARGIN = 30;         // events of words this close before a core reset may be lost
  localparam int MODEL_SPAN = 8000;         // the default band holds until edge 8,322 after a core reset
  localparam int REFRESH_SPAN = 5000;
  localparam int RESET_SETTLE = 6;          // in-flight events may leave until this edge after rst_n is low
  localparam logic [11:0] DEFAULT_UPPER = 12'd2064;
  localparam logic [11:0] DEFAULT_LOWER = 12'd2032;
  localparam logic [1:0] ARM_NONE = 2'd0;
  localparam logic [1:0] ARM_LOW = 2'd1;
  localparam logic [1:0] ARM_HIGH = 2'd2;
  localparam logic [1:0] STATUS_REQUEST = 2'b00;
  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_RESET = 2'b10;
  localparam logic [1:0] STATUS_NONE = 2'b11;
  localparam int EXPECT_DONE = 0;
  localparam int EXPECT_DONE_OR_RESET = 1;
  localparam int EXPECT_RESET = 2;
  localparam int CALIBRATE_DEPTH = 1024;
  localparam logic [3:0] FRAME_LANDS = 4'd1;       // a spine write that lands at the end of its slot's cycle
  localparam logic [3:0] FRAME_AFTER_RESET = 4'd2; // a read in the first ring cycle allowed after a reset
  localparam logic [3:0] FRAME_CALIBRATE = 4'd3;   // a spine write whose landing the event it arms gives
  localparam int LANDING_LEAD = 80;                // edges ahead of its landing that such a write starts
  localparam int RING_PERIOD_EDGES = 10;           // clk edges in a ring_clk period at 1 ns
  localparam int RING_RESET_EDGES = 40;            // the ring reset's minimum length in clk edges at 1 ns

  // PINS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [22:0]  scan_in = '0;
  wire  [22:0]  scan_out;
  logic         smp_valid [4];
  logic [191:0] smp_data [4];
  logic         timebase_sync = 1'b0;
  wire          trg_valid;
  wire  [63:0]  trg_event;
  wire          ring_in_valid;
  wire  [15:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;

  trig_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ch0_smp_valid  (smp_valid[0]),
    .ch0_smp_data   (smp_data[0]),
    .ch1_smp_valid  (smp_valid[1]),
    .ch1_smp_data   (smp_data[1]),
    .ch2_smp_valid  (smp_valid[2]),
    .ch2_smp_data   (smp_data[2]),
    .ch3_smp_valid  (smp_valid[3]),
    .ch3_smp_data   (smp_data[3]),
    .timebase_sync  (timebase_sync),
    .trg_valid      (trg_valid),
    .trg_event      (trg_event),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  ring_master u_ring (
    .ring_clk  (ring_clk),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // RUN STATE
  string test_name = "";
  string case_dir = "";
  bit    case_mode = 1'b0;
  bit    quick = 1'b0;
  int    error_count = 0;
  int    edge_number = -1;              // last rising clk edge
  int    watchdog_edge = 400000;
  real   period_ns = 1.0;
  real   ring_stretch_ns = 0.0;
  int    events_seen = 0;
  int    events_since_reset = 0;
  int    latency_max = -1;
  int    latency_min = 1 << 30;
  int    latency_unknown = 0;
  int    frames_sent = 0;
  int    frames_good = 0;
  bit    finished = 1'b0;

  // WRITE LANDING
  // The clk edge at each recent ring_clk edge, and the calibrated number of clk edges from the ring edge that
  // samples a spine write's first word to the end of the cycle in which it lands, counted in the slots of
  // the event stage.
  localparam int RING_EDGE_DEPTH = 64;
  int ring_clock_edge [RING_EDGE_DEPTH];
  int ring_edges = 0;
  bit calibrating = 1'b0;
  bit landing_known = 1'b0;
  int calibration_edge = 0;
  int landing_delay = 0;

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
    ring_clock_edge[ring_edges % RING_EDGE_DEPTH] = edge_number;
  end

  // CLOCKS
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Ring edges stay on a quarter-nanosecond grid, away from every clk edge at 1 ns. A phase change
  // stretches one low phase by a multiple of 0.5 ns.
  initial begin
    #0.25;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #(5.0 + ring_stretch_ns);
      ring_stretch_ns = 0.0;
    end
  end

  // REPORTING
  task automatic report_error(input string message);
    error_count = error_count + 1;
    if (error_count <= ERROR_LIMIT) begin
      $display("error: edge %0d: %s", edge_number, message);
    end
  endtask

  function automatic string describe_event(input logic [63:0] value);
    string slope;
    string sequence_mark;
    slope = value[62] ? "fall" : "rise";
    sequence_mark = value[63] ? " seq" : "";
    return $sformatf("%h (c %0d lane %0d frac %0d ch %0d %s%s)", value, value[59:12], value[11:8], value[7:0],
                     value[61:60], slope, sequence_mark);
  endfunction

  // CORE RESET AND TIME BASE TRACKING
  // What the design sampled at each edge. A core reset sampled low first at edge a resets the logic at
  // a+2; released at edge r, the logic takes inputs from r+2 and the time base starts at r+18.
  bit core_low = 1'b1;
  bit core_reset_seen = 1'b0;
  int reset_low_edge = 0;
  int release_edge = -1000000;
  int origin_edge [ORIGIN_DEPTH];
  int origin_count = 0;

  task automatic add_origin(input int value);
    int position;
    if (origin_count == ORIGIN_DEPTH) begin
      for (int i = 1; i < ORIGIN_DEPTH; i++) begin
        origin_edge[i - 1] = origin_edge[i];
      end
      origin_count = origin_count - 1;
    end
    position = origin_count;
    while (position > 0 && origin_edge[position - 1] > value) begin
      origin_edge[position] = origin_edge[position - 1];
      position = position - 1;
    end
    origin_edge[position] = value;
    origin_count = origin_count + 1;
  endtask

  // Latest time-base origin at or before a word's edge
  task automatic find_origin(input int word_edge, output bit found, output int origin);
    found = 1'b0;
    origin = 0;
    for (int i = origin_count - 1; i >= 0 && !found; i--) begin
      if (origin_edge[i] <= word_edge) begin
        origin = origin_edge[i];
        found = 1'b1;
      end
    end
  endtask

  // RESET-RUN REFERENCE
  // After a core reset the band is INIT_MID 0x800 with FLOOR 0x10 until the load at edge 8,322, and the
  // spine passes only rising crossings of channel 0 with no holdoff. The event of a slot is then the
  // first rising crossing in channel 0's word.
  bit          model_enabled = 1'b0;
  bit          model_active = 1'b0;
  bit          model_expired = 1'b0;
  logic [1:0]  model_arm = ARM_NONE;
  logic [11:0] model_previous = '0;
  logic [63:0] expect_event [EXPECT_DEPTH];
  int          expect_word [EXPECT_DEPTH];
  bit          expect_optional [EXPECT_DEPTH];
  int          expect_head = 0;
  int          expect_tail = 0;
  int          expect_total = 0;

  task automatic scan_word(input logic [191:0] data, input logic [1:0] arm_before, input logic [11:0] previous,
                           output logic [1:0] arm_after, output bit found, output logic [3:0] lane,
                           output logic [7:0] fraction);
    logic [11:0] sample;
    logic [11:0] prior;
    logic [1:0]  flag;
    int          numerator;
    int          denominator;
    arm_after = arm_before;
    found = 1'b0;
    lane = '0;
    fraction = '0;
    for (int i = 0; i < 16; i++) begin
      sample = data[12*i +: 12];
      prior = (i == 0) ? previous : data[12*(i-1) +: 12];
      flag = (sample > DEFAULT_UPPER) ? ARM_HIGH : (sample < DEFAULT_LOWER) ? ARM_LOW : ARM_NONE;
      if (!found && flag == ARM_HIGH && arm_after == ARM_LOW) begin
        numerator = 256 * (int'(DEFAULT_UPPER) - int'(prior));
        denominator = int'(sample) - int'(prior);
        found = 1'b1;
        lane = 4'(i);
        fraction = 8'(numerator / denominator);
      end
      if (flag != ARM_NONE) begin
        arm_after = flag;
      end
    end
  endtask

  task automatic push_expected(input logic [63:0] value, input int word_edge);
    if (expect_tail - expect_head >= EXPECT_DEPTH) begin
      report_error("bench: expected-event buffer full");
    end else begin
      expect_event[expect_tail % EXPECT_DEPTH] = value;
      expect_word[expect_tail % EXPECT_DEPTH] = word_edge;
      expect_optional[expect_tail % EXPECT_DEPTH] = 1'b0;
      expect_tail = expect_tail + 1;
      expect_total = expect_total + 1;
    end
  endtask

  task automatic model_word(input int word_edge);
    bit         found;
    bit         timed;
    logic [1:0] arm_after;
    logic [3:0] lane;
    logic [7:0] fraction;
    int         origin;
    longint     cycle;
    scan_word(smp_data[0], model_arm, model_previous, arm_after, found, lane, fraction);
    model_arm = arm_after;
    model_previous = smp_data[0][191:180];
    find_origin(word_edge, timed, origin);
    if (found && timed) begin
      cycle = longint'(word_edge) - longint'(origin);
      push_expected({4'b0000, cycle[47:0], lane, fraction}, word_edge);
    end
  endtask

  // Events of the last words before a reset may or may not leave before the spine is reset
  task automatic mark_flushable(input int low_edge);
    for (int i = expect_head; i < expect_tail; i++) begin
      if (expect_word[i % EXPECT_DEPTH] > low_edge - FLUSH_MARGIN) begin
        expect_optional[i % EXPECT_DEPTH] = 1'b1;
      end
    end
  endtask

  task automatic drop_pending(input string reason);
    while (expect_head < expect_tail) begin
      if (!expect_optional[expect_head % EXPECT_DEPTH]) begin
        report_error($sformatf("missing event %s of the word at edge %0d (%s)",
                               describe_event(expect_event[expect_head % EXPECT_DEPTH]),
                               expect_word[expect_head % EXPECT_DEPTH], reason));
      end
      expect_head = expect_head + 1;
    end
  endtask

  // EDGE BOOKKEEPING
  always @(posedge clk) begin
    edge_number = edge_number + 1;

    if (rst_n !== 1'b1) begin
      if (!core_low) begin
        core_low = 1'b1;
        reset_low_edge = edge_number;
        origin_count = 0;
        mark_flushable(edge_number);
      end
      if (edge_number - reset_low_edge == 2) begin
        events_since_reset = 0;
        model_arm = ARM_NONE;
      end
      if (edge_number - reset_low_edge == RESET_SETTLE) begin
        core_reset_seen = 1'b1;
        drop_pending("lost at a core reset");
      end
    end else if (core_low) begin
      core_low = 1'b0;
      release_edge = edge_number;
      model_arm = ARM_NONE;
      model_previous = '0;
      add_origin(edge_number + 18);
      model_active = model_enabled;
    end

    if (!core_low && timebase_sync === 1'b1 && edge_number >= release_edge + 2) begin
      add_origin(edge_number + 2);
    end

    if (model_active && !core_low && edge_number >= release_edge + 2) begin
      if (edge_number >= release_edge + MODEL_SPAN) begin
        model_active = 1'b0;
        model_expired = 1'b1;
      end else if (smp_valid[0] === 1'b1) begin
        model_word(edge_number);
      end
    end
  end

  // CASE DATA
  logic [800:0] stim_memory [STIM_DEPTH];
  logic [64:0]  event_memory [EVENT_DEPTH];
  logic [112:0] ring_memory [RING_DEPTH];
  logic [32:0]  word_memory [1];
  int           stim_count = 0;
  int           event_count = 0;
  int           ring_count = 0;
  int           end_edge = 0;
  int           event_index = 0;
  longint       traffic_words = 0;
  int           traffic_first = -1;
  int           traffic_last = -1;
  int           case_base = 0;                // the edge that samples the case's first stimulus line
  int           earlier_events = 0;           // expected events of a case played before this one

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic read_number(input string name, output bit ok, output int value);
    string path;
    path = {case_dir, name};
    ok = 1'b0;
    value = 0;
    if (!file_exists(path)) begin
      report_error($sformatf("missing %s", path));
    end else begin
      word_memory[0] = {1'b1, 32'h0};
      $readmemh(path, word_memory);
      if (word_memory[0][32] !== 1'b0) begin
        report_error($sformatf("no number in %s", path));
      end else begin
        ok = 1'b1;
        value = int'(word_memory[0][31:0]);
      end
    end
  endtask

  task automatic load_case(output bit ok);
    string path;
    bit    count_ok;
    bit    end_ok;
    int    declared;
    ok = 1'b1;

    // STIMULUS
    path = {case_dir, "stim.hex"};
    if (!file_exists(path)) begin
      report_error($sformatf("missing %s", path));
      ok = 1'b0;
    end else begin
      for (int i = 0; i < STIM_DEPTH; i++) begin
        stim_memory[i] = {1'b1, 800'h0};
      end
      $readmemh(path, stim_memory);
      stim_count = 0;
      while (stim_count < STIM_DEPTH && stim_memory[stim_count][800] === 1'b0) begin
        stim_count = stim_count + 1;
      end
      if (stim_count == STIM_DEPTH) begin
        report_error($sformatf("%s longer than %0d lines", path, STIM_DEPTH));
        ok = 1'b0;
      end else if (stim_count == 0) begin
        report_error($sformatf("%s has no lines", path));
        ok = 1'b0;
      end
      for (int i = 0; i < stim_count; i++) begin
        if (stim_memory[i][796:784] !== '0 || stim_memory[i][195:193] !== '0 || stim_memory[i][391:389] !== '0
            || stim_memory[i][587:585] !== '0 || stim_memory[i][783:781] !== '0 || $isunknown(stim_memory[i])) begin
          report_error($sformatf("%s line %0d: padding bits set or unknown digits", path, i));
          ok = 1'b0;
          break;
        end
      end
    end

    // EXPECTED EVENTS
    read_number("count.hex", count_ok, declared);
    read_number("end.hex", end_ok, end_edge);
    ok = ok && count_ok && end_ok;
    path = {case_dir, "events.hex"};
    if (!file_exists(path)) begin
      report_error($sformatf("missing %s", path));
      ok = 1'b0;
    end else begin
      for (int i = 0; i < EVENT_DEPTH; i++) begin
        event_memory[i] = {1'b1, 64'h0};
      end
      $readmemh(path, event_memory);
      event_count = 0;
      while (event_count < EVENT_DEPTH && event_memory[event_count][64] === 1'b0) begin
        event_count = event_count + 1;
      end
      if (count_ok && event_count != declared) begin
        report_error($sformatf("%s has %0d events, count.hex says %0d", path, event_count, declared));
        ok = 1'b0;
      end
    end

    // RING FRAMES
    path = {case_dir, "ring.hex"};
    if (!file_exists(path)) begin
      report_error($sformatf("missing %s", path));
      ok = 1'b0;
    end else begin
      for (int i = 0; i < RING_DEPTH; i++) begin
        ring_memory[i] = {1'b1, 112'h0};
      end
      $readmemh(path, ring_memory);
      ring_count = 0;
      while (ring_count < RING_DEPTH && ring_memory[ring_count][112] === 1'b0
             && ring_memory[ring_count][111:80] !== 32'hFFFF_FFFF) begin
        ring_count = ring_count + 1;
      end
      if (ring_count == RING_DEPTH || ring_memory[ring_count][112] !== 1'b0) begin
        report_error($sformatf("%s has no end line", path));
        ok = 1'b0;
      end
    end

    // TRAFFIC SPAN
    for (int i = 0; i < stim_count; i++) begin
      for (int ch = 0; ch < 4; ch++) begin
        if (stim_memory[i][799] && stim_memory[i][196*ch + 192]) begin
          traffic_words = traffic_words + 1;
          if (traffic_first < 0) begin
            traffic_first = i;
          end
          traffic_last = i;
        end
      end
    end
  endtask

  task automatic apply_stim(input logic [799:0] word);
    if ((rst_n === 1'b0 && word[799]) || (ring_rst_n === 1'b0 && word[798])) begin
      release_ring_edge = u_ring.ring_cycle + 1;
    end
    rst_n = word[799];
    ring_rst_n = word[798];
    timebase_sync = word[797];
    for (int ch = 0; ch < 4; ch++) begin
      smp_valid[ch] = word[196*ch + 192];
      smp_data[ch] = word[196*ch +: 192];
    end
  endtask

  // RESET-RUN TRAFFIC
  int          release_pattern = 0;
  int          pattern_release = 0;
  bit          traffic_on = 1'b0;
  bit          traffic_steady = 1'b0;
  logic [191:0] steady_data [4];

  task automatic random_channel0(output logic valid, output logic [191:0] data);
    int low;
    int high;
    int step_lane;
    int level;
    valid = ($urandom_range(0, 7) != 0);
    low = $urandom_range(0, 2031);
    high = $urandom_range(2065, 4095);
    step_lane = $urandom_range(0, 15);
    level = $urandom_range(0, 4095);
    case ($urandom_range(0, 4))
      0: begin
        for (int i = 0; i < 16; i++) begin
          data[12*i +: 12] = 12'(level);
        end
      end
      1: begin
        for (int i = 0; i < 16; i++) begin
          data[12*i +: 12] = 12'((i < step_lane) ? low : high);
        end
      end
      2: begin
        for (int i = 0; i < 16; i++) begin
          data[12*i +: 12] = 12'((i < step_lane) ? high : low);
        end
      end
      3: begin
        for (int i = 0; i < 16; i++) begin
          data[12*i +: 12] = 12'($urandom_range(0, 4095));
        end
      end
      default: begin
        for (int i = 0; i < 16; i++) begin
          data[12*i +: 12] = 12'($urandom_range(2024, 2072));
        end
      end
    endcase
  endtask

  task automatic drive_traffic(input int next_edge);
    logic         valid;
    logic [191:0] data;
    bit           hit;
    int           low;
    int           high;
    int           step_lane;
    logic         sync;
    release_word(release_pattern, next_edge - pattern_release, hit, valid, low, high, step_lane, sync);
    if (hit) begin
      for (int i = 0; i < 16; i++) begin
        data[12*i +: 12] = 12'((i < step_lane) ? low : high);
      end
    end else if (traffic_steady) begin
      valid = 1'b1;
      data = steady_data[0];
      sync = 1'b0;
    end else begin
      random_channel0(valid, data);
      sync = 1'b0;
    end
    smp_valid[0] = valid;
    smp_data[0] = data;
    timebase_sync = sync;
    for (int ch = 1; ch < 4; ch++) begin
      if (traffic_steady) begin
        smp_valid[ch] = 1'b1;
        smp_data[ch] = steady_data[ch];
      end else begin
        smp_valid[ch] = ($urandom_range(0, 15) != 0);
        for (int i = 0; i < 16; i++) begin
          smp_data[ch][12*i +: 12] = 12'($urandom_range(0, 4095));
        end
      end
    end
  endtask

  // INPUT DRIVE AND OUTPUT MONITOR
  // Both at the falling edge: outputs launched at edge n are seen by a receiver at edge n+1, and inputs
  // set here are sampled at edge n+1.
  always @(negedge clk) begin
    monitor_outputs(edge_number + 1);
    if (case_mode) begin
      if (edge_number + 1 - case_base < stim_count) begin
        apply_stim(stim_memory[edge_number + 1 - case_base][799:0]);
      end else begin
        apply_stim({4'b1100, 796'h0});
      end
    end else if (traffic_on) begin
      drive_traffic(edge_number + 1);
    end
    if (edge_number > watchdog_edge && !finished) begin
      report_error("watchdog: run did not finish");
      finish_run();
    end
  end

  task automatic monitor_outputs(input int arrival);
    if (core_reset_seen) begin
      if (trg_valid === 1'b1) begin
        handle_event(trg_event, arrival);
      end else if (trg_valid !== 1'b0) begin
        report_error("trg_valid unknown after reset");
      end
      if ($isunknown(scan_out)) begin
        report_error("scan_out unknown after reset");
      end
    end
    if (model_enabled) begin
      while (expect_head < expect_tail && expect_word[expect_head % EXPECT_DEPTH] + LATE_LIMIT < arrival) begin
        if (!expect_optional[expect_head % EXPECT_DEPTH]) begin
          report_error($sformatf("missing event %s of the word at edge %0d",
                                 describe_event(expect_event[expect_head % EXPECT_DEPTH]),
                                 expect_word[expect_head % EXPECT_DEPTH]));
        end
        expect_head = expect_head + 1;
      end
    end
  endtask

  task automatic handle_event(input logic [63:0] value, input int arrival);
    longint cycle;
    int     latency;
    int     matched_word;
    int     skip;
    bit     placed;
    matched_word = -1;
    events_seen = events_seen + 1;
    events_since_reset = events_since_reset + 1;
    if ($isunknown(value)) begin
      report_error($sformatf("trg_event unknown while trg_valid: %h", value));
    end

    // NO EVENT FROM TRAFFIC SAMPLED IN RESET
    if (core_low && arrival > reset_low_edge + RESET_SETTLE) begin
      report_error($sformatf("event %s at edge %0d while the core is in reset", describe_event(value), arrival));
    end else if (!core_low && (origin_count == 0 || arrival <= origin_edge[0])) begin
      report_error($sformatf("event %s at edge %0d, before the first time-base cycle after reset",
                             describe_event(value), arrival));
    end

    // COMPARE
    // A mismatch that equals one of the next few expected events counts those before it as missing.
    if (case_mode && calibrating) begin
      check_calibration(value, arrival);
    end else if (case_mode) begin
      skip = 0;
      while (skip < LOOK_AHEAD && event_index + skip < event_count
             && event_memory[event_index + skip][63:0] !== value) begin
        skip = skip + 1;
      end
      if (event_index >= event_count) begin
        report_error($sformatf("extra event %s at edge %0d", describe_event(value), arrival));
      end else if (skip > 0 && skip < LOOK_AHEAD && event_index + skip < event_count) begin
        report_error($sformatf("%0d events missing before edge %0d, first %0d: %s", skip, arrival, event_index,
                               describe_event(event_memory[event_index][63:0])));
        event_index = event_index + skip;
      end else if (value !== event_memory[event_index][63:0]) begin
        report_error($sformatf("event %0d at edge %0d: expected %s got %s", event_index, arrival,
                               describe_event(event_memory[event_index][63:0]), describe_event(value)));
      end
      event_index = event_index + 1;
    end else if (model_enabled) begin
      while (expect_head < expect_tail && expect_optional[expect_head % EXPECT_DEPTH]
             && expect_event[expect_head % EXPECT_DEPTH] !== value) begin
        expect_head = expect_head + 1;
      end
      skip = 0;
      while (skip < LOOK_AHEAD && expect_head + skip < expect_tail
             && expect_event[(expect_head + skip) % EXPECT_DEPTH] !== value) begin
        skip = skip + 1;
      end
      if (skip > 0 && skip < LOOK_AHEAD && expect_head + skip < expect_tail) begin
        report_error($sformatf("%0d events missing before edge %0d, first %s of the word at edge %0d", skip,
                               arrival, describe_event(expect_event[expect_head % EXPECT_DEPTH]),
                               expect_word[expect_head % EXPECT_DEPTH]));
        expect_head = expect_head + skip;
      end
      if (expect_head < expect_tail) begin
        if (expect_event[expect_head % EXPECT_DEPTH] !== value) begin
          report_error($sformatf("event at edge %0d: expected %s (word at edge %0d) got %s", arrival,
                                 describe_event(expect_event[expect_head % EXPECT_DEPTH]),
                                 expect_word[expect_head % EXPECT_DEPTH], describe_event(value)));
        end else begin
          matched_word = expect_word[expect_head % EXPECT_DEPTH];
        end
        expect_head = expect_head + 1;
      end else if (model_active) begin
        report_error($sformatf("extra event %s at edge %0d", describe_event(value), arrival));
      end
    end

    // LATENCY
    cycle = longint'(value[59:12]);
    placed = (matched_word >= 0);
    latency = arrival - matched_word;
    for (int i = origin_count - 1; i >= 0 && !placed; i--) begin
      if (longint'(origin_edge[i]) + cycle < longint'(arrival)) begin
        latency = arrival - (origin_edge[i] + int'(cycle));
        placed = 1'b1;
      end
    end
    if (placed) begin
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency < latency_min) begin
        latency_min = latency;
      end
    end else begin
      latency_unknown = latency_unknown + 1;
    end
  endtask

  // Ring outputs are checked at the ring clock's falling edge, once a ring reset has acted
  bit ring_reset_seen = 1'b0;
  int ring_low_count = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_low_count = ring_low_count + 1;
      if (ring_low_count >= 3) begin
        ring_reset_seen = 1'b1;
      end
    end else begin
      ring_low_count = 0;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_seen) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        report_error("ring_out_valid unknown after reset");
      end else if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        report_error("ring_out_data unknown while ring_out_valid");
      end
    end
  end

  // RING ACCESSES
  function automatic logic [15:0] header_of(input bit write, input int hop, input logic [7:0] address);
    return {write, 3'(hop), STATUS_REQUEST, 2'b00, address};
  endfunction

  // The returned header keeps the write bit and address, with the hop count left after five nodes. A
  // done write and a frame that no node took keep their data word.
  task automatic check_return(input logic [15:0] header, input logic [15:0] data, input logic [15:0] returned,
                              input logic [15:0] returned_data, output bit good);
    int hop_left;
    hop_left = (header[14:12] > 3'd4) ? int'(header[14:12]) - 5 : 0;
    good = 1'b0;
    if (returned[15] !== header[15] || returned[14:12] !== 3'(hop_left) || returned[9:0] !== header[9:0]
        || (hop_left != 0 && returned[11:10] !== STATUS_REQUEST)) begin
      report_error($sformatf("ring frame %h %h returned with header %h", header, data, returned));
    end else if (((header[15] && returned[11:10] == STATUS_DONE) || returned[11:10] == STATUS_REQUEST)
                 && returned_data !== data) begin
      report_error($sformatf("ring frame %h %h returned data %h with status %b", header, data, returned_data,
                             returned[11:10]));
    end else begin
      good = 1'b1;
      frames_good = frames_good + 1;
    end
  endtask

  task automatic ring_access(input bit write, input int hop, input logic [7:0] address, input logic [15:0] data,
                             output bit ok, output logic [1:0] status, output logic [15:0] read_data);
    logic [15:0] header;
    logic [15:0] returned;
    bit          good;
    header = header_of(write, hop, address);
    frames_sent = frames_sent + 1;
    u_ring.transfer(header, data, RING_TIMEOUT, ok, returned, read_data);
    status = returned[11:10];
    if (!ok) begin
      report_error($sformatf("ring frame %h %h not returned", header, data));
    end else begin
      check_return(header, data, returned, read_data, good);
      ok = good;
    end
  endtask

  task automatic expect_read(input int hop, input logic [7:0] address, input logic [15:0] mask,
                             input logic [15:0] expected, input string label);
    bit          ok;
    logic [1:0]  status;
    logic [15:0] value;
    ring_access(1'b0, hop, address, 16'h0000, ok, status, value);
    if (ok && status != STATUS_DONE) begin
      report_error($sformatf("%s: read of hop %0d address %h returned status %b", label, hop, address, status));
    end else if (ok && (value & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: hop %0d address %h reads %h, expected %h under mask %h", label, hop, address,
                             value, expected, mask));
    end
  endtask

  task automatic expect_status(input bit write, input int hop, input logic [7:0] address, input logic [15:0] data,
                               input logic [1:0] expected, input string label);
    bit          ok;
    logic [1:0]  status;
    logic [15:0] value;
    ring_access(write, hop, address, data, ok, status, value);
    if (ok && status != expected) begin
      report_error($sformatf("%s: hop %0d address %h returned status %b, expected %b", label, hop, address, status,
                             expected));
    end
  endtask

  // EVENTS counts the events sent since the core reset; the register is read at some point of the transfer
  task automatic check_event_counter(input string label);
    int          count_before;
    bit          ok;
    logic [1:0]  status;
    logic [15:0] value;
    count_before = events_since_reset;
    ring_access(1'b0, 0, 8'h09, 16'h0000, ok, status, value);
    if (ok && status != STATUS_DONE) begin
      report_error($sformatf("%s: EVENTS read returned status %b", label, status));
    end else if (ok && 16'(value - 16'(count_before)) > 16'(events_since_reset - count_before)) begin
      report_error($sformatf("%s: EVENTS reads %0d, the bench saw %0d to %0d events since reset", label, value,
                             count_before, events_since_reset));
    end
  endtask

  task automatic check_no_loss(input string label);
    expect_read(0, 8'h08, 16'h0001, 16'h0000, {label, ": spine STATUS.stale"});
    for (int ch = 0; ch < 4; ch++) begin
      expect_read(ch + 1, 8'h0C, 16'h0004, 16'h0000, $sformatf("%s: ch%0d STATUS.queue_overflow", label, ch));
    end
  endtask

  task automatic check_ring_clean(input string label);
    if (u_ring.unclaimed() != 0 || u_ring.malformed != 0) begin
      report_error($sformatf("%s: %0d stray and %0d single-word frames at ring_out", label, u_ring.unclaimed(),
                             u_ring.malformed));
      u_ring.discard();
    end
  endtask

  // CASE RUN
  task automatic play_ring();
    logic [111:0] frame;
    bit           ok;
    logic [15:0]  returned_header;
    logic [15:0]  returned_data;
    for (int i = 0; i < ring_count; i++) begin
      frame = ring_memory[i][111:0];
      if (frame[111:108] == FRAME_LANDS) begin
        wait (edge_number >= int'(frame[107:80]) + case_base - LANDING_LEAD);
      end else begin
        wait (edge_number >= int'(frame[107:80]) + case_base);
      end
      frames_sent = frames_sent + 1;
      case (frame[111:108])
        FRAME_LANDS: begin
          send_landing(int'(frame[107:80]) + case_base, frame[79:64], frame[63:48]);
        end
        FRAME_AFTER_RESET: begin
          u_ring.send_at(release_ring_edge + 2, frame[79:64], frame[63:48]);
          if (u_ring.sent_edge != release_ring_edge + 2) begin
            report_error($sformatf("bench: frame %0d sampled at ring edge %0d, meant for %0d", i, u_ring.sent_edge,
                                   release_ring_edge + 2));
          end
        end
        FRAME_CALIBRATE: begin
          @(posedge ring_clk);
          calibrating = 1'b1;
          u_ring.send(frame[79:64], frame[63:48]);
          calibration_edge = ring_clock_edge[u_ring.sent_edge % RING_EDGE_DEPTH];
        end
        default: begin
          @(posedge ring_clk);
          u_ring.send(frame[79:64], frame[63:48]);
        end
      endcase
      u_ring.receive(RING_TIMEOUT, ok, returned_header, returned_data);
      if (!ok) begin
        report_error($sformatf("ring frame %0d (%h %h, issued after edge %0d) not returned", i, frame[79:64],
                               frame[63:48], frame[107:80]));
      end else if (returned_header !== frame[47:32]
                   || (returned_data & frame[15:0]) !== (frame[31:16] & frame[15:0])) begin
        report_error($sformatf("ring frame %0d (%h %h, issued after edge %0d): expected %h %h under mask %h, got %h %h",
                               i, frame[79:64], frame[63:48], frame[107:80], frame[47:32], frame[31:16], frame[15:0],
                               returned_header, returned_data));
      end else begin
        frames_good = frames_good + 1;
      end
    end
  endtask

  // Plays the case folder's stimulus and frames and compares every event. A later case starts at the next
  // falling clk edge, and its edges count from the one that samples its first line.
  task automatic play_case(input bit later = 1'b0);
    bit ok;
    load_case(ok);
    if (!ok) begin
      finish_run();
      return;
    end
    if (later) begin
      @(negedge clk);
      case_base = edge_number + 1;
    end
    watchdog_edge = case_base + ((end_edge > stim_count) ? end_edge : stim_count) + 2 * ring_count * RING_TIMEOUT * 10
                    + 20000;
    apply_stim(stim_memory[0][799:0]);
    case_mode = 1'b1;

    // A node may send a lone word from its power-up state before the ring
    // reset reaches it, so frames count only from four cycles after that reset.
    fork
      begin
        wait (ring_rst_n === 1'b0);
        wait (ring_rst_n === 1'b1);
        repeat (4) @(posedge ring_clk);
        u_ring.discard();
      end
    join_none

    play_ring();
    wait (edge_number >= end_edge + case_base && edge_number >= stim_count + case_base);
    if (!core_reset_seen) begin
      report_error("the stimulus never held rst_n low");
    end
    if (event_index < event_count) begin
      report_error($sformatf("%0d of %0d events missing, first %s", event_count - event_index, event_count,
                             describe_event(event_memory[event_index][63:0])));
    end
    check_ring_clean("case");
  endtask

  task automatic run_case();
    play_case();
    if (finished) begin
      return;
    end
    check_event_counter("end of run");
    check_no_loss("end of run");
    if (test_name == "workload") begin
      report_throughput();
    end
    if (test_name == "latency") begin
      report_latency();
    end
    finish_run();
  endtask

  // SINGLE-SHOT PHASE
  // The case single_shot played after the run's own checks. Its calibration write arms the spine in a
  // stretch with a crossing in every slot; the slot of the one event gives the landing, and every write
  // marked to land exactly is then sent from the ring edge that makes it land in the cycle of its slot.
  logic [96:0] calibrate_memory [CALIBRATE_DEPTH];
  int          calibrate_count = 0;

  task automatic load_calibration(output bit ok);
    string path;
    path = {case_dir, "calibrate.hex"};
    ok = 1'b0;
    calibrate_count = 0;
    if (!file_exists(path)) begin
      report_error($sformatf("missing %s", path));
      return;
    end
    for (int i = 0; i < CALIBRATE_DEPTH; i++) begin
      calibrate_memory[i] = {1'b1, 96'h0};
    end
    $readmemh(path, calibrate_memory);
    while (calibrate_count < CALIBRATE_DEPTH && calibrate_memory[calibrate_count][96] === 1'b0) begin
      calibrate_count = calibrate_count + 1;
    end
    if (calibrate_count == 0 || calibrate_count == CALIBRATE_DEPTH) begin
      report_error($sformatf("%s has %0d lines", path, calibrate_count));
      return;
    end
    ok = 1'b1;
  endtask

  // Every core reset after the first and every ring reset alone is at its minimum length
  task automatic check_reset_lengths(output bit ok);
    int core_low;
    int ring_low;
    ok = 1'b1;
    core_low = 0;
    ring_low = 0;
    for (int i = 0; i <= stim_count; i++) begin
      if (i < stim_count && stim_memory[i][799] === 1'b0) begin
        core_low = core_low + 1;
      end else begin
        if (core_low != 0 && core_low != i && core_low != core_low_cycles) begin
          report_error($sformatf("bench: a core reset of %0d edges in the phase, the minimum is %0d", core_low,
                                 core_low_cycles));
          ok = 1'b0;
        end
        core_low = 0;
      end
      if (i < stim_count && stim_memory[i][798] === 1'b0 && stim_memory[i][799] === 1'b1) begin
        ring_low = ring_low + 1;
      end else begin
        if (ring_low != 0 && ring_low != RING_RESET_EDGES) begin
          report_error($sformatf("bench: a ring reset of %0d edges in the phase, the minimum is %0d", ring_low,
                                 RING_RESET_EDGES));
          ok = 1'b0;
        end
        ring_low = 0;
      end
    end
  endtask

  // The event that the calibration write armed names its slot, so the write landed one slot before
  task automatic check_calibration(input logic [63:0] value, input int arrival);
    longint cycle;
    int     word_edge;
    bit     found;
    calibrating = 1'b0;
    cycle = longint'(value[59:12]);
    word_edge = -1;
    for (int i = origin_count - 1; i >= 0 && word_edge < 0; i--) begin
      if (longint'(origin_edge[i]) + cycle < longint'(arrival)) begin
        word_edge = origin_edge[i] + int'(cycle);
      end
    end
    found = 1'b0;
    for (int i = 0; i < calibrate_count && !found; i++) begin
      if (int'(calibrate_memory[i][95:64]) + case_base == word_edge) begin
        found = 1'b1;
        if (calibrate_memory[i][63:0] !== value) begin
          report_error($sformatf("calibration event %s at edge %0d, expected %s", describe_event(value), arrival,
                                 describe_event(calibrate_memory[i][63:0])));
        end
      end
    end
    if (!found) begin
      report_error($sformatf("calibration event %s at edge %0d is outside the span the model allows",
                             describe_event(value), arrival));
    end else begin
      landing_known = 1'b1;
      landing_delay = word_edge - 1 - calibration_edge;
      earlier_events = earlier_events + 1;
      $display("single-shot phase: a spine write lands %0d edges after its first ring edge", landing_delay);
    end
  endtask

  // The ring clock is stretched once, by whole clk periods, so that a ring edge falls after the clk edge that
  // lands the write in the cycle of slot landing_edge
  task automatic send_landing(input int landing_edge, input logic [15:0] header, input logic [15:0] data);
    int target;
    int shift;
    int next;
    if (!landing_known) begin
      report_error("bench: a write to land exactly before the calibration");
      u_ring.send(header, data);
      return;
    end
    target = landing_edge - landing_delay;
    @(posedge ring_clk);
    shift = (target - edge_number - RING_PERIOD_EDGES) % RING_PERIOD_EDGES;
    if (shift < 0) begin
      shift = shift + RING_PERIOD_EDGES;
    end
    next = edge_number + RING_PERIOD_EDGES + shift;
    if (next > target) begin
      report_error($sformatf("bench: the write to land at edge %0d comes too late", landing_edge));
    end
    ring_stretch_ns = real'(shift) * period_ns;
    while (next < target) begin
      @(posedge ring_clk);
      next = edge_number + RING_PERIOD_EDGES;
    end
    u_ring.send(header, data);
    if (ring_clock_edge[u_ring.sent_edge % RING_EDGE_DEPTH] != target) begin
      report_error($sformatf("bench: the write to land at edge %0d sent after clk edge %0d, meant for %0d",
                             landing_edge, ring_clock_edge[u_ring.sent_edge % RING_EDGE_DEPTH], target));
    end
  endtask

  task automatic run_single_shot();
    bit ok;
    if (period_ns != 1.0) begin
      report_error("single-shot phase: write landings are placed for a 1 ns clk");
      return;
    end
    case_mode = 1'b0;
    earlier_events = earlier_events + event_count;
    event_index = 0;
    case_dir = "tests/cases/single_shot/";
    load_calibration(ok);
    if (!ok) begin
      finish_run();
      return;
    end
    play_case(1'b1);
    if (finished) begin
      return;
    end
    check_reset_lengths(ok);
    if (!landing_known) begin
      report_error("single-shot phase: no calibration event");
    end
    check_event_counter("end of the single-shot phase");
    check_no_loss("end of the single-shot phase");
  endtask

  // Samples a cycle over the traffic span, given only when nothing was lost
  task automatic report_throughput();
    longint span;
    longint hundredths;
    span = (traffic_first < 0) ? 0 : longint'(traffic_last) - longint'(traffic_first) + 1;
    if (span == 0) begin
      report_error("workload: no traffic in the stimulus");
      $display("FIGURE samples_per_cycle 0");
    end else if (error_count != 0) begin
      $display("FIGURE samples_per_cycle 0");
    end else begin
      hundredths = (traffic_words * 16 * 100) / span;
      $display("FIGURE samples_per_cycle %0d.%02d", hundredths / 100, hundredths % 100);
    end
  endtask

  task automatic report_latency();
    if (events_seen == 0 || latency_unknown != 0 || latency_max < 0) begin
      report_error($sformatf("latency: %0d events, %0d without a time-base origin", events_seen, latency_unknown));
    end else begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_BOUND) begin
        report_error($sformatf("latency %0d cycles over the bound of %0d", latency_max, LATENCY_BOUND));
      end
    end
  endtask

  task automatic finish_run();
    finished = 1'b1;
    $display("FIGURE cycles %0d", edge_number + 1);
    $display("SUMMARY test=%s edges=%0d events=%0d expected=%0d frames=%0d/%0d latency=%0d..%0d errors=%0d",
             test_name, edge_number + 1, events_seen, earlier_events + event_count + expect_total, frames_good,
             frames_sent,
             (latency_max < 0) ? 0 : latency_min, latency_max, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // RESET RUN
  int core_low_cycles = 80;
  int release_ring_edge = 0;

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Channel 0 words around a core release at edge r, by their offset from r; the reference decides
  // what they give
  task automatic release_word(input int pattern, input int offset, output bit hit, output logic valid,
                              output int low, output int high, output int step_lane, output logic sync);
    hit = 1'b1;
    valid = 1'b1;
    low = 1000;
    high = 1000;
    step_lane = 0;
    sync = 1'b0;
    case (pattern)
      // A word sampled at edge 1 is not taken: lane 0 of the first word has no carry
      1: begin
        if (offset >= 2 && offset <= 17) begin
          valid = 1'b0;
        end else if (offset == 18) begin
          high = 3000;
        end else if (offset < -3 || offset > 18) begin
          hit = 1'b0;
        end
      end
      // The word sampled at edge 2 is taken and arms the first crossing
      2: begin
        if (offset == 1 || offset == 18) begin
          high = 3000;
        end else if (offset >= 3 && offset <= 17) begin
          valid = 1'b0;
        end else if (offset != 2) begin
          hit = 1'b0;
        end
      end
      // Crossings before the first align give no record; invalid words keep s[-1]
      3: begin
        case (offset)
          2: ;
          10: begin
            high = 3000;
            step_lane = 5;
          end
          11, 19: high = 3000;
          12: begin
            low = 3000;
            step_lane = 9;
          end
          17: begin
            high = 2040;
            step_lane = 15;
          end
          default: begin
            valid = 1'b0;
            hit = (offset >= 3 && offset <= 18);
          end
        endcase
      end
      // A sync in the first cycle gives a time base until the one of edge 16 takes over
      4: begin
        case (offset)
          2: sync = 1'b1;
          3, 7, 8, 9, 10, 11: valid = 1'b0;
          4: begin
            high = 3000;
            step_lane = 3;
          end
          5, 13, 14, 15, 16, 17: high = 3000;
          6: begin
            low = 3000;
            step_lane = 8;
          end
          12: begin
            high = 3000;
            step_lane = 12;
          end
          18: ;
          19: begin
            high = 3000;
            step_lane = 1;
          end
          default: hit = 1'b0;
        endcase
      end
      // A sync sampled during the reset is ignored
      5: begin
        case (offset)
          -1, 1: sync = 1'b1;
          2: ;
          3: begin
            high = 3000;
            step_lane = 4;
          end
          4: begin
            low = 3000;
            step_lane = 6;
          end
          9: begin
            high = 3000;
            step_lane = 10;
          end
          10: begin
            low = 3000;
            step_lane = 2;
          end
          default: begin
            valid = 1'b0;
            hit = (offset >= 11 && offset <= 17);
          end
        endcase
      end
      default: hit = 1'b0;
    endcase
  endtask

  // Core reset at its minimum length, driven at falling clk edges. It returns as rst_n rises, with
  // release_ring_edge the first ring_clk edge that samples it high.
  task automatic core_reset(input int pattern);
    @(negedge clk);
    release_pattern = pattern;
    pattern_release = edge_number + 1 + core_low_cycles;
    rst_n = 1'b0;
    repeat (core_low_cycles) @(negedge clk);
    rst_n = 1'b1;
    release_ring_edge = u_ring.ring_cycle + 1;
  endtask

  // Ring reset at its minimum length of four ring_clk periods, driven at falling ring_clk edges
  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    release_ring_edge = u_ring.ring_cycle + 1;
  endtask

  task automatic wait_core_ready();
    wait_clk(100);
  endtask

  // A core reset that keeps each checked stretch short of the first band load
  task automatic refresh_core();
    core_reset(0);
    wait_core_ready();
  endtask

  task automatic refresh_if_old();
    if (edge_number > release_edge + REFRESH_SPAN) begin
      refresh_core();
    end
  endtask

  // Register values after a core reset; TOP, BASE and STATUS.result only while no search can have ended
  task automatic check_defaults(input int hop, input bit full, input string label);
    string name;
    if (hop == 0) begin
      expect_read(0, 8'h00, 16'h0FFF, 16'h0011, {label, ": spine CTRL"});
      expect_read(0, 8'h01, 16'hFFFF, 16'h0000, {label, ": spine HOLDOFF_LO"});
      expect_read(0, 8'h02, 16'h000F, 16'h0000, {label, ": spine HOLDOFF_HI"});
      expect_read(0, 8'h03, 16'h03FF, 16'h0010, {label, ": spine COINC_WINDOW"});
      expect_read(0, 8'h04, 16'h0077, 16'h0010, {label, ": spine SEQ"});
      expect_read(0, 8'h05, 16'hFFFF, 16'h0100, {label, ": spine SEQ_WINDOW"});
      expect_read(0, 8'h08, 16'h0001, 16'h0000, {label, ": spine STATUS"});
      check_event_counter(label);
    end else begin
      name = $sformatf("%s: ch%0d", label, hop - 1);
      if (full && edge_number < release_edge + 4000) begin
        expect_read(hop, 8'h08, 16'h0FFF, 16'h0000, {name, " TOP"});
        expect_read(hop, 8'h09, 16'h0FFF, 16'h0000, {name, " BASE"});
        expect_read(hop, 8'h0C, 16'h0005, 16'h0000, {name, " STATUS"});
      end else begin
        expect_read(hop, 8'h0C, 16'h0004, 16'h0000, {name, " STATUS"});
      end
      if (full) begin
        expect_read(hop, 8'h0A, 16'h0FFF, 16'h0810, {name, " UPPER"});
        expect_read(hop, 8'h0B, 16'h0FFF, 16'h07F0, {name, " LOWER"});
      end
      expect_read(hop, 8'h00, 16'h0001, 16'h0001, {name, " CTRL"});
      expect_read(hop, 8'h01, 16'hFFFF, 16'h1000, {name, " WINDOW_LO"});
      expect_read(hop, 8'h02, 16'h00FF, 16'h0000, {name, " WINDOW_HI"});
      expect_read(hop, 8'h03, 16'hFFFF, 16'h0000, {name, " MIN_COUNT"});
      expect_read(hop, 8'h04, 16'h0FFF, 16'h0010, {name, " FLOOR"});
      expect_read(hop, 8'h05, 16'h0FFF, 16'h0800, {name, " INIT_MID"});
    end
  endtask

  // A read whose first word the spine's node samples at ring edge first_edge
  task automatic first_access(input int unsigned first_edge, input int hop, input logic [7:0] address,
                              input logic [15:0] mask, input logic [15:0] expected, input int outcome,
                              input string label);
    logic [15:0] header;
    logic [15:0] returned;
    logic [15:0] value;
    logic [1:0]  status;
    bit          ok;
    bit          good;
    header = header_of(1'b0, hop, address);
    frames_sent = frames_sent + 1;
    u_ring.send_at(first_edge, header, 16'h0000);
    if (u_ring.sent_edge != first_edge) begin
      report_error($sformatf("bench: %s sampled at ring edge %0d, meant for %0d", label, u_ring.sent_edge,
                             first_edge));
    end
    u_ring.receive(RING_TIMEOUT, ok, returned, value);
    status = returned[11:10];
    if (!ok) begin
      report_error($sformatf("%s: not returned", label));
    end else begin
      check_return(header, 16'h0000, returned, value, good);
      if (good && status == STATUS_DONE && outcome != EXPECT_RESET) begin
        if ((value & mask) !== (expected & mask)) begin
          report_error($sformatf("%s: read %h, expected %h", label, value, expected));
        end
      end else if (good && !(status == STATUS_RESET && outcome != EXPECT_DONE)) begin
        report_error($sformatf("%s: status %b", label, status));
      end
    end
  endtask

  // SCRAMBLE
  task automatic random_frames(input int count);
    bit          ok;
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] returned;
    logic [15:0] returned_data;
    for (int i = 0; i < count; i++) begin
      header = {1'($urandom_range(0, 1)), 3'($urandom_range(0, 7)), STATUS_REQUEST, 2'b00,
                8'(($urandom_range(0, 7) == 0) ? $urandom_range(0, 255) : $urandom_range(0, 12))};
      // Windows of 1,024 to 2,047 cycles, so that searches and band loads happen
      if (header[15] && header[7:0] == 8'h02) begin
        data = 16'h0000;
      end else if (header[15] && header[7:0] == 8'h01) begin
        data = 16'(16'h0400 + $urandom_range(0, 1023));
      end else begin
        data = 16'($urandom_range(0, 65535));
      end
      frames_sent = frames_sent + 1;
      u_ring.transfer(header, data, RING_TIMEOUT, ok, returned, returned_data);
      if (!ok) begin
        report_error($sformatf("scramble frame %h %h not returned", header, data));
      end else begin
        frames_good = frames_good + 1;
      end
    end
  endtask

  // CORE RESET ACROSS A WRITE
  // A write cut by a core reset starting in each ring cycle of its transfer: done or core-in-reset, the
  // register at its default afterwards, never a late write.
  task automatic core_reset_sweep(input int hop, input logic [7:0] address, input logic [15:0] mask,
                                  input logic [15:0] default_value, input logic [15:0] new_value,
                                  input real phase_shift_ns);
    bit          ok;
    bit          good;
    logic [15:0] returned;
    logic [15:0] value;
    logic [15:0] header;
    int unsigned start;
    int          round_trip;
    real         offset_ns;

    ring_stretch_ns = phase_shift_ns;
    wait_ring(2);
    header = header_of(1'b1, hop, address);
    frames_sent = frames_sent + 1;
    u_ring.send(header, new_value);
    start = u_ring.sent_edge;
    u_ring.receive(RING_TIMEOUT, ok, returned, value);
    round_trip = int'(u_ring.ring_cycle - start);
    if (!ok || returned[11:10] != STATUS_DONE) begin
      report_error($sformatf("sweep hop %0d: reference write failed", hop));
      round_trip = 20;
    end else begin
      frames_good = frames_good + 1;
    end
    expect_read(hop, address, mask, new_value, $sformatf("sweep hop %0d reference", hop));
    refresh_core();

    for (int k = -2; k <= round_trip + 1; k++) begin
      offset_ns = real'((k + 9) % 9) + 0.5;
      refresh_if_old();
      wait_ring(1);
      fork
        begin
          if (k < 0) begin
            wait_ring(-k);
          end
          frames_sent = frames_sent + 1;
          u_ring.send(header, new_value);
          u_ring.receive(RING_TIMEOUT, ok, returned, value);
        end
        begin
          if (k >= 0) begin
            wait_ring(k + 1);
          end
          #(offset_ns);
          core_reset(0);
        end
      join
      if (!ok) begin
        report_error($sformatf("sweep hop %0d cycle %0d: write not returned", hop, k));
      end else begin
        check_return(header, new_value, returned, value, good);
        if (good && returned[11:10] != STATUS_DONE && returned[11:10] != STATUS_RESET) begin
          report_error($sformatf("sweep hop %0d cycle %0d: write returned status %b", hop, k, returned[11:10]));
        end
      end
      wait_core_ready();
      expect_read(hop, address, mask, default_value, $sformatf("sweep hop %0d cycle %0d, after the reset", hop, k));
    end
  endtask

  // A ring reset starting in each ring cycle of a write: the frame is lost or done, the register holds
  // the old value or, if done, the new one, and the next access works.
  task automatic ring_reset_sweep(input int hop, input logic [7:0] address, input logic [15:0] mask,
                                  input logic [15:0] old_value, input logic [15:0] new_value);
    bit          ok;
    bit          done;
    logic [1:0]  status;
    logic [15:0] returned;
    logic [15:0] value;
    logic [15:0] header;
    int unsigned start;
    int          round_trip;

    header = header_of(1'b1, hop, address);
    frames_sent = frames_sent + 1;
    u_ring.send(header, new_value);
    start = u_ring.sent_edge;
    u_ring.receive(RING_TIMEOUT, ok, returned, value);
    round_trip = ok ? int'(u_ring.ring_cycle - start) : 20;
    frames_good = frames_good + (ok ? 1 : 0);
    expect_write(hop, address, old_value, "ring sweep restore");

    for (int k = 0; k <= round_trip + 1; k++) begin
      if (edge_number > release_edge + REFRESH_SPAN) begin
        refresh_core();
        expect_write(hop, address, old_value, "ring sweep restore");
      end
      wait_ring(1);
      fork
        begin
          u_ring.send(header, new_value);
          u_ring.receive(round_trip + 8, ok, returned, value);
        end
        begin
          wait_ring(k + 1);
          ring_reset();
        end
      join
      done = ok && returned == {header[15], 3'b000, STATUS_DONE, header[9:0]} && value == new_value;
      wait_ring(4);
      u_ring.discard();
      ring_access(1'b0, hop, address, 16'h0000, ok, status, value);
      if (ok && status != STATUS_DONE) begin
        report_error($sformatf("ring sweep hop %0d cycle %0d: read after the reset returned status %b", hop, k,
                               status));
      end else if (ok && done && (value & mask) !== (new_value & mask)) begin
        report_error($sformatf("ring sweep hop %0d cycle %0d: write done but the register reads %h", hop, k, value));
      end else if (ok && (value & mask) !== (new_value & mask) && (value & mask) !== (old_value & mask)) begin
        report_error($sformatf("ring sweep hop %0d cycle %0d: the register reads %h", hop, k, value));
      end
      expect_write(hop, address, old_value, "ring sweep restore");
    end
  endtask

  task automatic expect_write(input int hop, input logic [7:0] address, input logic [15:0] value,
                              input string label);
    expect_status(1'b1, hop, address, value, STATUS_DONE, label);
  endtask

  task automatic run_resets();
    bit          ok;
    logic [1:0]  status;
    logic [15:0] value;
    logic [15:0] returned;
    int unsigned first_edge;

    core_low_cycles = int'($ceil(80.0 / period_ns));
    if (core_low_cycles < 16) begin
      core_low_cycles = 16;
    end

    // STEADY STREAM OF THE RESETS CASE
    // A quick run (for slow simulators) takes the case's words but starts from its own power-up.
    if (quick) begin
      load_case(ok);
      if (!ok) begin
        finish_run();
        return;
      end
      event_count = 0;
      #100.0;
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      wait_clk(200);
    end else begin
      play_case();
      if (finished) begin
        return;
      end
    end
    case_mode = 1'b0;
    for (int ch = 0; ch < 4; ch++) begin
      steady_data[ch] = stim_memory[stim_count - 1][196*ch +: 192];
    end
    watchdog_edge = edge_number + (quick ? 60000 : 400000);

    // SCRAMBLE
    traffic_on = 1'b1;
    random_frames(quick ? 6 : 12);
    wait_clk(300);

    // CORE RESET ALONE, FIRST RING CYCLE AT THE SPINE
    model_enabled = 1'b1;
    core_reset(2);
    wait_ring(1);
    first_access(release_ring_edge + 2, 0, 8'h00, 16'h0FFF, 16'h0011, EXPECT_DONE,
                 "spine read in the first ring cycle after a core reset");
    wait_core_ready();
    for (int hop = 0; hop <= 4; hop++) begin
      refresh_if_old();
      check_defaults(hop, hop == 0 || hop == 1 || hop == 4, "after the scramble");
    end
    expect_status(1'b1, 1, 8'h08, 16'h1234, STATUS_NONE, "write to ch0 TOP");
    expect_status(1'b0, 0, 8'h06, 16'h0000, STATUS_NONE, "read of spine address 0x06");
    expect_status(1'b0, 3, 8'hFF, 16'h0000, STATUS_NONE, "read of ch2 address 0xFF");
    expect_status(1'b0, 6, 8'h00, 16'h5A5A, STATUS_REQUEST, "frame to hop 6");

    // CORE RESET IN STEADY TRAFFIC, FIRST RING CYCLE AT CHANNEL 0
    traffic_steady = 1'b1;
    core_reset(1);
    wait_ring(1);
    first_access(release_ring_edge + 1, 1, 8'h00, 16'h0001, 16'h0001, EXPECT_DONE,
                 "ch0 read in its first ring cycle after a core reset");
    wait_core_ready();
    check_event_counter("after a core reset in steady traffic");

    // CORE RESET, SPINE ACCESS ON ITS RELEASE EDGE
    traffic_steady = 1'b0;
    core_reset(3);
    wait_ring(1);
    first_access(release_ring_edge + 1, 0, 8'h03, 16'h03FF, 16'h0010, EXPECT_DONE_OR_RESET,
                 "spine read on the release edge of a core reset");
    wait_core_ready();

    if (!quick) begin
      // CORE RESET WITH A SYNC IN ITS FIRST CYCLE
      core_reset(4);
      wait_ring(1);
      first_access(release_ring_edge + 2, 4, 8'h0C, 16'h0004, 16'h0000, EXPECT_DONE,
                   "ch3 STATUS read after a core reset");
      wait_core_ready();

      // CORE RESET WITH SYNCS DURING IT AND A WRITE SENT DURING IT
      fork
        core_reset(5);
        begin
          wait_ring(3);
          expect_status(1'b1, 0, 8'h03, 16'h0155, STATUS_RESET, "write during a core reset");
        end
      join
      wait_core_ready();
      expect_read(0, 8'h03, 16'h03FF, 16'h0010, "COINC_WINDOW after a write during a core reset");
    end

    // RING RESET ALONE IN STEADY TRAFFIC, A FRAME IN FLIGHT
    traffic_steady = 1'b1;
    expect_write(0, 8'h03, 16'h0155, "COINC_WINDOW before a ring reset");
    expect_write(3, 8'h04, 16'h0033, "ch2 FLOOR before a ring reset");
    fork
      begin
        u_ring.send(header_of(1'b0, 4, 8'h05), 16'h0000);
        u_ring.receive(60, ok, returned, value);
      end
      begin
        wait_ring(3);
        ring_reset();
      end
    join
    wait_ring(20);
    u_ring.discard();

    // RING RESET WITH A WHOLE FRAME INSIDE IT
    // A frame that came back would be taken by the next read and fail its header check.
    wait_ring(1);
    fork
      ring_reset();
      begin
        wait_ring(2);
        u_ring.send(header_of(1'b0, 0, 8'h00), 16'h0000);
      end
    join
    wait_ring(1);
    first_access(release_ring_edge + 2, 0, 8'h03, 16'h03FF, 16'h0155, EXPECT_DONE,
                 "spine read in the first ring cycle after a ring reset");
    expect_read(3, 8'h04, 16'h0FFF, 16'h0033, "ch2 FLOOR after a ring reset");
    check_event_counter("after a ring reset");
    refresh_if_old();

    // BOTH RESETS FROM ONE EDGE, THE RING RELEASED FIRST
    traffic_steady = 1'b0;
    fork
      core_reset(0);
      begin
        @(negedge clk);
        ring_rst_n = 1'b0;
        #40.0;
        ring_rst_n = 1'b1;
        first_edge = u_ring.ring_cycle + 1;
        wait_ring(1);
        first_access(first_edge + 2, 0, 8'h00, 16'h0FFF, 16'h0011, EXPECT_RESET,
                     "spine read after a ring reset, core still in reset");
      end
    join
    wait_core_ready();
    expect_read(0, 8'h03, 16'h03FF, 16'h0010, "COINC_WINDOW after both resets");
    expect_read(3, 8'h04, 16'h0FFF, 16'h0010, "ch2 FLOOR after both resets");

    // BOTH RESETS ENDING ON ONE EDGE
    fork
      core_reset(2);
      begin
        @(negedge clk);
        #(real'(core_low_cycles) * period_ns - 40.0);
        ring_rst_n = 1'b0;
        #40.0;
        ring_rst_n = 1'b1;
      end
    join
    wait_ring(1);
    first_access(release_ring_edge + 2, 0, 8'h00, 16'h0FFF, 16'h0011, EXPECT_DONE, "spine read after both resets");
    wait_core_ready();

    if (!quick) begin
      // RING RESET ENDING AFTER THE CORE RESET
      traffic_steady = 1'b1;
      fork
        core_reset(0);
        begin
          #60.0;
          ring_reset();
        end
      join
      wait_ring(1);
      first_access(release_ring_edge + 2, 2, 8'h05, 16'h0FFF, 16'h0800, EXPECT_DONE,
                   "ch1 read after a ring reset that ends later");
      wait_core_ready();

      // CORE RESET IN EACH RING CYCLE OF A WRITE
      traffic_steady = 1'b0;
      core_reset_sweep(0, 8'h03, 16'h03FF, 16'h0010, 16'h0155, 0.5);
      traffic_steady = 1'b1;
      core_reset_sweep(4, 8'h04, 16'h0FFF, 16'h0010, 16'h0123, 3.5);

      // RING RESET IN EACH RING CYCLE OF A WRITE
      refresh_core();
      ring_reset_sweep(4, 8'h05, 16'h0FFF, 16'h0800, 16'h0456);
    end

    // END OF RUN
    refresh_if_old();
    @(negedge clk);
    traffic_on = 1'b0;
    for (int ch = 0; ch < 4; ch++) begin
      smp_valid[ch] = 1'b0;
    end
    wait_clk(LATE_LIMIT + 8);
    check_event_counter("end of run");
    check_no_loss("end of run");
    check_ring_clean("end of run");

    // RESETS FROM THE PINS IN TEST MODE
    // The synchronizers pass the pins straight through, so both resets still clear what they own.
    expect_write(0, 8'h03, 16'h0155, "COINC_WINDOW before resets in test mode");
    expect_write(3, 8'h04, 16'h0033, "ch2 FLOOR before resets in test mode");
    @(negedge clk);
    test_mode = 1'b1;
    core_reset(0);
    ring_reset();
    wait_core_ready();
    expect_read(0, 8'h03, 16'h03FF, 16'h0010, "COINC_WINDOW after a core reset in test mode");
    expect_read(3, 8'h04, 16'h0FFF, 16'h0010, "ch2 FLOOR after a core reset in test mode");
    @(negedge clk);
    test_mode = 1'b0;
    check_ring_clean("after resets in test mode");
    model_enabled = 1'b0;
    model_active = 1'b0;
    drop_pending("end of run");
    if (model_expired) begin
      report_error("bench: a checked stretch ran past the first band load");
    end

    run_single_shot();
    if (finished) begin
      return;
    end
    finish_run();
  endtask

  // MAIN
  initial begin
    for (int ch = 0; ch < 4; ch++) begin
      smp_valid[ch] = 1'b0;
      smp_data[ch] = '0;
    end
    if ($value$plusargs("period_ns=%f", period_ns) == 0) begin
      period_ns = 1.0;
    end
    quick = $test$plusargs("quick");
    if ($value$plusargs("test=%s", test_name) == 0) begin
      report_error("no +test= given");
      finish_run();
    end else if (test_name == "resets") begin
      case_dir = {"tests/cases/", test_name, "/"};
      run_resets();
    end else begin
      case_dir = {"tests/cases/", test_name, "/"};
      run_case();
    end
  end

endmodule
