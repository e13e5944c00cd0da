module channel_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 1 << 15;
  localparam int RUN_DEPTH = 1 << 16;
  localparam int RECORD_DEPTH = 1 << 15;
  localparam int RING_DEPTH = 1 << 12;
  localparam int PLAN_DEPTH = 1 << 10;
  localparam int DROP_DEPTH = 1 << 10;
  localparam int OWED_DEPTH = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int RING_TIMEOUT = 200;
  localparam int CREDITS = 8;
  localparam int LATENCY = 14;              // pin to a receiver's first sample of rec_valid, queue empty
  localparam int STALL_LIMIT = 6;           // cycles without a record while one is due and a credit is held
  localparam int FLUSH_MARGIN = 30;         // records of words this close before a core reset may be lost
  localparam int SPINE_CREDIT_DELAY = 4;    // the spine's rec_credit is sampled 4 edges after rec_valid loads
  localparam int AUTO_ALIGN = 18;           // the spine's own time base after a core reset
  localparam int SYNC_TO_ALIGN = 2;
  localparam logic [1:0] STATUS_REQUEST = 2'b00;
  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_RESET = 2'b10;
  localparam logic [1:0] STATUS_NONE = 2'b11;
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_FLOOR = 8'h04;
  localparam logic [7:0] ADDR_INIT_MID = 8'h05;
  localparam logic [7:0] ADDR_TOP = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam int EXPECT_DONE = 0;
  localparam int EXPECT_DONE_OR_RESET = 1;
  localparam int EXPECT_RESET = 2;

  // PINS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [4:0]   scan_in = '0;
  wire  [4:0]   scan_out;
  logic         smp_valid = 1'b0;
  logic [191:0] smp_data = '0;
  logic         timebase_align = 1'b0;
  wire          rec_valid;
  wire  [63:0]  rec_data;
  logic         rec_credit = 1'b0;
  wire          ring_in_valid;
  wire  [15:0]  ring_in_data;
  wire          master_valid;
  wire  [15:0]  master_data;
  logic         lone_valid = 1'b0;
  logic [15:0]  lone_data = '0;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;

  trig_channel dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .timebase_align (timebase_align),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_credit     (rec_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ring_master u_ring (
    .ring_clk  (ring_clk),
    .in_valid  (master_valid),
    .in_data   (master_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // A lone header word goes in beside the master's frames
  assign ring_in_valid = master_valid | lone_valid;
  assign ring_in_data = lone_valid ? lone_data : master_data;

  // RUN STATE
  string test_name = "";
  string case_dir = "";
  int    channel = 0;
  bit    planned = 1'b0;
  int    error_count = 0;
  int    edge_number = -1;                 // last rising clk edge
  int    watchdog_edge = 400000;
  real   period_ns = 1.0;
  bit    running = 1'b0;
  bit    case_mode = 1'b0;
  bit    finished = 1'b0;
  int    frames_sent = 0;
  int    frames_good = 0;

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

  // Ring edges stay on a quarter-nanosecond grid, away from every clk edge at 1 ns
  initial begin
    #0.25;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    edge_number = edge_number + 1;
  end

  // REPORTING
  task automatic report_error(input string message);
    error_count = error_count + 1;
    if (error_count <= ERROR_LIMIT) begin
      $display("error: edge %0d: %s", edge_number, message);
    end
  endtask

  function automatic string describe_record(input logic [63:0] value);
    return $sformatf("%h (stamp %0d rise %0d/%0d %0d/%0d fall %0d/%0d %0d/%0d)", value, value[63:52],
                     value[12] ? int'(value[11:8]) : -1, value[7:0], value[25] ? int'(value[24:21]) : -1,
                     value[20:13], value[38] ? int'(value[37:34]) : -1, value[33:26],
                     value[51] ? int'(value[50:47]) : -1, value[46:39]);
  endfunction

  // CASE DATA
  logic [800:0] stim_memory [STIM_DEPTH];
  logic [128:0] record_memory [RECORD_DEPTH];
  logic [112:0] ring_memory [RING_DEPTH];
  logic [48:0]  plan_memory [PLAN_DEPTH];
  logic [32:0]  drop_memory [DROP_DEPTH];
  logic [32:0]  word_memory [1];
  int           stim_count = 0;
  int           ring_count = 0;
  int           plan_count = 0;
  int           end_edge = 0;

  // Per edge of the run: the core is in reset at the edge, and timebase_align is sampled high
  bit           in_reset_at [RUN_DEPTH];
  bit           align_at [RUN_DEPTH];

  // Expected records of the channel, in the order they must leave
  int           expect_edge [RECORD_DEPTH];
  logic [63:0]  expect_record [RECORD_DEPTH];
  int           expect_count = 0;
  int           expect_head = 0;
  int           dropped_count = 0;
  longint       valid_words = 0;
  int           traffic_first = -1;
  int           traffic_last = -1;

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

  function automatic logic [800:0] stim_line(input int at);
    if (at >= 0 && at < stim_count) begin
      return stim_memory[at];
    end
    return {1'b0, 4'b1100, 796'h0};
  endfunction

  task automatic load_stimulus(output bit ok);
    string path;
    ok = 1'b1;
    path = {case_dir, "stim.hex"};
    if (!file_exists(path)) begin
      report_error($sformatf("missing %s", path));
      ok = 1'b0;
      return;
    end
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim_memory[i] = {1'b1, 800'h0};
    end
    $readmemh(path, stim_memory);
    stim_count = 0;
    while (stim_count < STIM_DEPTH && stim_memory[stim_count][800] === 1'b0) begin
      stim_count = stim_count + 1;
    end
    if (stim_count == STIM_DEPTH || stim_count == 0) begin
      report_error($sformatf("%s has no lines or more than %0d", path, STIM_DEPTH - 1));
      ok = 1'b0;
    end
    for (int i = 0; i < stim_count && ok; i++) begin
      if (stim_memory[i][796:784] !== '0 || stim_memory[i][195:193] !== '0 || stim_memory[i][391:389] !== '0
          || stim_memory[i][587:585] !== '0 || stim_memory[i][783:781] !== '0 || $isunknown(stim_memory[i])) begin
        report_error($sformatf("%s line %0d: padding bits set or unknown digits", path, i));
        ok = 1'b0;
      end
    end
    for (int i = 0; i < stim_count; i++) begin
      if (stim_memory[i][799] && stim_memory[i][196*channel + 192]) begin
        valid_words = valid_words + 1;
        if (traffic_first < 0) begin
          traffic_first = i;
        end
        traffic_last = i;
      end
    end
  endtask

  // The spine's time base as the channel sees it: timebase_align sampled 18 edges after the core's release
  // edge, and 2 edges after each timebase_sync that the spine samples out of reset
  task automatic derive_resets_and_aligns(input int last_edge);
    int  due [$];
    bit  was_running;
    logic [800:0] line;
    was_running = 1'b0;
    for (int e = 0; e < RUN_DEPTH; e++) begin
      line = stim_line(e - 2);
      in_reset_at[e] = (e < 2) || (line[799] == 1'b0);
      align_at[e] = 1'b0;
    end
    for (int e = 0; e <= last_edge && e < RUN_DEPTH; e++) begin
      if (in_reset_at[e]) begin
        due.delete();
        was_running = 1'b0;
        continue;
      end
      if (!was_running) begin
        was_running = 1'b1;
        due.push_back(e - 2 + AUTO_ALIGN);
      end
      line = stim_line(e);
      if (line[797]) begin
        due.push_back(e + SYNC_TO_ALIGN);
      end
      for (int i = due.size() - 1; i >= 0; i--) begin
        if (due[i] == e) begin
          align_at[e] = 1'b1;
          due.delete(i);
        end
      end
    end
  endtask

  task automatic load_records(output bit ok);
    string path;
    int    total;
    int    drops;
    int    found;
    bit    dropped [RECORD_DEPTH];
    ok = 1'b1;
    path = {case_dir, "records.hex"};
    if (!file_exists(path)) begin
      report_error($sformatf("missing %s", path));
      ok = 1'b0;
      return;
    end
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      record_memory[i] = {1'b1, 128'h0};
    end
    $readmemh(path, record_memory);
    total = 0;
    while (total < RECORD_DEPTH && record_memory[total][128] === 1'b0) begin
      total = total + 1;
    end
    if (total == RECORD_DEPTH) begin
      report_error($sformatf("%s longer than %0d lines", path, RECORD_DEPTH - 1));
      ok = 1'b0;
      return;
    end
    expect_count = 0;
    for (int i = 0; i < total; i++) begin
      if (int'(record_memory[i][95:64]) == channel) begin
        if (expect_count > 0 && int'(record_memory[i][127:96]) <= expect_edge[expect_count - 1]) begin
          report_error($sformatf("%s line %0d: records out of order", path, i));
          ok = 1'b0;
        end
        expect_edge[expect_count] = int'(record_memory[i][127:96]);
        expect_record[expect_count] = record_memory[i][63:0];
        dropped[expect_count] = 1'b0;
        expect_count = expect_count + 1;
      end
    end

    // DROPPED RECORDS
    if (planned) begin
      path = {case_dir, "dropped.hex"};
      if (!file_exists(path)) begin
        report_error($sformatf("missing %s", path));
        ok = 1'b0;
        return;
      end
      for (int i = 0; i < DROP_DEPTH; i++) begin
        drop_memory[i] = {1'b1, 32'h0};
      end
      $readmemh(path, drop_memory);
      drops = 0;
      while (drops < DROP_DEPTH && drop_memory[drops][32] === 1'b0) begin
        found = -1;
        for (int i = 0; i < expect_count && found < 0; i++) begin
          if (expect_edge[i] == int'(drop_memory[drops][31:0])) begin
            found = i;
          end
        end
        if (found < 0) begin
          report_error($sformatf("%s: no record of the word at edge %0d", path, drop_memory[drops][31:0]));
          ok = 1'b0;
        end else begin
          dropped[found] = 1'b1;
        end
        drops = drops + 1;
      end
      found = 0;
      for (int i = 0; i < expect_count; i++) begin
        if (!dropped[i]) begin
          expect_edge[found] = expect_edge[i];
          expect_record[found] = expect_record[i];
          found = found + 1;
        end
      end
      dropped_count = expect_count - found;
      expect_count = found;
    end
  endtask

  task automatic load_ring(output bit ok);
    string path;
    ok = 1'b1;
    path = {case_dir, "ring.hex"};
    if (!file_exists(path)) begin
      report_error($sformatf("missing %s", path));
      ok = 1'b0;
      return;
    end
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
  endtask

  // Credit plan: from each edge on, whether credits are withheld and how long after its record each returns
  task automatic load_plan(output bit ok);
    string path;
    ok = 1'b1;
    plan_count = 1;
    plan_memory[0] = {1'b0, 32'd0, 8'd0, 8'(SPINE_CREDIT_DELAY)};
    if (!planned) begin
      return;
    end
    path = {case_dir, "credits.hex"};
    if (!file_exists(path)) begin
      report_error($sformatf("missing %s", path));
      ok = 1'b0;
      return;
    end
    for (int i = 0; i < PLAN_DEPTH; i++) begin
      plan_memory[i] = {1'b1, 48'h0};
    end
    $readmemh(path, plan_memory);
    plan_count = 0;
    while (plan_count < PLAN_DEPTH && plan_memory[plan_count][48] === 1'b0) begin
      if (plan_memory[plan_count][7:0] == 8'd0 || plan_memory[plan_count][15:9] != '0
          || (plan_count > 0 && plan_memory[plan_count][47:16] < plan_memory[plan_count - 1][47:16])) begin
        report_error($sformatf("%s line %0d: %h is not a plan entry", path, plan_count, plan_memory[plan_count]));
        ok = 1'b0;
      end
      plan_count = plan_count + 1;
    end
    if (plan_count == 0 || plan_memory[0][47:16] != 32'd0) begin
      report_error($sformatf("%s does not start at edge 0", path));
      ok = 1'b0;
    end
  endtask

  // CREDITS
  // The bench stands in for the spine: it returns each record's credit a planned number of edges after
  // rec_valid loads, one a cycle, none while the plan withholds them. It counts the credits the channel
  // holds, 8 at each core reset, one less per record and one more per credit sampled out of reset.
  int  credits = CREDITS;
  int  owed_due [OWED_DEPTH];
  int  owed_head = 0;
  int  owed_tail = 0;
  bit  credit_driven = 1'b0;            // rec_credit as sampled at the last edge
  int  same_cycle = 0;                  // cycles with rec_valid and rec_credit both high
  int  same_cycle_last = 0;             // ... while the record took the channel's last credit
  int  stall_cycles = 0;
  int  stall_reported = -1;
  int  latency_max = -1;
  int  latency_min = 1 << 30;
  int  records_seen = 0;
  bit  core_reset_seen = 1'b0;
  bit  was_in_reset = 1'b1;
  bit  strict_latency = 1'b1;

  function automatic int plan_delay(input int at);
    int index;
    index = 0;
    while (index + 1 < plan_count && int'(plan_memory[index + 1][47:16]) <= at) begin
      index = index + 1;
    end
    return int'(plan_memory[index][7:0]);
  endfunction

  function automatic bit plan_hold(input int at);
    int index;
    index = 0;
    while (index + 1 < plan_count && int'(plan_memory[index + 1][47:16]) <= at) begin
      index = index + 1;
    end
    return plan_memory[index][8];
  endfunction

  // Records of words sampled just before a reset may be lost, and older ones must have left
  task automatic flush_at_reset(input int reset_edge);
    while (expect_head < expect_count && expect_edge[expect_head] < reset_edge) begin
      if (expect_edge[expect_head] < reset_edge - 2 - FLUSH_MARGIN) begin
        report_error($sformatf("record %s of the word at edge %0d not sent before the core reset",
                               describe_record(expect_record[expect_head]), expect_edge[expect_head]));
      end
      expect_head = expect_head + 1;
    end
  endtask

  task automatic take_record(input int launch);
    int latency;
    int skip;
    records_seen = records_seen + 1;
    if ($isunknown(rec_data)) begin
      report_error($sformatf("rec_data unknown while rec_valid: %h", rec_data));
    end
    if (credits <= 0) begin
      report_error("rec_valid while the channel holds no credit");
    end else begin
      credits = credits - 1;
    end
    if (owed_tail - owed_head >= OWED_DEPTH) begin
      report_error("bench: more credits owed than the channel can hold");
    end else begin
      owed_due[owed_tail % OWED_DEPTH] = launch + plan_delay(launch);
      owed_tail = owed_tail + 1;
    end
    if (expect_head >= expect_count) begin
      report_error($sformatf("extra record %s", describe_record(rec_data)));
      return;
    end
    skip = 0;
    while (skip < 8 && expect_head + skip < expect_count && expect_record[expect_head + skip] !== rec_data) begin
      skip = skip + 1;
    end
    if (skip > 0 && skip < 8 && expect_head + skip < expect_count) begin
      report_error($sformatf("%0d records missing before %s, first %s of the word at edge %0d", skip,
                             describe_record(rec_data), describe_record(expect_record[expect_head]),
                             expect_edge[expect_head]));
      expect_head = expect_head + skip;
    end else if (skip > 0) begin
      report_error($sformatf("record of the word at edge %0d: expected %s got %s", expect_edge[expect_head],
                             describe_record(expect_record[expect_head]), describe_record(rec_data)));
    end
    latency = launch + 1 - expect_edge[expect_head];
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (strict_latency && latency != LATENCY) begin
      report_error($sformatf("record of the word at edge %0d after %0d cycles, not %0d", expect_edge[expect_head],
                             latency, LATENCY));
    end
    expect_head = expect_head + 1;
  endtask

  // Outputs launched and rec_credit sampled at edge 'at'
  task automatic monitor_edge(input int at);
    bit reset_now;
    if (!case_mode) begin
      if (rec_valid !== 1'b0) begin
        report_error($sformatf("rec_valid %b with no samples since the case", rec_valid));
      end
      return;
    end
    reset_now = (at < RUN_DEPTH) ? in_reset_at[at] : 1'b0;
    if (reset_now) begin
      if (!was_in_reset) begin
        flush_at_reset(at);
      end
      core_reset_seen = 1'b1;
      credits = CREDITS;
      owed_head = owed_tail;
      stall_cycles = 0;
    end else if (core_reset_seen) begin
      if (rec_valid !== 1'b0 && rec_valid !== 1'b1) begin
        report_error("rec_valid unknown after reset");
      end else if (rec_valid) begin
        take_record(at);
      end
      if ($isunknown(scan_out)) begin
        report_error("scan_out unknown after reset");
      end
      if (credit_driven) begin
        credits = credits + 1;
        if (credits > CREDITS) begin
          report_error("bench: credit returned that the channel never spent");
        end
      end
      // A record due at the pin, with a credit held and none sent for a while, is stuck
      if (credits > 0 && expect_head < expect_count && expect_edge[expect_head] + LATENCY < at + 1
          && rec_valid !== 1'b1) begin
        stall_cycles = stall_cycles + 1;
      end else begin
        stall_cycles = 0;
      end
      if (stall_cycles > STALL_LIMIT && stall_reported != expect_head) begin
        stall_reported = expect_head;
        report_error($sformatf("record of the word at edge %0d not sent with %0d credits held",
                               expect_edge[expect_head], credits));
      end
    end
    was_in_reset = reset_now;
  endtask

  task automatic drive_edge(input int at);
    logic [800:0] line;
    bit           reset_next;
    if (!case_mode) begin
      rec_credit = 1'b0;
      return;
    end
    line = stim_line(at);
    rst_n = line[799];
    ring_rst_n = line[798];
    smp_valid = line[196*channel + 192];
    smp_data = line[196*channel +: 192];
    timebase_align = (at < RUN_DEPTH) ? align_at[at] : 1'b0;
    reset_next = (at < RUN_DEPTH) ? in_reset_at[at] : 1'b0;
    credit_driven = 1'b0;
    if (!reset_next && owed_head < owed_tail && !plan_hold(at) && owed_due[owed_head % OWED_DEPTH] <= at) begin
      credit_driven = 1'b1;
      owed_head = owed_head + 1;
    end
    rec_credit = credit_driven;
    if (credit_driven && rec_valid === 1'b1 && !reset_next) begin
      same_cycle = same_cycle + 1;
      if (credits == 0) begin
        same_cycle_last = same_cycle_last + 1;
      end
    end
  endtask

  // Inputs set at the falling edge are sampled at the next rising edge, and outputs launched at a rising
  // edge are seen at the falling edge after it
  always @(negedge clk) begin
    if (running) begin
      monitor_edge(edge_number);
      drive_edge(edge_number + 1);
    end
    if (edge_number > watchdog_edge && !finished) begin
      report_error("watchdog: run did not finish");
      finish_run();
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b1 && core_reset_seen) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        report_error("ring_out_valid unknown after reset");
      end else if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        report_error("ring_out_data unknown while ring_out_valid");
      end
    end
  end

  // RING
  // Frames of the case for this channel's node go to hop 0, the channel being the only node
  task automatic play_ring();
    logic [111:0] frame;
    logic [15:0]  header;
    bit           ok;
    logic [15:0]  returned_header;
    logic [15:0]  returned_data;
    for (int i = 0; i < ring_count; i++) begin
      frame = ring_memory[i][111:0];
      header = frame[79:64];
      if (int'(header[14:12]) != channel + 1) begin
        continue;
      end
      header[14:12] = 3'd0;
      wait (edge_number >= int'(frame[111:80]));
      @(posedge ring_clk);
      frames_sent = frames_sent + 1;
      u_ring.transfer(header, frame[63:48], RING_TIMEOUT, ok, returned_header, returned_data);
      if (!ok) begin
        report_error($sformatf("ring frame %0d (%h %h, issued after edge %0d) not returned", i, header, frame[63:48],
                               frame[111:80]));
      end else if (returned_header !== frame[47:32]
                   || (returned_data & frame[15:0]) !== (frame[31:16] & frame[15:0])) begin
        report_error($sformatf("ring frame %0d (%h %h, issued after edge %0d): expected %h %h under mask %h, got %h %h",
                               i, header, frame[63:48], frame[111:80], frame[47:32], frame[31:16], frame[15:0],
                               returned_header, returned_data));
      end else begin
        frames_good = frames_good + 1;
      end
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] mask, input logic [15:0] expected,
                             input string label);
    bit          ok;
    logic [15:0] returned;
    logic [15:0] value;
    frames_sent = frames_sent + 1;
    u_ring.transfer({1'b0, 3'd0, STATUS_REQUEST, 2'b00, address}, 16'h0000, RING_TIMEOUT, ok, returned, value);
    if (!ok) begin
      report_error($sformatf("%s: read of address %h not returned", label, address));
    end else if (returned !== {1'b0, 3'd0, STATUS_DONE, 2'b00, address}) begin
      report_error($sformatf("%s: read of address %h returned header %h", label, address, returned));
    end else if ((value & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: address %h reads %h, expected %h under mask %h", label, address, value, expected,
                             mask));
    end else begin
      frames_good = frames_good + 1;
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
  // Plays the case folder's stimulus and frames and compares every record
  task automatic play_case(output bit ok);
    bit part_ok;
    int last_edge;
    ok = 1'b1;
    load_stimulus(part_ok);
    ok = ok && part_ok;
    read_number("end.hex", part_ok, end_edge);
    ok = ok && part_ok;
    load_records(part_ok);
    ok = ok && part_ok;
    load_ring(part_ok);
    ok = ok && part_ok;
    load_plan(part_ok);
    ok = ok && part_ok;
    if (!ok) begin
      return;
    end
    last_edge = (end_edge > stim_count) ? end_edge : stim_count;
    if (last_edge + 64 >= RUN_DEPTH) begin
      report_error($sformatf("case runs to edge %0d, past the bench's %0d", last_edge, RUN_DEPTH));
      ok = 1'b0;
      return;
    end
    derive_resets_and_aligns(last_edge + 64);
    strict_latency = !planned;
    watchdog_edge = last_edge + 2 * ring_count * RING_TIMEOUT * 10 + 20000;
    case_mode = 1'b1;
    drive_edge(0);
    running = 1'b1;

    // A node may send a lone word from its power-up state before the ring reset reaches it, so frames
    // count only from four cycles after that reset
    wait (ring_rst_n === 1'b0);
    wait (ring_rst_n === 1'b1);
    repeat (4) @(posedge ring_clk);
    u_ring.discard();

    play_ring();
    wait (edge_number >= last_edge);
    if (!core_reset_seen) begin
      report_error("the stimulus never held rst_n low");
    end
    if (!planned) begin
      expect_read(ADDR_STATUS, 16'h0004, 16'h0000, "end of run: STATUS.queue_overflow");
    end
    wait (owed_head == owed_tail || edge_number >= watchdog_edge);
    repeat (LATENCY + STALL_LIMIT + 4) @(negedge clk);
    if (expect_head < expect_count) begin
      report_error($sformatf("%0d of %0d records missing, first %s of the word at edge %0d",
                             expect_count - expect_head, expect_count, describe_record(expect_record[expect_head]),
                             expect_edge[expect_head]));
    end
    if (planned && same_cycle == 0) begin
      report_error("no cycle returned a credit while a record left");
    end
    check_ring_clean("end of case");
  endtask

  task automatic run_case();
    bit ok;
    play_case(ok);
    if (ok && test_name == "workload") begin
      report_workload();
    end
    finish_run();
  endtask

  // Samples a cycle over the traffic span of this channel, given only when nothing was lost
  task automatic report_workload();
    longint span;
    longint hundredths;
    span = (traffic_first < 0) ? 0 : longint'(traffic_last) - longint'(traffic_first) + 1;
    if (span == 0 || error_count != 0) begin
      report_error("workload: no traffic, or errors");
      $display("FIGURE samples_per_cycle 0");
    end else begin
      hundredths = (valid_words * 16 * 100) / span;
      $display("FIGURE samples_per_cycle %0d.%02d", hundredths / 100, hundredths % 100);
    end
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic finish_run();
    finished = 1'b1;
    $display("FIGURE cycles %0d", edge_number + 1);
    $display("SUMMARY test=%s channel=%0d edges=%0d records=%0d/%0d dropped=%0d latency=%0d..%0d", test_name, channel,
             edge_number + 1, records_seen, expect_count, dropped_count, (latency_max < 0) ? 0 : latency_min,
             latency_max);
    $display("SUMMARY same_cycle=%0d/%0d frames=%0d/%0d errors=%0d", same_cycle, same_cycle_last, frames_good,
             frames_sent, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // RING ACCESSES
  function automatic logic [15:0] header_of(input bit write, input int hop, input logic [7:0] address);
    return {write, 3'(hop), STATUS_REQUEST, 2'b00, address};
  endfunction

  // A frame for a hop past this node comes back with the hop count less one, its status and data unchanged
  task automatic check_return(input logic [15:0] header, input logic [15:0] data, input logic [15:0] returned,
                              input logic [15:0] returned_data, output bit good);
    int hop_left;
    hop_left = (header[14:12] > 3'd0) ? int'(header[14:12]) - 1 : 0;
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

  task automatic expect_status(input bit write, input int hop, input logic [7:0] address, input logic [15:0] data,
                               input logic [1:0] expected, input string label);
    bit          ok;
    logic [1:0]  status;
    logic [15:0] value;
    ring_access(write, hop, address, data, ok, status, value);
    if (ok && status != expected) begin
      report_error($sformatf("%s: address %h returned status %b, expected %b", label, address, status, expected));
    end
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [15:0] value, input string label);
    expect_status(1'b1, 0, address, value, STATUS_DONE, label);
  endtask

  // Read in a given ring cycle after a reset: done with the value, or answered 'core in reset'
  task automatic first_access(input int unsigned first_edge, input logic [7:0] address, input logic [15:0] mask,
                              input logic [15:0] expected, input int outcome, input string label);
    logic [15:0] header;
    logic [15:0] returned;
    logic [15:0] value;
    logic [1:0]  status;
    bit          ok;
    bit          good;
    header = header_of(1'b0, 0, address);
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

  // Register values after a core reset, with no samples since
  task automatic check_defaults(input string label);
    expect_read(8'h00, 16'h0001, 16'h0001, {label, ": CTRL"});
    expect_read(8'h01, 16'hFFFF, 16'h1000, {label, ": WINDOW_LO"});
    expect_read(8'h02, 16'h00FF, 16'h0000, {label, ": WINDOW_HI"});
    expect_read(8'h03, 16'hFFFF, 16'h0000, {label, ": MIN_COUNT"});
    expect_read(8'h04, 16'h0FFF, 16'h0010, {label, ": FLOOR"});
    expect_read(8'h05, 16'h0FFF, 16'h0800, {label, ": INIT_MID"});
    expect_read(8'h08, 16'h0FFF, 16'h0000, {label, ": TOP"});
    expect_read(8'h09, 16'h0FFF, 16'h0000, {label, ": BASE"});
    expect_read(8'h0A, 16'h0FFF, 16'h0810, {label, ": UPPER"});
    expect_read(8'h0B, 16'h0FFF, 16'h07F0, {label, ": LOWER"});
    expect_read(8'h0C, 16'h0005, 16'h0000, {label, ": STATUS"});
  endtask

  task automatic random_frames(input int count);
    bit          ok;
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] returned;
    logic [15:0] returned_data;
    for (int i = 0; i < count; i++) begin
      header = {1'($urandom_range(0, 1)), 3'($urandom_range(0, 3)), STATUS_REQUEST, 2'b00,
                8'(($urandom_range(0, 7) == 0) ? $urandom_range(0, 255) : $urandom_range(0, 12))};
      data = 16'($urandom_range(0, 65535));
      frames_sent = frames_sent + 1;
      u_ring.transfer(header, data, RING_TIMEOUT, ok, returned, returned_data);
      if (!ok) begin
        report_error($sformatf("scramble frame %h %h not returned", header, data));
      end else begin
        check_return(header, data, returned, returned_data, ok);
      end
    end
  endtask

  // RESETS
  int          core_low_cycles = 80;
  int unsigned release_ring_edge = 0;

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Core reset at its minimum length, driven at falling clk edges. release_ring_edge is the first ring_clk
  // edge that samples rst_n high
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (core_low_cycles) @(negedge clk);
    rst_n = 1'b1;
    release_ring_edge = u_ring.ring_cycle + 1;
  endtask

  // Ring reset at its minimum length of four ring_clk periods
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

  // A write cut by a core reset starting in each ring cycle of its transfer: done or core-in-reset, the
  // register at its default afterwards, never a late write
  task automatic core_reset_sweep(input logic [7:0] address, input logic [15:0] mask, input logic [15:0] default_value,
                                  input logic [15:0] new_value);
    bit          ok;
    bit          good;
    logic [15:0] returned;
    logic [15:0] value;
    logic [15:0] header;
    int unsigned start;
    int          round_trip;
    real         offset_ns;
    header = header_of(1'b1, 0, address);
    frames_sent = frames_sent + 1;
    u_ring.send(header, new_value);
    start = u_ring.sent_edge;
    u_ring.receive(RING_TIMEOUT, ok, returned, value);
    round_trip = int'(u_ring.ring_cycle - start);
    if (!ok || returned[11:10] != STATUS_DONE) begin
      report_error("sweep: reference write failed");
      round_trip = 20;
    end else begin
      frames_good = frames_good + 1;
    end
    expect_read(address, mask, new_value, "sweep reference");
    for (int k = -2; k <= round_trip + 1; k++) begin
      offset_ns = real'((k + 9) % 9) + 0.5;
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
          core_reset();
        end
      join
      if (!ok) begin
        report_error($sformatf("sweep cycle %0d: write not returned", k));
      end else begin
        check_return(header, new_value, returned, value, good);
        if (good && returned[11:10] != STATUS_DONE && returned[11:10] != STATUS_RESET) begin
          report_error($sformatf("sweep cycle %0d: write returned status %b", k, returned[11:10]));
        end
      end
      wait_core_ready();
      expect_read(address, mask, default_value, $sformatf("sweep cycle %0d, after the reset", k));
    end
  endtask

  // A ring reset starting in each ring cycle of a write: the frame is lost or done, the register holds the
  // old value or, if done, the new one, and the next access works
  task automatic ring_reset_sweep(input logic [7:0] address, input logic [15:0] mask, input logic [15:0] old_value,
                                  input logic [15:0] new_value);
    bit          ok;
    bit          done;
    logic [1:0]  status;
    logic [15:0] returned;
    logic [15:0] value;
    logic [15:0] header;
    int unsigned start;
    int          round_trip;
    header = header_of(1'b1, 0, address);
    frames_sent = frames_sent + 1;
    u_ring.send(header, new_value);
    start = u_ring.sent_edge;
    u_ring.receive(RING_TIMEOUT, ok, returned, value);
    round_trip = ok ? int'(u_ring.ring_cycle - start) : 20;
    frames_good = frames_good + (ok ? 1 : 0);
    expect_write(address, old_value, "ring sweep restore");
    for (int k = 0; k <= round_trip + 1; k++) begin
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
      ring_access(1'b0, 0, address, 16'h0000, ok, status, value);
      if (ok && status != STATUS_DONE) begin
        report_error($sformatf("ring sweep cycle %0d: read after the reset returned status %b", k, status));
      end else if (ok && done && (value & mask) !== (new_value & mask)) begin
        report_error($sformatf("ring sweep cycle %0d: write done but the register reads %h", k, value));
      end else if (ok && (value & mask) !== (new_value & mask) && (value & mask) !== (old_value & mask)) begin
        report_error($sformatf("ring sweep cycle %0d: the register reads %h", k, value));
      end
      expect_write(address, old_value, "ring sweep restore");
    end
  endtask

  // The case's steady records, then the ring and reset sequences with no samples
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
    play_case(ok);
    if (!ok) begin
      finish_run();
      return;
    end
    @(negedge clk);
    case_mode = 1'b0;
    smp_valid = 1'b0;
    timebase_align = 1'b0;
    rec_credit = 1'b0;
    watchdog_edge = edge_number + 200000;

    // SCRAMBLE
    random_frames(12);

    // CORE RESET, FIRST RING CYCLE AFTER IT
    core_reset();
    wait_ring(1);
    first_access(release_ring_edge + 2, ADDR_CTRL, 16'h0001, 16'h0001, EXPECT_DONE,
                 "read in the first ring cycle after a core reset");
    wait_core_ready();
    check_defaults("after the scramble");
    expect_status(1'b1, 0, ADDR_TOP, 16'h1234, STATUS_NONE, "write to TOP");
    expect_status(1'b0, 0, 8'hFF, 16'h0000, STATUS_NONE, "read of address 0xFF");
    expect_status(1'b0, 1, 8'h00, 16'h5A5A, STATUS_REQUEST, "frame to hop 1");
    expect_status(1'b1, 7, 8'h04, 16'hA5A5, STATUS_REQUEST, "frame to hop 7");

    // CORE RESET, ACCESS ON ITS RELEASE EDGE
    core_reset();
    wait_ring(1);
    first_access(release_ring_edge + 1, ADDR_INIT_MID, 16'h0FFF, 16'h0800, EXPECT_DONE_OR_RESET,
                 "read on the release edge of a core reset");
    wait_core_ready();

    // WRITE SENT DURING A CORE RESET
    fork
      core_reset();
      begin
        wait_ring(3);
        expect_status(1'b1, 0, ADDR_FLOOR, 16'h0155, STATUS_RESET, "write during a core reset");
      end
    join
    wait_core_ready();
    expect_read(ADDR_FLOOR, 16'h0FFF, 16'h0010, "FLOOR after a write during a core reset");

    // LONE HEADER
    // A header with no data word leaves the node idle for the next frame
    @(negedge ring_clk);
    lone_valid = 1'b1;
    lone_data = header_of(1'b1, 0, ADDR_FLOOR);
    @(negedge ring_clk);
    lone_valid = 1'b0;
    lone_data = '0;
    wait_ring(20);
    u_ring.discard();
    expect_read(ADDR_FLOOR, 16'h0FFF, 16'h0010, "FLOOR after a lone header");

    // RING RESET WITH A FRAME IN FLIGHT
    expect_write(ADDR_FLOOR, 16'h0033, "FLOOR before a ring reset");
    fork
      begin
        u_ring.send(header_of(1'b0, 0, ADDR_INIT_MID), 16'h0000);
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
    // A frame that came back would be taken by the next read and fail its header check
    wait_ring(1);
    fork
      ring_reset();
      begin
        wait_ring(2);
        u_ring.send(header_of(1'b0, 0, ADDR_CTRL), 16'h0000);
      end
    join
    wait_ring(1);
    first_access(release_ring_edge + 2, ADDR_FLOOR, 16'h0FFF, 16'h0033, EXPECT_DONE,
                 "read in the first ring cycle after a ring reset");

    // BOTH RESETS FROM ONE EDGE, THE RING RELEASED FIRST
    fork
      core_reset();
      begin
        @(negedge clk);
        ring_rst_n = 1'b0;
        #40.0;
        ring_rst_n = 1'b1;
        first_edge = u_ring.ring_cycle + 1;
        wait_ring(1);
        first_access(first_edge + 2, ADDR_CTRL, 16'h0001, 16'h0001, EXPECT_RESET,
                     "read after a ring reset, core still in reset");
      end
    join
    wait_core_ready();
    expect_read(ADDR_FLOOR, 16'h0FFF, 16'h0010, "FLOOR after both resets");

    // RING RESET ENDING AFTER THE CORE RESET
    expect_write(ADDR_FLOOR, 16'h0033, "FLOOR before both resets");
    fork
      core_reset();
      begin
        #60.0;
        ring_reset();
      end
    join
    wait_ring(1);
    first_access(release_ring_edge + 2, ADDR_FLOOR, 16'h0FFF, 16'h0010, EXPECT_DONE,
                 "read after a ring reset that ends later");
    wait_core_ready();

    // CORE RESET IN EACH RING CYCLE OF A WRITE
    core_reset_sweep(ADDR_FLOOR, 16'h0FFF, 16'h0010, 16'h0123);

    // RING RESET IN EACH RING CYCLE OF A WRITE
    ring_reset_sweep(ADDR_INIT_MID, 16'h0FFF, 16'h0800, 16'h0456);

    // RESETS FROM THE PINS IN TEST MODE
    // The synchronizers pass the pins straight through, so both resets still clear what they own
    expect_write(ADDR_FLOOR, 16'h0033, "FLOOR before resets in test mode");
    @(negedge clk);
    test_mode = 1'b1;
    core_reset();
    ring_reset();
    wait_core_ready();
    expect_read(ADDR_FLOOR, 16'h0FFF, 16'h0010, "FLOOR after a core reset in test mode");
    @(negedge clk);
    test_mode = 1'b0;
    wait_clk(20);
    check_ring_clean("end of run");
    finish_run();
  endtask

  // MAIN
  initial begin
    if ($value$plusargs("test=%s", test_name) == 0) begin
      report_error("no +test= given");
      finish_run();
    end
    if ($value$plusargs("channel=%d", channel) == 0) begin
      channel = 0;
    end
    if (channel < 0 || channel > 3) begin
      report_error($sformatf("no channel %0d in the cases", channel));
      finish_run();
    end
    planned = $test$plusargs("plan");
    case_dir = {"tests/cases/", test_name, "/"};
    if (test_name == "resets") begin
      run_resets();
    end else begin
      run_case();
    end
  end

endmodule
