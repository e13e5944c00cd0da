// Range, mode and width search of the idle histogram bank, clearing it behind the reads.
module chan_search (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        boundary,
  input  logic        bank,                // bank of the window that ends at the boundary
  input  logic [13:0] default_min_count,
  input  logic [15:0] cfg_min_count,
  output logic        read_enable,
  output logic        search_bank,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data0,
  input  logic [63:0] read_data1,
  output logic [1:0]  clear,
  output logic [6:0]  clear_address,
  output logic        busy,
  output logic        done,
  output logic        result,
  output logic [7:0]  top_bin,
  output logic [7:0]  base_bin,
  output logic [8:0]  top_width,
  output logic [8:0]  base_width
);

  // READ SEQUENCE
  logic [1:0] pass;
  logic [7:0] step;                        // 131 to 128 wait, 127 to 0 read the word
  logic       sequence_enable;
  logic       sequence_clock;
  logic       token;

  assign sequence_enable = rst | boundary | (pass != 2'd0);

  clock_gate u_gate_sequence (
    .clk       (clk),
    .enable    (sequence_enable),
    .test_en   (scan_en),
    .gated_clk (sequence_clock)
  );

  // The search waits four cycles after the boundary so that the last update
  // of the ending window has been written before the first read.
  always_ff @(posedge sequence_clock) begin
    if (rst) begin
      pass <= 2'd0;
      step <= 8'd128;
      search_bank <= 1'b0;
    end else if (boundary) begin
      pass <= 2'd1;
      step <= 8'd131;
      search_bank <= bank;
    end else if (step == 8'd0) begin
      pass <= (pass == 2'd3) ? 2'd0 : pass + 2'd1;
      step <= 8'd128;
    end else begin
      step <= step - 8'd1;
    end
  end

  assign read_enable = (pass != 2'd0) & ~step[7];
  assign read_address = step[6:0];
  assign token = read_enable | (pass[1] & (step == 8'd128));

  // READ DATA
  logic        arrive_valid;
  logic [1:0]  arrive_pass;
  logic        arrive_gap;
  logic [6:0]  arrive_address;
  logic        arrive_clock;

  clock_gate u_gate_arrive (
    .clk       (clk),
    .enable    (token),
    .test_en   (scan_en),
    .gated_clk (arrive_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= token;
    end
  end

  always_ff @(posedge arrive_clock) begin
    arrive_pass <= pass;
    arrive_gap <= step[7];
    arrive_address <= step[6:0];
  end

  // CLEAR
  // After a reset both banks are cleared from word 127 down. In the width
  // pass each word is cleared in the cycle after its read. The flags drive
  // the bank pins directly and are set during reset, so the write enable
  // must be masked with the reset where the ports are merged.
  logic clear_both;
  logic width_read;
  logic clear_enable;
  logic clear_clock;

  assign clear_both = clear[0] & clear[1];
  assign width_read = read_enable & (pass == 2'd3);
  assign clear_enable = rst | clear[0] | clear[1] | width_read;

  clock_gate u_gate_clear (
    .clk       (clk),
    .enable    (clear_enable),
    .test_en   (scan_en),
    .gated_clk (clear_clock)
  );

  always_ff @(posedge clear_clock) begin
    if (rst) begin
      clear <= 2'b11;
      clear_address <= 7'd127;
    end else if (clear_both && clear_address != 7'd0) begin
      clear_address <= clear_address - 7'd1;
    end else begin
      clear <= {width_read & search_bank, width_read & ~search_bank};
      clear_address <= step[6:0];
    end
  end

  // SCAN REGISTER
  logic        scan_valid;
  logic [1:0]  scan_pass;
  logic        scan_gap;
  logic [6:0]  scan_address;
  logic [47:0] counts;
  logic        scan_clock;

  clock_gate u_gate_scan (
    .clk       (clk),
    .enable    (arrive_valid),
    .test_en   (scan_en),
    .gated_clk (scan_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= arrive_valid;
    end
  end

  always_ff @(posedge scan_clock) begin
    scan_pass <= arrive_pass;
    scan_gap <= arrive_gap;
    scan_address <= arrive_address;
    counts <= search_bank ? {read_data1[55:32], read_data1[23:0]} : {read_data0[55:32], read_data0[23:0]};
  end

  // PASS DECODE
  logic range_scan;
  logic mode_start;
  logic mode_scan;
  logic width_start;
  logic width_scan;

  assign range_scan = scan_valid & (scan_pass == 2'd1);
  assign mode_start = scan_valid & (scan_pass == 2'd2) & scan_gap;
  assign mode_scan = scan_valid & (scan_pass == 2'd2) & ~scan_gap;
  assign width_start = scan_valid & (scan_pass == 2'd3) & scan_gap;
  assign width_scan = scan_valid & (scan_pass == 2'd3) & ~scan_gap;
  assign done = width_scan & (scan_address == 7'd0);

  // COMPARATORS
  // Words are scanned from the top down and bin 1 of a word before bin 0,
  // so taking a count that equals the maximum leaves the lowest such bin.
  // In the width pass the thresholds hold half the mode count, and the low
  // bit of the comparison carries the rounding of an odd mode count. Counts
  // are below 2^24, so their top byte is not compared.
  logic [23:0] count0;
  logic [23:0] count1;
  logic [23:0] base_count;
  logic        base_odd;
  logic [23:0] top_count;
  logic        top_odd;
  logic        base_carry;
  logic        top_carry;
  logic        base_meets0;
  logic        base_meets1;
  logic        top_meets0;
  logic        top_meets1;
  logic        pair_meets;

  assign count0 = counts[23:0];
  assign count1 = counts[47:24];
  assign base_carry = ~((scan_pass == 2'd3) & base_odd);
  assign top_carry = ~((scan_pass == 2'd3) & top_odd);
  assign base_meets0 = {count0, base_carry} >= {base_count, 1'b1};
  assign base_meets1 = {count1, base_carry} >= {base_count, 1'b1};
  assign top_meets0 = {count0, top_carry} >= {top_count, 1'b1};
  assign top_meets1 = {count1, top_carry} >= {top_count, 1'b1};
  assign pair_meets = count0 >= count1;

  // RANGE
  logic       found;
  logic [7:0] low_bin;
  logic [7:0] high_bin;
  logic       range_hit;
  logic       range_enable;
  logic       range_clock;
  logic       high_enable;
  logic       high_clock;

  assign range_hit = range_scan & (base_meets0 | base_meets1);
  assign range_enable = boundary | range_hit;
  assign high_enable = range_hit & ~found;

  clock_gate u_gate_range (
    .clk       (clk),
    .enable    (range_enable),
    .test_en   (scan_en),
    .gated_clk (range_clock)
  );

  always_ff @(posedge range_clock) begin
    found <= ~boundary;
    low_bin <= {scan_address, ~base_meets0};
  end

  clock_gate u_gate_high (
    .clk       (clk),
    .enable    (high_enable),
    .test_en   (scan_en),
    .gated_clk (high_clock)
  );

  always_ff @(posedge high_clock) begin
    high_bin <= {scan_address, base_meets1};
  end

  assign result = found & (low_bin != high_bin);

  // MIDDLE OF THE RANGE
  logic [7:0] middle_bin;
  logic [8:0] middle_sum;
  logic       middle_clock;

  assign middle_sum = {1'b0, low_bin} + {1'b0, high_bin} + 9'd1;

  clock_gate u_gate_middle (
    .clk       (clk),
    .enable    (mode_start),
    .test_en   (scan_en),
    .gated_clk (middle_clock)
  );

  always_ff @(posedge middle_clock) begin
    middle_bin <= middle_sum[8:1];
  end

  // MODES
  logic        word_below;
  logic        word_at;
  logic        base0;
  logic        base1;
  logic        base_take0;
  logic        base_take1;
  logic        top_take0;
  logic        top_take1;
  logic [15:0] minimum;

  assign word_below = scan_address < middle_bin[7:1];
  assign word_at = scan_address == middle_bin[7:1];
  assign base0 = word_below | (word_at & middle_bin[0]);
  assign base1 = word_below;
  assign base_take0 = mode_scan & base0 & base_meets0 & (~(base1 & base_meets1) | pair_meets);
  assign base_take1 = mode_scan & base1 & base_meets1 & ~pair_meets;
  assign top_take0 = mode_scan & ~base0 & top_meets0 & (~top_meets1 | pair_meets);
  assign top_take1 = mode_scan & ~base1 & top_meets1 & ~(~base0 & pair_meets);
  assign minimum = (cfg_min_count != 16'd0) ? cfg_min_count : {2'b00, default_min_count};

  // MODE COUNTS
  logic base_enable;
  logic base_clock;
  logic top_enable;
  logic top_clock;

  assign base_enable = boundary | base_take0 | base_take1 | width_start;
  assign top_enable = boundary | top_take0 | top_take1 | width_start;

  clock_gate u_gate_base (
    .clk       (clk),
    .enable    (base_enable),
    .test_en   (scan_en),
    .gated_clk (base_clock)
  );

  always_ff @(posedge base_clock) begin
    base_odd <= base_count[0];
    if (boundary) begin
      base_count <= {8'd0, minimum};
    end else if (width_start) begin
      base_count <= {1'b0, base_count[23:1]};
    end else if (base_take0) begin
      base_count <= count0;
    end else begin
      base_count <= count1;
    end
  end

  clock_gate u_gate_top (
    .clk       (clk),
    .enable    (top_enable),
    .test_en   (scan_en),
    .gated_clk (top_clock)
  );

  always_ff @(posedge top_clock) begin
    top_odd <= top_count[0];
    if (boundary) begin
      top_count <= {8'd0, minimum};
    end else if (width_start) begin
      top_count <= {1'b0, top_count[23:1]};
    end else if (top_take0) begin
      top_count <= count0;
    end else begin
      top_count <= count1;
    end
  end

  // MODE BINS
  logic base_bin_enable;
  logic base_bin_clock;
  logic top_bin_enable;
  logic top_bin_clock;

  assign base_bin_enable = base_take0 | base_take1;
  assign top_bin_enable = top_take0 | top_take1;

  clock_gate u_gate_base_bin (
    .clk       (clk),
    .enable    (base_bin_enable),
    .test_en   (scan_en),
    .gated_clk (base_bin_clock)
  );

  always_ff @(posedge base_bin_clock) begin
    base_bin <= {scan_address, ~base_take0};
  end

  clock_gate u_gate_top_bin (
    .clk       (clk),
    .enable    (top_bin_enable),
    .test_en   (scan_en),
    .gated_clk (top_bin_clock)
  );

  always_ff @(posedge top_bin_clock) begin
    top_bin <= {scan_address, ~top_take0};
  end

  // WIDTHS
  // A run state is {ended, mode seen, length}; bin 1 of the word is taken
  // before bin 0.
  function automatic logic [10:0] extend_run (
    input logic [10:0] state,
    input logic        meets1,
    input logic        meets0,
    input logic        mode1,
    input logic        mode0
  );
    logic       ended;
    logic       seen;
    logic [8:0] length;
    logic       seen1;
    ended = state[10];
    seen = state[9];
    length = state[8:0];
    seen1 = seen | mode1;
    if (ended) begin
      extend_run = state;
    end else if (meets1 & meets0) begin
      extend_run = {1'b0, seen1 | mode0, length + 9'd2};
    end else if (meets1) begin
      extend_run = seen1 ? {2'b11, length + 9'd1} : 11'd0;
    end else if (seen) begin
      extend_run = {2'b11, length};
    end else if (meets0) begin
      extend_run = {1'b0, mode0, 9'd1};
    end else begin
      extend_run = 11'd0;
    end
  endfunction

  logic [10:0] base_run;
  logic [10:0] top_run;
  logic        base_mode0;
  logic        base_mode1;
  logic        top_mode0;
  logic        top_mode1;
  logic        width_enable;
  logic        width_clock;

  assign base_mode0 = (scan_address == base_bin[7:1]) & ~base_bin[0];
  assign base_mode1 = (scan_address == base_bin[7:1]) & base_bin[0];
  assign top_mode0 = (scan_address == top_bin[7:1]) & ~top_bin[0];
  assign top_mode1 = (scan_address == top_bin[7:1]) & top_bin[0];
  assign width_enable = width_start | width_scan;

  clock_gate u_gate_width (
    .clk       (clk),
    .enable    (width_enable),
    .test_en   (scan_en),
    .gated_clk (width_clock)
  );

  always_ff @(posedge width_clock) begin
    if (width_start) begin
      base_run <= 11'd0;
      top_run <= 11'd0;
    end else begin
      base_run <= extend_run(base_run, base_meets1, base_meets0, base_mode1, base_mode0);
      top_run <= extend_run(top_run, top_meets1, top_meets0, top_mode1, top_mode0);
    end
  end

  assign base_width = base_run[8:0];
  assign top_width = top_run[8:0];

  // BUSY
  assign busy = read_enable | arrive_valid | scan_valid;

endmodule
