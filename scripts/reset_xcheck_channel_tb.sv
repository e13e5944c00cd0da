module reset_xcheck_channel_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 1.0ns;
  localparam realtime RING_PERIOD = 10.0ns;
  localparam realtime RING_PHASE = 3.3ns;     // ring_clk is asynchronous to clk
  localparam realtime CORE_RESET = 80.0ns;    // rst_n minimum, 8 ring_clk periods
  localparam realtime RING_RESET = 40.0ns;    // ring_rst_n minimum, 4 ring_clk periods
  localparam int SETTLE_CYCLES = 0;           // checks start at the first edge after each release
  localparam int IDLE_CYCLES = 400;
  localparam int ALIGN_CYCLE = IDLE_CYCLES + 20;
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
  logic         timebase_align = 1'b0;
  wire          rec_valid;
  wire  [63:0]  rec_data;
  logic         rec_credit = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = 16'h0000;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [4:0]   scan_in = 5'd0;
  wire  [4:0]   scan_out;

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

  always @(negedge clk) begin
    timebase_align <= (core_cycle == ALIGN_CYCLE);
    smp_valid <= (core_cycle >= TRAFFIC_START);
    smp_data <= (core_cycle >= TRAFFIC_START) ? square_word : {16{12'h800}};
  end

  // The spine's part: one credit back for each record, a cycle later
  always @(negedge clk) begin
    rec_credit <= (rec_valid === 1'b1);
  end

  // One read of CTRL, addressed to this node, once the idle phase is over
  localparam logic [15:0] READ_CTRL = 16'h0000;  // read, hop 0, address 0x00
  always @(negedge ring_clk) begin
    ring_in_valid <= (ring_cycle == FRAME_CYCLE) || (ring_cycle == FRAME_CYCLE + 1);
    ring_in_data <= ((ring_cycle == FRAME_CYCLE) || (ring_cycle == FRAME_CYCLE + 1)) ? READ_CTRL : 16'h0000;
  end

  // CHECKS
  int errors = 0;
  int records = 0;
  int ring_words = 0;

  task automatic report_unknown(input string name, input logic [63:0] value, input int cycle, input string domain);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("XCHECK X on %s = %h at %0t, %s cycle %0d after release", name, value, $time, domain, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && core_cycle >= SETTLE_CYCLES) begin
      if ($isunknown(rec_valid)) begin
        report_unknown("rec_valid", 64'(rec_valid), core_cycle, "clk");
      end
      if (rec_valid === 1'b1) begin
        records++;
        if ($isunknown(rec_data)) begin
          report_unknown("rec_data", rec_data, core_cycle, "clk");
        end
      end
      if ($isunknown(scan_out[3:0])) begin
        report_unknown("scan_out[3:0]", 64'(scan_out[3:0]), core_cycle, "clk");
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
      if ($isunknown(scan_out[4])) begin
        report_unknown("scan_out[4]", 64'(scan_out[4]), ring_cycle, "ring_clk");
      end
    end
  end

  // VERDICT
  initial begin
    wait (core_cycle == cycles);
    $display("XCHECK trig_channel: %0d clk cycles after release, %0d records, %0d ring words, %0d unknown values",
             cycles, records, ring_words, errors);
    if (errors != 0) begin
      $display("XCHECK FAIL trig_channel: %0d unknown values on outputs", errors);
    end else if (records == 0) begin
      $display("XCHECK FAIL trig_channel: no record was sent, so rec_data went unchecked");
    end else if (ring_words != 2) begin
      $display("XCHECK FAIL trig_channel: %0d ring words came back instead of 2", ring_words);
    end else begin
      $display("XCHECK PASS trig_channel");
    end
    $finish;
  end

endmodule
