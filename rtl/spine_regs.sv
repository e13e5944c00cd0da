// Spine qualification registers, status and event counter behind the ring node.
module spine_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [15:0] acc_wdata,
  output logic [15:0] acc_rdata,
  output logic        acc_error,
  output logic        cfg_rise,
  output logic        cfg_fall,
  output logic        cfg_coinc_enable,
  output logic        cfg_seq_enable,
  output logic [3:0]  cfg_source,
  output logic [3:0]  cfg_coinc_mask,
  output logic [19:0] cfg_holdoff,
  output logic [9:0]  cfg_coinc_window,
  output logic [1:0]  cfg_seq_a_channel,
  output logic        cfg_seq_a_slope,
  output logic [1:0]  cfg_seq_b_channel,
  output logic        cfg_seq_b_slope,
  output logic [15:0] cfg_seq_window,
  output logic        event_open,        // the event stage may send in this slot
  input  logic        stale_pulse,
  input  logic        event_pulse
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_HOLDOFF_LO = 8'h01;
  localparam logic [7:0] ADDR_HOLDOFF_HI = 8'h02;
  localparam logic [7:0] ADDR_COINC_WINDOW = 8'h03;
  localparam logic [7:0] ADDR_SEQ = 8'h04;
  localparam logic [7:0] ADDR_SEQ_WINDOW = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_EVENTS = 8'h09;

  logic [12:0] ctrl_q;
  logic [15:0] holdoff_staged_q;
  logic [19:0] holdoff_q;
  logic [9:0]  coinc_window_q;
  logic [5:0]  seq_q;            // {b_slope, b_channel, a_slope, a_channel}
  logic [15:0] seq_window_q;
  logic        stale_q;
  logic [15:0] events_q;

  // WRITE DECODE
  logic write_access;
  logic write_ctrl;
  logic write_holdoff_lo;
  logic write_holdoff_hi;
  logic write_coinc_window;
  logic write_seq;
  logic write_seq_window;

  assign write_access = acc_valid & acc_write;
  assign write_ctrl = write_access & (acc_addr == ADDR_CTRL);
  assign write_holdoff_lo = write_access & (acc_addr == ADDR_HOLDOFF_LO);
  assign write_holdoff_hi = write_access & (acc_addr == ADDR_HOLDOFF_HI);
  assign write_coinc_window = write_access & (acc_addr == ADDR_COINC_WINDOW);
  assign write_seq = write_access & (acc_addr == ADDR_SEQ);
  assign write_seq_window = write_access & (acc_addr == ADDR_SEQ_WINDOW);

  // CONFIGURATION REGISTERS
  logic ctrl_clk;
  logic holdoff_staged_clk;
  logic holdoff_clk;
  logic coinc_window_clk;
  logic seq_clk;
  logic seq_window_clk;

  clock_gate u_gate_ctrl (
    .clk       (clk),
    .enable    (rst | write_ctrl),
    .test_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      ctrl_q <= 13'h0011;
    end else begin
      ctrl_q <= acc_wdata[12:0];
    end
  end

  clock_gate u_gate_holdoff_staged (
    .clk       (clk),
    .enable    (rst | write_holdoff_lo),
    .test_en   (scan_en),
    .gated_clk (holdoff_staged_clk)
  );

  always_ff @(posedge holdoff_staged_clk) begin
    if (rst) begin
      holdoff_staged_q <= 16'h0000;
    end else begin
      holdoff_staged_q <= acc_wdata;
    end
  end

  // A write of HOLDOFF_HI commits both halves two cycles after it lands, when
  // the event stage reaches the first slot that the qualification took after
  // the landing.
  logic [3:0] holdoff_high_staged_q;
  logic [1:0] holdoff_commit_q;
  logic       holdoff_high_clk;

  clock_gate u_gate_holdoff_high (
    .clk       (clk),
    .enable    (rst | write_holdoff_hi),
    .test_en   (scan_en),
    .gated_clk (holdoff_high_clk)
  );

  always_ff @(posedge holdoff_high_clk) begin
    if (rst) begin
      holdoff_high_staged_q <= 4'h0;
    end else begin
      holdoff_high_staged_q <= acc_wdata[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff_commit_q <= 2'b00;
    end else begin
      holdoff_commit_q <= {holdoff_commit_q[0], write_holdoff_hi};
    end
  end

  clock_gate u_gate_holdoff (
    .clk       (clk),
    .enable    (rst | holdoff_commit_q[1]),
    .test_en   (scan_en),
    .gated_clk (holdoff_clk)
  );

  always_ff @(posedge holdoff_clk) begin
    if (rst) begin
      holdoff_q <= 20'h00000;
    end else begin
      holdoff_q <= {holdoff_high_staged_q, holdoff_staged_q};
    end
  end

  clock_gate u_gate_coinc_window (
    .clk       (clk),
    .enable    (rst | write_coinc_window),
    .test_en   (scan_en),
    .gated_clk (coinc_window_clk)
  );

  always_ff @(posedge coinc_window_clk) begin
    if (rst) begin
      coinc_window_q <= 10'h010;
    end else begin
      coinc_window_q <= acc_wdata[9:0];
    end
  end

  clock_gate u_gate_seq (
    .clk       (clk),
    .enable    (rst | write_seq),
    .test_en   (scan_en),
    .gated_clk (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    if (rst) begin
      seq_q <= 6'h08;
    end else begin
      seq_q <= {acc_wdata[6:4], acc_wdata[2:0]};
    end
  end

  clock_gate u_gate_seq_window (
    .clk       (clk),
    .enable    (rst | write_seq_window),
    .test_en   (scan_en),
    .gated_clk (seq_window_clk)
  );

  always_ff @(posedge seq_window_clk) begin
    if (rst) begin
      seq_window_q <= 16'h0100;
    end else begin
      seq_window_q <= acc_wdata;
    end
  end

  // STICKY STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      stale_q <= 1'b0;
    end else if (stale_pulse) begin
      stale_q <= 1'b1;
    end
  end

  // SINGLE-SHOT ARMING
  // CTRL[13] is a command bit. The qualification takes a CTRL write in its
  // first stage, two slots ahead of the event stage, so the write's single and
  // arm bits reach the arming two cycles after the landing, and every field of
  // one write first acts on one slot. The event on trg_valid spends the
  // arming only when it was sent while armed, which the spent check keeps from
  // the cycle before, so an arm write landing beside a free-running event
  // survives. Every term of event_open is a flop output, so that no gate
  // follows fire.
  logic       armed_q;
  logic       armed_before_q;
  logic [1:0] arm_write_q;
  logic [1:0] single_off_q;
  logic [1:0] single_q;
  logic       arm_write;
  logic       single_write_off;
  logic       spent;

  assign arm_write = write_ctrl & acc_wdata[12] & acc_wdata[13];
  assign single_write_off = write_ctrl & ~acc_wdata[12];
  assign spent = event_pulse & armed_before_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_write_q <= 2'b00;
      single_off_q <= 2'b00;
      single_q <= 2'b00;
      armed_q <= 1'b0;
      armed_before_q <= 1'b0;
    end else begin
      arm_write_q <= {arm_write_q[0], arm_write};
      single_off_q <= {single_off_q[0], single_write_off};
      single_q <= {single_q[0], ctrl_q[12]};
      armed_q <= arm_write_q[1] | (armed_q & ~single_off_q[1] & ~spent);
      armed_before_q <= armed_q;
    end
  end

  assign event_open = ~single_q[1] | (armed_q & ~spent);

  // EVENT COUNTER
  logic events_clk;

  clock_gate u_gate_events (
    .clk       (clk),
    .enable    (rst | event_pulse),
    .test_en   (scan_en),
    .gated_clk (events_clk)
  );

  always_ff @(posedge events_clk) begin
    if (rst) begin
      events_q <= 16'h0000;
    end else begin
      events_q <= events_q + 16'd1;
    end
  end

  // READ MUX
  logic [15:0] read_data;
  logic        read_known;
  logic        write_allowed;

  always_comb begin
    read_data = 16'h0000;
    read_known = 1'b1;
    write_allowed = 1'b0;
    case (acc_addr)
      ADDR_CTRL: begin
        read_data = {3'd0, ctrl_q};
        write_allowed = 1'b1;
      end
      ADDR_HOLDOFF_LO: begin
        read_data = holdoff_q[15:0];
        write_allowed = 1'b1;
      end
      ADDR_HOLDOFF_HI: begin
        read_data = {12'd0, holdoff_q[19:16]};
        write_allowed = 1'b1;
      end
      ADDR_COINC_WINDOW: begin
        read_data = {6'd0, coinc_window_q};
        write_allowed = 1'b1;
      end
      ADDR_SEQ: begin
        read_data = {9'd0, seq_q[5:3], 1'b0, seq_q[2:0]};
        write_allowed = 1'b1;
      end
      ADDR_SEQ_WINDOW: begin
        read_data = seq_window_q;
        write_allowed = 1'b1;
      end
      ADDR_STATUS: begin
        read_data = {14'd0, armed_q, stale_q};
      end
      ADDR_EVENTS: begin
        read_data = events_q;
      end
      default: begin
        read_known = 1'b0;
      end
    endcase
  end

  // ACCESS RESPONSE
  logic response_clk;
  logic [15:0] rdata_q;
  logic error_q;

  clock_gate u_gate_response (
    .clk       (clk),
    .enable    (acc_valid),
    .test_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rdata_q <= read_data;
    error_q <= acc_write ? ~write_allowed : ~read_known;
  end

  assign acc_rdata = rdata_q;
  assign acc_error = error_q;

  // CONFIGURATION OUTPUTS
  assign cfg_rise = ctrl_q[0];
  assign cfg_fall = ctrl_q[1];
  assign cfg_coinc_enable = ctrl_q[2];
  assign cfg_seq_enable = ctrl_q[3];
  assign cfg_source = ctrl_q[7:4];
  assign cfg_coinc_mask = ctrl_q[11:8];
  assign cfg_holdoff = holdoff_q;
  assign cfg_coinc_window = coinc_window_q;
  assign cfg_seq_a_channel = seq_q[1:0];
  assign cfg_seq_a_slope = seq_q[2];
  assign cfg_seq_b_channel = seq_q[4:3];
  assign cfg_seq_b_slope = seq_q[5];
  assign cfg_seq_window = seq_window_q;

endmodule
