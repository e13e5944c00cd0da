module reset_xcheck_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 1.0ns;
  localparam realtime RING_PERIOD = 10.0ns;
  localparam realtime RING_PHASE = 3.3ns;     // ring_clk is asynchronous to clk
  localparam realtime CORE_RESET = 80.0ns;    // rst_n minimum, 8 ring_clk periods
  localparam realtime RING_RESET = 40.0ns;    // ring_rst_n minimum, 4 ring_clk periods
  localparam int SETTLE_CYCLES = 0;           // checks start at the first edge after each release
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_START = IDLE_CYCLES + 40;
  localparam int FRAME_CYCLE = IDLE_CYCLES / 10 + 2;  // in ring_clk cycles
  localparam int SINGLE_START = 8400;         // past the first band load, at edge 8,322
  localparam int SHOT_CYCLES = 50;
  localparam int QUIET_CYCLES = 200;
  localparam int REENTRY_CYCLES = 40;
  localparam int ERROR_LIMIT = 10;
  localparam logic [11:0] LOW_LEVEL = 12'd1000;
  localparam logic [11:0] HIGH_LEVEL = 12'd3000;

  // PINS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic [191:0] smp_data = {16{12'h800}};
  logic         timebase_sync = 1'b0;
  wire          trg_valid;
  wire  [63:0]  trg_event;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = 16'h0000;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [22:0]  scan_in = 23'd0;
  wire  [22:0]  scan_out;

  // Every channel gets the same words, so all four send records in the same slots.
  trig_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .ch0_smp_valid  (smp_valid),
    .ch0_smp_data   (smp_data),
    .ch1_smp_valid  (smp_valid),
    .ch1_smp_data   (smp_data),
    .ch2_smp_valid  (smp_valid),
    .ch2_smp_data   (smp_data),
    .ch3_smp_valid  (smp_valid),
    .ch3_smp_data   (smp_data),
    .timebase_sync  (timebase_sync),
    .trg_valid      (trg_valid),
    .trg_event      (trg_event),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // RESETS
  initial begin
    #(RING_RESET);
    ring_rst_n = 1'b1;
  end

  initial begin
    #(CORE_RESET);
    rst_n = 1'b1;
  end

  // CYCLE COUNTS
  int core_cycle = -1;
  int ring_cycle = -1;
  int cycles = 10000;                         // the sequence ends near 9,800

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
  end

  always @(posedge clk) begin
    if (rst_n) begin
      core_cycle <= core_cycle + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_cycle <= ring_cycle + 1;
    end
  end

  // STIMULUS
  // Each word has lanes 0 to 7 low and 8 to 15 high, so every word crosses both band edges.
  logic [191:0] square_word;
  int lane;

  initial begin
    for (lane = 0; lane < 16; lane++) begin
      square_word[12*lane +: 12] = (lane < 8) ? LOW_LEVEL : HIGH_LEVEL;
    end
  end

  // The spine aligns the channels by itself after reset, so timebase_sync stays low.
  always @(negedge clk) begin
    smp_valid <= (core_cycle >= TRAFFIC_START);
    smp_data <= (core_cycle >= TRAFFIC_START) ? square_word : {16{12'h800}};
  end

  // CHECKS
  // The credits, align pulses and records between the spine and the channels are checked at the spine's ports.
  int errors = 0;
  int records = 0;
  int events = 0;
  int ring_words = 0;
  int channel;

  task automatic report_unknown(input string name, input logic [63:0] value, input int cycle, input string domain);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("XCHECK X on %s = %h at %0t, %s cycle %0d out of reset", name, value, $time, domain, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && core_cycle >= SETTLE_CYCLES) begin
      if ($isunknown(trg_valid)) begin
        report_unknown("trg_valid", 64'(trg_valid), core_cycle, "clk");
      end
      if (trg_valid === 1'b1) begin
        events++;
        if ($isunknown(trg_event)) begin
          report_unknown("trg_event", trg_event, core_cycle, "clk");
        end
      end
      if ($isunknown(dut.rec_credit)) begin
        report_unknown("u_spine.rec_credit", 64'(dut.rec_credit), core_cycle, "clk");
      end
      if ($isunknown(dut.timebase_align)) begin
        report_unknown("u_spine.timebase_align", 64'(dut.timebase_align), core_cycle, "clk");
      end
      for (channel = 0; channel < 4; channel++) begin
        if ($isunknown(dut.rec_valid[channel])) begin
          report_unknown($sformatf("u_ch%0d.rec_valid", channel), 64'(dut.rec_valid[channel]), core_cycle, "clk");
        end
        if (dut.rec_valid[channel] === 1'b1) begin
          records++;
          if ($isunknown(dut.rec_data[64*channel +: 64])) begin
            report_unknown($sformatf("u_ch%0d.rec_data", channel), dut.rec_data[64*channel +: 64], core_cycle, "clk");
          end
        end
      end
      for (channel = 0; channel < 23; channel++) begin
        if (channel % 5 != 4 && channel != 22 && $isunknown(scan_out[channel])) begin
          report_unknown($sformatf("scan_out[%0d]", channel), 64'(scan_out[channel]), core_cycle, "clk");
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_cycle >= SETTLE_CYCLES) begin
      if ($isunknown(ring_out_valid)) begin
        report_unknown("ring_out_valid", 64'(ring_out_valid), ring_cycle, "ring_clk");
      end
      if (ring_out_valid === 1'b1) begin
        ring_words++;
        if ($isunknown(ring_out_data)) begin
          report_unknown("ring_out_data", 64'(ring_out_data), ring_cycle, "ring_clk");
        end
      end
      for (channel = 0; channel < 4; channel++) begin
        if ($isunknown(dut.ring_valid[channel])) begin
          report_unknown($sformatf("ring node %0d out_valid", channel), 64'(dut.ring_valid[channel]), ring_cycle, "ring_clk");
        end
        if (dut.ring_valid[channel] === 1'b1 && $isunknown(dut.ring_data[16*channel +: 16])) begin
          report_unknown($sformatf("ring node %0d out_data", channel), 64'(dut.ring_data[16*channel +: 16]), ring_cycle, "ring_clk");
        end
      end
      for (channel = 4; channel < 23; channel += 5) begin
        if ($isunknown(scan_out[channel])) begin
          report_unknown($sformatf("scan_out[%0d]", channel), 64'(scan_out[channel]), ring_cycle, "ring_clk");
        end
      end
      if ($isunknown(scan_out[22])) begin
        report_unknown("scan_out[22]", 64'(scan_out[22]), ring_cycle, "ring_clk");
      end
    end
  end

  // RING MASTER
  // One frame at a time, each waited for at ring_out
  localparam logic [15:0] READ_CTRL = 16'h0000;    // read, hop 0, address 0x00
  localparam logic [15:0] WRITE_CTRL = 16'h8000;
  localparam logic [15:0] READ_STATUS = 16'h0008;
  localparam logic [15:0] DONE = 16'h0400;         // status 01 in a returned header
  localparam logic [15:0] CTRL_DEFAULT = 16'h0011;
  localparam logic [15:0] CTRL_SHOT = 16'h3011;    // single and arm, rising edges of ch0
  localparam logic [15:0] CTRL_QUIET = 16'h1001;   // single with no source
  localparam logic [15:0] CTRL_HELD = 16'h3001;    // the same and arm, so no shot
  localparam logic [15:0] ARMED = 16'h0002;        // STATUS[1]
  localparam int FRAMES = 8;

  int frames = 0;
  int read_errors = 0;
  logic [15:0] returned_header;
  logic [15:0] returned_data;

  task automatic ring_frame(input logic [15:0] header, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= header;
    @(negedge ring_clk);
    ring_in_data <= data;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 16'h0000;
    do begin
      @(negedge ring_clk);
    end while (ring_out_valid !== 1'b1);
    returned_header = ring_out_data;
    @(negedge ring_clk);
    returned_data = ring_out_data;
    frames++;
  endtask

  task automatic expect_frame(input string name, input logic [15:0] header, input logic [15:0] mask,
                              input logic [15:0] value);
    if (returned_header !== (header | DONE) || (returned_data & mask) !== value) begin
      read_errors++;
      if (read_errors <= ERROR_LIMIT) begin
        $display("XCHECK %s returned %h %h, expected %h and %h under mask %h, at %0t",
                 name, returned_header, returned_data, header | DONE, value, mask, $time);
      end
    end
  endtask

  // One read of the spine's CTRL, which passes every node of the ring, once the idle phase is over. Another register,
  // such as STATUS, is read instead with +read_address=HEX.
  logic [15:0] read_header = READ_CTRL;
  int read_address;

  initial begin
    if ($value$plusargs("read_address=%h", read_address)) begin
      read_header[7:0] = 8'(read_address);
    end
  end

  // SINGLE SHOT AND SECOND RESET
  // A missing reset of armed_before_q leaves no trace at the ports. The flop
  // is read only together with trg_valid, which is still low when the first
  // edge after release loads it from armed_q. The spine is therefore reset
  // while armed, and its flops are checked below at release.
  int quiet_events;
  int reset_events;

  initial begin
    wait (ring_cycle == FRAME_CYCLE);
    ring_frame(read_header, 16'h0000);

    // Shot, then no event
    wait (core_cycle >= SINGLE_START);
    ring_frame(WRITE_CTRL, CTRL_SHOT);
    expect_frame("CTRL write", WRITE_CTRL, 16'hffff, CTRL_SHOT);
    repeat (SHOT_CYCLES) @(negedge clk);
    quiet_events = events;
    repeat (QUIET_CYCLES) @(negedge clk);
    quiet_events = events - quiet_events;
    ring_frame(READ_STATUS, 16'h0000);
    expect_frame("STATUS read after the shot", READ_STATUS, ARMED, 16'h0000);

    // Armed with no source
    // The source is cleared in one frame and the spine armed in the next, so
    // that the arming stays with no candidate to spend it.
    ring_frame(WRITE_CTRL, CTRL_QUIET);
    expect_frame("CTRL write", WRITE_CTRL, 16'hffff, CTRL_QUIET);
    ring_frame(WRITE_CTRL, CTRL_HELD);
    expect_frame("CTRL write", WRITE_CTRL, 16'hffff, CTRL_HELD);
    ring_frame(READ_STATUS, 16'h0000);
    expect_frame("STATUS read while armed", READ_STATUS, ARMED, ARMED);

    // Core reset alone, in traffic
    @(negedge clk);
    rst_n = 1'b0;
    #(CORE_RESET);
    rst_n = 1'b1;
    reset_events = events;
    repeat (REENTRY_CYCLES) @(negedge clk);
    ring_frame(READ_CTRL, 16'h0000);
    expect_frame("CTRL read after the second reset", READ_CTRL, 16'hffff, CTRL_DEFAULT);
    ring_frame(READ_STATUS, 16'h0000);
    expect_frame("STATUS read after the second reset", READ_STATUS, ARMED, 16'h0000);
  end

  // RESET VALUES
  // Read at the first falling clk edge after the spine's reset ends, while
  // every flop still holds what the last reset edge gave it
  int releases = 0;
  int register_errors = 0;
  logic spine_reset_before = 1'b0;

  task automatic check_register(input string name, input logic [63:0] value, input logic [63:0] reset_value);
    if (value !== reset_value) begin
      register_errors++;
      if (register_errors <= ERROR_LIMIT) begin
        $display("XCHECK u_spine.%s = %0h instead of %0h at %0t, release %0d",
                 name, value, reset_value, $time, releases);
      end
    end
  endtask

  always @(negedge clk) begin
    if (spine_reset_before === 1'b1 && dut.u_spine.rst === 1'b0) begin
      releases++;
      check_register("u_regs.ctrl_q", 64'(dut.u_spine.u_regs.ctrl_q), 64'h0011);
      check_register("u_regs.holdoff_staged_q", 64'(dut.u_spine.u_regs.holdoff_staged_q), 64'h0000);
      check_register("u_regs.holdoff_q", 64'(dut.u_spine.u_regs.holdoff_q), 64'h00000);
      check_register("u_regs.holdoff_high_staged_q", 64'(dut.u_spine.u_regs.holdoff_high_staged_q), 64'h0);
      check_register("u_regs.holdoff_commit_q", 64'(dut.u_spine.u_regs.holdoff_commit_q), 64'h0);
      check_register("u_regs.coinc_window_q", 64'(dut.u_spine.u_regs.coinc_window_q), 64'h010);
      check_register("u_regs.seq_q", 64'(dut.u_spine.u_regs.seq_q), 64'h08);
      check_register("u_regs.seq_window_q", 64'(dut.u_spine.u_regs.seq_window_q), 64'h0100);
      check_register("u_regs.stale_q", 64'(dut.u_spine.u_regs.stale_q), 64'h0);
      check_register("u_regs.armed_q", 64'(dut.u_spine.u_regs.armed_q), 64'h0);
      check_register("u_regs.armed_before_q", 64'(dut.u_spine.u_regs.armed_before_q), 64'h0);
      check_register("u_regs.arm_write_q", 64'(dut.u_spine.u_regs.arm_write_q), 64'h0);
      check_register("u_regs.single_off_q", 64'(dut.u_spine.u_regs.single_off_q), 64'h0);
      check_register("u_regs.single_q", 64'(dut.u_spine.u_regs.single_q), 64'h0);
      check_register("u_regs.events_q", 64'(dut.u_spine.u_regs.events_q), 64'h0000);
      check_register("u_event.armed_quiet_q", 64'(dut.u_spine.u_event.armed_quiet_q), 64'h1);
      check_register("u_event.remaining_upper_q", 64'(dut.u_spine.u_event.remaining_upper_q), 64'h0000);
      check_register("u_event.remaining_carry_q", 64'(dut.u_spine.u_event.remaining_carry_q), 64'h0);
      check_register("u_event.remaining_low_q", 64'(dut.u_spine.u_event.remaining_low_q), 64'h000);
      check_register("u_event.remaining_in_slot_q", 64'(dut.u_spine.u_event.remaining_in_slot_q), 64'h1);
      check_register("u_event.last_cycles_q", 64'(dut.u_spine.u_event.last_cycles_q), 64'h1fff);
      check_register("u_event.trg_valid_q", 64'(dut.u_spine.u_event.trg_valid_q), 64'h0);
    end
    spine_reset_before = dut.u_spine.rst;
  end

  // VERDICT
  initial begin
    wait (core_cycle == cycles);
    $display("XCHECK trig_top: %0d clk cycles out of reset, %0d records, %0d events, %0d ring words, %0d unknown values",
             cycles, records, events, ring_words, errors);
    $display("XCHECK trig_top: %0d releases, %0d registers off reset, %0d frames of %0d, %0d with other values",
             releases, register_errors, frames, FRAMES, read_errors);
    $display("XCHECK trig_top: %0d events in the quiet window, %0d after the second reset",
             quiet_events, (releases == 2) ? events - reset_events : 0);
    if (errors != 0) begin
      $display("XCHECK FAIL trig_top: %0d unknown values on outputs", errors);
    end else if (register_errors != 0) begin
      $display("XCHECK FAIL trig_top: %0d spine registers off their reset values at release", register_errors);
    end else if (releases != 2 || frames != FRAMES) begin
      $display("XCHECK FAIL trig_top: the sequence stopped after %0d of 2 releases and %0d of %0d frames",
               releases, frames, FRAMES);
    end else if (read_errors != 0) begin
      $display("XCHECK FAIL trig_top: %0d ring reads or writes returned other values", read_errors);
    end else if (quiet_events != 0) begin
      $display("XCHECK FAIL trig_top: %0d events after the shot, so single-shot mode was not reached", quiet_events);
    end else if (records == 0 || events == 0 || events == reset_events) begin
      $display("XCHECK FAIL trig_top: no record, no event or none after the second reset, so outputs went unchecked");
    end else if (ring_words != 2 * FRAMES) begin
      $display("XCHECK FAIL trig_top: %0d ring words came back instead of %0d", ring_words, 2 * FRAMES);
    end else begin
      $display("XCHECK PASS trig_top");
    end
    $finish;
  end

endmodule
