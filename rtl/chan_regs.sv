// Channel configuration and status registers behind the ring node.
module chan_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [15:0] acc_wdata,
  output logic [15:0] acc_rdata,
  output logic        acc_error,
  output logic        cfg_rec_enable,
  output logic [23:0] cfg_window,
  output logic [15:0] cfg_min_count,
  output logic [11:0] cfg_floor,
  output logic [11:0] cfg_init_mid,
  input  logic [11:0] top_level,
  input  logic [11:0] base_level,
  input  logic [11:0] band_upper,
  input  logic [11:0] band_lower,
  input  logic        result_seen,
  input  logic        last_no_result,
  input  logic        queue_overflow_pulse
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_WINDOW_LO = 8'h01;
  localparam logic [7:0] ADDR_WINDOW_HI = 8'h02;
  localparam logic [7:0] ADDR_MIN_COUNT = 8'h03;
  localparam logic [7:0] ADDR_FLOOR = 8'h04;
  localparam logic [7:0] ADDR_INIT_MID = 8'h05;
  localparam logic [7:0] ADDR_TOP = 8'h08;
  localparam logic [7:0] ADDR_BASE = 8'h09;
  localparam logic [7:0] ADDR_UPPER = 8'h0A;
  localparam logic [7:0] ADDR_LOWER = 8'h0B;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;

  localparam logic [23:0] WINDOW_MIN = 24'd1024;

  logic        rec_enable_q;
  logic [15:0] window_staged_q;
  logic [23:0] window_q;
  logic [15:0] min_count_q;
  logic [11:0] floor_q;
  logic [11:0] init_mid_q;
  logic        queue_overflow_q;

  // WRITE DECODE
  logic write_access;
  logic write_ctrl;
  logic write_window_lo;
  logic write_window_hi;
  logic write_min_count;
  logic write_floor;
  logic write_init_mid;

  assign write_access = acc_valid & acc_write;
  assign write_ctrl = write_access & (acc_addr == ADDR_CTRL);
  assign write_window_lo = write_access & (acc_addr == ADDR_WINDOW_LO);
  assign write_window_hi = write_access & (acc_addr == ADDR_WINDOW_HI);
  assign write_min_count = write_access & (acc_addr == ADDR_MIN_COUNT);
  assign write_floor = write_access & (acc_addr == ADDR_FLOOR);
  assign write_init_mid = write_access & (acc_addr == ADDR_INIT_MID);

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_enable_q <= 1'b1;
    end else if (write_ctrl) begin
      rec_enable_q <= acc_wdata[0];
    end
  end

  logic window_staged_clk;
  logic window_clk;
  logic min_count_clk;
  logic floor_clk;
  logic init_mid_clk;

  clock_gate u_gate_window_staged (
    .clk       (clk),
    .enable    (rst | write_window_lo),
    .test_en   (scan_en),
    .gated_clk (window_staged_clk)
  );

  always_ff @(posedge window_staged_clk) begin
    if (rst) begin
      window_staged_q <= 16'h1000;
    end else begin
      window_staged_q <= acc_wdata;
    end
  end

  // A write of WINDOW_HI commits both halves
  clock_gate u_gate_window (
    .clk       (clk),
    .enable    (rst | write_window_hi),
    .test_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_q <= 24'h001000;
    end else begin
      window_q <= {acc_wdata[7:0], window_staged_q};
    end
  end

  clock_gate u_gate_min_count (
    .clk       (clk),
    .enable    (rst | write_min_count),
    .test_en   (scan_en),
    .gated_clk (min_count_clk)
  );

  always_ff @(posedge min_count_clk) begin
    if (rst) begin
      min_count_q <= 16'h0000;
    end else begin
      min_count_q <= acc_wdata;
    end
  end

  clock_gate u_gate_floor (
    .clk       (clk),
    .enable    (rst | write_floor),
    .test_en   (scan_en),
    .gated_clk (floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    if (rst) begin
      floor_q <= 12'h010;
    end else begin
      floor_q <= acc_wdata[11:0];
    end
  end

  clock_gate u_gate_init_mid (
    .clk       (clk),
    .enable    (rst | write_init_mid),
    .test_en   (scan_en),
    .gated_clk (init_mid_clk)
  );

  always_ff @(posedge init_mid_clk) begin
    if (rst) begin
      init_mid_q <= 12'h800;
    end else begin
      init_mid_q <= acc_wdata[11:0];
    end
  end

  // STICKY STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_overflow_q <= 1'b0;
    end else if (queue_overflow_pulse) begin
      queue_overflow_q <= 1'b1;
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
        read_data = {15'd0, rec_enable_q};
        write_allowed = 1'b1;
      end
      ADDR_WINDOW_LO: begin
        read_data = window_q[15:0];
        write_allowed = 1'b1;
      end
      ADDR_WINDOW_HI: begin
        read_data = {8'd0, window_q[23:16]};
        write_allowed = 1'b1;
      end
      ADDR_MIN_COUNT: begin
        read_data = min_count_q;
        write_allowed = 1'b1;
      end
      ADDR_FLOOR: begin
        read_data = {4'd0, floor_q};
        write_allowed = 1'b1;
      end
      ADDR_INIT_MID: begin
        read_data = {4'd0, init_mid_q};
        write_allowed = 1'b1;
      end
      ADDR_TOP: begin
        read_data = {4'd0, top_level};
      end
      ADDR_BASE: begin
        read_data = {4'd0, base_level};
      end
      ADDR_UPPER: begin
        read_data = {4'd0, band_upper};
      end
      ADDR_LOWER: begin
        read_data = {4'd0, band_lower};
      end
      ADDR_STATUS: begin
        read_data = {13'd0, queue_overflow_q, last_no_result, result_seen};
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
  assign cfg_rec_enable = rec_enable_q;
  assign cfg_window = (window_q < WINDOW_MIN) ? WINDOW_MIN : window_q;
  assign cfg_min_count = min_count_q;
  assign cfg_floor = floor_q;
  assign cfg_init_mid = init_mid_q;

endmodule
