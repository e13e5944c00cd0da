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
  int cycles = 9000;                          // past the first band load, at edge 8,322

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

  // One read of the spine's CTRL, which passes every node of the ring, once the idle phase is over. Another register,
  // such as STATUS, is read instead with +read_address=HEX.
  localparam logic [15:0] READ_CTRL = 16'h0000;  // read, hop 0, address 0x00
  logic [15:0] read_header = READ_CTRL;
  int read_address;

  initial begin
    if ($value$plusargs("read_address=%h", read_address)) begin
      read_header[7:0] = 8'(read_address);
    end
  end

  always @(negedge ring_clk) begin
    ring_in_valid <= (ring_cycle == FRAME_CYCLE) || (ring_cycle == FRAME_CYCLE + 1);
    ring_in_data <= (ring_cycle == FRAME_CYCLE) ? read_header : 16'h0000;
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
      $display("XCHECK X on %s = %h at %0t, %s cycle %0d after release", name, value, $time, domain, cycle);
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

  // VERDICT
  initial begin
    wait (core_cycle == cycles);
    $display("XCHECK trig_top: %0d clk cycles after release, %0d records, %0d events, %0d ring words, %0d unknown values",
             cycles, records, events, ring_words, errors);
    if (errors != 0) begin
      $display("XCHECK FAIL trig_top: %0d unknown values on outputs", errors);
    end else if (records == 0 || events == 0) begin
      $display("XCHECK FAIL trig_top: no record or no event was sent, so rec_data or trg_event went unchecked");
    end else if (ring_words != 2) begin
      $display("XCHECK FAIL trig_top: %0d ring words came back instead of 2", ring_words);
    end else begin
      $display("XCHECK PASS trig_top");
    end
    $finish;
  end

endmodule
